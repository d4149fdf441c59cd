// Snoop and eviction data assembly: buffered bytes laid over the L2 sectors, one 64-byte beat per slot.
module snoop_unit
  import sector_agent_pkg::*;
  import sector_core_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // SNOOP B3
  input  logic          snoop_b3,
  input  logic [11:0]   snoop_uqid,
  input  logic          snoop_forward,
  input  logic          snoop_invalidate,       // the half is left in I: invalidate its sectors after the reads
  input  logic [43:6]   snoop_addr,
  input  logic [2:0]    snoop_way,
  input  logic [1:0]    snoop_merge_sectors,    // sectors whose buffered bytes will be read
  input  logic          merge_read_valid,
  input  logic          merge_read_sector,
  input  logic [255:0]  merge_read_data,
  input  logic [31:0]   merge_read_bytes,
  input  logic          merge_read_parity_error,

  // EVICTION PULLS
  input  logic          pull_valid,
  input  logic [11:0]   pull_cqid,
  input  logic [43:6]   pull_addr,
  input  logic          pull_bogus,
  input  logic          pull_send_bogus,        // a snoop has forwarded the half of the offered eviction beat
  input  logic [2:0]    pull_reserve,           // slots kept for snoops in the pipeline
  output logic          pull_taken,
  output logic          pull_sent,              // eviction data has left for the host
  output logic [11:0]   pull_sent_cqid,

  // L2 READS AND RETURNS
  output logic          read_push,
  output logic          read_invalidate,        // the two descriptors are invalidates
  output logic [43:6]   read_addr,
  output logic [1:0]    read_slot,
  input  logic          read_taken,
  input  logic          return_valid,
  input  logic [2:0]    return_tag,         // {slot, sector}
  input  logic [255:0]  return_data,
  input  logic          return_poison,
  input  logic [3:0]    slot_reads_out,         // a slot has L2 reads not yet returned, kept through a core reset

  // D2H DATA
  output logic          data_valid,
  output logic [11:0]   data_id,
  output logic          data_snoop,
  output logic [511:0]  data_payload,
  output logic          data_poison,
  output logic          data_bogus,
  input  logic          data_taken,

  // LOCKS, RESERVATION AND ERRORS
  input  logic [8:0]    lock_bank_set,
  output logic [7:0]    lock_ways,
  output logic [2:0]    free_slots,
  output logic          reads_pending,          // a slot has L2 reads not yet queued
  input  logic [HOLD_TOP:6] store_half [2],     // B2 address of each bank
  output logic [1:0]    store_reads_ahead,      // and a slot has reads of that half not yet queued
  output logic          parity_error,
  output logic          l2_poison_error
);

  localparam int SLOTS = 4;

  localparam logic [2:0] SLOT_FREE   = 3'd0;
  localparam logic [2:0] SLOT_MERGE  = 3'd1;    // waiting for buffered bytes
  localparam logic [2:0] SLOT_READS  = 3'd2;    // L2 reads to queue
  localparam logic [2:0] SLOT_RETURN = 3'd3;    // waiting for L2 data
  localparam logic [2:0] SLOT_SEND   = 3'd4;
  localparam logic [2:0] SLOT_CLEAR  = 3'd5;    // L2 invalidates to queue behind the reads

  logic [2:0]   slot_state [SLOTS];
  logic [11:0]  slot_id [SLOTS];
  logic         slot_snoop [SLOTS];
  logic         slot_poison [SLOTS];
  logic         slot_bogus [SLOTS];
  logic         slot_clear [SLOTS];
  logic [43:6]  slot_addr [SLOTS];
  logic [2:0]   slot_way [SLOTS];
  logic [1:0]   slot_merge [SLOTS];             // buffered sectors still to come
  logic [1:0]   slot_returns [SLOTS];           // L2 sectors still to come
  logic [511:0] slot_data [SLOTS];

  // ---------------------------------------------------------------------------
  // SLOT ALLOCATION
  // ---------------------------------------------------------------------------
  logic [1:0] free_slot;
  logic       free_found;
  logic       snoop_alloc;
  logic       pull_alloc;
  logic [1:0] merge_slot;                       // slot of the snoop whose bytes are being read

  always_comb begin
    free_slot  = 2'd0;
    free_found = 1'b0;
    free_slots = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_FREE && !slot_reads_out[slot]) begin
        free_slot  = 2'(slot);
        free_found = 1'b1;
        free_slots = free_slots + 3'd1;
      end
    end
  end

  assign snoop_alloc = snoop_b3 && snoop_forward;
  assign pull_alloc  = pull_valid && !snoop_b3 && free_slots > pull_reserve;
  assign pull_taken  = pull_alloc;

  snoop_has_slot : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(snoop_alloc) || (free_found));

  // ---------------------------------------------------------------------------
  // L2 READ QUEUEING
  // ---------------------------------------------------------------------------
  always_comb begin
    read_push = 1'b0;
    read_slot = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_READS || slot_state[slot] == SLOT_CLEAR) begin
        read_push = 1'b1;
        read_slot = 2'(slot);
      end
    end
  end

  assign read_invalidate = slot_state[read_slot] == SLOT_CLEAR;

  assign read_addr = slot_addr[read_slot];

  always_comb begin
    reads_pending     = 1'b0;
    store_reads_ahead = 2'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_state[slot] == SLOT_MERGE || slot_state[slot] == SLOT_READS || slot_state[slot] == SLOT_CLEAR) begin
        reads_pending = 1'b1;
        for (int bank = 0; bank < 2; bank++) begin
          if (slot_addr[slot][HOLD_TOP:6] == store_half[bank]) begin
            store_reads_ahead[bank] = 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SEND
  // ---------------------------------------------------------------------------
  logic [1:0] send_slot;

  logic send_found;

  always_comb begin
    send_found = 1'b0;
    send_slot  = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_SEND) begin
        send_found = 1'b1;
        send_slot  = 2'(slot);
      end
    end
  end

  assign data_valid = send_found;

  assign data_id      = slot_id[send_slot];
  assign data_snoop   = slot_snoop[send_slot];
  assign data_payload = slot_data[send_slot];
  assign data_poison  = slot_poison[send_slot];
  assign data_bogus   = !slot_snoop[send_slot] && (slot_bogus[send_slot] || pull_send_bogus);

  assign pull_sent      = data_valid && data_taken && !slot_snoop[send_slot];
  assign pull_sent_cqid = slot_id[send_slot];

  // ---------------------------------------------------------------------------
  // SLOT CONTROL
  // ---------------------------------------------------------------------------
  logic [1:0] return_slot;
  logic       return_sector;

  assign return_slot   = return_tag[2:1];
  assign return_sector = return_tag[0];

  // L2 sectors still to come once this cycle's return is counted
  logic [1:0] returns_left [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      returns_left[slot] = slot_returns[slot];
      if (return_valid && return_slot == 2'(slot)) begin
        returns_left[slot][return_sector] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= SLOT_FREE;
      end
      merge_slot      <= 2'd0;
      parity_error    <= 1'b0;
      l2_poison_error <= 1'b0;
    end else begin
      parity_error    <= merge_read_valid && merge_read_parity_error;
      l2_poison_error <= return_valid && return_poison && slot_state[return_slot] != SLOT_FREE;

      if (snoop_alloc) begin
        slot_state[free_slot]  <= snoop_merge_sectors != 2'b0 ? SLOT_MERGE : SLOT_READS;
        slot_merge[free_slot]  <= snoop_merge_sectors;
        slot_poison[free_slot] <= 1'b0;
        merge_slot             <= free_slot;
      end else if (pull_alloc) begin
        slot_state[free_slot]  <= SLOT_READS;
        slot_merge[free_slot]  <= 2'b0;
        slot_poison[free_slot] <= 1'b0;
      end

      if (merge_read_valid) begin
        slot_merge[merge_slot][merge_read_sector] <= 1'b0;
        if (slot_merge[merge_slot] == (2'b01 << merge_read_sector)) begin
          slot_state[merge_slot] <= SLOT_READS;
        end
        if (merge_read_parity_error) begin
          slot_poison[merge_slot] <= 1'b1;
        end
      end

      if (read_push && read_taken && read_invalidate) begin
        slot_state[read_slot] <= returns_left[read_slot] == 2'b00 ? SLOT_SEND : SLOT_RETURN;
      end else if (read_push && read_taken) begin
        slot_state[read_slot]   <= slot_clear[read_slot] ? SLOT_CLEAR : SLOT_RETURN;
        slot_returns[read_slot] <= 2'b11;
      end

      if (return_valid) begin
        slot_returns[return_slot][return_sector] <= 1'b0;
        if (returns_left[return_slot] == 2'b00 && slot_state[return_slot] == SLOT_RETURN) begin
          slot_state[return_slot] <= SLOT_SEND;
        end
        if (return_poison) begin
          slot_poison[return_slot] <= 1'b1;
        end
      end

      if (data_valid && data_taken) begin
        slot_state[send_slot] <= SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_alloc) begin
      slot_id[free_slot]    <= snoop_uqid;
      slot_snoop[free_slot] <= 1'b1;
      slot_bogus[free_slot] <= 1'b0;
      slot_clear[free_slot] <= snoop_invalidate;
      slot_addr[free_slot]  <= snoop_addr;
      slot_way[free_slot]   <= snoop_way;
    end else if (pull_alloc) begin
      slot_id[free_slot]    <= pull_cqid;
      slot_snoop[free_slot] <= 1'b0;
      slot_bogus[free_slot] <= pull_bogus;
      slot_clear[free_slot] <= 1'b0;
      slot_addr[free_slot]  <= pull_addr;
      slot_way[free_slot]   <= 3'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // DATA ASSEMBLY
  // ---------------------------------------------------------------------------
  // Buffered bytes arrive first and mark their byte positions, so the L2 fills only the rest.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_data
    logic         slot_clk;
    logic [511:0] bytes_data;
    logic [63:0]  bytes_merged;
    logic         merge_write;
    logic return_write;
    logic start;

    assign start        = (snoop_alloc || pull_alloc) && free_slot == 2'(slot);
    assign merge_write  = merge_read_valid && merge_slot == 2'(slot);
    assign return_write = return_valid && return_slot == 2'(slot);

    // The merged marks load with the slot, and each byte loads through its own clock gate. A slot
    // takes buffered bytes and L2 bytes in different cycles.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (start || merge_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        if (merge_write && merge_read_sector == 1'(byte_index / 32) && merge_read_bytes[byte_index % 32]) begin
          bytes_merged[byte_index] <= 1'b1;
        end else if (start) begin
          bytes_merged[byte_index] <= 1'b0;
        end
      end
    end

    for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_byte
      logic       byte_clk;
      logic       from_merge;
      logic       from_return;
      logic [7:0] value;

      assign from_merge  = merge_write && merge_read_sector == 1'(byte_index / 32) && merge_read_bytes[byte_index % 32];
      assign from_return = return_write && return_sector == 1'(byte_index / 32) && !bytes_merged[byte_index];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (from_merge || from_return),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        value <= from_merge ? merge_read_data[(byte_index % 32)*8 +: 8] : return_data[(byte_index % 32)*8 +: 8];
      end

      assign bytes_data[byte_index*8 +: 8] = value;
    end

    assign slot_data[slot] = bytes_data;

    one_source : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(merge_write && return_write));
  end

  // LOCKS
  always_comb begin
    lock_ways = 8'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_state[slot] != SLOT_FREE && slot_snoop[slot]
          && {slot_addr[slot][10], slot_addr[slot][18:11]} == lock_bank_set) begin
        lock_ways[slot_way[slot]] = 1'b1;
      end
    end
  end

endmodule
