// Store and ownership request ingress: port registers, per-bank store queues, age counts and ready.
module store_ingress
  import sector_agent_pkg::*;
  import sector_core_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // DEVICE PORTS
  input  logic          st_valid,
  output logic          st_ready,
  input  logic [ADDR_BITS-1:5] st_addr,
  input  logic [255:0]  st_data,
  input  logic [31:0]   st_byte_en,
  input  logic          own_req_valid,
  output logic          own_req_ready,
  input  logic [43:6]   own_req_addr,
  input  logic [7:0]    own_req_id,
  input  logic          own_req_nodata,

  // BANK HEADS
  output logic          store_valid [2],
  output store_record_t store [2],
  input  logic          store_taken [2],
  output logic          store_gap [2],       // the queue head slot was emptied by a pass
  output logic          pass_valid [2],      // a queued request may pass the retry list
  output logic [2:0]    pass_slot [2],
  output store_record_t pass_word [2],
  input  logic          pass_taken [2],
  input  logic          pass_done [2],       // a passed request completed in B2
  input  logic [2:0]    pass_done_slot [2],
  input  logic [1:0]    retry_valid [2],
  input  logic [43:6]   retry_half [2][2],
  output logic [5:0]    store_count [2],     // counts after this cycle's entries, for snoop ages
  input  logic          snoop_present [2],
  input  logic [43:6]   snoop_addr [2],      // snoop heads, checked against older queued stores
  input  logic [5:0]    snoop_stores_before [2],
  output logic          older_store [2],
  input  logic [43:7]   victim_line [2],     // victim candidates of the B2 request
  output logic [1:0]    victim_store,        // a store waiting to enter B0 writes that line
  input  logic [HOLD_TOP:6] hold_line,       // unsent eviction of an owned half checked now
  output logic          hold_store,          // a store accepted now or before B0 writes hold_line
  input  logic [HOLD_TOP:6] hold_line_q,     // the half checked a cycle ago
  output logic          hold_port,           // a store accepted now writes hold_line_q

  // DATA POOL
  input  logic          pool_release,        // the B3 store leaves its slot
  input  logic [POOL_BITS-1:0] pool_read_slot,
  output logic [31:0]   pool_byte_en,
  output logic [255:0]  pool_data,

  // READY CONDITIONS
  input  logic          sweep_done,
  input  logic          commit_hold,
  input  logic [1:0]    store_class_early [2],
  input  logic          victim_chosen [2],   // a bank chose a live victim in its B2 now
  input  logic          retry_pending [2],
  input  logic [6:0]    merge_used,
  input  logic [6:0]    merge_waiting,
  input  logic [5:0]    tracker_free,
  input  logic [3:0]    own_list_free,
  input  logic          own_answered,        // an ownership request reached B3 with its answer
  output logic          busy,                // a store-class request is between the ports and B0
  output logic          bank_idle [2]        // nothing for this bank between the ports and B0
);

  localparam int DEPTH = 8;

  // PORT REGISTERS
  logic          st_valid_q;
  logic          st_ready_q;                 // st_ready in the cycle the port was sampled
  logic          own_valid_q;
  logic          own_ready_q;
  logic          st_held;
  store_record_t st_record;
  logic          own_kept;                   // an accepted ownership request still waits to enter
  logic          own_held;
  store_record_t own_record;
  logic [43:5]   st_addr_q;
  logic [POOL_BITS-1:0] st_slot_q;
  logic          st_none_q;
  logic          st_full_q;
  logic          own_nodata_q;
  logic [7:0]    own_id_q;
  logic [43:6]   own_addr_q;

  logic st_clk;
  logic own_clk;

  clock_gate u_st_gate (
    .clk         (clk),
    .enable      (st_ready),
    .test_enable (scan_en),
    .gated_clk   (st_clk)
  );

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_req_ready),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  logic [POOL_BITS-1:0] write_slot;

  // Fields that never change are tied off rather than stored
  always_comb begin
    st_record          = '0;
    st_record.addr     = st_addr_q;
    st_record.slot     = st_slot_q;
    st_record.no_bytes = st_none_q;
    st_record.full     = st_full_q;
    own_record         = '0;
    own_record.is_own  = 1'b1;
    own_record.nodata  = own_nodata_q;
    own_record.own_id  = own_id_q;
    own_record.addr    = {own_addr_q, 1'b0};
    own_record.full    = 1'b1;
  end

  always_ff @(posedge st_clk) begin
    st_addr_q <= st_addr;
    st_slot_q <= write_slot;
    st_none_q <= st_byte_en == 32'b0;
    st_full_q <= &st_byte_en;
  end

  always_ff @(posedge own_clk) begin
    own_nodata_q <= own_req_nodata;
    own_id_q     <= own_req_id;
    own_addr_q   <= own_req_addr;
  end

  assign st_held  = st_valid_q && st_ready_q;
  assign own_held = (own_valid_q && own_ready_q) || own_kept;

  // ---------------------------------------------------------------------------
  // BANK QUEUES
  // ---------------------------------------------------------------------------
  logic [5:0] count [2];
  logic       st_enter [2];
  logic       own_enter [2];
  logic [3:0] queue_count [2];
  logic [1:0] bank_victim_store [2];
  logic       bank_hold_store [2];

  // A store goes straight to B0 when its bank queue is empty. An ownership request always queues,
  // and waits a cycle when a store enters the same bank.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic          st_here;
    logic          own_here;
    logic          queued;
    store_record_t queue_head;
    store_record_t st_stamped;
    store_record_t own_stamped;
    logic          push;

    assign st_here  = st_held && st_record.addr[10] == 1'(bank);
    assign own_here = own_held && own_record.addr[10] == 1'(bank);

    always_comb begin
      st_stamped      = st_record;
      st_stamped.seq  = count[bank];
      own_stamped     = own_record;
      own_stamped.seq = count[bank];
    end

    assign st_enter[bank]  = st_here;
    assign own_enter[bank] = own_here && !st_here;
    assign push            = (st_here && (queued || !store_taken[bank])) || own_enter[bank];

    logic       queued_older;
    logic [1:0] queued_victim;
    logic       head_valid;

    store_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (st_here ? st_stamped : own_stamped),
      .pop       (queued && store_taken[bank]),
      .not_empty (queued),
      .head_valid          (head_valid),
      .head                (queue_head),
      .count               (queue_count[bank]),
      .snoop_present       (snoop_present[bank]),
      .snoop_addr          (snoop_addr[bank]),
      .snoop_stores_before (snoop_stores_before[bank]),
      .retry_valid         (retry_valid[bank]),
      .retry_half          (retry_half[bank]),
      .pass_valid          (pass_valid[bank]),
      .pass_slot           (pass_slot[bank]),
      .pass_word           (pass_word[bank]),
      .pass_taken          (pass_taken[bank]),
      .pass_done           (pass_done[bank]),
      .pass_done_slot      (pass_done_slot[bank]),
      .older_store         (queued_older),
      .victim_line         (victim_line),
      .victim_store        (queued_victim),
      .hold_line           (hold_line),
      .hold_store          (bank_hold_store[bank])
    );

    assign bank_victim_store[bank] = queued_victim;

    // The store in the port register is older than any snoop that counted it
    assign older_store[bank] = queued_older
                            || (st_here && st_record.addr[43:6] == snoop_addr[bank]
                                && 6'(snoop_stores_before[bank] - count[bank] - 6'd1) < 6'd31);

    // An emptied head slot keeps the port register out of B0 until the read pointer has stepped over it
    assign store_valid[bank]  = queued ? head_valid : st_here;
    assign store_gap[bank]    = queued && !head_valid;
    assign store[bank]       = queued ? queue_head : st_stamped;
    assign store_count[bank] = count[bank] + 6'(st_enter[bank] || own_enter[bank]);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[bank] <= 6'd0;
      end else begin
        count[bank] <= store_count[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DATA POOL
  // ---------------------------------------------------------------------------
  logic [STORE_POOL_ENTRIES-1:0] pool_used;
  logic [STORE_POOL_ENTRIES-1:0] pool_taken;
  logic [STORE_POOL_ENTRIES-1:0] pool_candidates;
  logic [POOL_BITS-1:0]          next_slot;
  logic                          pool_room;
  logic [31:0]                   slot_byte_en [STORE_POOL_ENTRIES];
  logic [255:0]                  slot_data [STORE_POOL_ENTRIES];

  // A slot is written whenever st_ready is high and is kept only when the store was valid. The
  // next slot therefore skips the one written now and the one the port register holds. The slot that
  // B3 releases now may be the next one: B3 reads it in this cycle, and the earliest store that takes
  // it is written at the end of the next.
  always_comb begin
    pool_taken = pool_used;
    if (st_held) begin
      pool_taken[st_record.slot] = 1'b1;
    end
    pool_candidates = ~pool_taken;
    if (pool_release) begin
      pool_candidates[pool_read_slot] = 1'b1;
    end
    if (st_ready) begin
      pool_candidates[write_slot] = 1'b0;
    end
    next_slot = '0;
    for (int slot = STORE_POOL_ENTRIES - 1; slot >= 0; slot--) begin
      if (pool_candidates[slot]) begin
        next_slot = POOL_BITS'(slot);
      end
    end
  end

  assign pool_room = pool_candidates != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_used  <= '0;
      write_slot <= '0;
    end else begin
      pool_used <= pool_taken;
      if (pool_release) begin
        pool_used[pool_read_slot] <= 1'b0;
      end
      write_slot <= next_slot;
    end
  end

  for (genvar slot = 0; slot < STORE_POOL_ENTRIES; slot++) begin : g_pool
    logic         slot_clk;
    logic [31:0]  byte_en;
    logic [255:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (st_ready && write_slot == POOL_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      byte_en <= st_byte_en;
      data    <= st_data;
    end

    assign slot_byte_en[slot] = byte_en;
    assign slot_data[slot]    = data;
  end

  assign pool_byte_en = slot_byte_en[pool_read_slot];
  assign pool_data    = slot_data[pool_read_slot];

  // ---------------------------------------------------------------------------
  // READY
  // ---------------------------------------------------------------------------
  logic [4:0] in_flight;
  logic [3:0] own_pending;
  logic       room;
  logic       bank_room [2];
  logic       merge_room;
  logic       tracker_room;
  logic       tracker_room_store;
  logic       own_leaves;
  logic       accept_next;
  logic       st_ready_next;
  logic       own_ready_next;

  assign own_leaves = own_held && (own_enter[0] || own_enter[1]);

  always_comb begin
    in_flight = 5'(st_held) + 5'(own_held) + 5'(st_ready) + 5'(own_req_ready)
              + 5'(queue_count[0]) + 5'(queue_count[1])
              + 5'(store_class_early[0]) + 5'(store_class_early[1])
              + (retry_pending[0] ? 5'd2 : 5'd0) + (retry_pending[1] ? 5'd2 : 5'd0);
  end

  // A queue must take every request that may still reach it: those in the port registers, those
  // accepted now, and a store and an ownership request accepted next cycle
  for (genvar bank = 0; bank < 2; bank++) begin : g_room
    assign bank_room[bank] = 4'(queue_count[bank]) + 4'(st_held && st_record.addr[10] == 1'(bank)) + 4'(st_ready)
                           + 4'(own_held && own_record.addr[10] == 1'(bank)) + 4'(own_req_ready) <= 4'(DEPTH - 2);
  end

  assign room = bank_room[0] && bank_room[1];

  // The merge and tracker counts are turned into limits on the in-flight count first, so the sum of
  // the in-flight terms meets only one compare each
  logic [7:0] merge_space;
  logic [7:0] wait_space;
  logic [7:0] tracker_third;

  assign merge_space   = 8'(MERGE_ENTRIES - 2) - 8'(merge_used);
  assign wait_space    = 8'(MERGE_WAIT_CAP - 2) - 8'(merge_waiting);
  assign tracker_third = 8'(tracker_free) / 8'd3;
  assign merge_room    = 8'(merge_used) < 8'(MERGE_ENTRIES - 2) && 8'(in_flight) < merge_space
                      && 8'(merge_waiting) < 8'(MERGE_WAIT_CAP - 2) && 8'(in_flight) < wait_space;
  // own_req_ready rises only with room for itself and a store in the next cycle. When it does not, a
  // store is the one request that the next cycle can add, so st_ready keeps room for that store alone.
  assign tracker_room       = tracker_third >= 8'd2 && 8'(in_flight) <= tracker_third - 8'd2;
  assign tracker_room_store = tracker_third >= 8'd1 && 8'(in_flight) <= tracker_third - 8'd1;

  // Ownership requests are taken at most every other cycle, so the port register is never overwritten
  // Ownership requests carry no data and do not wait for a pool slot
  assign accept_next    = sweep_done && !commit_hold && room && merge_room;
  // A store accepted in the cycle after a victim choice reaches the port register too late for the
  // victim check, so st_ready is low in that cycle
  assign st_ready_next  = accept_next && tracker_room_store && pool_room && !victim_chosen[0] && !victim_chosen[1];
  assign own_ready_next = accept_next && tracker_room && !own_req_ready && !(own_held && !own_leaves)
                       && own_list_free > own_pending + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      st_ready      <= 1'b0;
      own_req_ready <= 1'b0;
      st_valid_q    <= 1'b0;
      st_ready_q    <= 1'b0;
      own_valid_q   <= 1'b0;
      own_ready_q   <= 1'b0;
      own_kept      <= 1'b0;
      own_pending   <= 4'd0;
    end else begin
      st_ready      <= st_ready_next;
      own_req_ready <= own_ready_next;
      st_valid_q    <= st_valid;
      st_ready_q    <= st_ready;
      own_valid_q   <= own_req_valid;
      own_ready_q   <= own_req_ready;
      own_kept      <= own_held && !own_leaves;
      own_pending   <= own_pending + 4'(own_valid_q && own_ready_q) - 4'(own_answered);
    end
  end

  // A store or ownership request that has not reached B0 is applied by the host when accepted, so
  // its line must not be chosen as a victim before it is looked up. One accepted in the very cycle
  // of the choice is not compared at the port, which would put the input budget in front of the
  // victim choice. Such a store is written into the evicted half instead.
  logic st_taken_now;
  logic own_taken_now;

  assign st_taken_now  = st_valid && st_ready;
  assign own_taken_now = own_req_valid && own_req_ready;

  for (genvar candidate = 0; candidate < 2; candidate++) begin : g_victim
    assign victim_store[candidate] = bank_victim_store[victim_line[candidate][10]][candidate]
                                  || (st_held && st_record.addr[43:7] == victim_line[candidate])
                                  || (own_held && own_record.addr[43:7] == victim_line[candidate]);
  end

  assign hold_store = bank_hold_store[0] || bank_hold_store[1]
                   || (st_held && st_record.addr[HOLD_TOP:6] == hold_line)
                   || (st_taken_now && st_addr[HOLD_TOP:6] == hold_line);
  assign hold_port  = st_taken_now && st_addr[HOLD_TOP:6] == hold_line_q;

  assign busy = st_held || own_held || queue_count[0] != 4'd0 || queue_count[1] != 4'd0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_idle
    assign bank_idle[bank] = queue_count[bank] == 4'd0
                          && !(st_held && st_record.addr[10] == 1'(bank))
                          && !(own_held && own_record.addr[10] == 1'(bank));
  end

  // CHECKS
  pool_slot_free : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(st_valid && st_ready) || !pool_used[write_slot]);
  pool_release_used : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !pool_release || pool_used[pool_read_slot]);
  room_limits : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    merge_room == (7'(merge_used) + 7'(in_flight) + 7'd2 < 7'(MERGE_ENTRIES) && 7'(merge_waiting) + 7'(in_flight) + 7'd2 < 7'(MERGE_WAIT_CAP))
    && tracker_room == (8'(tracker_free) >= (8'(in_flight) + 8'd2) * 8'd3)
    && tracker_room_store == (8'(tracker_free) >= (8'(in_flight) + 8'd1) * 8'd3));
  queue_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(st_held && own_held && st_record.addr[10] == own_record.addr[10] && queue_count[st_record.addr[10]] == 4'(DEPTH)));

endmodule
