// Ownership tracker: RdOwn and eviction entries, CQIDs with generations, fills and ownership responses.
module own_tracker
  import sector_agent_pkg::*;
  import sector_core_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // B1 LOOKUP AND LOCK
  input  logic [43:6]          lookup_addr,
  input  logic                 lookup_snoop,
  input  logic [7:0]           lookup_arrival,
  output tracker_lookup_t      lookup,
  input  logic [8:0]           lock_bank_set,
  output logic [7:0]           lock_ways,

  // SNOOP QUEUE LOOKUP AND HOLD
  input  logic [43:6]          snoop_addr,         // on the H2D request port, a cycle before the port register
  input  logic                 snoop_arrival,      // the snoop in the port register is queued now
  input  logic                 go_arriving,        // a GO sampled in the same cycle as that snoop
  input  logic [11:0]          go_arriving_cqid,
  output logic                 snoop_tracked,
  output logic                 snoop_tracked_go,
  output logic                 snoop_evict_after,
  output logic [7:0]           snoop_arrivals [2],
  output logic [11:0]          snoop_tracked_cqid,
  input  logic                 snoop_leaves,       // a snoop recorded before its entry's GO left B0
  input  logic [11:0]          snoop_leaves_cqid,
  input  logic [43:6]          head_addr [2],      // snoop heads of the banks
  output logic                 head_evicting [2],  // the head's half has an eviction the host has not finished
  input  logic                 hold_query_valid [2],
  input  logic [11:0]          hold_query_cqid [2],
  output logic                 hold [2],

  // B2 ALLOCATION
  input  logic                 alloc_own,
  input  logic [43:6]          alloc_own_addr,
  input  logic [2:0]           alloc_own_way,
  input  logic                 alloc_own_nodata,
  input  logic [3:0]           alloc_own_window,
  input  logic                 alloc_own_behind,   // the half's finished eviction entry is still live
  input  logic [5:0]           alloc_own_behind_entry,
  output logic [11:0]          alloc_own_cqid,
  input  logic [1:0]           alloc_evict,
  input  logic [43:7]          alloc_evict_line,
  input  logic [3:0]           alloc_evict_states,
  input  logic [1:0]           alloc_evict_snooped, // a snoop to that half is queued now
  input  logic [1:0]           alloc_evict_dirty,
  input  logic                 store_join,
  input  logic [11:0]          store_join_cqid,
  input  logic                 store_idle [2],     // no store-class request of the bank before B3
  input  logic                 st_ready_now,
  input  logic                 evict_forward,
  input  logic [11:0]          evict_forward_cqid,
  input  logic [1:0]           evict_forward_state,
  input  logic                 evict_forward_data,
  input  logic                 evict_forward_after,
  input  logic                 evict_store,        // a store was applied to the entry's half
  input  logic                 snoop_decided [2],
  output logic [5:0]           free_count,

  // INSTALLS
  output logic                 install_valid [2],
  output install_record_t      install [2],
  input  logic                 install_taken [2],
  input  logic                 install_done,
  input  logic [11:0]          install_done_cqid,

  // OWNERSHIP RESPONSES
  input  logic                 own_push,
  input  logic [OWN_ID_BITS-1:0] own_push_id,
  input  logic                 own_push_done,
  input  logic                 own_push_error,
  input  logic [11:0]          own_push_cqid,
  output logic [3:0]           own_list_free,
  output logic                 own_rsp_valid,
  output logic [OWN_ID_BITS-1:0] own_rsp_id,
  output logic                 own_rsp_error,

  // D2H REQUESTS
  output logic                 request_valid,
  output logic [1:0]           request_opcode,
  output logic [43:6]          request_addr,
  output logic [11:0]          request_cqid,
  input  logic                 request_taken,
  output logic [HOLD_TOP:6]    hold_line,          // unsent eviction of an owned half checked now
  input  logic                 hold_store,         // a store on its way to B2 writes hold_line
  output logic [HOLD_TOP:6]    hold_line_q,        // the half checked a cycle ago
  input  logic                 hold_port,          // a store accepted now writes hold_line_q

  // H2D RESPONSES AND DATA
  input  logic                 response_valid,
  input  logic [1:0]           response_opcode,
  input  logic [1:0]           response_state,
  input  logic [11:0]          response_cqid,
  input  logic                 data_valid,
  input  logic [11:0]          data_cqid,
  input  logic                 data_poison,
  output logic                 data_pop,

  // FILLS AND EVICTIONS ON THE L2
  output logic                 fill_push,
  output logic [43:6]          fill_addr,
  input  logic                 fill_snoop_near,    // a snoop to the fill's half is in B1 or B2
  input  logic                 fill_taken,
  input  logic                 fill_accepted,      // one fill sector accepted by the L2
  output logic                 pull_valid,
  output logic [11:0]          pull_cqid,
  output logic [43:6]          pull_addr,
  output logic                 pull_bogus,
  input  logic                 pull_taken,
  input  logic [11:0]          send_query_cqid,    // eviction beat offered to the host now
  output logic                 send_bogus,
  input  logic                 pull_sent,
  input  logic [11:0]          pull_sent_cqid,
  input  logic                 snoops_quiet,       // no snoop between B1 and its L2 reads
  output logic                 invalidate_push,
  output logic [43:6]          invalidate_addr,
  input  logic                 invalidate_taken,

  // WINDOWS AND ERRORS
  input  logic [7:0]           window_epoch,
  input  logic [15:0]          affected_windows,
  output logic                 affected_busy,
  output logic                 stale_error,
  output logic                 unexpected_error,
  output logic                 poison_error
);

  localparam int N = TRACKER_ENTRIES;
  localparam int INDEX_BITS = $clog2(N);
  localparam int GEN_BITS = ID_BITS - INDEX_BITS;

  // ENTRIES
  logic [N-1:0]          live;
  logic [N-1:0]          evict_kind;
  logic [N-1:0]          request_pending;
  logic [N-1:0]          go;
  logic [N-1:0]          refused;
  logic [N-1:0]          filled;
  logic                  fill_pushed;           // the data buffer head's fill is in the L2 queue
  logic [N-1:0]          poisoned;
  logic [N-1:0]          install_issued;
  logic [N-1:0]          nodata;
  logic [N-1:0]          pulled;
  logic [N-1:0]          complete;              // the host has finished the eviction
  logic [N-1:0]          behind;                // RdOwn waits for the half's eviction entry to be freed
  logic [INDEX_BITS-1:0] behind_entry [N];
  logic [7:0]            done_mark [N];         // bank snoop count when it finished
  logic [N-1:0]          finishing;             // the host finishes the eviction now
  logic [N-1:0]          arrived_before;        // the B1 snoop was sampled before the host finished
  logic                  pull_sent_q;
  logic [11:0]           pull_sent_cqid_q;
  logic [N-1:0]          pull_started;
  logic [N-1:0]          dropped;
  logic [N-1:0]          pull_done;
  logic [N-1:0]          forwarded;
  logic [N-1:0]          dirty;
  logic [N-1:0]          evict_owned;           // eviction of a half in E or M
  logic [43:6]           addr [N];
  logic [2:0]            way [N];
  logic [1:0]            state [N];
  logic [3:0]            window_index [N];
  logic [7:0]            epoch [N];
  logic [GEN_BITS-1:0]   generation [N];
  logic [INDEX_BITS-1:0] response_entry;         // entry named by the host response in this cycle
  logic                  response_current;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      evict_owned[entry] = evict_kind[entry] && (state[entry] == STATE_E || state[entry] == STATE_M);
    end
  end

  function automatic logic [11:0] cqid_of(input logic [INDEX_BITS-1:0] entry, input logic [GEN_BITS-1:0] gen);
    return {gen, entry};
  endfunction

  // A CQID is current when its entry is live with the same generation
  function automatic logic current(input logic [11:0] cqid, input logic [N-1:0] live_now,
                                   input logic [GEN_BITS-1:0] gen_now);
    return 32'(cqid[INDEX_BITS-1:0]) < N && live_now[cqid[INDEX_BITS-1:0]] && cqid[11:INDEX_BITS] == gen_now;
  endfunction

  // The lowest ready entry as a one-hot vector, from a prefix OR of log depth
  function automatic logic [N-1:0] first_hot(input logic [N-1:0] ready);
    logic [N-1:0] below;
    below = ready << 1;
    for (int span = 1; span < N; span = span * 2) begin
      below = below | (below << span);
    end
    return ready & ~below;
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [N-1:0] hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < N; entry++) begin
      if (hot[entry]) begin
        index = index | INDEX_BITS'(entry);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // SNOOP ADDRESS MATCH
  // ---------------------------------------------------------------------------
  // Every entry compares its address with the snoop on the H2D port a cycle ahead and registers the
  // result beside the port register, and an entry loaded in that cycle compares the address it
  // loads. This keeps the compare off the snoop's path from the port register into B0. The upper
  // and lower halves of the address are registered apart, because the port arrives late.
  localparam int SPLIT = 25;

  logic [43:6]  query_addr;         // the snoop in the port register
  logic [N-1:0] query_match;        // the entry's address equals query_addr
  logic [1:0]   own_query_match;    // upper and lower half
  logic [1:0]   evict_query_match;

  assign own_query_match[1]   = alloc_own_addr[43:SPLIT] == snoop_addr[43:SPLIT];
  assign own_query_match[0]   = alloc_own_addr[SPLIT-1:6] == snoop_addr[SPLIT-1:6];
  assign evict_query_match[1] = alloc_evict_line[43:SPLIT] == snoop_addr[43:SPLIT];
  assign evict_query_match[0] = alloc_evict_line[SPLIT-1:7] == snoop_addr[SPLIT-1:7];

  always_ff @(posedge clk) begin
    query_addr <= snoop_addr;
  end

  // ---------------------------------------------------------------------------
  // LOOKUPS
  // ---------------------------------------------------------------------------
  // A finished eviction entry of the half is found apart from the priority chain below, because at
  // most one lives for a half and its index is only ORed together
  logic [N-1:0] done_hot;
  logic         done_found;
  logic [5:0]   done_entry;

  always_comb begin
    done_found = 1'b0;
    done_entry = 6'd0;
    for (int entry = 0; entry < N; entry++) begin
      done_hot[entry] = live[entry] && evict_kind[entry] && complete[entry] && addr[entry] == lookup_addr;
      done_found      = done_found | done_hot[entry];
      done_entry      = done_entry | ({6{done_hot[entry]}} & 6'(entry));
    end
  end

  always_comb begin
    lookup         = '0;
    lock_ways      = 8'b0;
    snoop_tracked      = 1'b0;
    snoop_tracked_go   = 1'b0;
    snoop_evict_after  = 1'b0;
    snoop_tracked_cqid = 12'b0;
    for (int entry = 0; entry < N; entry++) begin
      if (live[entry] && addr[entry] == lookup_addr) begin
        if (evict_kind[entry] && (!complete[entry] || (lookup_snoop && arrived_before[entry]))) begin
          lookup.evict_hit   = 1'b1;
          lookup.evict_cqid  = cqid_of(INDEX_BITS'(entry), generation[entry]);
          lookup.evict_state = state[entry];
          lookup.evict_dirty = dirty[entry];
          lookup.evict_open  = request_pending[entry];
        end else if (!evict_kind[entry] && !install_issued[entry]) begin
          // An entry whose install has entered B0 is already ahead of this request in the bank
          lookup.own_hit  = 1'b1;
          lookup.own_cqid = cqid_of(INDEX_BITS'(entry), generation[entry]);
          lookup.own_filled = filled[entry] || (fill_pushed && data_cqid[INDEX_BITS-1:0] == INDEX_BITS'(entry));
        end
      end
      if (live[entry] && !evict_kind[entry] && {addr[entry][10], addr[entry][18:11]} == lock_bank_set) begin
        lock_ways[way[entry]] = 1'b1;
      end
      if (live[entry] && evict_kind[entry] && !request_pending[entry] && !complete[entry] && query_match[entry]) begin
        snoop_evict_after = 1'b1;
      end
      if (live[entry] && !evict_kind[entry] && !install_issued[entry] && query_match[entry]) begin
        snoop_tracked      = 1'b1;
        snoop_tracked_go   = go[entry] || (go_arriving && go_arriving_cqid == cqid_of(INDEX_BITS'(entry), generation[entry]));
        snoop_tracked_cqid = cqid_of(INDEX_BITS'(entry), generation[entry]);
      end
    end
    lookup.evict_done = done_found;
    lookup.done_entry = done_entry;
  end

  // The search over the entries is registered, which keeps it off the B0 pick. The registered
  // answer is used only while the head is the same and no eviction has finished since, so a stale
  // answer can only hold the snoop back for one more cycle.
  logic        evicting_found [2];
  logic        evicting_q [2];
  logic [43:6] head_addr_q [2];
  logic        finished_q;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      evicting_found[bank] = 1'b0;
      for (int entry = 0; entry < N; entry++) begin
        if (live[entry] && evict_kind[entry] && !complete[entry] && !(evict_owned[entry] && request_pending[entry])
            && addr[entry] == head_addr[bank]) begin
          evicting_found[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evicting_q[0] <= 1'b0;
      evicting_q[1] <= 1'b0;
      finished_q    <= 1'b0;
    end else begin
      evicting_q[0] <= evicting_found[0];
      evicting_q[1] <= evicting_found[1];
      finished_q    <= finishing != '0;
    end
    head_addr_q[0] <= head_addr[0];
    head_addr_q[1] <= head_addr[1];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_evicting
    assign head_evicting[bank] = evicting_q[bank] && !finished_q && head_addr_q[bank] == head_addr[bank];
  end

  // A snoop that arrived after its entry's GO waits until the install has entered B0
  for (genvar bank = 0; bank < 2; bank++) begin : g_hold
    assign hold[bank] = hold_query_valid[bank]
                     && current(hold_query_cqid[bank], live, generation[hold_query_cqid[bank][INDEX_BITS-1:0]])
                     && !install_issued[hold_query_cqid[bank][INDEX_BITS-1:0]];
  end

  // Snoops that arrived before an entry's GO must be answered from the old state, so the entry's
  // install waits until each of them has left B0
  logic [2:0] early_snoops [N];
  logic [N-1:0] early_arrival;

  // Each entry matches the arriving snoop on its own, which keeps the counters off the lookup's
  // priority multiplexer. At most one live ownership entry holds a half.
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      early_arrival[entry] = snoop_arrival && live[entry] && !evict_kind[entry] && !install_issued[entry]
                          && query_match[entry] && !go[entry]
                          && !(go_arriving && go_arriving_cqid == cqid_of(INDEX_BITS'(entry), generation[entry]));
    end
  end

  // The leaving snoop comes from the end of the B0 pick, so its match is registered and taken off
  // the count one cycle late. The install check subtracts it in that cycle, so installs wait exactly
  // as long.
  logic [N-1:0] early_leaving;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_leaving <= '0;
    end else begin
      for (int entry = 0; entry < N; entry++) begin
        early_leaving[entry] <= snoop_leaves && snoop_leaves_cqid == cqid_of(INDEX_BITS'(entry), generation[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < N; entry++) begin
        early_snoops[entry] <= 3'd0;
      end
    end else begin
      for (int entry = 0; entry < N; entry++) begin
        early_snoops[entry] <= early_snoops[entry] + 3'(early_arrival[entry]) - 3'(early_leaving[entry]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FREE ENTRIES
  // ---------------------------------------------------------------------------
  logic [N-1:0]          live_next;
  logic [INDEX_BITS-1:0] free_index [3];
  logic [N-1:0]          allocated;
  logic [N-1:0]          freed;

  // The next three free entries come from the registered live bits alone: six free entries are
  // found, and this cycle's allocations only strike out the ones they take. An entry freed in this
  // cycle is offered from the next one, which keeps the B2 and B3 decisions off the priority
  // encoders. The free count includes it at once, because no allocation can follow the count
  // within a cycle.
  localparam int SPARES = 6;

  logic [INDEX_BITS-1:0] spare_index [SPARES];
  logic [SPARES-1:0]     spare_found;
  logic [INDEX_BITS-1:0] next_free [3];
  logic [1:0]            taken_now;

  // Three from the bottom and three from the top, found side by side. The k-th from the top
  // differs from the bottom three only when at least 3 + k entries are free, and the registered
  // free count, which equals the free live bits, tells that without a compare after the searches.
  // Each entry counts the free entries below and above it in a prefix tree, as a thermometer code
  // up to 3, and the spares stay one-hot until the last encode.
  function automatic logic [2:0] add_thermometer(input logic [2:0] left, input logic [2:0] right);
    logic [2:0] sum;
    sum[0] = left[0] || right[0];
    sum[1] = left[1] || right[1] || (left[0] && right[0]);
    sum[2] = left[2] || right[2] || (left[1] && right[0]) || (left[0] && right[1]);
    return sum;
  endfunction

  logic [2:0]   low_count [INDEX_BITS + 1][N];   // free entries from 0 up to this one
  logic [2:0]   high_count [INDEX_BITS + 1][N];  // free entries from this one up to the top
  logic [2:0]   low_below [N];
  logic [2:0]   high_above [N];
  logic [N-1:0] spare_hot [SPARES];

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      low_count[0][entry]  = {2'b0, !live[entry]};
      high_count[0][entry] = {2'b0, !live[entry]};
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int entry = 0; entry < N; entry++) begin
        if (entry >= (1 << level)) begin
          low_count[level + 1][entry] = add_thermometer(low_count[level][entry], low_count[level][entry - (1 << level)]);
        end else begin
          low_count[level + 1][entry] = low_count[level][entry];
        end
        if (entry + (1 << level) < N) begin
          high_count[level + 1][entry] = add_thermometer(high_count[level][entry], high_count[level][entry + (1 << level)]);
        end else begin
          high_count[level + 1][entry] = high_count[level][entry];
        end
      end
    end
    for (int entry = 0; entry < N; entry++) begin
      low_below[entry]  = entry == 0 ? 3'b000 : low_count[INDEX_BITS][entry == 0 ? 0 : entry - 1];
      high_above[entry] = entry == N - 1 ? 3'b000 : high_count[INDEX_BITS][entry == N - 1 ? N - 1 : entry + 1];
    end
  end

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      spare_hot[0][entry] = !live[entry] && !low_below[entry][0];
      spare_hot[1][entry] = !live[entry] && low_below[entry][0] && !low_below[entry][1];
      spare_hot[2][entry] = !live[entry] && low_below[entry][1] && !low_below[entry][2];
      spare_hot[3][entry] = !live[entry] && !high_above[entry][0];
      spare_hot[4][entry] = !live[entry] && high_above[entry][0] && !high_above[entry][1];
      spare_hot[5][entry] = !live[entry] && high_above[entry][1] && !high_above[entry][2];
    end
    for (int spare = 0; spare < SPARES; spare++) begin
      spare_index[spare] = '0;
      for (int entry = 0; entry < N; entry++) begin
        if (spare_hot[spare][entry]) begin
          spare_index[spare] = spare_index[spare] | INDEX_BITS'(entry);
        end
      end
      spare_found[spare] = spare_hot[spare] != '0;
    end
    for (int spare = 3; spare < SPARES; spare++) begin
      spare_found[spare] = spare_found[spare] && free_count >= 6'(spare + 1);
    end
  end

  // A spare taken by this cycle's allocations drops out, and the open ones fill the three places
  // in order. The picks are made for each of the eight ways the allocations can fall, from
  // registered state alone, and the allocations of this cycle only select one of them.
  logic [N-1:0]          free_hot [3];
  logic [2:0]            spare_taken [SPARES];   // the spare is this cycle's pick of each allocation
  logic [INDEX_BITS-1:0] next_free_for [8][3];

  always_comb begin
    for (int pick = 0; pick < 3; pick++) begin
      free_hot[pick] = N'(1) << free_index[pick];
    end
    for (int spare = 0; spare < SPARES; spare++) begin
      for (int pick = 0; pick < 3; pick++) begin
        spare_taken[spare][pick] = (spare_hot[spare] & free_hot[pick]) != '0;
      end
    end
    // Open spares before each one are counted as a thermometer code too, which keeps adders out
    for (int taken = 0; taken < 8; taken++) begin
      logic [SPARES-1:0] left_open;
      logic [2:0]        open_before;
      for (int spare = 0; spare < SPARES; spare++) begin
        left_open[spare] = spare_found[spare] && (spare_taken[spare] & 3'(taken)) == 3'b000;
      end
      for (int pick = 0; pick < 3; pick++) begin
        next_free_for[taken][pick] = '0;
      end
      open_before = 3'b000;
      for (int spare = 0; spare < SPARES; spare++) begin
        if (left_open[spare] && !open_before[0]) begin
          next_free_for[taken][0] = next_free_for[taken][0] | spare_index[spare];
        end
        if (left_open[spare] && open_before[0] && !open_before[1]) begin
          next_free_for[taken][1] = next_free_for[taken][1] | spare_index[spare];
        end
        if (left_open[spare] && open_before[1] && !open_before[2]) begin
          next_free_for[taken][2] = next_free_for[taken][2] | spare_index[spare];
        end
        open_before = add_thermometer(open_before, {2'b00, left_open[spare]});
      end
    end
  end

  assign next_free = next_free_for[{alloc_evict[1], alloc_evict[0], alloc_own}];

  assign taken_now = 2'(alloc_own) + 2'(alloc_evict[0]) + 2'(alloc_evict[1]);

  always_ff @(posedge clk) begin
    free_index <= next_free;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 6'(N);
    end else begin
      free_count <= 6'($countones(~live)) - 6'(taken_now) + 6'(install_done) + 6'(invalidate_push && invalidate_taken);
    end
  end

  assign alloc_own_cqid = cqid_of(free_index[0], generation[free_index[0]]);

  // ---------------------------------------------------------------------------
  // SNOOP ORDER AGAINST EVICTIONS
  // ---------------------------------------------------------------------------
  // Every snoop of a bank sampled before an eviction request leaves must be decided first, so the
  // request carries the state those snoops left, and every snoop to the half sampled while the
  // entry is live must be decided before the entry is freed. Snoops of a bank are decided in
  // arrival order, so a count of arrivals marks them.
  logic [7:0] snoops_decided [2];
  logic [N-1:0] marks_reached;

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_arrivals[0] <= 8'd0;
      snoop_arrivals[1] <= 8'd0;
      snoops_decided[0] <= 8'd0;
      snoops_decided[1] <= 8'd0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        snoop_arrivals[bank] <= snoop_arrivals[bank] + 8'(snoop_arrival && query_addr[10] == 1'(bank));
        snoops_decided[bank] <= snoops_decided[bank] + 8'(snoop_decided[bank]);
      end
    end
  end

  // Each entry compares its mark with the decided count of the next cycle and registers the result,
  // which keeps the subtraction off the request pick. A mark loaded now is compared with the value
  // it loads, so the registered bit always equals a compare of the current counts.
  logic [7:0]   decided_next [2];
  logic [N-1:0] mark_passed;
  logic         alloc_passed [2];
  logic         snooped_passed;

  // A new eviction that waits for no snoop takes the decided count as its mark, which it has
  // passed by the next cycle. One that waits is compared for both banks, before the bank is known.
  logic arrivals_passed [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [7:0] arrivals_lead;
      decided_next[bank]    = snoops_decided[bank] + 8'(snoop_decided[bank]);
      arrivals_lead         = decided_next[bank] - (snoop_arrivals[bank] + 8'(snoop_arrival && query_addr[10] == 1'(bank)));
      arrivals_passed[bank] = arrivals_lead < 8'd128;
    end
    for (int half = 0; half < 2; half++) begin
      alloc_passed[half] = !alloc_evict_snooped[half] || arrivals_passed[alloc_evict_line[10]];
    end
    begin
      logic [7:0] snooped_lead;
      snooped_lead   = decided_next[query_addr[10]] - (snoop_arrivals[query_addr[10]] + 8'd1);
      snooped_passed = snooped_lead < 8'd128;
    end
  end

  // A snoop to the half arriving now moves the mark at the end of this cycle
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      marks_reached[entry] = !evict_kind[entry]
                          || (mark_passed[entry] && !(snoop_arrival && query_match[entry]));
    end
  end

  // ---------------------------------------------------------------------------
  // D2H REQUEST PICK
  // ---------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] request_entry;
  logic [N-1:0]          request_ready;

  // RdOwnNoData may leave only while no store to the bank is accepted or on its way, because the host
  // must never see it while a partial store to the half waits. An entry that cannot find such a
  // cycle within two ticks of the age timer asks with RdOwn instead.
  logic [N-1:0] nodata_allowed;
  logic [N-1:0] nodata_aged;
  logic [5:0]   nodata_timer;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      nodata_allowed[entry] = !nodata[entry] || evict_kind[entry]
                           || (store_idle[addr[entry][10]] && !st_ready_now);
    end
  end

  // An eviction of an owned half leaves only after every store to the half accepted before it has
  // reached B2, because the host applies such a store to the half and expects it in the data. One
  // unsent eviction is compared with the stores on their way in each cycle, and it may leave in the
  // next cycle unless a store to the half is accepted then. A held entry is passed over until every
  // candidate has been checked, so one long hold does not keep the others waiting. The store at the
  // port only withdraws the request after the pick, which keeps the input budget off the pick.
  logic [N-1:0]  hold_candidates;
  logic [N-1:0]  hold_hot;
  logic [N-1:0]  hold_skip;
  logic [N-1:0]  hold_clear_q;
  logic [N-1:0]  evict_allowed;

  assign hold_candidates = request_pending & evict_owned & mark_passed & ~hold_skip;
  assign hold_hot        = first_hot(hold_candidates);

  always_comb begin
    hold_line = '0;
    for (int entry = 0; entry < N; entry++) begin
      hold_line = hold_line | ({(HOLD_TOP - 5){hold_hot[entry]}} & addr[entry][HOLD_TOP:6]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_clear_q <= '0;
      hold_skip    <= '0;
    end else begin
      hold_clear_q <= hold_store ? '0 : hold_hot;
      if (hold_candidates == '0) begin
        hold_skip <= '0;
      end else if (hold_store) begin
        hold_skip <= hold_skip | hold_hot;
      end
    end
    hold_line_q <= hold_line;
  end

  assign evict_allowed = ~evict_owned | hold_clear_q;
  assign request_ready = request_pending & marks_reached & nodata_allowed & ~behind & evict_allowed;

  // The request fields are selected by the one-hot pick, without its encoded index
  logic [N-1:0]        request_hot;
  logic [GEN_BITS-1:0] request_generation;
  logic                request_evict;
  logic                request_dirty;
  logic                request_nodata;

  always_comb begin
    request_hot        = first_hot(request_ready);
    request_entry      = encode(request_hot);
    request_generation = '0;
    request_addr       = '0;
    request_evict      = 1'b0;
    request_dirty      = 1'b0;
    request_nodata     = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      if (request_hot[entry]) begin
        request_generation = request_generation | generation[entry];
        request_addr       = request_addr | addr[entry];
        request_evict      = request_evict | evict_kind[entry];
        request_dirty      = request_dirty | dirty[entry];
        request_nodata     = request_nodata | nodata[entry];
      end
    end
  end

  assign request_valid  = request_ready != '0 && !(hold_port && (request_hot & evict_owned) != '0);
  assign request_cqid   = cqid_of(request_entry, request_generation);
  assign request_opcode = request_evict
                        ? (request_dirty ? D2H_DIRTY_EVICT : D2H_CLEAN_EVICT)
                        : (request_nodata ? D2H_RDOWN_NODATA : D2H_RDOWN);

  // ---------------------------------------------------------------------------
  // FILL FROM THE DATA BUFFER HEAD
  // ---------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] data_entry;
  logic                  data_current;
  logic                  data_live;
  logic [1:0]            fill_count;

  assign data_entry   = data_cqid[INDEX_BITS-1:0];
  assign data_current = data_valid && current(data_cqid, live & ~evict_kind & ~nodata & ~filled, generation[data_entry]);
  // A beat of a live entry that takes no data (an eviction, RdOwnNoData, or a filled RdOwn) is unexpected
  assign data_live    = data_valid && current(data_cqid, live, generation[data_entry]);
  // A snoop in B1 or B2 has looked up or is about to look up whether the fill is queued, so the fill
  // waits until it has passed, and the snoop's invalidates are never queued after the fill.
  assign fill_push    = data_current && go[data_entry] && !fill_pushed && !fill_snoop_near;
  assign fill_addr    = addr[data_entry];
  assign data_pop     = (data_valid && !data_current) || (fill_pushed && fill_count == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pushed <= 1'b0;
      fill_count  <= 2'd0;
    end else begin
      if (fill_push && fill_taken) begin
        fill_pushed <= 1'b1;
      end
      if (fill_accepted) begin
        fill_count <= fill_count + 2'd1;
      end
      if (data_pop) begin
        fill_pushed <= 1'b0;
        fill_count  <= 2'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // INSTALL PICK
  // ---------------------------------------------------------------------------
  logic [N-1:0] install_ready;

  logic [N-1:0] no_early_snoop;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      no_early_snoop[entry] = early_snoops[entry] == 3'(early_leaving[entry]);
    end
  end

  assign install_ready = live & ~evict_kind & go & ~install_issued & (filled | nodata | refused) & no_early_snoop;

  for (genvar bank = 0; bank < 2; bank++) begin : g_install
    logic [N-1:0]          bank_ready;
    logic [N-1:0]          pick_hot;
    logic [INDEX_BITS-1:0] entry_pick;
    logic [GEN_BITS-1:0]   pick_generation;
    install_record_t       record;

    always_comb begin
      for (int entry = 0; entry < N; entry++) begin
        bank_ready[entry] = install_ready[entry] && addr[entry][10] == 1'(bank);
      end
      pick_hot        = first_hot(bank_ready);
      entry_pick      = encode(pick_hot);
      pick_generation = '0;
      record          = '0;
      for (int entry = 0; entry < N; entry++) begin
        if (pick_hot[entry]) begin
          pick_generation = pick_generation | generation[entry];
          record.addr     = record.addr | addr[entry];
          record.way      = record.way | way[entry];
          record.state    = record.state | state[entry];
          record.refused  = record.refused | refused[entry];
          record.poison   = record.poison | poisoned[entry];
        end
      end
      record.cqid = cqid_of(entry_pick, pick_generation);
    end

    assign install_valid[bank] = bank_ready != '0;
    assign install[bank]       = record;
  end

  // ---------------------------------------------------------------------------
  // EVICTION PULL AND COMPLETION
  // ---------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] pull_entry;
  logic [INDEX_BITS-1:0] finish_entry;
  logic                  finish_found;

  always_comb begin
    pull_entry   = '0;
    finish_entry = '0;
    finish_found = 1'b0;
    for (int entry = N - 1; entry >= 0; entry--) begin
      if (live[entry] && evict_kind[entry] && pulled[entry] && !pull_started[entry]) begin
        pull_entry = INDEX_BITS'(entry);
      end
      if (live[entry] && evict_kind[entry] && (dropped[entry] || pull_done[entry]) && marks_reached[entry]) begin
        finish_entry = INDEX_BITS'(entry);
        finish_found = 1'b1;
      end
    end
  end

  assign pull_valid      = (live & evict_kind & pulled & ~pull_started) != '0;

  // Eviction data is bogus when a snoop sampled after the eviction reached the host forwards the
  // half. Every such snoop of a dirty half forwards, so the mark is set when the snoop arrives and
  // the beat never waits for the snoop's decision.
  logic [INDEX_BITS-1:0] send_entry;

  assign send_entry = send_query_cqid[INDEX_BITS-1:0];
  assign send_bogus = forwarded[send_entry] && current(send_query_cqid, live, generation[send_entry]);
  assign pull_cqid       = cqid_of(pull_entry, generation[pull_entry]);
  assign pull_addr       = addr[pull_entry];
  assign pull_bogus      = forwarded[pull_entry];
  assign invalidate_push = finish_found && snoops_quiet;
  assign invalidate_addr = addr[finish_entry];

  // ---------------------------------------------------------------------------
  // EVICTION COMPLETION SEEN BY THE HOST
  // ---------------------------------------------------------------------------
  // A drop ends the eviction for the host when it is sampled, and pulled data when the host samples
  // the beat, a cycle after it leaves. Snoops sampled later find the half in I.
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      logic [7:0] lead;
      lead                  = lookup_arrival - done_mark[entry];
      arrived_before[entry] = lead >= 8'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pull_sent_q <= 1'b0;
    end else begin
      pull_sent_q <= pull_sent;
    end
  end

  always_ff @(posedge clk) begin
    pull_sent_cqid_q <= pull_sent_cqid;
    for (int entry = 0; entry < N; entry++) begin
      if (allocated[entry]) begin
        complete[entry] <= 1'b0;
      end else if (finishing[entry]) begin
        complete[entry] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      finishing[entry] = !allocated[entry]
                      && ((response_current && response_opcode == H2D_GO_WRITEPULL_DROP && evict_kind[entry]
                           && response_entry == INDEX_BITS'(entry))
                          || (pull_sent_q && pull_sent_cqid_q == cqid_of(INDEX_BITS'(entry), generation[entry])));
    end
  end

  logic evict_forward_current;
  logic evict_cancel;

  assign evict_forward_current = evict_forward
                              && current(evict_forward_cqid, live, generation[evict_forward_cqid[INDEX_BITS-1:0]]);
  assign evict_cancel          = evict_forward_current && !evict_forward_after && evict_forward_state == STATE_I
                              && request_pending[evict_forward_cqid[INDEX_BITS-1:0]]
                              && !(request_taken && request_entry == evict_forward_cqid[INDEX_BITS-1:0]);

  // ---------------------------------------------------------------------------
  // RESPONSES FROM THE HOST
  // ---------------------------------------------------------------------------

  assign response_entry   = response_cqid[INDEX_BITS-1:0];
  assign response_current = response_valid && current(response_cqid, live, generation[response_entry]);

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_error      <= 1'b0;
      unexpected_error <= 1'b0;
      poison_error     <= 1'b0;
    end else begin
      stale_error      <= (response_valid && !response_current) || (data_valid && !data_live);
      unexpected_error <= (response_current
                           && ((response_opcode == H2D_GO) == evict_kind[response_entry] || response_opcode == 2'd3))
                       || (data_live && !data_current);
      poison_error     <= fill_push && fill_taken && data_poison;
    end
  end

  // ---------------------------------------------------------------------------
  // ENTRY UPDATE
  // ---------------------------------------------------------------------------
  always_comb begin
    allocated = '0;
    freed     = '0;
    if (alloc_own) begin
      allocated[free_index[0]] = 1'b1;
    end
    if (alloc_evict[0]) begin
      allocated[free_index[1]] = 1'b1;
    end
    if (alloc_evict[1]) begin
      allocated[free_index[2]] = 1'b1;
    end
    if (install_done) begin
      freed[install_done_cqid[INDEX_BITS-1:0]] = 1'b1;
    end
    if (invalidate_push && invalidate_taken) begin
      freed[finish_entry] = 1'b1;
    end
    live_next = (live & ~freed) | allocated;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live            <= '0;
      request_pending <= '0;
      nodata_timer    <= 6'd0;
      install_issued  <= '0;
      for (int entry = 0; entry < N; entry++) begin
        generation[entry] <= '0;
      end
    end else begin
      live <= live_next;
      for (int entry = 0; entry < N; entry++) begin
        if (freed[entry]) begin
          generation[entry] <= generation[entry] + 1'b1;
        end
      end
      if (request_taken) begin
        request_pending[request_entry] <= 1'b0;
      end
      nodata_timer <= nodata_timer + 6'd1;
      // A snoop that left an unsent eviction in I cancels it
      if (evict_cancel) begin
        request_pending[evict_forward_cqid[INDEX_BITS-1:0]] <= 1'b0;
      end
      if (install_taken[0]) begin
        install_issued[g_install[0].entry_pick] <= 1'b1;
      end
      if (install_taken[1]) begin
        install_issued[g_install[1].entry_pick] <= 1'b1;
      end
      for (int entry = 0; entry < N; entry++) begin
        if (allocated[entry]) begin
          request_pending[entry] <= 1'b1;
          install_issued[entry]  <= 1'b0;
        end
      end
    end
  end

  // Entry flags that need no reset: an entry sets every one of them when it is allocated
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < N; entry++) begin
      if (allocated[entry]) begin
        go[entry]        <= 1'b0;
        refused[entry]   <= 1'b0;
        filled[entry]    <= 1'b0;
        poisoned[entry]  <= 1'b0;
        pulled[entry]       <= 1'b0;
        pull_started[entry] <= 1'b0;
        dropped[entry]   <= 1'b0;
        pull_done[entry] <= 1'b0;
        forwarded[entry] <= 1'b0;
      end
    end

    // A joining store or a long wait turns a pending RdOwnNoData into RdOwn. Not in the cycle in which
    // the request is taken, because it then leaves as RdOwnNoData and no fill will come.
    for (int entry = 0; entry < N; entry++) begin
      if (nodata_timer == 6'd63 && request_pending[entry] && nodata[entry]
          && !(request_taken && request_entry == INDEX_BITS'(entry))) begin
        nodata_aged[entry] <= 1'b1;
        if (nodata_aged[entry]) begin
          nodata[entry] <= 1'b0;
        end
      end
    end
    if (store_join && current(store_join_cqid, live, generation[store_join_cqid[INDEX_BITS-1:0]])
        && request_pending[store_join_cqid[INDEX_BITS-1:0]]
        && !(request_taken && request_entry == store_join_cqid[INDEX_BITS-1:0])) begin
      nodata[store_join_cqid[INDEX_BITS-1:0]] <= 1'b0;
    end

    // The half's L2 invalidate is queued when its finished eviction entry is freed, so the RdOwn
    // waits for that, or the invalidate could land after the new fill.
    for (int entry = 0; entry < N; entry++) begin
      if (invalidate_push && invalidate_taken && finish_entry == behind_entry[entry]) begin
        behind[entry] <= 1'b0;
      end
    end
    if (alloc_own) begin
      behind[free_index[0]]       <= alloc_own_behind && live[alloc_own_behind_entry[INDEX_BITS-1:0]]
                                  && evict_kind[alloc_own_behind_entry[INDEX_BITS-1:0]]
                                  && complete[alloc_own_behind_entry[INDEX_BITS-1:0]]
                                  && !freed[alloc_own_behind_entry[INDEX_BITS-1:0]];
      behind_entry[free_index[0]] <= alloc_own_behind_entry[INDEX_BITS-1:0];
      evict_kind[free_index[0]]   <= 1'b0;
      nodata_aged[free_index[0]]  <= 1'b0;
      nodata[free_index[0]]       <= alloc_own_nodata;
      dirty[free_index[0]]        <= 1'b0;
    end
    for (int half = 0; half < 2; half++) begin
      if (alloc_evict[half]) begin
        evict_kind[free_index[1 + half]]   <= 1'b1;
        behind[free_index[1 + half]]       <= 1'b0;
        state[free_index[1 + half]]        <= alloc_evict_states[half*2 +: 2];
        dirty[free_index[1 + half]]        <= alloc_evict_dirty[half];
        nodata[free_index[1 + half]]       <= 1'b0;
      end
    end

    if (response_current) begin
      if (response_opcode == H2D_GO && !evict_kind[response_entry]) begin
        go[response_entry]      <= 1'b1;
        state[response_entry]   <= response_state;
        refused[response_entry] <= response_state != STATE_E && response_state != STATE_M;
      end else if (response_opcode == H2D_GO_WRITEPULL && evict_kind[response_entry]) begin
        pulled[response_entry] <= 1'b1;
      end else if (response_opcode == H2D_GO_WRITEPULL_DROP && evict_kind[response_entry]) begin
        dropped[response_entry] <= 1'b1;
      end
    end

    if (fill_push && fill_taken) begin
      poisoned[data_entry] <= data_poison;
    end
    if (data_pop && fill_pushed) begin
      filled[data_entry] <= 1'b1;
    end
    if (pull_valid && pull_taken) begin
      pull_started[pull_entry] <= 1'b1;
    end
    // The eviction is complete for the host once its data beat has left
    if (pull_sent && current(pull_sent_cqid, live, generation[pull_sent_cqid[INDEX_BITS-1:0]])) begin
      pull_done[pull_sent_cqid[INDEX_BITS-1:0]] <= 1'b1;
    end
    // A snoop sampled after the eviction reached the host makes its later data bogus. One sampled
    // before it leaves the state that the request must carry.
    if (evict_forward_current) begin
      state[evict_forward_cqid[INDEX_BITS-1:0]] <= evict_forward_state;
      if (evict_forward_after) begin
        forwarded[evict_forward_cqid[INDEX_BITS-1:0]] <= forwarded[evict_forward_cqid[INDEX_BITS-1:0]]
                                                      || evict_forward_data;
      end
      if (evict_forward_state != STATE_M) begin
        dirty[evict_forward_cqid[INDEX_BITS-1:0]] <= 1'b0;
      end
    end
    if (evict_cancel) begin
      dropped[evict_forward_cqid[INDEX_BITS-1:0]] <= 1'b1;
    end
    // A store applied to the evicted half makes it M and dirty, so the request becomes DirtyEvict
    if (evict_store && current(evict_forward_cqid, live, generation[evict_forward_cqid[INDEX_BITS-1:0]])) begin
      state[evict_forward_cqid[INDEX_BITS-1:0]] <= STATE_M;
      dirty[evict_forward_cqid[INDEX_BITS-1:0]] <= 1'b1;
    end

    for (int entry = 0; entry < N; entry++) begin
      if (snoop_arrival && live[entry] && evict_kind[entry] && !request_pending[entry] && !complete[entry]
          && query_match[entry] && (state[entry] == STATE_M || dirty[entry])) begin
        forwarded[entry] <= 1'b1;
      end
    end
  end

  // Fields fixed at allocation load through one clock gate per entry
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic        entry_clk;
    logic        own_here;
    logic        upper_half;
    logic [43:6] entry_addr;
    logic [2:0]  entry_way;
    logic [3:0]  entry_window;
    logic [7:0]  entry_epoch;

    assign own_here   = alloc_own && free_index[0] == INDEX_BITS'(entry);
    assign upper_half = alloc_evict[1] && free_index[2] == INDEX_BITS'(entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocated[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0] match_next;
    logic [1:0] match_q;

    always_comb begin
      if (allocated[entry]) begin
        match_next[1] = own_here ? own_query_match[1] : evict_query_match[1];
        match_next[0] = own_here ? own_query_match[0] : evict_query_match[0] && snoop_addr[6] == upper_half;
      end else begin
        match_next[1] = entry_addr[43:SPLIT] == snoop_addr[43:SPLIT];
        match_next[0] = entry_addr[SPLIT-1:6] == snoop_addr[SPLIT-1:6];
      end
    end

    always_ff @(posedge clk) begin
      match_q <= match_next;
    end

    assign query_match[entry] = match_q == 2'b11;

    always_ff @(posedge entry_clk) begin
      entry_addr   <= own_here ? alloc_own_addr : {alloc_evict_line, upper_half};
      entry_way    <= alloc_own_way;
      entry_window <= own_here ? alloc_own_window : 4'd0;
      entry_epoch  <= window_epoch;
    end

    // Snoop counts of the eviction, each behind its own clock gate
    logic       wait_clk;
    logic       done_clk;
    logic       snooped;
    logic [7:0] entry_wait;
    logic [7:0] entry_done;

    assign snooped = snoop_arrival && live[entry] && evict_kind[entry] && !complete[entry] && query_match[entry];

    clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (allocated[entry] || snooped),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    clock_gate u_done_gate (
      .clk         (clk),
      .enable      (finishing[entry]),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
    );

    // A new eviction waits only for queued snoops to its own half, which all arrived before now
    always_ff @(posedge wait_clk) begin
      if (allocated[entry]) begin
        entry_wait <= alloc_evict_snooped[entry == int'(free_index[2])]
                    ? snoop_arrivals[alloc_evict_line[10]] + 8'(snoop_arrival && query_addr[10] == alloc_evict_line[10])
                    : snoops_decided[alloc_evict_line[10]];
      end else begin
        entry_wait <= snoop_arrivals[query_addr[10]] + 8'd1;
      end
    end

    always_ff @(posedge done_clk) begin
      entry_done <= snoop_arrivals[entry_addr[10]] + 8'(pull_sent_q && snoop_arrival && query_addr[10] == entry_addr[10]);
    end

    logic       passed_next;
    logic       passed_q;
    logic [7:0] lead_next;

    assign lead_next = decided_next[entry_addr[10]] - entry_wait;

    always_comb begin
      if (allocated[entry]) begin
        passed_next = alloc_passed[entry == int'(free_index[2])];
      end else if (snooped) begin
        passed_next = snooped_passed;
      end else begin
        // Sticky once passed, because the 8-bit lead wraps after 128 more decided snoops and an entry
        // whose pull is late would then wait for ever
        passed_next = passed_q || lead_next < 8'd128;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        passed_q <= 1'b0;
      end else begin
        passed_q <= passed_next;
      end
    end

    assign mark_passed[entry] = passed_q;
    assign done_mark[entry] = entry_done;
    assign addr[entry]         = entry_addr;
    assign way[entry]          = entry_way;
    assign window_index[entry] = entry_window;
    assign epoch[entry]        = entry_epoch;
  end

  // ---------------------------------------------------------------------------
  // OWNERSHIP RESPONSE LIST
  // ---------------------------------------------------------------------------
  logic [OWN_ID_BITS-1:0] list_id [8];
  logic [11:0] list_cqid [8];
  logic [7:0]  list_done;
  logic [7:0]  list_error;
  logic [2:0]  list_head;
  logic [2:0]  list_tail;
  logic [3:0]  list_count;
  logic        list_pop;
  logic        install_error;

  logic [7:0]  list_occupied;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0] offset;
      offset              = 3'(slot) - list_head;
      list_occupied[slot] = {1'b0, offset} < list_count;
    end
  end

  assign list_pop      = list_count != 4'd0 && list_done[list_head];
  assign own_list_free = 4'd8 - list_count;
  assign install_error = refused[install_done_cqid[INDEX_BITS-1:0]] || poisoned[install_done_cqid[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      list_head     <= 3'd0;
      list_tail     <= 3'd0;
      list_count    <= 4'd0;
      list_done     <= 8'b0;
      own_rsp_valid <= 1'b0;
    end else begin
      if (own_push) begin
        list_tail            <= list_tail + 3'd1;
        list_done[list_tail] <= own_push_done;
      end
      if (list_pop) begin
        list_head <= list_head + 3'd1;
      end
      list_count <= list_count + 4'(own_push) - 4'(list_pop);
      for (int slot = 0; slot < 8; slot++) begin
        if (install_done && list_cqid[slot] == install_done_cqid && list_occupied[slot]) begin
          list_done[slot] <= 1'b1;
        end
      end
      own_rsp_valid <= list_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (own_push) begin
      list_id[list_tail]    <= own_push_id;
      list_cqid[list_tail]  <= own_push_cqid;
      list_error[list_tail] <= own_push_error;
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (install_done && !list_done[slot] && list_cqid[slot] == install_done_cqid && list_occupied[slot]) begin
        list_error[slot] <= install_error;
      end
    end
  end

  // Reset, so that no ownership response output is unknown after a core reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      own_rsp_id    <= '0;
      own_rsp_error <= 1'b0;
    end else if (list_pop) begin
      own_rsp_id    <= list_id[list_head];
      own_rsp_error <= list_error[list_head];
    end
  end

  // ---------------------------------------------------------------------------
  // WINDOW COMMIT
  // ---------------------------------------------------------------------------
  always_comb begin
    affected_busy = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      if (live[entry] && (evict_kind[entry] || (affected_windows[window_index[entry]] && epoch[entry] == window_epoch))) begin
        affected_busy = 1'b1;
      end
    end
  end

  // CHECKS
  logic duplicate_own;

  always_comb begin
    duplicate_own = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      if (live[entry] && !evict_kind[entry] && addr[entry] == alloc_own_addr) begin
        duplicate_own = 1'b1;
      end
    end
  end

  free_count_exact : assert property (@(posedge clk) disable iff (reset !== 1'b0) 32'(free_count) == $countones(~live));
  one_rdown_per_half : assert property (@(posedge clk) disable iff (reset !== 1'b0) !alloc_own || !duplicate_own);
  enough_entries : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(alloc_own || alloc_evict != 2'b0) || (allocated & live) == '0);

endmodule
