// L2 access queue and the sector write, read and return port registers.
module l2_port
  import sector_agent_pkg::*;
  import sector_core_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          power_reset,          // both resets low: no L2 read is outstanding
  input  logic          scan_en,

  // SOURCES, IN PRIORITY ORDER
  input  logic [1:0]    snoop_push,           // snoop B3: drains or invalidates
  input  access_t       snoop_access [2],
  input  logic          read_push,            // snoop or eviction data: both sectors of a half
  input  logic          read_invalidate,      // a snoop that forwards and leaves I: invalidates after its reads
  input  logic [43:6]   read_addr,
  input  logic [1:0]    read_slot,
  output logic          read_taken,
  input  logic          fill_push,
  input  logic [43:6]   fill_addr,
  output logic          fill_taken,
  input  logic          invalidate_push,
  input  logic [43:6]   invalidate_addr,
  output logic          invalidate_taken,
  input  logic          drain_push,
  input  logic [43:5]   drain_addr,
  input  logic [5:0]    drain_entry,
  output logic          drain_taken,
  output logic [4:0]    free_count,

  // DATA FOR WRITES
  input  logic [511:0]  fill_payload,
  input  logic          fill_poison,
  output logic          drain_read,
  output logic [5:0]    drain_read_entry,
  input  logic          drain_read_granted,
  input  logic [255:0]  merge_data,
  input  logic [31:0]   merge_bytes,
  input  logic          merge_parity_error,

  // COMPLETIONS
  output logic          fill_accepted,
  output logic          drain_free,
  output logic [5:0]    drain_free_entry,

  // L2 PORTS
  output logic          l2_write_valid,
  input  logic          l2_write_ready,
  output logic          l2_write_invalidate,
  output logic [43:5]   l2_write_addr,
  output logic [255:0]  l2_write_data,
  output logic [31:0]   l2_write_mask,
  output logic          l2_write_poison,
  output logic          l2_read_valid,
  input  logic          l2_read_ready,
  output logic [43:5]   l2_read_addr,
  output logic [L2_TAG_BITS-1:0] l2_read_tag,
  input  logic          l2_return_valid,
  input  logic [3:0]    l2_return_tag,
  input  logic [255:0]  l2_return_data,
  input  logic          l2_return_poison,
  output logic          return_valid,
  output logic [3:0]    return_tag,
  output logic [255:0]  return_data,
  output logic          return_poison,
  output logic [3:0]    slot_reads_out        // a data slot's tags have L2 reads not yet returned
);

  localparam int DEPTH = 16;
  localparam int SNOOP_RESERVE = 8;

  // ---------------------------------------------------------------------------
  // ACCESS QUEUE
  // ---------------------------------------------------------------------------
  access_t    queue [DEPTH];
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] count;
  logic       pop;
  access_t    push_access [2];
  logic [1:0] push_count;

  // Sources are granted in priority order while two places and the snoop reserve allow
  always_comb begin
    logic [4:0] room;
    room             = 5'(DEPTH) - count;
    push_count       = 2'd0;
    push_access[0]   = '0;
    push_access[1]   = '0;
    read_taken       = 1'b0;
    fill_taken       = 1'b0;
    invalidate_taken = 1'b0;
    drain_taken      = 1'b0;

    if (snoop_push[0]) begin
      push_access[0] = snoop_access[0];
      push_access[1] = snoop_access[1];
      push_count     = snoop_push[1] ? 2'd2 : 2'd1;
    end else if (snoop_push[1]) begin
      push_access[0] = snoop_access[1];
      push_count     = 2'd1;
    end
    if (push_count == 2'd0 && room >= 5'(SNOOP_RESERVE + 2)) begin
      if (read_push) begin
        read_taken     = 1'b1;
        push_access[0] = '{kind: read_invalidate ? ACCESS_INVALIDATE : ACCESS_READ,
                           addr: {read_addr, 1'b0}, source: {3'b0, read_slot, 1'b0}};
        push_access[1] = '{kind: read_invalidate ? ACCESS_INVALIDATE : ACCESS_READ,
                           addr: {read_addr, 1'b1}, source: {3'b0, read_slot, 1'b1}};
        push_count     = 2'd2;
      end else if (fill_push) begin
        fill_taken     = 1'b1;
        push_access[0] = '{kind: ACCESS_FILL, addr: {fill_addr, 1'b0}, source: 6'd0};
        push_access[1] = '{kind: ACCESS_FILL, addr: {fill_addr, 1'b1}, source: 6'd0};
        push_count     = 2'd2;
      end else if (invalidate_push) begin
        invalidate_taken = 1'b1;
        push_access[0]   = '{kind: ACCESS_INVALIDATE, addr: {invalidate_addr, 1'b0}, source: 6'd0};
        push_access[1]   = '{kind: ACCESS_INVALIDATE, addr: {invalidate_addr, 1'b1}, source: 6'd0};
        push_count       = 2'd2;
      end else if (drain_push) begin
        drain_taken    = 1'b1;
        push_access[0] = '{kind: ACCESS_DRAIN, addr: drain_addr, source: drain_entry};
        push_count     = 2'd1;
      end
    end
  end

  assign free_count = 5'(DEPTH) - count;

  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= 4'd0;
      tail  <= 4'd0;
      count <= 5'd0;
    end else begin
      tail  <= tail + 4'(push_count);
      head  <= head + 4'(pop);
      count <= count + 5'(push_count) - 5'(pop);
    end
  end

  // One clock gate per entry, loading the first or the second access of this cycle
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic    entry_clk;
    logic    first;
    logic    second;
    access_t word;

    assign first  = push_count != 2'd0 && tail == 4'(entry);
    assign second = push_count == 2'd2 && 4'(tail + 4'd1) == 4'(entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (first || second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= first ? push_access[0] : push_access[1];
    end

    assign queue[entry] = word;
  end

  snoop_room : assert property (@(posedge clk) disable iff (reset !== 1'b0) count + 5'(push_count) <= 5'(DEPTH));

  // ---------------------------------------------------------------------------
  // ISSUE FROM THE HEAD
  // ---------------------------------------------------------------------------
  access_t head_access;
  logic    write_free;
  logic    read_free;
  logic    same_as_write;
  logic    same_as_read;
  logic    drain_wait;                  // merge RAM read of the head drain returns in this cycle
  logic [5:0] drain_wait_entry;
  logic    write_is_fill;
  logic    write_is_drain;
  logic [5:0] write_entry;

  assign head_access   = queue[head];
  assign write_free    = !l2_write_valid || l2_write_ready;
  assign read_free     = !l2_read_valid || l2_read_ready;
  assign same_as_write = l2_write_valid && !l2_write_ready && l2_write_addr == head_access.addr;
  assign same_as_read  = l2_read_valid && !l2_read_ready && l2_read_addr == head_access.addr;

  always_comb begin
    pop        = 1'b0;
    drain_read = 1'b0;
    if (count != 5'd0 && !drain_wait) begin
      case (head_access.kind)
        ACCESS_READ:  pop = read_free && !same_as_write;
        ACCESS_DRAIN: begin
          drain_read = write_free && !same_as_read;
          pop        = drain_read_granted && drain_read;
        end
        default:      pop = write_free && !same_as_read;
      endcase
    end
  end

  assign drain_read_entry = head_access.source;

  // Write register
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_write_valid <= 1'b0;
      drain_wait     <= 1'b0;
    end else begin
      drain_wait <= pop && head_access.kind == ACCESS_DRAIN;
      if (drain_wait || (pop && (head_access.kind == ACCESS_FILL || head_access.kind == ACCESS_INVALIDATE))) begin
        l2_write_valid <= 1'b1;
      end else if (l2_write_ready) begin
        l2_write_valid <= 1'b0;
      end
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (drain_wait || pop),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (drain_wait) begin
      l2_write_data       <= merge_data;
      l2_write_mask       <= merge_bytes;
      l2_write_poison     <= merge_parity_error;
      write_is_fill       <= 1'b0;
      write_is_drain      <= 1'b1;
      write_entry         <= drain_wait_entry;
    end else if (pop && head_access.kind != ACCESS_READ) begin
      l2_write_addr       <= head_access.addr;
      l2_write_data       <= head_access.addr[5] ? fill_payload[511:256] : fill_payload[255:0];
      l2_write_mask       <= head_access.kind == ACCESS_FILL ? 32'hFFFF_FFFF : 32'b0;
      l2_write_poison     <= head_access.kind == ACCESS_FILL && fill_poison;
      write_is_fill       <= head_access.kind == ACCESS_FILL;
      write_is_drain      <= 1'b0;
    end
  end

  // The write kind is reset, so that no L2 write output is unknown after a core reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_write_invalidate <= 1'b0;
    end else if (drain_wait) begin
      l2_write_invalidate <= 1'b0;
    end else if (pop && head_access.kind != ACCESS_READ) begin
      l2_write_invalidate <= head_access.kind == ACCESS_INVALIDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      drain_wait_entry <= head_access.source;
    end
  end

  assign fill_accepted    = l2_write_valid && l2_write_ready && write_is_fill;
  assign drain_free       = l2_write_valid && l2_write_ready && write_is_drain;
  assign drain_free_entry = write_entry;

  // Read register
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_read_valid <= 1'b0;
    end else if (pop && head_access.kind == ACCESS_READ) begin
      l2_read_valid <= 1'b1;
    end else if (l2_read_ready) begin
      l2_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_access.kind == ACCESS_READ) begin
      l2_read_addr <= head_access.addr;
      l2_read_tag  <= head_access.source[L2_TAG_BITS-1:0];
    end
  end

  // Return register
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= l2_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag    <= l2_return_tag;
    return_data   <= l2_return_data;
    return_poison <= l2_return_poison;
  end

  // READS OUT
  // The L2 carries out every read it has accepted, also across a core reset, so the record of reads not yet
  // returned is kept through a core reset alone. A slot waits for its late returns before it is used again,
  // and they reach only that free slot.
  logic [7:0] reads_out;
  logic       return_seen;

  always_ff @(posedge clk) begin
    if (power_reset) begin
      reads_out      <= 8'b0;
      return_seen    <= 1'b0;
      slot_reads_out <= 4'b0;
    end else begin
      return_seen <= l2_return_valid;
      for (int tag = 0; tag < 8; tag++) begin
        if (l2_read_valid && l2_read_ready && l2_read_tag[2:0] == 3'(tag)) begin
          reads_out[tag] <= 1'b1;
        end else if (return_seen && return_tag[2:0] == 3'(tag)) begin
          reads_out[tag] <= 1'b0;
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        slot_reads_out[slot] <= reads_out[2 * slot] || reads_out[2 * slot + 1];
      end
    end
  end

  // CHECKS
  no_read_and_write_of_one_sector : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(l2_write_valid && l2_read_valid && l2_write_addr == l2_read_addr));

endmodule
