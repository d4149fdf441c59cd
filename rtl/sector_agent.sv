// Host-coherence sector agent slice: tags, merge buffer, snoops and ownership for one L2 slice.
module sector_agent
  import sector_agent_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // H2D REQUEST (SNOOPS)
  input  logic                 h2d_req_valid,
  input  logic [1:0]           h2d_req_opcode,
  input  logic [43:6]          h2d_req_addr,
  input  logic [11:0]          h2d_req_uqid,
  output logic                 h2d_req_credit,

  // H2D RESPONSE
  input  logic                 h2d_rsp_valid,
  input  logic [1:0]           h2d_rsp_opcode,
  input  logic [1:0]           h2d_rsp_state,
  input  logic [11:0]          h2d_rsp_cqid,
  output logic                 h2d_rsp_credit,

  // H2D DATA
  input  logic                 h2d_data_valid,
  input  logic [11:0]          h2d_data_cqid,
  input  logic [511:0]         h2d_data_payload,
  input  logic                 h2d_data_poison,
  output logic                 h2d_data_credit,

  // D2H REQUEST
  output logic                 d2h_req_valid,
  output logic [1:0]           d2h_req_opcode,
  output logic [43:6]          d2h_req_addr,
  output logic [11:0]          d2h_req_cqid,
  input  logic                 d2h_req_credit,

  // D2H RESPONSE
  output logic                 d2h_rsp_valid,
  output logic [2:0]           d2h_rsp_opcode,
  output logic [11:0]          d2h_rsp_uqid,
  input  logic                 d2h_rsp_credit,

  // D2H DATA
  output logic                 d2h_data_valid,
  output logic [11:0]          d2h_data_id,
  output logic                 d2h_data_snoop,     // id is a UQID, else a CQID
  output logic [511:0]         d2h_data_payload,
  output logic                 d2h_data_poison,
  output logic                 d2h_data_bogus,
  input  logic                 d2h_data_credit,

  // STORES
  input  logic                 st_valid,
  output logic                 st_ready,
  input  logic [43:0]          st_addr,
  input  logic [255:0]         st_data,
  input  logic [31:0]          st_byte_en,

  // OWNERSHIP REQUESTS
  input  logic                 own_req_valid,
  output logic                 own_req_ready,
  input  logic [43:6]          own_req_addr,
  input  logic [7:0]           own_req_id,
  input  logic                 own_req_nodata,
  output logic                 own_rsp_valid,
  output logic [7:0]           own_rsp_id,
  output logic                 own_rsp_error,

  // L2 WRITE AND INVALIDATE
  output logic                 l2_write_valid,
  input  logic                 l2_write_ready,
  output logic                 l2_write_invalidate,
  output logic [43:5]          l2_write_addr,
  output logic [255:0]         l2_write_data,
  output logic [31:0]          l2_write_mask,
  output logic                 l2_write_poison,

  // L2 READ
  output logic                 l2_read_valid,
  input  logic                 l2_read_ready,
  output logic [43:5]          l2_read_addr,
  output logic [3:0]           l2_read_tag,

  // L2 RETURN
  input  logic                 l2_return_valid,
  input  logic [3:0]           l2_return_tag,
  input  logic [255:0]         l2_return_data,
  input  logic                 l2_return_poison,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // SCAN
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out
);

  import sector_core_pkg::*;

  // ---------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------
  logic core_reset_sync_n;
  logic apb_reset_sync_n;
  logic reset;
  logic apb_reset;

  sync_cell u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  sync_cell u_apb_reset_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_reset_sync_n)
  );

  // Both resets come from their synchronizers in test mode too. The synchronizers are on the scan chains, so the
  // test patterns drive the resets through them, and a raw reset reaches nothing but a first stage.
  assign reset     = !core_reset_sync_n;
  assign apb_reset = !apb_reset_sync_n;

  // Both resets low together is a power-up, with no L2 read outstanding. The APB reset pin is synchronized into the
  // core by a synchronizer of the same length as the core reset's, so that the two are compared at the pins within a
  // clk cycle. Through the APB synchronizer it would stay low in the core for two more apb_clk edges.
  logic apb_reset_core_n;
  logic power_reset;

  sync_cell u_apb_reset_core_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_reset_core_n)
  );

  assign power_reset = reset && !apb_reset_core_n;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // SWEEP, PHASE AND STALL
  // ---------------------------------------------------------------------------
  logic       sweep_active;
  logic [7:0] sweep_set;
  logic       phase;
  logic [1:0] phase_copy;   // merge and tracker selects, for fan-out
  logic       stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_set    <= 8'd0;
      phase        <= 1'b0;
      phase_copy   <= 2'b00;
    end else begin
      if (sweep_active) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'hFF) begin
          sweep_active <= 1'b0;
        end
      end
      if (!stall) begin
        phase      <= !phase;
        phase_copy <= ~phase_copy;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DECLARATIONS
  // ---------------------------------------------------------------------------
  // Bank outputs
  logic            install_taken [2];
  logic            snoop_taken [2];
  logic            store_taken [2];
  logic            store_gap [2];
  logic            pass_valid [2];
  logic [2:0]      pass_slot [2];
  store_record_t   pass_word [2];
  logic            pass_taken [2];
  logic            pass_done [2];
  logic [2:0]      pass_done_slot [2];
  logic [1:0]      retry_valid [2];
  logic [43:6]     retry_half [2][2];
  logic [43:6]     bank_b1_addr [2];
  logic            bank_b1_snoop [2];
  logic            bank_fill_snoop_near [2];
  logic [43:6]     fill_addr;
  logic [7:0]      bank_b1_arrival [2];
  logic [7:0]      snoop_arrivals [2];
  logic            bank_b1_own [2];
  logic            bank_merge_valid [2];
  logic [2:0]      bank_merge_op [2];
  logic [13:0]     bank_merge_key [2];
  logic [11:0]     bank_merge_ways [2];
  logic [3:0]      bank_merge_way_select [2];
  logic [27:0]     bank_merge_line [2];
  logic [43:7]     bank_victim_line [2][2];
  logic [43:7]     victim_line [2];
  logic [1:0]      victim_store;
  logic            bank_merge_full [2];
  logic            bank_alloc_own [2];
  logic [43:6]     bank_alloc_own_addr [2];
  logic [2:0]      bank_alloc_own_way [2];
  logic            bank_alloc_own_nodata [2];
  logic [3:0]      bank_alloc_own_window [2];
  logic            bank_alloc_own_behind [2];
  logic [5:0]      bank_alloc_own_behind_entry [2];
  logic [1:0]      bank_alloc_evict [2];
  logic [43:7]     bank_alloc_evict_line [2];
  logic [3:0]      bank_alloc_evict_states [2];
  logic [1:0]      bank_alloc_evict_dirty [2];
  logic            bank_evict_forward [2];
  logic            bank_store_join [2];
  logic            bank_evict_store [2];
  logic            bank_evict_drain [2];
  logic [43:5]     bank_store_addr [2];
  logic            bank_hold_store [2];
  logic [11:0]     bank_store_join_cqid [2];
  logic            ingress_bank_idle [2];
  logic            store_idle [2];
  logic [11:0]     bank_evict_forward_cqid [2];
  logic [1:0]      bank_evict_forward_state [2];
  logic            bank_evict_forward_data [2];
  logic            bank_evict_forward_after [2];
  logic            bank_snoop_decided [2];
  logic [11:0]     bank_snoop_decided_uqid [2];
  logic [2:0]      bank_snoop_decided_response [2];
  logic            bank_store_write [2];
  logic [POOL_BITS-1:0] bank_slot [2];
  logic            bank_release [2];
  logic [31:0]     pool_byte_en;
  logic [255:0]    pool_data;
  logic            bank_snoop [2];
  logic [11:0]     bank_snoop_uqid [2];
  logic            bank_snoop_forward [2];
  logic            bank_snoop_invalidate [2];
  logic [43:6]     bank_snoop_addr [2];
  logic [2:0]      bank_snoop_way [2];
  logic            bank_own [2];
  logic [7:0]      bank_own_id [2];
  logic            bank_own_done [2];
  logic            bank_own_error [2];
  logic [11:0]     bank_own_cqid [2];
  logic            bank_install [2];
  logic [11:0]     bank_install_cqid [2];
  logic            bank_store_window_error [2];
  logic            bank_own_window_error [2];
  logic            bank_unexpected [2];
  logic            bank_tag_parity_error [2];
  logic [1:0]      bank_store_class_early [2];
  logic            bank_victim_chosen [2];
  logic [1:0]      bank_snoops_in_flight [2];
  logic            bank_retry_pending [2];
  logic [7:0]      bank_retry_set [2];
  logic            bank_busy [2];

  // Stage owners in this cycle
  logic            read_bank;                   // bank in B0 and B2
  logic            write_bank;                  // bank in B1 and B3

  assign read_bank  = phase;
  assign write_bank = !phase;

  // Shared lookups and results
  logic [HOLD_TOP:6] hold_line;
  logic [HOLD_TOP:6] hold_line_q;
  logic            ingress_hold_store;
  logic            hold_port;
  logic            evict_room;
  logic [HOLD_TOP:6] store_half [2];
  logic [1:0]      store_reads_ahead;
  logic [7:0]      b1_lock;
  tracker_lookup_t b1_tracker;
  logic [43:6]     b1_addr;
  logic            store_window_hit;
  logic            store_window_writable;
  logic [3:0]      store_window_index;
  logic            own_window_hit;
  logic            own_window_writable;
  logic [3:0]      own_window_index;
  logic [11:0]     alloc_own_cqid;
  logic [1:0]      install_wait_sectors;

  // Sources
  logic            install_valid [2];
  install_record_t install [2];
  logic            snoop_valid [2];
  snoop_record_t   snoop [2];
  logic            snoop_hold [2];
  logic            snoop_allowed;
  logic            store_valid [2];
  store_record_t   store [2];
  logic [5:0]      store_count [2];
  logic [43:6]     snoop_head_addr [2];
  logic [5:0]      snoop_head_before [2];
  logic            snoop_blocked [2];
  logic            older_store [2];
  logic            head_evicting [2];

  // A store to a half under eviction is never in snoop data, so it does not hold a snoop back
  assign snoop_blocked[0] = older_store[0] && !head_evicting[0];
  assign snoop_blocked[1] = older_store[1] && !head_evicting[1];

  assign snoop_head_addr[0]   = snoop[0].addr;
  assign snoop_head_addr[1]   = snoop[1].addr;
  assign snoop_head_before[0] = snoop[0].stores_before;
  assign snoop_head_before[1] = snoop[1].stores_before;

  // Window table
  logic [7:0]      window_epoch;
  logic            commit_hold;
  logic [15:0]     affected_windows;
  logic            affected_busy;
  logic [7:0]      error_event;
  logic            core_active;
  logic            apb_req_toggle;
  logic            apb_req_write;
  logic [11:0]     apb_req_addr;
  logic [31:0]     apb_req_wdata;
  logic            apb_ack_toggle;
  logic [31:0]     apb_ack_rdata;
  logic            apb_ack_error;

  // ---------------------------------------------------------------------------
  // TAG BANKS
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tag_bank #(
      .BANK (1'(bank))
    ) u_bank (
      .clk                   (clk),
      .reset                 (reset),
      .scan_en               (scan_en),
      .read_phase            (read_bank == 1'(bank)),
      .stall                 (stall),
      .sweep_active          (sweep_active),
      .sweep_set             (sweep_set),
      .install_valid         (install_valid[bank]),
      .install               (install[bank]),
      .install_taken         (install_taken[bank]),
      .snoop_valid           (snoop_valid[bank]),
      .snoop                 (snoop[bank]),
      .snoop_hold            (snoop_hold[bank]),
      .snoop_allowed         (snoop_allowed),
      .snoop_blocked         (snoop_blocked[bank]),
      .snoop_taken           (snoop_taken[bank]),
      .store_valid           (store_valid[bank]),
      .store                 (store[bank]),
      .store_taken           (store_taken[bank]),
      .store_gap             (store_gap[bank]),
      .pass_valid            (pass_valid[bank]),
      .pass_slot             (pass_slot[bank]),
      .pass_word             (pass_word[bank]),
      .pass_taken            (pass_taken[bank]),
      .pass_done             (pass_done[bank]),
      .pass_done_slot        (pass_done_slot[bank]),
      .retry_valid           (retry_valid[bank]),
      .retry_half            (retry_half[bank]),
      .hold_line             (hold_line),
      .hold_store            (bank_hold_store[bank]),
      .b1_addr               (bank_b1_addr[bank]),
      .b1_own                (bank_b1_own[bank]),
      .b1_snoop              (bank_b1_snoop[bank]),
      .fill_addr             (fill_addr),
      .fill_snoop_near       (bank_fill_snoop_near[bank]),
      .b1_arrival            (bank_b1_arrival[bank]),
      .b1_lock               (b1_lock),
      .b1_tracker            (b1_tracker),
      .store_window_hit      (store_window_hit),
      .store_window_writable (store_window_writable),
      .store_window_index    (store_window_index),
      .own_window_hit        (own_window_hit),
      .own_window_writable   (own_window_writable),
      .own_window_index      (own_window_index),
      .merge_valid           (bank_merge_valid[bank]),
      .merge_op              (bank_merge_op[bank]),
      .merge_key             (bank_merge_key[bank]),
      .merge_ways            (bank_merge_ways[bank]),
      .merge_way_select      (bank_merge_way_select[bank]),
      .merge_line            (bank_merge_line[bank]),
      .victim_line           (bank_victim_line[bank]),
      .victim_store          (victim_store),
      .merge_full            (bank_merge_full[bank]),
      .alloc_own             (bank_alloc_own[bank]),
      .alloc_own_addr        (bank_alloc_own_addr[bank]),
      .alloc_own_way         (bank_alloc_own_way[bank]),
      .alloc_own_nodata      (bank_alloc_own_nodata[bank]),
      .alloc_own_window      (bank_alloc_own_window[bank]),
      .alloc_own_behind      (bank_alloc_own_behind[bank]),
      .alloc_own_behind_entry (bank_alloc_own_behind_entry[bank]),
      .alloc_own_cqid        (alloc_own_cqid),
      .alloc_evict           (bank_alloc_evict[bank]),
      .alloc_evict_line      (bank_alloc_evict_line[bank]),
      .alloc_evict_states    (bank_alloc_evict_states[bank]),
      .alloc_evict_dirty     (bank_alloc_evict_dirty[bank]),
      .store_join            (bank_store_join[bank]),
      .evict_room            (evict_room && !store_reads_ahead[bank]),
      .evict_store           (bank_evict_store[bank]),
      .store_join_cqid       (bank_store_join_cqid[bank]),
      .evict_forward         (bank_evict_forward[bank]),
      .evict_forward_cqid    (bank_evict_forward_cqid[bank]),
      .evict_forward_state   (bank_evict_forward_state[bank]),
      .evict_forward_data    (bank_evict_forward_data[bank]),
      .evict_forward_after   (bank_evict_forward_after[bank]),
      .snoop_decided         (bank_snoop_decided[bank]),
      .snoop_decided_uqid    (bank_snoop_decided_uqid[bank]),
      .snoop_decided_response (bank_snoop_decided_response[bank]),
      .install_wait_sectors  (install_wait_sectors),
      .b3_store_write        (bank_store_write[bank]),
      .b3_evict_drain        (bank_evict_drain[bank]),
      .b3_store_addr         (bank_store_addr[bank]),
      .b3_slot               (bank_slot[bank]),
      .b3_release            (bank_release[bank]),
      .b3_snoop              (bank_snoop[bank]),
      .b3_snoop_uqid         (bank_snoop_uqid[bank]),
      .b3_snoop_forward      (bank_snoop_forward[bank]),
      .b3_snoop_invalidate   (bank_snoop_invalidate[bank]),
      .b3_snoop_addr         (bank_snoop_addr[bank]),
      .b3_snoop_way          (bank_snoop_way[bank]),
      .b3_own                (bank_own[bank]),
      .b3_own_id             (bank_own_id[bank]),
      .b3_own_done           (bank_own_done[bank]),
      .b3_own_error          (bank_own_error[bank]),
      .b3_own_cqid           (bank_own_cqid[bank]),
      .b3_install            (bank_install[bank]),
      .b3_install_cqid       (bank_install_cqid[bank]),
      .b3_store_window_error (bank_store_window_error[bank]),
      .b3_own_window_error   (bank_own_window_error[bank]),
      .b3_unexpected         (bank_unexpected[bank]),
      .tag_parity_error      (bank_tag_parity_error[bank]),
      .store_class_early     (bank_store_class_early[bank]),
      .victim_chosen         (bank_victim_chosen[bank]),
      .snoops_in_flight      (bank_snoops_in_flight[bank]),
      .retry_pending         (bank_retry_pending[bank]),
      .retry_set             (bank_retry_set[bank]),
      .busy                  (bank_busy[bank])
    );
  end

  assign store_idle[0] = ingress_bank_idle[0] && !bank_busy[0];
  assign store_idle[1] = ingress_bank_idle[1] && !bank_busy[1];

  assign victim_line[0] = bank_victim_line[read_bank][0];
  assign victim_line[1] = bank_victim_line[read_bank][1];

  // B1 lookups serve the bank in its write phase
  assign b1_addr = bank_b1_addr[write_bank];

  // ---------------------------------------------------------------------------
  // STORE INGRESS
  // ---------------------------------------------------------------------------
  logic [6:0] merge_used;
  logic [6:0] merge_waiting;
  logic [5:0] tracker_free;
  logic [3:0] own_list_free;
  logic       ingress_busy;
  logic       sweep_done;

  assign sweep_done = !sweep_active;

  store_ingress u_ingress (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_addr           (st_addr[43:5]),
    .st_data           (st_data),
    .st_byte_en        (st_byte_en),
    .own_req_valid     (own_req_valid),
    .own_req_ready     (own_req_ready),
    .own_req_addr      (own_req_addr),
    .own_req_id        (own_req_id),
    .own_req_nodata    (own_req_nodata),
    .store_valid       (store_valid),
    .store             (store),
    .store_taken       (store_taken),
    .store_gap         (store_gap),
    .pass_valid        (pass_valid),
    .pass_slot         (pass_slot),
    .pass_word         (pass_word),
    .pass_taken        (pass_taken),
    .pass_done         (pass_done),
    .pass_done_slot    (pass_done_slot),
    .retry_valid       (retry_valid),
    .retry_half        (retry_half),
    .store_count       (store_count),
    .snoop_present       (snoop_valid),
    .snoop_addr          (snoop_head_addr),
    .snoop_stores_before (snoop_head_before),
    .older_store         (older_store),
    .victim_line         (victim_line),
    .victim_store        (victim_store),
    .hold_line           (hold_line),
    .hold_store          (ingress_hold_store),
    .hold_line_q         (hold_line_q),
    .hold_port           (hold_port),
    .pool_release        (bank_release[write_bank]),
    .pool_read_slot      (bank_slot[write_bank]),
    .pool_byte_en        (pool_byte_en),
    .pool_data           (pool_data),
    .sweep_done        (sweep_done),
    .commit_hold       (commit_hold),
    .store_class_early (bank_store_class_early),
    .victim_chosen     (bank_victim_chosen),
    .retry_pending     (bank_retry_pending),
    .merge_used        (merge_used),
    .merge_waiting     (merge_waiting),
    .tracker_free      (tracker_free),
    .own_list_free     (own_list_free),
    .own_answered      (bank_own[write_bank]),
    .busy              (ingress_busy),
    .bank_idle         (ingress_bank_idle)
  );

  // ---------------------------------------------------------------------------
  // HOST RECEIVE
  // ---------------------------------------------------------------------------
  logic [43:6]  tracker_query_addr;
  logic         h2d_snoop_arrival;
  logic [1:0]   evict_snooped;
  logic         evict_query_pending;

  assign evict_snooped = {2{evict_query_pending}};
  logic         go_arriving;
  logic [11:0]  go_arriving_cqid;
  logic         tracker_query_hit;
  logic         tracker_query_go;
  logic         tracker_query_evict_after;
  logic [11:0]  tracker_query_cqid;
  logic         response_valid;
  logic [1:0]   response_opcode;
  logic [1:0]   response_state;
  logic [11:0]  response_cqid;
  logic         data_valid;
  logic [11:0]  data_cqid;
  logic [511:0] data_payload;
  logic         data_poison;
  logic         data_pop;

  host_rx u_host_rx (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done),
    .h2d_req_valid      (h2d_req_valid),
    .h2d_req_opcode     (h2d_req_opcode),
    .h2d_req_addr       (h2d_req_addr),
    .h2d_req_uqid       (h2d_req_uqid),
    .h2d_req_credit     (h2d_req_credit),
    .h2d_rsp_valid      (h2d_rsp_valid),
    .h2d_rsp_opcode     (h2d_rsp_opcode),
    .h2d_rsp_state      (h2d_rsp_state),
    .h2d_rsp_cqid       (h2d_rsp_cqid),
    .h2d_rsp_credit     (h2d_rsp_credit),
    .h2d_data_valid     (h2d_data_valid),
    .h2d_data_cqid      (h2d_data_cqid),
    .h2d_data_payload   (h2d_data_payload),
    .h2d_data_poison    (h2d_data_poison),
    .h2d_data_credit    (h2d_data_credit),
    .store_count        (store_count),
    .tracker_query_addr (tracker_query_addr),
    .snoop_arrival      (h2d_snoop_arrival),
    .evict_query_line   (bank_alloc_evict_line[read_bank]),
    .evict_query_pending (evict_query_pending),
    .go_arriving        (go_arriving),
    .go_arriving_cqid   (go_arriving_cqid),
    .tracker_query_hit  (tracker_query_hit),
    .tracker_query_go   (tracker_query_go),
    .tracker_query_evict_after (tracker_query_evict_after),
    .snoop_arrivals     (snoop_arrivals),
    .tracker_query_cqid (tracker_query_cqid),
    .snoop_valid        (snoop_valid),
    .snoop              (snoop),
    .snoop_taken        (snoop_taken),
    .response_valid     (response_valid),
    .response_opcode    (response_opcode),
    .response_state     (response_state),
    .response_cqid      (response_cqid),
    .data_valid         (data_valid),
    .data_cqid          (data_cqid),
    .data_payload       (data_payload),
    .data_poison        (data_poison),
    .data_pop           (data_pop)
  );

  // ---------------------------------------------------------------------------
  // MERGE BUFFER
  // ---------------------------------------------------------------------------
  logic [7:0]   merge_lock;
  logic [5:0]   merge_store_entry;
  logic [1:0]   snoop_drain;
  logic [5:0]   snoop_drain_entry [2];
  logic [1:0]   snoop_sectors;
  logic         merge_read_valid;
  logic         merge_read_sector;
  logic         drain_valid;
  logic [43:5]  drain_addr;
  logic [5:0]   drain_entry;
  logic         drain_taken;
  logic         drain_read;
  logic [5:0]   drain_read_entry;
  logic         drain_read_granted;
  logic         drain_free;
  logic [5:0]   drain_free_entry;
  logic [255:0] merge_data;
  logic [31:0]  merge_bytes;
  logic         merge_parity_error;

  merge_buffer u_merge (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lock_bank_set        ({b1_addr[10], b1_addr[18:11]}),
    .lock_ways            (merge_lock),
    .op_valid             (bank_merge_valid[phase_copy[0]]),
    .op                   (bank_merge_op[phase_copy[0]]),
    .op_key               (bank_merge_key[phase_copy[0]]),
    .op_ways              (bank_merge_ways[phase_copy[0]]),
    .op_way_select        (bank_merge_way_select[phase_copy[0]]),
    .op_line              (bank_merge_line[phase_copy[0]]),
    .op_full              (bank_merge_full[phase_copy[0]]),
    .install_wait_sectors (install_wait_sectors),
    .store_entry          (merge_store_entry),
    .stall                (stall),
    .store_write          (bank_store_write[write_bank]),
    .store_byte_en        (pool_byte_en),
    .store_data           (pool_data),
    .snoop_b3             (bank_snoop[write_bank]),
    .snoop_sectors        (snoop_sectors),
    .snoop_drain          (snoop_drain),
    .snoop_drain_entry    (snoop_drain_entry),
    .snoop_read_valid     (merge_read_valid),
    .snoop_read_sector    (merge_read_sector),
    .retry_pending        (bank_retry_pending),
    .retry_set            (bank_retry_set),
    .drain_valid          (drain_valid),
    .drain_addr           (drain_addr),
    .drain_entry          (drain_entry),
    .drain_taken          (drain_taken),
    .drain_read           (drain_read),
    .drain_read_entry     (drain_read_entry),
    .drain_read_granted   (drain_read_granted),
    .drain_free           (drain_free),
    .drain_free_entry     (drain_free_entry),
    .read_data            (merge_data),
    .read_valid           (merge_bytes),
    .read_parity_error    (merge_parity_error),
    .used_count           (merge_used),
    .waiting_count        (merge_waiting)
  );

  // ---------------------------------------------------------------------------
  // OWNERSHIP TRACKER
  // ---------------------------------------------------------------------------
  logic [7:0]   tracker_lock;
  logic         hold_query_valid [2];
  logic [11:0]  hold_query_cqid [2];
  logic         request_valid;
  logic [1:0]   request_opcode;
  logic [43:6]  request_addr;
  logic [11:0]  request_cqid;
  logic         request_taken;
  logic         fill_push;
  logic         fill_taken;
  logic         fill_accepted;
  logic         pull_valid;
  logic [11:0]  pull_cqid;
  logic [43:6]  pull_addr;
  logic         pull_bogus;
  logic         pull_taken;
  logic         pull_sent;
  logic [11:0]  send_id;
  logic         pull_send_bogus;
  logic [11:0]  pull_sent_cqid;
  logic         snoops_quiet;
  logic         invalidate_push;
  logic [43:6]  invalidate_addr;
  logic         invalidate_taken;
  logic         tracker_busy;
  logic         stale_error;
  logic         tracker_unexpected;
  logic         poison_error;
  logic         reads_pending;

  logic snoop_leaves;
  logic [11:0] snoop_leaves_cqid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_hold
    assign hold_query_valid[bank] = snoop_valid[bank] && snoop[bank].tracked && snoop[bank].after_go;
    assign hold_query_cqid[bank]  = snoop[bank].tracked_cqid;
  end

  assign snoop_leaves      = (snoop_taken[0] && snoop[0].tracked && !snoop[0].after_go)
                          || (snoop_taken[1] && snoop[1].tracked && !snoop[1].after_go);
  assign snoop_leaves_cqid = snoop_taken[1] ? snoop[1].tracked_cqid : snoop[0].tracked_cqid;

  own_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_addr         (b1_addr),
    .lookup_snoop        (bank_b1_snoop[write_bank]),
    .lookup_arrival      (bank_b1_arrival[write_bank]),
    .snoop_arrivals      (snoop_arrivals),
    .lookup              (b1_tracker),
    .lock_bank_set       ({b1_addr[10], b1_addr[18:11]}),
    .lock_ways           (tracker_lock),
    .snoop_addr          (tracker_query_addr),
    .snoop_arrival       (h2d_snoop_arrival),
    .go_arriving         (go_arriving),
    .go_arriving_cqid    (go_arriving_cqid),
    .snoop_tracked       (tracker_query_hit),
    .snoop_tracked_go    (tracker_query_go),
    .snoop_evict_after   (tracker_query_evict_after),
    .snoop_leaves        (snoop_leaves),
    .snoop_leaves_cqid   (snoop_leaves_cqid),
    .snoop_tracked_cqid  (tracker_query_cqid),
    .head_addr           (snoop_head_addr),
    .head_evicting       (head_evicting),
    .hold_query_valid    (hold_query_valid),
    .hold_query_cqid     (hold_query_cqid),
    .hold                (snoop_hold),
    .alloc_own           (bank_alloc_own[phase_copy[1]]),
    .alloc_own_addr      (bank_alloc_own_addr[phase_copy[1]]),
    .alloc_own_way       (bank_alloc_own_way[phase_copy[1]]),
    .alloc_own_nodata    (bank_alloc_own_nodata[phase_copy[1]]),
    .alloc_own_window    (bank_alloc_own_window[phase_copy[1]]),
    .alloc_own_behind    (bank_alloc_own_behind[phase_copy[1]]),
    .alloc_own_behind_entry (bank_alloc_own_behind_entry[phase_copy[1]]),
    .alloc_own_cqid      (alloc_own_cqid),
    .alloc_evict         (bank_alloc_evict[phase_copy[1]]),
    .alloc_evict_line    (bank_alloc_evict_line[phase_copy[1]]),
    .alloc_evict_states  (bank_alloc_evict_states[phase_copy[1]]),
    .alloc_evict_snooped (evict_snooped),
    .alloc_evict_dirty   (bank_alloc_evict_dirty[phase_copy[1]]),
    .store_join          (bank_store_join[phase_copy[1]]),
    .store_join_cqid     (bank_store_join_cqid[phase_copy[1]]),
    .store_idle          (store_idle),
    .st_ready_now        (st_ready),
    .evict_forward       (bank_evict_forward[phase_copy[1]]),
    .evict_forward_cqid  (bank_evict_forward_cqid[phase_copy[1]]),
    .evict_forward_state (bank_evict_forward_state[phase_copy[1]]),
    .evict_forward_data  (bank_evict_forward_data[phase_copy[1]]),
    .evict_forward_after (bank_evict_forward_after[phase_copy[1]]),
    .evict_store         (bank_evict_store[phase_copy[1]]),
    .snoop_decided       (bank_snoop_decided),
    .free_count          (tracker_free),
    .install_valid       (install_valid),
    .install             (install),
    .install_taken       (install_taken),
    .install_done        (bank_install[write_bank]),
    .install_done_cqid   (bank_install_cqid[write_bank]),
    .own_push            (bank_own[write_bank]),
    .own_push_id         (bank_own_id[write_bank]),
    .own_push_done       (bank_own_done[write_bank]),
    .own_push_error      (bank_own_error[write_bank]),
    .own_push_cqid       (bank_own_cqid[write_bank]),
    .own_list_free       (own_list_free),
    .own_rsp_valid       (own_rsp_valid),
    .own_rsp_id          (own_rsp_id),
    .own_rsp_error       (own_rsp_error),
    .request_valid       (request_valid),
    .request_opcode      (request_opcode),
    .request_addr        (request_addr),
    .request_cqid        (request_cqid),
    .request_taken       (request_taken),
    .hold_line           (hold_line),
    .hold_store          (ingress_hold_store || bank_hold_store[0] || bank_hold_store[1]),
    .hold_line_q         (hold_line_q),
    .hold_port           (hold_port),
    .response_valid      (response_valid && sweep_done),
    .response_opcode     (response_opcode),
    .response_state      (response_state),
    .response_cqid       (response_cqid),
    .data_valid          (data_valid),
    .data_cqid           (data_cqid),
    .data_poison         (data_poison),
    .data_pop            (data_pop),
    .fill_push           (fill_push),
    .fill_addr           (fill_addr),
    .fill_snoop_near     (bank_fill_snoop_near[0] || bank_fill_snoop_near[1]),
    .fill_taken          (fill_taken),
    .fill_accepted       (fill_accepted),
    .pull_valid          (pull_valid),
    .pull_cqid           (pull_cqid),
    .pull_addr           (pull_addr),
    .pull_bogus          (pull_bogus),
    .pull_taken          (pull_taken),
    .send_query_cqid     (send_id),
    .send_bogus          (pull_send_bogus),
    .pull_sent           (pull_sent),
    .pull_sent_cqid      (pull_sent_cqid),
    .snoops_quiet        (snoops_quiet),
    .invalidate_push     (invalidate_push),
    .invalidate_addr     (invalidate_addr),
    .invalidate_taken    (invalidate_taken),
    .window_epoch        (window_epoch),
    .affected_windows    (affected_windows),
    .affected_busy       (tracker_busy),
    .stale_error         (stale_error),
    .unexpected_error    (tracker_unexpected),
    .poison_error        (poison_error)
  );

  // ---------------------------------------------------------------------------
  // SNOOP DATA
  // ---------------------------------------------------------------------------
  logic [7:0]   snoop_lock;
  logic         read_push;
  logic         read_invalidate;
  logic [43:6]  read_addr;
  logic [1:0]   read_slot;
  logic         read_taken;
  logic         return_valid;
  logic [3:0]   return_tag;
  logic [255:0] return_data;
  logic         return_poison;
  logic [3:0]   slot_reads_out;
  logic         send_valid;
  logic         send_snoop;
  logic [511:0] send_payload;
  logic         send_poison;
  logic         send_bogus;
  logic         send_taken;
  logic [2:0]   free_slots;
  logic         snoop_parity_error;
  logic         l2_poison_error;
  logic [2:0]   snoops_total;

  assign snoops_total = 3'(bank_snoops_in_flight[0]) + 3'(bank_snoops_in_flight[1]);
  assign snoops_quiet = snoops_total == 3'd0 && !reads_pending;

  snoop_unit u_snoop (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .snoop_b3                (bank_snoop[write_bank]),
    .snoop_uqid              (bank_snoop_uqid[write_bank]),
    .snoop_forward           (bank_snoop_forward[write_bank]),
    .snoop_invalidate        (bank_snoop_invalidate[write_bank]),
    .snoop_addr              (bank_snoop_addr[write_bank]),
    .snoop_way               (bank_snoop_way[write_bank]),
    .snoop_merge_sectors     (snoop_sectors),
    .merge_read_valid        (merge_read_valid),
    .merge_read_sector       (merge_read_sector),
    .merge_read_data         (merge_data),
    .merge_read_bytes        (merge_bytes),
    .merge_read_parity_error (merge_parity_error),
    .pull_valid              (pull_valid),
    .pull_cqid               (pull_cqid),
    .pull_addr               (pull_addr),
    .pull_bogus              (pull_bogus),
    .pull_send_bogus         (pull_send_bogus),
    .pull_reserve            (snoops_total + 3'd1),
    .pull_taken              (pull_taken),
    .pull_sent               (pull_sent),
    .pull_sent_cqid          (pull_sent_cqid),
    .read_push               (read_push),
    .read_invalidate         (read_invalidate),
    .read_addr               (read_addr),
    .read_slot               (read_slot),
    .read_taken              (read_taken),
    .return_valid            (return_valid),
    .return_tag              (return_tag[2:0]),
    .return_data             (return_data),
    .return_poison           (return_poison),
    .slot_reads_out          (slot_reads_out),
    .data_valid              (send_valid),
    .data_id                 (send_id),
    .data_snoop              (send_snoop),
    .data_payload            (send_payload),
    .data_poison             (send_poison),
    .data_bogus              (send_bogus),
    .data_taken              (send_taken),
    .lock_bank_set           ({b1_addr[10], b1_addr[18:11]}),
    .lock_ways               (snoop_lock),
    .free_slots              (free_slots),
    .reads_pending           (reads_pending),
    .store_half              (store_half),
    .store_reads_ahead       (store_reads_ahead),
    .parity_error            (snoop_parity_error),
    .l2_poison_error         (l2_poison_error)
  );

  assign b1_lock = merge_lock | tracker_lock | snoop_lock;

  // ---------------------------------------------------------------------------
  // L2 PORT
  // ---------------------------------------------------------------------------
  logic [1:0]  snoop_push;
  access_t     snoop_access [2];
  logic [4:0]  l2_free;

  // A snoop's B3 queues the drains of its kept entries, or the invalidates of a half left in I.
  // A forwarding snoop that leaves I has its data slot queue the invalidates behind its reads.
  // A kept entry that a snoop drains lies in the snoop's own half, because the snoop matched the
  // way that holds its tag, so the drain takes the snoop's address instead of the entry's.
  // A store to an evicted half uses the first of these places in its B3, which is never a snoop's.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (bank_evict_drain[write_bank]) begin
        snoop_push[index]          = index == 0;
        snoop_access[index].kind   = ACCESS_DRAIN;
        snoop_access[index].addr   = bank_store_addr[write_bank];
        snoop_access[index].source = merge_store_entry;
      end else if (bank_snoop[write_bank] && bank_snoop_invalidate[write_bank] && !bank_snoop_forward[write_bank]) begin
        snoop_push[index]          = 1'b1;
        snoop_access[index].kind   = ACCESS_INVALIDATE;
        snoop_access[index].addr   = {bank_snoop_addr[write_bank], 1'(index)};
        snoop_access[index].source = 6'd0;
      end else begin
        snoop_push[index]          = snoop_drain[index];
        snoop_access[index].kind   = ACCESS_DRAIN;
        snoop_access[index].addr   = {bank_snoop_addr[write_bank], 1'(index)};
        snoop_access[index].source = snoop_drain_entry[index];
      end
    end
  end

  l2_port u_l2 (
    .clk                 (clk),
    .reset               (reset),
    .power_reset         (power_reset),
    .scan_en             (scan_en),
    .snoop_push          (snoop_push),
    .snoop_access        (snoop_access),
    .read_push           (read_push),
    .read_invalidate     (read_invalidate),
    .read_addr           (read_addr),
    .read_slot           (read_slot),
    .read_taken          (read_taken),
    .fill_push           (fill_push),
    .fill_addr           (fill_addr),
    .fill_taken          (fill_taken),
    .invalidate_push     (invalidate_push),
    .invalidate_addr     (invalidate_addr),
    .invalidate_taken    (invalidate_taken),
    .drain_push          (drain_valid),
    .drain_addr          (drain_addr),
    .drain_entry         (drain_entry),
    .drain_taken         (drain_taken),
    .free_count          (l2_free),
    .fill_payload        (data_payload),
    .fill_poison         (data_poison),
    .drain_read          (drain_read),
    .drain_read_entry    (drain_read_entry),
    .drain_read_granted  (drain_read_granted),
    .merge_data          (merge_data),
    .merge_bytes         (merge_bytes),
    .merge_parity_error  (merge_parity_error),
    .fill_accepted       (fill_accepted),
    .drain_free          (drain_free),
    .drain_free_entry    (drain_free_entry),
    .l2_write_valid      (l2_write_valid),
    .l2_write_ready      (l2_write_ready),
    .l2_write_invalidate (l2_write_invalidate),
    .l2_write_addr       (l2_write_addr),
    .l2_write_data       (l2_write_data),
    .l2_write_mask       (l2_write_mask),
    .l2_write_poison     (l2_write_poison),
    .l2_read_valid       (l2_read_valid),
    .l2_read_ready       (l2_read_ready),
    .l2_read_addr        (l2_read_addr),
    .l2_read_tag         (l2_read_tag),
    .l2_return_valid     (l2_return_valid),
    .l2_return_tag       (l2_return_tag),
    .l2_return_data      (l2_return_data),
    .l2_return_poison    (l2_return_poison),
    .return_valid        (return_valid),
    .return_tag          (return_tag),
    .return_data         (return_data),
    .return_poison       (return_poison),
    .slot_reads_out      (slot_reads_out)
  );

  // ---------------------------------------------------------------------------
  // HOST TRANSMIT
  // ---------------------------------------------------------------------------
  logic [2:0] response_free;

  host_tx u_host_tx (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_opcode   (request_opcode),
    .request_addr     (request_addr),
    .request_cqid     (request_cqid),
    .request_taken    (request_taken),
    .response_push    (bank_snoop_decided[read_bank]),
    .response_opcode  (bank_snoop_decided_response[read_bank]),
    .response_uqid    (bank_snoop_decided_uqid[read_bank]),
    .response_free    (response_free),
    .data_valid       (send_valid),
    .data_id          (send_id),
    .data_snoop       (send_snoop),
    .data_payload     (send_payload),
    .data_poison      (send_poison),
    .data_bogus       (send_bogus),
    .data_taken       (send_taken),
    .d2h_req_valid    (d2h_req_valid),
    .d2h_req_opcode   (d2h_req_opcode),
    .d2h_req_addr     (d2h_req_addr),
    .d2h_req_cqid     (d2h_req_cqid),
    .d2h_req_credit   (d2h_req_credit),
    .d2h_rsp_valid    (d2h_rsp_valid),
    .d2h_rsp_opcode   (d2h_rsp_opcode),
    .d2h_rsp_uqid     (d2h_rsp_uqid),
    .d2h_rsp_credit   (d2h_rsp_credit),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_id      (d2h_data_id),
    .d2h_data_snoop   (d2h_data_snoop),
    .d2h_data_payload (d2h_data_payload),
    .d2h_data_poison  (d2h_data_poison),
    .d2h_data_bogus   (d2h_data_bogus),
    .d2h_data_credit  (d2h_data_credit)
  );

  // A store to an evicted half queues its drain in B3 without waiting. It goes ahead in B2 only when
  // at most five places are in use, so after the pushes of this cycle its own push leaves at most
  // eight in use, as the other sources do, and the places kept for snoops stay free.
  assign evict_room = l2_free >= 5'd11;

  // An older snoop to the half may have been answered with its L2 reads still unqueued in its data
  // slot. The store's drain would then pass them and put the store's bytes into that snoop's data,
  // so the store waits in the retry list until those reads are queued.
  for (genvar bank = 0; bank < 2; bank++) begin : g_store_half
    assign store_half[bank] = bank_alloc_own_addr[bank][HOLD_TOP:6];
  end

  // Snoops enter B0 only with room for their response, data slot and L2 accesses
  assign snoop_allowed = 3'(response_free) > snoops_total
                      && free_slots > snoops_total
                      && l2_free >= 5'(snoops_total) * 5'd2 + 5'd2;

  // ---------------------------------------------------------------------------
  // WINDOW TABLE AND APB
  // ---------------------------------------------------------------------------
  logic [43:20] window_lookup_addr;

  // Windows are looked up at the registered B1 address and read in B2
  assign window_lookup_addr = b1_addr[43:20];
  assign affected_busy      = tracker_busy || ingress_busy || bank_busy[0] || bank_busy[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      error_event <= 8'b0;
    end else begin
      error_event[ERR_STORE_WINDOW] <= bank_store_window_error[write_bank];
      error_event[ERR_OWN_WINDOW]   <= bank_own_window_error[write_bank];
      error_event[ERR_STALE_ID]     <= stale_error;
      error_event[ERR_MERGE_PARITY] <= snoop_parity_error || (drain_free && l2_write_poison && !l2_write_invalidate);
      error_event[ERR_POISON_FILL]  <= poison_error;
      error_event[ERR_UNEXPECTED]   <= tracker_unexpected || bank_unexpected[write_bank];
      error_event[ERR_L2_POISON]    <= l2_poison_error;
      error_event[ERR_TAG_PARITY]   <= bank_tag_parity_error[write_bank];
    end
  end

  window_table u_windows (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (scan_en),
    .store_lookup_addr     (window_lookup_addr),
    .store_window_hit      (store_window_hit),
    .store_window_writable (store_window_writable),
    .store_window_index    (store_window_index),
    .own_lookup_addr       (window_lookup_addr),
    .own_window_hit        (own_window_hit),
    .own_window_writable   (own_window_writable),
    .own_window_index      (own_window_index),
    .window_epoch          (window_epoch),
    .commit_hold           (commit_hold),
    .affected_windows      (affected_windows),
    .affected_busy         (affected_busy),
    .error_event           (error_event),
    .sweep_done            (sweep_done),
    .apb_req_toggle        (apb_req_toggle),
    .apb_req_write         (apb_req_write),
    .apb_req_addr          (apb_req_addr),
    .apb_req_wdata         (apb_req_wdata),
    .apb_ack_toggle        (apb_ack_toggle),
    .apb_ack_rdata         (apb_ack_rdata),
    .apb_ack_error         (apb_ack_error),
    .core_active           (core_active)
  );

  apb_regs u_apb (
    .apb_clk        (apb_clk),
    .apb_reset      (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_req_toggle (apb_req_toggle),
    .apb_req_write  (apb_req_write),
    .apb_req_addr   (apb_req_addr),
    .apb_req_wdata  (apb_req_wdata),
    .apb_ack_toggle (apb_ack_toggle),
    .apb_ack_rdata  (apb_ack_rdata),
    .apb_ack_error  (apb_ack_error),
    .core_active    (core_active)
  );

  // UNREAD INPUTS
  // Chains are stitched after placement, so scan_in has no reader in the RTL
  logic unused_inputs;

  assign unused_inputs = ^{scan_in[SCAN_CHAINS-1:0], scan_mode, st_addr[4:0], return_tag[3]};

  // CHECKS
  one_store_merge_write : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(bank_store_write[0] && bank_store_write[1]));

endmodule
