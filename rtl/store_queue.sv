// Store queue of one bank, which also finds an older queued store to a snoop's host line.
module store_queue
  import sector_core_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            push,
  input  store_record_t   push_data,
  input  logic            pop,                   // the head leaves for B0
  output logic            not_empty,             // the queue spans at least one slot, maybe emptied by a pass
  output logic            head_valid,            // the head slot holds a request
  output store_record_t   head,
  output logic [$clog2(DEPTH):0] count,          // slots spanned, emptied ones included
  input  logic            snoop_present,
  input  logic [43:6]     snoop_addr,
  input  logic [5:0]      snoop_stores_before,
  input  logic [1:0]      retry_valid,           // retry list entries of the bank
  input  logic [43:6]     retry_half [2],
  output logic            pass_valid,            // a queued request may take a pass past the retry list
  output logic [$clog2(DEPTH)-1:0] pass_slot,
  output store_record_t   pass_word,
  input  logic            pass_taken,            // the bank picked pass_slot
  input  logic            pass_done,             // a passed request completed in B2
  input  logic [$clog2(DEPTH)-1:0] pass_done_slot,
  output logic            older_store,           // a queued store older than the snoop writes its host line
  input  logic [43:7]     victim_line [2],       // victim candidates of the bank's B2
  output logic [1:0]      victim_store,          // a queued store writes that line
  input  logic [HOLD_TOP:6] hold_line,           // unsent eviction of an owned half
  output logic            hold_store             // a queued store writes it
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  store_record_t           slot_word [DEPTH];
  logic [DEPTH-1:0]        occupied;

  // POINTERS
  // A pass empties its slot wherever it is. The read pointer steps over an emptied head slot in the next cycle.
  logic             skip;
  logic [DEPTH-1:0] leaving;

  assign skip       = count != '0 && !occupied[read_pointer];
  assign head_valid = occupied[read_pointer];

  always_comb begin
    leaving = '0;
    if (pop) begin
      leaving[read_pointer] = 1'b1;
    end
    if (pass_done) begin
      leaving[pass_done_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      occupied      <= '0;
    end else begin
      occupied <= (occupied & ~leaving) | (push ? DEPTH'(1) << write_pointer : '0);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop || skip) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop || skip);
    end
  end

  assign not_empty = count != '0;
  assign head      = slot_word[read_pointer];

  // STORAGE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic          gated_clk;
    store_record_t word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_data;
    end

    assign slot_word[slot] = word;
  end

  // OLDER STORE TO THE SNOOP'S HOST LINE
  always_comb begin
    older_store = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (occupied[slot] && slot_word[slot].addr[43:6] == snoop_addr
          && 6'(snoop_stores_before - slot_word[slot].seq - 6'd1) < 6'd31) begin
        older_store = 1'b1;
      end
    end
  end

  // QUEUED STORES TO VICTIM CANDIDATES
  always_comb begin
    victim_store = 2'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (occupied[slot] && slot_word[slot].addr[43:7] == victim_line[candidate]) begin
          victim_store[candidate] = 1'b1;
        end
      end
    end
  end

  // QUEUED STORES THAT HOLD AN EVICTION
  always_comb begin
    hold_store = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (occupied[slot] && !slot_word[slot].is_own && slot_word[slot].addr[HOLD_TOP:6] == hold_line) begin
        hold_store = 1'b1;
      end
    end
  end

  // SAME-HALF ORDER
  // Each request notes the queued requests to its half that are older, and may pass only once they have left.
  logic [DEPTH-1:0] older_same_half [DEPTH];
  logic [DEPTH-1:0] push_older;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      push_older[slot] = occupied[slot] && !leaving[slot] && slot_word[slot].addr[43:6] == push_data.addr[43:6];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        older_same_half[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && write_pointer == POINTER_BITS'(slot)) begin
          older_same_half[slot] <= push_older;
        end else begin
          older_same_half[slot] <= older_same_half[slot] & ~leaving;
        end
      end
    end
  end

  // PASS CANDIDATE
  // While the retry list is not empty a queued request may pass it when it is older than the snoop head and no retry
  // entry or older queued request writes its half. Candidates are offered in turn from the slot after the last one
  // picked, so a request that keeps failing its pass cannot hold back the others. The choice is registered from the
  // state of the cycle before. That state changes only at the end of a B2 cycle, after which the bank picks no store
  // for a cycle, and the bank checks the snoop age again on the chosen request.
  logic [DEPTH-1:0]        eligible;
  logic [2*DEPTH-1:0]      eligible_rotated;
  logic [POINTER_BITS-1:0] pass_from;
  logic [POINTER_BITS-1:0] first_offset;
  logic                    any_eligible;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      eligible[slot] = occupied[slot] && !leaving[slot] && (older_same_half[slot] & occupied) == '0
                    && !(retry_valid[0] && slot_word[slot].addr[43:6] == retry_half[0])
                    && !(retry_valid[1] && slot_word[slot].addr[43:6] == retry_half[1])
                    && (!snoop_present || 6'(snoop_stores_before - slot_word[slot].seq - 6'd1) < 6'd31);
    end
  end

  assign eligible_rotated = {eligible, eligible} >> pass_from;
  assign any_eligible     = eligible != '0;

  always_comb begin
    first_offset = '0;
    for (int offset = DEPTH - 1; offset >= 0; offset--) begin
      if (eligible_rotated[offset]) begin
        first_offset = POINTER_BITS'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
      pass_slot  <= '0;
      pass_from  <= '0;
    end else begin
      pass_valid <= any_eligible;
      pass_slot  <= pass_from + first_offset;
      if (pass_taken) begin
        pass_from <= pass_slot + 1'b1;
      end
    end
  end

  // A copy of the offered request keeps the slot select out of the pick. The slot is not written while it is occupied.
  always_ff @(posedge clk) begin
    pass_word <= slot_word[pass_from + first_offset];
  end

  // CHECKS
  pass_of_request : assert property (@(posedge clk) disable iff (reset !== 1'b0) !pass_done || occupied[pass_done_slot]);
  pass_picked : assert property (@(posedge clk) disable iff (reset !== 1'b0) !pass_taken || (pass_valid && occupied[pass_slot]));
  no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !push || count < (POINTER_BITS+1)'(DEPTH) || pop || skip);
  no_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !pop || head_valid);

endmodule
