// One tag bank: eight way RAMs and the B0 to B3 pipeline with its decisions.
module tag_bank
  import sector_agent_pkg::*;
  import sector_core_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 read_phase,         // this bank reads in this cycle
  input  logic                 stall,
  input  logic                 sweep_active,
  input  logic [7:0]           sweep_set,

  // B0 SOURCES
  input  logic                 install_valid,
  input  install_record_t      install,
  output logic                 install_taken,
  input  logic                 snoop_valid,
  input  snoop_record_t        snoop,
  input  logic                 snoop_hold,         // the snoop's half has GO and no install yet
  input  logic                 snoop_allowed,      // room for its response, data and L2 accesses
  input  logic                 snoop_blocked,      // an older queued store writes the snoop's host line
  output logic                 snoop_taken,
  input  logic                 store_valid,
  input  store_record_t        store,
  output logic                 store_taken,
  input  logic                 store_gap,          // the queue head slot is empty for a cycle, older stores behind it
  input  logic                 pass_valid,         // a queued request may pass the retry list
  input  logic [2:0]           pass_slot,
  input  store_record_t        pass_word,
  output logic                 pass_taken,
  output logic                 pass_done,          // the passed request completed in B2, remove it
  output logic [2:0]           pass_done_slot,
  output logic [1:0]           retry_valid,        // retry entries, for the queue's pass candidate
  output logic [43:6]          retry_half [2],
  input  logic [HOLD_TOP:6]    hold_line,          // unsent eviction of an owned half
  output logic                 hold_store,         // a store in B1, B2 or the retry list writes hold_line

  // B1 LOOKUPS
  output logic [43:6]          b1_addr,
  output logic                 b1_own,
  output logic                 b1_snoop,
  input  logic [43:6]          fill_addr,
  output logic                 fill_snoop_near,    // a snoop to the fill's half is in B1 or B2
  output logic [7:0]           b1_arrival,
  input  logic [7:0]           b1_lock,            // ways named by merge entries, tracker entries and snoops
  input  tracker_lookup_t      b1_tracker,

  // WINDOW RESULTS, REGISTERED A CYCLE AFTER THE B1 LOOKUP
  input  logic                 store_window_hit,
  input  logic                 store_window_writable,
  input  logic [3:0]           store_window_index,
  input  logic                 own_window_hit,
  input  logic                 own_window_writable,
  input  logic [3:0]           own_window_index,

  // B2 MERGE OPERATION
  output logic                 merge_valid,
  output logic [2:0]           merge_op,
  output logic [13:0]          merge_key,
  output logic [11:0]          merge_ways,         // way candidates from registers: install, second, first, hit
  output logic [3:0]           merge_way_select,   // one-hot, the candidate that merge_key names
  output logic [27:0]          merge_line,         // address [43:19] and [9:7]
  output logic [43:7]          victim_line [2],    // B2 victim candidates
  input  logic [1:0]           victim_store,       // a store that has not reached B0 writes that line
  output logic                 merge_full,         // the store enables all 32 bytes

  // B2 TRACKER ALLOCATION
  output logic                 alloc_own,
  output logic [43:6]          alloc_own_addr,
  output logic [2:0]           alloc_own_way,
  output logic                 alloc_own_nodata,
  output logic [3:0]           alloc_own_window,
  output logic                 alloc_own_behind,   // the half's finished eviction entry is still live
  output logic [5:0]           alloc_own_behind_entry,
  input  logic [11:0]          alloc_own_cqid,
  output logic [1:0]           alloc_evict,        // one bit per half of the victim
  output logic [43:7]          alloc_evict_line,
  output logic [3:0]           alloc_evict_states, // half 1 [3:2], half 0 [1:0]
  output logic [1:0]           alloc_evict_dirty,
  output logic                 store_join,         // a store joined a live ownership entry
  input  logic                 evict_room,         // the L2 queue has a place for a B3 drain
  output logic                 evict_store,        // a store was applied to an evicted owned half
  output logic [11:0]          store_join_cqid,
  output logic                 evict_forward,      // a snoop answered from an eviction entry
  output logic [11:0]          evict_forward_cqid,
  output logic [1:0]           evict_forward_state,
  output logic                 evict_forward_data,  // the snoop forwarded the half's data
  output logic                 evict_forward_after, // the eviction had reached the host before the snoop
  output logic                 snoop_decided,       // a snoop passed B2, its response leaves now
  output logic [11:0]          snoop_decided_uqid,
  output logic [2:0]           snoop_decided_response,

  // B3
  input  logic [1:0]           install_wait_sectors,
  output logic                 b3_store_write,     // merge RAM write of the B3 store
  output logic                 b3_evict_drain,     // and its drain, for a store to an evicted half
  output logic [43:5]          b3_store_addr,
  output logic [POOL_BITS-1:0] b3_slot,            // data pool slot of the B3 store
  output logic                 b3_release,         // the B3 store is done with its slot
  output logic                 b3_snoop,
  output logic [11:0]          b3_snoop_uqid,
  output logic                 b3_snoop_forward,
  output logic                 b3_snoop_invalidate,
  output logic [43:6]          b3_snoop_addr,
  output logic [2:0]           b3_snoop_way,
  output logic                 b3_own,
  output logic [7:0]           b3_own_id,
  output logic                 b3_own_done,        // answered now, else after the install of b3_own_cqid
  output logic                 b3_own_error,
  output logic [11:0]          b3_own_cqid,
  output logic                 b3_install,
  output logic [11:0]          b3_install_cqid,
  output logic                 b3_store_window_error,
  output logic                 b3_own_window_error,
  output logic                 b3_unexpected,
  output logic                 tag_parity_error,

  // OCCUPANCY
  output logic [1:0]           store_class_early,  // store-class requests in B1 and B2
  output logic                 victim_chosen,      // B2 chose a live victim in this cycle
  output logic [1:0]           snoops_in_flight,   // snoops in B1 to B3 that have not reached B3's first cycle
  output logic                 retry_pending,
  output logic [7:0]           retry_set,
  output logic                 busy                // any store-class request in the retry list or pipeline
);

  localparam logic [33:0] SWEEP_WORD = {4'b0, STATE_I, STATE_I, 1'b1, 25'b0};

  // PIPELINE REGISTERS
  logic            r1_valid;
  pipe_request_t   r1;
  logic            r2_valid;
  pipe_request_t   r2;
  logic            r3_valid;
  logic            r3_done;
  pipe_request_t   r3;

  // B1 RESULTS HELD IN B2
  logic            r2_hit;
  logic [2:0]      r2_way;
  logic [33:0]     r2_word;
  logic            r2_first_found;
  logic [2:0]      r2_first_way;
  logic [33:0]     r2_first_word;
  logic            r2_second_found;
  logic [2:0]      r2_second_way;
  logic [33:0]     r2_second_word;
  logic            r2_victim_found;                // the candidate B2 uses
  logic [2:0]      r2_victim_way;
  logic [33:0]     r2_victim_word;
  tracker_lookup_t r2_tracker;
  logic            r2_window_hit;
  logic            r2_retry_half;                  // the retry list holds a request to the same half
  logic            r2_window_writable;
  logic [3:0]      r2_window_index;

  // B2 DECISIONS HELD IN B3
  logic            r3_tag_write;
  logic [2:0]      r3_tag_way;
  logic [33:0]     r3_tag_word;
  logic            r3_store_write;
  logic            r3_evict_store;
  logic            r3_release;
  logic            r3_snoop_forward;
  logic            r3_snoop_invalidate;
  logic            r3_own;
  logic            r3_own_done;
  logic            r3_own_error;
  logic [11:0]     r3_own_cqid;
  logic            r3_store_window_error;
  logic            r3_own_window_error;
  logic            r3_unexpected;

  // RETRY LIST
  logic [1:0]      retry_count;
  store_record_t   retry_entry [2];
  logic [1:0]      retry_applied;                  // the entry is a store to an evicted owned half
  logic [1:0]      retry_granted;                  // the entry's half was installed owned after its last pass
  logic            second_other_half;              // the second entry writes another half than the first

  logic            b3_fire;
  logic [33:0]     b3_word;
  logic            stage_advance;

  assign b3_fire       = r3_valid && !r3_done && !read_phase;
  assign stage_advance = read_phase && !stall;

  // ---------------------------------------------------------------------------
  // B0 PICK
  // ---------------------------------------------------------------------------
  logic            store_class_in_flight;
  logic            retry_candidate;
  logic            second_candidate;
  logic            pass_candidate;
  logic            queue_candidate;
  logic            snoop_first;
  logic            pick_install;
  logic            pick_snoop;
  logic            pick_retry;
  logic            pick_second;
  logic            pick_queue;
  logic            pick_pass;
  logic [1:0]      pass_turn;        // retry head, second entry or queued request, whichever is next in turn
  logic [1:0]      pass_choice;
  logic            pass_any;
  logic            retry_forced;
  logic            blocked_pass;     // a pass found both victim candidates with queued stores
  logic [3:0]      blocked_passes;
  logic            picked;
  store_record_t   store_pick;
  pipe_request_t   pick_request;
  logic            store_older;
  logic            pass_older;

  assign store_class_in_flight = (r1_valid && r1.kind[1] == 1'b0)
                              || (r2_valid && r2.kind[1] == 1'b0)
                              || (r3_valid && r3.kind[1] == 1'b0);

  // A queue store is older than the snoop when the snoop counted it
  assign store_older     = 6'(snoop.stores_before - store.seq - 6'd1) < 6'd31;
  assign pass_older      = 6'(snoop.stores_before - pass_word.seq - 6'd1) < 6'd31;
  assign queue_candidate = retry_count == 2'd0 && store_valid;
  assign snoop_first     = snoop_valid && !store_gap && !(store_valid && store_older);

  // While a retry is pending, store-class requests keep their order within a half only. The retry head, the second
  // entry when it writes another half, and the queued request that the queue offers take passes in turn, so a
  // request that waits for an eviction never holds back one to another half that a snoop waits for.
  assign retry_candidate  = retry_count != 2'd0 && !store_class_in_flight;
  assign second_candidate = retry_count == 2'd2 && second_other_half && !store_class_in_flight;
  assign pass_candidate   = retry_count != 2'd0 && pass_valid && !store_class_in_flight && (!snoop_valid || pass_older);

  always_comb begin
    logic [2:0] available;
    available   = {pass_candidate, second_candidate, retry_candidate};
    pass_choice = pass_turn;
    for (int step = 2; step >= 0; step--) begin
      if (available[(int'(pass_turn) + step) % 3]) begin
        pass_choice = 2'((int'(pass_turn) + step) % 3);
      end
    end
    pass_any = available != 3'b0;
  end

  // A retried store to an evicted owned half will be in that half's data, so a later snoop to the
  // half must not pass it. The same holds for an entry whose half has since been installed owned,
  // because its next pass completes and the snoop must see it. A store that meets an eviction in B2
  // now may join the retry list at the end of this cycle, so a snoop to its half is not picked in
  // this cycle either.
  logic snoop_behind_retry;
  logic snoop_behind_b2;

  assign snoop_behind_b2 = r2_valid && r2.kind == KIND_STORE && r2_tracker.evict_hit && r2.addr[43:6] == snoop.addr;

  always_comb begin
    snoop_behind_retry = 1'b0;
    for (int index = 0; index < 2; index++) begin
      if ((retry_applied[index] || retry_granted[index]) && retry_entry[index].addr[43:6] == snoop.addr
          && 6'(snoop.stores_before - retry_entry[index].seq - 6'd1) < 6'd31) begin
        snoop_behind_retry = 1'b1;
      end
    end
  end

  always_comb begin
    pick_install = 1'b0;
    pick_snoop   = 1'b0;
    pick_retry   = 1'b0;
    pick_second  = 1'b0;
    pick_queue   = 1'b0;
    pick_pass    = 1'b0;
    if (read_phase && !stall && !sweep_active) begin
      if (install_valid) begin
        pick_install = 1'b1;
      end else if (retry_count != 2'd0) begin
        // Retried stores missed the tags and never reach snoop data. While they wait the snoop may
        // pass older queued stores to other host lines, which an eviction that the retry waits
        // for may need.
        if (snoop_valid && !snoop_blocked && !snoop_behind_retry && !snoop_behind_b2 && !snoop_hold && snoop_allowed) begin
          pick_snoop = 1'b1;
        end else if (pass_any) begin
          pick_retry  = pass_choice == 2'd0;
          pick_second = pass_choice == 2'd1;
          pick_pass   = pass_choice == 2'd2;
        end
      end else if (snoop_first) begin
        pick_snoop = !snoop_hold && snoop_allowed && !snoop_behind_b2;
      end else begin
        pick_queue = queue_candidate;
      end
    end
  end

  assign picked        = pick_install || pick_snoop || pick_retry || pick_second || pick_queue || pick_pass;
  assign pass_taken    = pick_pass;

  always_ff @(posedge clk) begin
    if (reset || retry_count == 2'd0) begin
      pass_turn <= 2'd0;
    end else if (pick_retry) begin
      pass_turn <= 2'd1;
    end else if (pick_second) begin
      pass_turn <= 2'd2;
    end else if (pick_pass) begin
      pass_turn <= 2'd0;
    end
  end
  assign install_taken = pick_install;
  assign snoop_taken   = pick_snoop;
  assign store_taken   = pick_queue;

  // The request fields are selected as if a pick happens, because they are loaded only when one does.
  // The selects then leave out the hold and room terms of a snoop outside a retry.
  logic take_snoop;
  logic take_retry;
  logic take_second;
  logic take_pass;

  assign take_snoop  = retry_count != 2'd0
                     ? snoop_valid && !snoop_blocked && !snoop_behind_retry && !snoop_behind_b2 && !snoop_hold && snoop_allowed
                     : snoop_first;
  assign take_retry  = retry_count != 2'd0 && pass_choice == 2'd0;
  assign take_second = retry_count != 2'd0 && pass_choice == 2'd1;
  assign take_pass   = retry_count != 2'd0 && pass_choice == 2'd2;

  always_comb begin
    if (take_second) begin
      store_pick = retry_entry[1];
    end else if (take_retry) begin
      store_pick = retry_entry[0];
    end else if (take_pass) begin
      store_pick = pass_word;
    end else begin
      store_pick = store;
    end
  end

  pick_select : assert property (@(posedge clk) disable iff (reset !== 1'b0) !picked
    || (pick_install == install_valid && pick_snoop == (!install_valid && take_snoop)
        && pick_retry == (!install_valid && !take_snoop && take_retry)
        && pick_second == (!install_valid && !take_snoop && take_second)
        && pick_pass == (!install_valid && !take_snoop && take_pass)));

  always_comb begin
    pick_request = '0;
    if (install_valid) begin
      pick_request.kind    = KIND_INSTALL;
      pick_request.addr    = {install.addr, 1'b0};
      pick_request.id      = install.cqid;
      pick_request.way     = install.way;
      pick_request.state   = install.state;
      pick_request.refused = install.refused;
      pick_request.poison  = install.poison;
    end else if (take_snoop) begin
      pick_request.kind    = KIND_SNOOP;
      pick_request.addr    = {snoop.addr, 1'b0};
      pick_request.opcode  = snoop.opcode;
      pick_request.id      = snoop.uqid;
      pick_request.evict_after = snoop.evict_after;
      pick_request.arrival     = snoop.arrival;
    end else begin
      pick_request.kind       = store_pick.is_own ? KIND_OWN : KIND_STORE;
      pick_request.from_retry = pick_retry || pick_second;
      pick_request.second     = pick_second;
      pick_request.passed     = pick_pass;
      pick_request.pass_slot  = pass_slot;
      pick_request.addr       = store_pick.addr;
      pick_request.own_id     = store_pick.own_id;
      pick_request.nodata     = store_pick.nodata;
      pick_request.seq        = store_pick.seq;
      pick_request.slot       = store_pick.slot;
      pick_request.no_bytes   = store_pick.no_bytes;
      pick_request.full       = store_pick.full;
    end
  end


  // The B2 request of the pick cycle is the B3 write that B1 may bypass. Its set is compared with
  // each source apart, so the pick only selects the result.
  logic [7:0] r2_set;
  logic       same_set_install;
  logic       same_set_snoop;
  logic       same_set_retry;
  logic       same_set_second;
  logic       same_set_pass;
  logic       same_set_queue;
  logic       pick_same_set;
  logic       r1_same_set;

  assign r2_set           = r2.addr[18:11];
  assign same_set_install = install.addr[18:11] == r2_set;
  assign same_set_snoop   = snoop.addr[18:11] == r2_set;
  assign same_set_retry   = retry_entry[0].addr[18:11] == r2_set;
  assign same_set_second  = retry_entry[1].addr[18:11] == r2_set;
  assign same_set_pass    = pass_word.addr[18:11] == r2_set;
  assign same_set_queue   = store.addr[18:11] == r2_set;

  always_comb begin
    if (install_valid) begin
      pick_same_set = same_set_install;
    end else if (take_snoop) begin
      pick_same_set = same_set_snoop;
    end else if (take_second) begin
      pick_same_set = same_set_second;
    end else if (take_retry) begin
      pick_same_set = same_set_retry;
    end else if (take_pass) begin
      pick_same_set = same_set_pass;
    end else begin
      pick_same_set = same_set_queue;
    end
  end

  // ---------------------------------------------------------------------------
  // WAY RAMS
  // ---------------------------------------------------------------------------
  logic [TAG_WORD_BITS-1:0] way_data [WAYS];
  logic [SET_BITS-1:0] ram_set;

  // Reads happen only in the read phase and B3 writes only in the write phase, so the phase selects the address
  assign ram_set = sweep_active ? sweep_set : (read_phase ? pick_request.addr[18:11] : r3.addr[18:11]);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic way_write;

    assign way_write = sweep_active || (b3_fire && r3_tag_write && r3_tag_way == 3'(way));

    tag_ram u_way (
      .clk        (clk),
      .reset      (reset),
      .read       (picked),
      .write      (way_write),
      .address    (ram_set),
      .write_data (sweep_active ? SWEEP_WORD : b3_word),
      .read_data  (way_data[way])
    );

    no_write_in_read_phase : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(way_write && read_phase && !sweep_active));
  end

  // ---------------------------------------------------------------------------
  // B1 COMPARE, BYPASS AND VICTIM
  // ---------------------------------------------------------------------------
  logic [33:0] b1_word [8];
  logic [7:0]  way_parity_ok;
  logic [7:0]  way_match;
  logic [7:0]  way_live;
  logic [7:0]  match_live;
  logic [7:0]  match_locked;
  logic [7:0]  victim_free;
  logic [7:0]  victim_empty;
  logic [15:0] victim_rotated;
  logic [2:0]  round_robin;
  logic        b1_hit;
  logic [2:0]  b1_way;
  logic        b1_victim_found;
  logic [2:0]  b1_victim_way;
  logic [33:0] b1_victim_word;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      b1_word[way] = way_data[way];
      if (r3_valid && r3_tag_write && r3_tag_way == 3'(way) && r1_same_set) begin
        b1_word[way] = b3_word;
      end
      way_parity_ok[way] = ^b1_word[way][25:0];
      way_match[way]     = way_parity_ok[way] && b1_word[way][TAG_BITS-1:0] == r1.addr[43:19];
      way_live[way]      = b1_word[way][29:26] != 4'b0;
    end
  end

  assign match_live   = way_match & way_live;
  assign match_locked = way_match & b1_lock;

  // Lowest live match first, then one that a tracker entry holds, then any
  always_comb begin
    b1_hit = 1'b0;
    b1_way = 3'd0;
    for (int way = 7; way >= 0; way--) begin
      if (way_match[way]) begin
        b1_hit = 1'b1;
        b1_way = 3'(way);
      end
    end
    for (int way = 7; way >= 0; way--) begin
      if (match_locked[way] && match_live == 8'b0) begin
        b1_way = 3'(way);
      end
    end
    for (int way = 7; way >= 0; way--) begin
      if (match_live[way]) begin
        b1_way = 3'(way);
      end
    end
    if (r1.kind == KIND_INSTALL) begin
      b1_hit = 1'b1;
      b1_way = r1.way;
    end
  end

  assign victim_free    = ~b1_lock;
  assign victim_empty   = victim_free & (~way_live | ~way_parity_ok);
  assign victim_rotated = {victim_free, victim_free} >> round_robin;

  // A victim with a parity error is taken as empty
  function automatic logic [33:0] victim_view(input logic [33:0] word, input logic parity_ok);
    return {word[33:30], parity_ok ? word[29:26] : {STATE_I, STATE_I}, word[25:0]};
  endfunction

  // Both searches give one-hot results, and only the empty search waits for the RAM data
  logic [7:0]  empty_first;
  logic        empty_seen;
  logic [7:0]  rotated_free;
  logic [7:0]  rotated_first;
  logic        rotated_seen;
  logic [15:0] rotated_back;
  logic [7:0]  robin_first;
  logic [7:0]  victim_onehot;

  assign rotated_free = victim_rotated[7:0];

  always_comb begin
    empty_seen   = 1'b0;
    rotated_seen = 1'b0;
    for (int way = 0; way < 8; way++) begin
      empty_first[way]   = victim_empty[way] && !empty_seen;
      empty_seen         = empty_seen || victim_empty[way];
      rotated_first[way] = rotated_free[way] && !rotated_seen;
      rotated_seen       = rotated_seen || rotated_free[way];
    end
  end

  assign rotated_back  = {rotated_first, rotated_first} << round_robin;
  assign robin_first   = rotated_back[15:8];
  assign victim_onehot = empty_seen ? empty_first : robin_first;

  always_comb begin
    b1_victim_found = victim_free != 8'b0;
    b1_victim_way   = 3'd0;
    b1_victim_word  = 34'b0;
    for (int way = 0; way < 8; way++) begin
      b1_victim_way  = b1_victim_way | ({3{victim_onehot[way]}} & 3'(way));
      b1_victim_word = b1_victim_word | ({34{victim_onehot[way]}} & victim_view(b1_word[way], way_parity_ok[way]));
    end
  end

  // Second candidate: the highest free way other than the first
  logic        b1_second_found;
  logic [2:0]  b1_second_way;
  logic [33:0] b1_second_word;

  // The two highest free ways are found apart from the first candidate, which then only chooses
  // between them, so the two searches run side by side. Both are one-hot, like the first.
  logic        high_found;
  logic [2:0]  high_way;
  logic [7:0]  high_onehot;
  logic        next_found;
  logic [2:0]  next_way;
  logic [7:0]  next_onehot;
  logic [33:0] high_word;
  logic [33:0] next_word;

  always_comb begin
    high_found  = 1'b0;
    high_way    = 3'd0;
    high_onehot = 8'b0;
    next_found  = 1'b0;
    next_way    = 3'd0;
    next_onehot = 8'b0;
    for (int way = 0; way < 8; way++) begin
      if (victim_free[way]) begin
        next_found  = high_found;
        next_way    = high_way;
        next_onehot = high_onehot;
        high_found  = 1'b1;
        high_way    = 3'(way);
        high_onehot = 8'b1 << way;
      end
    end
  end

  always_comb begin
    high_word = 34'b0;
    next_word = 34'b0;
    for (int way = 0; way < 8; way++) begin
      high_word = high_word | ({34{high_onehot[way]}} & victim_view(b1_word[way], way_parity_ok[way]));
      next_word = next_word | ({34{next_onehot[way]}} & victim_view(b1_word[way], way_parity_ok[way]));
    end
  end

  logic high_taken;

  assign high_taken      = (high_onehot & victim_onehot) != 8'b0;
  assign b1_second_found = high_found && next_found;
  assign b1_second_way   = high_taken ? next_way : high_way;
  assign b1_second_word  = high_taken ? next_word : high_word;

  assign b1_addr  = r1.addr[43:6];
  assign b1_own     = r1.kind == KIND_OWN;
  assign b1_snoop   = r1.kind == KIND_SNOOP;
  assign b1_arrival = r1.arrival;

  logic b1_retry_half;

  assign b1_retry_half = (retry_count != 2'd0 && retry_entry[0].addr[43:6] == r1.addr[43:6])
                      || (retry_count == 2'd2 && retry_entry[1].addr[43:6] == r1.addr[43:6]);

  assign fill_snoop_near = (r1_valid && r1.kind == KIND_SNOOP && r1.addr[43:6] == fill_addr)
                        || (r2_valid && r2.kind == KIND_SNOOP && r2.addr[43:6] == fill_addr);

  // ---------------------------------------------------------------------------
  // WINDOW RESULT
  // ---------------------------------------------------------------------------
  // The window table looks up the B1 address and registers its answer, so the answer belongs to
  // this bank in the cycle after its write phase. A copy is kept for a B2 that a stall delays,
  // because the table then answers the other bank's B1.
  logic       window_mine;
  logic       window_clk;
  logic       saved_hit;
  logic       saved_writable;
  logic [3:0] saved_index;
  logic       window_is_own;

  assign window_is_own = r1.kind == KIND_OWN;    // r1 still holds the B2 request until B2 ends

  always_ff @(posedge clk) begin
    window_mine <= !read_phase;
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_mine),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    saved_hit      <= window_is_own ? own_window_hit : store_window_hit;
    saved_writable <= window_is_own ? own_window_writable : store_window_writable;
    saved_index    <= window_is_own ? own_window_index : store_window_index;
  end

  always_comb begin
    if (window_mine) begin
      r2_window_hit      = window_is_own ? own_window_hit : store_window_hit;
      r2_window_writable = window_is_own ? own_window_writable : store_window_writable;
      r2_window_index    = window_is_own ? own_window_index : store_window_index;
    end else begin
      r2_window_hit      = saved_hit;
      r2_window_writable = saved_writable;
      r2_window_index    = saved_index;
    end
  end

  // ---------------------------------------------------------------------------
  // B2 DECISION
  // ---------------------------------------------------------------------------
  logic        half;
  logic        sector;
  logic [1:0]  state;
  logic [1:0]  dirty;
  logic        owned;
  logic        window_ok;
  logic        no_bytes;
  logic        replay;
  logic        replay_half;
  logic        evict_owned_open;
  logic        to_retry;
  logic        retry_done;
  logic        forward;
  logic [1:0]  new_state;
  logic [2:0]  response;
  logic [1:0]  snoop_opcode;
  logic        d_tag_write;
  logic [2:0]  d_tag_way;
  logic [33:0] d_tag_word;
  logic        d_store_write;
  logic        d_evict_store;
  logic        evict_applies;
  logic        d_own;
  logic        d_own_done;
  logic        d_own_error;
  logic [11:0] d_own_cqid;
  logic        d_store_window_error;
  logic        d_own_window_error;
  logic        d_unexpected;
  logic        d_snoop_invalidate;
  logic        b2_active;

  assign b2_active   = r2_valid && stage_advance;
  assign half        = r2.addr[6];
  assign sector      = r2.addr[5];
  // An evicting half is answered from its eviction entry, whatever line now holds the way
  assign state       = r2_tracker.evict_hit ? r2_tracker.evict_state
                     : (half ? r2_word[29:28] : r2_word[27:26]);
  assign dirty       = half ? r2_word[33:32] : r2_word[31:30];
  assign owned       = r2_hit && !r2_tracker.evict_hit && (state == STATE_E || state == STATE_M);
  assign window_ok   = r2_window_hit && (r2_window_writable || r2.kind == KIND_OWN);   // ownership needs any window
  assign no_bytes    = r2.kind == KIND_STORE && r2.no_bytes;
  assign replay      = retry_count != 2'd0 && !r2.from_retry && !r2.passed;
  assign replay_half = r2_retry_half && !r2.from_retry && !r2.passed;
  assign snoop_opcode = r2.opcode == 2'd3 ? SNP_CUR : r2.opcode;

  // The host applies a store to an owned half when it is accepted. While the half's eviction request
  // has not left, a store that meets it was accepted before the host saw the eviction (the request
  // waits for such stores), so the store belongs in the eviction data.
  assign evict_owned_open = r2_tracker.evict_hit && r2_tracker.evict_open
                         && (r2_tracker.evict_state == STATE_E || r2_tracker.evict_state == STATE_M);
  assign evict_applies    = r2.kind == KIND_STORE && evict_owned_open;

  // Snoop response
  always_comb begin
    forward   = 1'b0;
    new_state = state;
    response  = RSP_I_HIT_I;
    if ((r2_hit || r2_tracker.evict_hit) && state != STATE_I) begin
      forward = state == STATE_M || (r2_tracker.evict_hit ? r2_tracker.evict_dirty : dirty != 2'b0);
      case (snoop_opcode)
        SNP_DATA: begin
          response  = forward ? RSP_S_FWD_M : RSP_S_HIT_SE;
          new_state = STATE_S;
        end
        SNP_INV: begin
          response  = forward ? RSP_I_FWD_M : RSP_I_HIT_SE;
          new_state = STATE_I;
        end
        default: begin
          response  = forward ? RSP_V_FWD_V : RSP_V_HIT_V;
        end
      endcase
    end
  end

  always_comb begin
    merge_valid          = 1'b0;
    merge_op             = MERGE_STORE;
    merge_key            = {BANK, r2.addr[18:11], r2_way, half, sector};
    merge_way_select     = 4'b0001;
    alloc_own            = 1'b0;
    alloc_own_addr       = r2.addr[43:6];
    alloc_own_way        = r2_way;
    alloc_own_nodata     = r2.kind == KIND_OWN && r2.nodata;
    alloc_own_window     = r2_window_index;
    alloc_own_behind     = r2_tracker.evict_done;
    alloc_own_behind_entry = r2_tracker.done_entry;
    alloc_evict          = 2'b0;
    alloc_evict_line     = {r2_victim_word[24:0], r2.addr[18:11], BANK, r2.addr[9:7]};
    alloc_evict_states   = r2_victim_word[29:26];
    alloc_evict_dirty    = {r2_victim_word[29:28] == STATE_M || r2_victim_word[33:32] != 2'b0,
                            r2_victim_word[27:26] == STATE_M || r2_victim_word[31:30] != 2'b0};
    evict_forward        = 1'b0;
    store_join           = 1'b0;
    store_join_cqid      = r2_tracker.own_cqid;
    evict_forward_cqid   = r2_tracker.evict_cqid;
    evict_forward_state  = new_state;
    evict_forward_data   = forward;
    evict_forward_after  = r2.evict_after;
    to_retry             = 1'b0;
    retry_done           = 1'b0;
    d_tag_write          = 1'b0;
    d_tag_way            = r2_way;
    d_tag_word           = r2_word;
    d_store_write        = 1'b0;
    d_evict_store        = 1'b0;
    evict_store          = 1'b0;
    d_own                = 1'b0;
    d_own_done           = 1'b0;
    d_own_error          = 1'b0;
    d_own_cqid           = r2_tracker.own_cqid;
    d_store_window_error = 1'b0;
    d_own_window_error   = 1'b0;
    d_unexpected         = 1'b0;
    d_snoop_invalidate   = 1'b0;

    if (r2_valid) begin
      case (r2.kind)
        KIND_STORE, KIND_OWN: begin
          retry_done = r2.from_retry;
          d_own      = r2.kind == KIND_OWN;
          if (no_bytes) begin
            d_own = 1'b0;
          end else if (!window_ok) begin
            d_store_window_error = r2.kind == KIND_STORE;
            d_own_window_error   = r2.kind == KIND_OWN;
            d_own_done           = 1'b1;
            d_own_error          = 1'b1;
          end else if (replay_half) begin
            // A later request to the half of a retried one goes behind it, so the two keep their order
            // even when the tags hit by now
            to_retry   = 1'b1;
            retry_done = 1'b0;
            d_own      = 1'b0;
          end else if (r2.kind == KIND_OWN && evict_owned_open && !replay) begin
            // Accepted while the host still saw the half owned, so it is granted at once
            d_own_done = 1'b1;
          end else if (owned) begin
            d_own_done    = 1'b1;
            merge_valid   = r2.kind == KIND_STORE;
            merge_op      = MERGE_STORE;
            d_store_write = r2.kind == KIND_STORE;
            if (r2.kind == KIND_STORE && (state == STATE_E || !r2_word[6'd30 + 6'({half, sector})])) begin
              d_tag_write = 1'b1;
              d_tag_word  = r2_word;
              d_tag_word[6'd30 + 6'({half, sector})] = 1'b1;
              if (half) begin
                d_tag_word[29:28] = STATE_M;
              end else begin
                d_tag_word[27:26] = STATE_M;
              end
            end
          end else if (evict_applies && !replay && evict_room) begin
            // Written to the old line's L2 sectors through a merge entry outside the match, and the
            // eviction becomes dirty. An older retried store or a full L2 queue sends it to the retry list.
            evict_store      = 1'b1;
            merge_valid      = 1'b1;
            merge_op         = MERGE_STORE_EVICT;
            merge_way_select = 4'b0000;
            d_store_write    = 1'b1;
            d_evict_store    = 1'b1;
          end else if (r2_tracker.evict_hit || (!r2_hit && (replay || (!r2_tracker.own_hit && !r2_victim_found)))) begin
            // Retried later: an eviction of the half is outstanding, or the tags miss and an older store
            // waits or no way is free. A hit joins or allocates at once, because a snoop may pass the list.
            to_retry   = 1'b1;
            retry_done = 1'b0;
            d_own      = 1'b0;
          end else if (r2_tracker.own_hit && r2_hit) begin
            store_join    = r2.kind == KIND_STORE;
            merge_valid   = r2.kind == KIND_STORE;
            merge_op      = MERGE_STORE_WAIT;
            d_store_write = r2.kind == KIND_STORE;
          end else if (r2_hit) begin
            alloc_own     = 1'b1;
            d_own_cqid    = alloc_own_cqid;
            merge_valid   = r2.kind == KIND_STORE;
            merge_op      = MERGE_STORE_WAIT;
            d_store_write = r2.kind == KIND_STORE;
          end else begin
            alloc_own     = 1'b1;
            alloc_own_way = r2_victim_way;
            alloc_evict   = {r2_victim_word[29:28] != STATE_I, r2_victim_word[27:26] != STATE_I};
            d_own_cqid    = alloc_own_cqid;
            merge_valid   = r2.kind == KIND_STORE;
            merge_op      = MERGE_STORE_WAIT;
            merge_key     = {BANK, r2.addr[18:11], r2_victim_way, half, sector};
            merge_way_select = {1'b0, use_second, !use_second, 1'b0};
            d_store_write = r2.kind == KIND_STORE;
            d_tag_write   = 1'b1;
            d_tag_way     = r2_victim_way;
            d_tag_word    = make_word(r2.addr[43:19], STATE_I, STATE_I, 4'b0);
          end
        end

        KIND_SNOOP: begin
          d_unexpected = r2.opcode == 2'd3;
          if (r2_tracker.evict_hit) begin
            evict_forward = state != STATE_I;
          end else if (r2_hit && state != STATE_I) begin
            merge_valid = state == STATE_M;
            merge_op    = snoop_opcode == SNP_INV ? MERGE_SNOOP_DROP : MERGE_SNOOP_KEEP;
            merge_key   = {BANK, r2.addr[18:11], r2_way, half, 1'b0};
            // A fill already queued for the half holds the granted data, so its invalidate is left out
            d_snoop_invalidate = new_state == STATE_I && !(r2_tracker.own_hit && r2_tracker.own_filled);
            d_tag_write = new_state != state || (forward && snoop_opcode != SNP_CUR);
            d_tag_word  = r2_word;
            if (half) begin
              d_tag_word[29:28] = new_state;
            end else begin
              d_tag_word[27:26] = new_state;
            end
            if (snoop_opcode != SNP_CUR) begin
              if (half) begin
                d_tag_word[33:32] = 2'b0;
              end else begin
                d_tag_word[31:30] = 2'b0;
              end
            end
          end
        end

        default: begin
          // Install of a granted or refused half. The host holds a refused half as I, so its state and
          // dirty bits are cleared.
          merge_valid = 1'b1;
          merge_op    = r2.refused ? MERGE_REFUSE : MERGE_INSTALL;
          merge_key   = {BANK, r2.addr[18:11], r2.way, half, 1'b0};
          merge_way_select = 4'b1000;
          d_tag_write = 1'b1;
          d_tag_way   = r2.way;
          d_tag_word  = r2_word;
          if (half) begin
            d_tag_word[29:28] = r2.refused ? STATE_I : r2.state;
          end else begin
            d_tag_word[27:26] = r2.refused ? STATE_I : r2.state;
          end
          if (r2.refused) begin
            if (half) begin
              d_tag_word[33:32] = 2'b0;
            end else begin
              d_tag_word[31:30] = 2'b0;
            end
          end
        end
      endcase
    end

    if (!b2_active) begin
      merge_valid   = 1'b0;
      alloc_own     = 1'b0;
      alloc_evict   = 2'b0;
      evict_forward = 1'b0;
      evict_store   = 1'b0;
      store_join    = 1'b0;
    end
  end

  assign merge_line = {r2.addr[43:19], r2.addr[9:7]};
  assign merge_ways = {r2.way, r2_second_way, r2_first_way, r2_way};

  // A live line that a store not yet in B0 writes is never evicted, because the host has applied
  // that store. The second candidate is taken instead, and when both have such stores the request
  // goes to the retry list.
  logic use_second;
  logic first_blocked;
  logic second_clear;

  assign victim_line[0]  = {r2_first_word[24:0], r2.addr[18:11], BANK, r2.addr[9:7]};
  assign victim_line[1]  = {r2_second_word[24:0], r2.addr[18:11], BANK, r2.addr[9:7]};
  assign first_blocked   = victim_store[0] && r2_first_word[29:26] != 4'b0;
  assign second_clear    = r2_second_found && !(victim_store[1] && r2_second_word[29:26] != 4'b0);
  assign use_second      = first_blocked && second_clear;
  // A retry head that the queue head cannot pass, because it writes the same line or failed its own
  // pass, evicts the first candidate anyway rather than wait for stores queued behind that head. A queue
  // head on a pass does the same, because a snoop behind it may be what the retry head waits for.
  assign r2_victim_found = r2_first_found
                        && (!first_blocked || second_clear || ((r2.from_retry || r2.passed) && retry_forced));
  assign r2_victim_way   = use_second ? r2_second_way : r2_first_way;
  assign r2_victim_word  = use_second ? r2_second_word : r2_first_word;
  assign snoop_decided          = b2_active && r2.kind == KIND_SNOOP;
  assign snoop_decided_uqid     = r2.id;
  assign snoop_decided_response = response;
  assign merge_full = r2.full;

  // Waiting entries turn the granted half into M with their sectors dirty
  always_comb begin
    b3_word = r3_tag_word;
    if (r3.kind == KIND_INSTALL && !r3.refused && install_wait_sectors != 2'b0) begin
      if (r3.addr[6]) begin
        b3_word[29:28] = STATE_M;
        b3_word[33:32] = r3_tag_word[33:32] | install_wait_sectors;
      end else begin
        b3_word[27:26] = STATE_M;
        b3_word[31:30] = r3_tag_word[31:30] | install_wait_sectors;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // STAGE REGISTERS
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid    <= 1'b0;
      r2_valid    <= 1'b0;
      r3_valid    <= 1'b0;
      r3_done     <= 1'b0;
      round_robin <= 3'd0;
    end else begin
      if (stage_advance) begin
        r1_valid <= picked;
        r3_valid <= r2_valid;
        r3_done  <= 1'b0;
        r2_valid <= 1'b0;
      end else if (!read_phase) begin
        if (r1_valid) begin
          r2_valid <= 1'b1;
          r1_valid <= 1'b0;
        end
        if (b3_fire) begin
          r3_done <= 1'b1;
        end
        if (!stall) begin
          r3_valid <= 1'b0;
        end
      end
      // A blocked retry head also moves the pointer, so its next passes see the other ways first
      if ((b2_active && alloc_own && !r2_hit) || blocked_pass) begin
        round_robin <= round_robin + 3'd1;
      end
    end
  end

  // Each stage register group loads through its own clock gate
  logic r1_clk;
  logic r2_clk;
  logic r3_clk;

  clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (stage_advance && picked),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (!read_phase && r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (stage_advance && r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1          <= pick_request;
    r1_same_set <= pick_same_set;
  end

  always_ff @(posedge r3_clk) begin
    r3                    <= r2;
    r3_tag_write          <= d_tag_write;
    r3_tag_way            <= d_tag_way;
    r3_tag_word           <= d_tag_word;
    r3_store_write        <= d_store_write;
    r3_evict_store        <= d_evict_store;
    r3_release            <= r2.kind == KIND_STORE && !to_retry;
    r3_snoop_forward      <= forward;
    r3_snoop_invalidate   <= d_snoop_invalidate;
    r3_own                <= d_own;
    r3_own_done           <= d_own_done;
    r3_own_error          <= d_own_error;
    r3_own_cqid           <= d_own_cqid;
    r3_store_window_error <= d_store_window_error;
    r3_own_window_error   <= d_own_window_error;
    r3_unexpected         <= d_unexpected;
  end

  always_ff @(posedge r2_clk) begin
    r2                 <= r1;
    r2_hit             <= b1_hit;
    r2_way             <= b1_way;
    r2_word            <= b1_word[b1_way];
    r2_first_found     <= b1_victim_found;
    r2_first_way       <= b1_victim_way;
    r2_first_word      <= b1_victim_word;
    r2_second_found    <= b1_second_found;
    r2_second_way      <= b1_second_way;
    r2_second_word     <= b1_second_word;
    r2_tracker         <= b1_tracker;
    r2_retry_half      <= b1_retry_half;
  end

  // ---------------------------------------------------------------------------
  // RETRY LIST
  // ---------------------------------------------------------------------------
  store_record_t retry_push;

  always_comb begin
    retry_push         = '0;
    retry_push.is_own  = r2.kind == KIND_OWN;
    retry_push.nodata  = r2.nodata;
    retry_push.own_id  = r2.own_id;
    retry_push.seq     = r2.seq;
    retry_push.addr    = r2.addr;
    retry_push.slot     = r2.slot;
    retry_push.no_bytes = r2.no_bytes;
    retry_push.full     = r2.full;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_count <= 2'd0;
    end else if (b2_active) begin
      if (retry_done) begin
        retry_count <= retry_count - 2'd1;
      end else if (to_retry && !r2.from_retry && !r2.passed) begin
        retry_count <= retry_count + 2'd1;
      end
    end
  end

  assign pass_done      = b2_active && r2.passed && !to_retry;
  assign pass_done_slot = r2.pass_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_forced <= 1'b0;
    end else if (pick_retry || pick_second || pick_pass) begin
      retry_forced <= blocked_passes[3];
    end
  end

  // The first candidate is forced only after eight blocked passes, once the pointer has offered every way
  assign blocked_pass = b2_active && (r2.from_retry || r2.passed) && to_retry && !r2_tracker.evict_hit && first_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      blocked_passes <= 4'd0;
    end else if (retry_count == 2'd0 || (b2_active && retry_done) || pass_done) begin
      blocked_passes <= 4'd0;
    end else if (blocked_pass && !blocked_passes[3]) begin
      blocked_passes <= blocked_passes + 4'd1;
    end
  end

  logic retry_clk;

  clock_gate u_retry_gate (
    .clk         (clk),
    .enable      (b2_active && (retry_done || (to_retry && !r2.from_retry && !r2.passed))),
    .test_enable (scan_en),
    .gated_clk   (retry_clk)
  );

  // The second entry leaves in place when its pass completes, and the first moves up when the first completes
  always_ff @(posedge retry_clk) begin
    if (retry_done) begin
      if (!r2.second) begin
        retry_entry[0] <= retry_entry[1];
      end
    end else if (retry_count == 2'd0) begin
      retry_entry[0] <= retry_push;
    end else begin
      retry_entry[1]    <= retry_push;
      second_other_half <= r2.addr[43:6] != retry_entry[0].addr[43:6];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_applied <= 2'b0;
    end else if (b2_active) begin
      if (retry_done) begin
        retry_applied <= {1'b0, r2.second ? retry_applied[0] : retry_applied[1]};
      end else if (to_retry && !r2.from_retry && !r2.passed) begin
        retry_applied[retry_count != 2'd0] <= evict_applies;
      end else if (to_retry && r2.from_retry) begin
        retry_applied[r2.second] <= evict_applies;
      end
    end
  end

  // GRANTED HALVES OF RETRY ENTRIES
  // An install picked now is compared with the entries and with a request that joins the list now.
  // A pass that fails clears the mark, so a snoop never waits for an entry that waits again.
  logic       install_owned;
  logic [1:0] install_match;
  logic       install_push_match;

  assign install_owned      = pick_install && !install.refused && install.state[1];
  assign install_match[0]   = install_owned && retry_count != 2'd0 && retry_entry[0].addr[43:6] == install.addr;
  assign install_match[1]   = install_owned && retry_count == 2'd2 && retry_entry[1].addr[43:6] == install.addr;
  assign install_push_match = install_owned && r2.addr[43:6] == install.addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_granted <= 2'b0;
    end else if (b2_active && retry_done) begin
      retry_granted <= {1'b0, r2.second ? retry_granted[0] | install_match[0] : retry_granted[1] | install_match[1]};
    end else if (b2_active && to_retry && !r2.from_retry && !r2.passed) begin
      retry_granted <= retry_granted | install_match;
      retry_granted[retry_count != 2'd0] <= install_push_match;
    end else if (b2_active && to_retry && r2.from_retry) begin
      retry_granted <= retry_granted | install_match;
      retry_granted[r2.second] <= install_match[r2.second];
    end else begin
      retry_granted <= retry_granted | install_match;
    end
  end

  assign retry_valid   = {retry_count == 2'd2, retry_count != 2'd0};
  assign retry_half[0] = retry_entry[0].addr[43:6];
  assign retry_half[1] = retry_entry[1].addr[43:6];

  retry_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(b2_active && to_retry && !r2.from_retry && !r2.passed) || (retry_count != 2'd2));

  assign retry_pending = retry_count != 2'd0;
  assign retry_set     = retry_entry[0].addr[18:11];
  assign busy          = retry_pending || store_class_in_flight;

  // ---------------------------------------------------------------------------
  // B3 OUTPUTS
  // ---------------------------------------------------------------------------
  assign b3_store_write        = b3_fire && r3_store_write;
  assign b3_evict_drain        = b3_fire && r3_evict_store;
  assign b3_store_addr         = r3.addr[43:5];
  assign b3_slot               = r3.slot;
  assign b3_release            = b3_fire && r3_release;
  assign b3_snoop              = b3_fire && r3.kind == KIND_SNOOP;
  assign b3_snoop_uqid         = r3.id;
  assign b3_snoop_forward      = r3_snoop_forward;
  assign b3_snoop_invalidate   = r3_snoop_invalidate;
  assign b3_snoop_addr         = r3.addr[43:6];
  assign b3_snoop_way          = r3_tag_way;
  assign b3_own                = b3_fire && r3_own;
  assign b3_own_id             = r3.own_id;
  assign b3_own_done           = r3_own_done;
  assign b3_own_error          = r3_own_error;
  assign b3_own_cqid           = r3_own_cqid;
  assign b3_install            = b3_fire && r3.kind == KIND_INSTALL;
  assign b3_install_cqid       = r3.id;
  assign b3_store_window_error = b3_fire && r3_store_window_error;
  assign b3_own_window_error   = b3_fire && r3_own_window_error;
  assign b3_unexpected         = b3_fire && r3_unexpected;

  assign tag_parity_error = !read_phase && r1_valid && way_parity_ok != 8'hFF;

  // Fields that B3 and the pick leave unread
  logic unused_fields;

  assign unused_fields = ^{snoop.tracked, snoop.after_go, snoop.tracked_cqid, r2_victim_word[25], r3.from_retry, r3.second, r3.passed, r3.pass_slot,
                           r3.opcode, r3.nodata, r3.seq, r3.evict_after, r3.arrival, r2.arrival, r3.way, r3.state, r3.refused, r3.poison,
                           r3.no_bytes, r3.full};

  // STORES THAT HOLD AN EVICTION REQUEST
  always_comb begin
    hold_store = (r1_valid && r1.kind == KIND_STORE && r1.addr[HOLD_TOP:6] == hold_line)
              || (r2_valid && r2.kind == KIND_STORE && r2.addr[HOLD_TOP:6] == hold_line);
    for (int index = 0; index < 2; index++) begin
      if (retry_applied[index] && retry_entry[index].addr[HOLD_TOP:6] == hold_line) begin
        hold_store = 1'b1;
      end
    end
  end

  // OCCUPANCY
  assign victim_chosen     = alloc_evict != 2'b0;
  assign store_class_early = 2'(r1_valid && r1.kind[1] == 1'b0) + 2'(r2_valid && r2.kind[1] == 1'b0);
  assign snoops_in_flight  = 2'(r1_valid && r1.kind == KIND_SNOOP) + 2'(r2_valid && r2.kind == KIND_SNOOP)
                           + 2'(r3_valid && !r3_done && r3.kind == KIND_SNOOP);

endmodule
