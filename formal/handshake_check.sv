// Formal harness for the APB-to-core handshake under independent resets.
module handshake_check (
  input  logic        clk,
  input  logic        apb_clk,
  input  logic        reset,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        affected_busy,
  input  logic [7:0]  error_event,
  input  logic        sweep_done
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_req_toggle;
  logic        apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        apb_ack_toggle;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_error;
  logic        core_active;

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

  window_table u_windows (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (1'b0),
    .store_lookup_addr     ('0),
    .store_window_hit      (),
    .store_window_writable (),
    .store_window_index    (),
    .own_lookup_addr       ('0),
    .own_window_hit        (),
    .own_window_writable   (),
    .own_window_index      (),
    .window_epoch          (),
    .commit_hold           (),
    .affected_windows      (),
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

  // CHANGE NUMBERS
  // Each change of the request toggle gets a number, carried beside the core's synchronizer
  logic       request_change;
  logic [4:0] change_number;
  logic [4:0] change_first;
  logic [4:0] change_seen;
  logic       handle_event;
  logic [4:0] handle_number;
  logic [4:0] captured_number;
  logic       handled_any;
  logic [4:0] handled_number;
  logic       handled_twice;
  logic       forced_seen;

  initial change_number = '0;
  initial handled_any = 1'b0;
  initial handled_number = '0;
  initial handled_twice = 1'b0;
  initial forced_seen = 1'b0;

  assign request_change = apb_reset ? (!u_apb.active_sync && apb_req_toggle) : u_apb.issue;

  always_ff @(posedge apb_clk) begin
    if (request_change) begin
      change_number <= change_number + 5'd1;
    end
    if (apb_reset && request_change) begin
      forced_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    change_first <= change_number;
    change_seen  <= change_first;
  end

  // The core answers a change when its command finishes, or absorbs it while in reset
  always_ff @(posedge clk) begin
    if (u_windows.request_new) begin
      captured_number <= change_seen;
    end
  end

  assign handle_event  = reset ? (u_windows.request_sync != apb_ack_toggle) : ((u_windows.command_execute && !u_windows.do_validate) || u_windows.validate_last);
  assign handle_number = reset ? change_seen : captured_number;

  // Sampled on the core's own edge, as the core's flip-flops see these signals
  always_ff @(posedge clk) begin
    if (handle_event) begin
      handled_any    <= 1'b1;
      handled_number <= handle_number;
      if (handled_any && handle_number <= handled_number) begin
        handled_twice <= 1'b1;
      end
    end
  end

  // START STATE
  // Both domains idle and in step, as after the power-up reset, until the first edge of either clock
  logic seen_clk;
  logic seen_apb_clk;

  initial seen_clk = 1'b0;
  initial seen_apb_clk = 1'b0;

  always_ff @(posedge clk) seen_clk <= 1'b1;
  always_ff @(posedge apb_clk) seen_apb_clk <= 1'b1;

  always_comb begin
    if (!seen_clk && !seen_apb_clk) begin
      start_in_step : assume (apb_req_toggle == apb_ack_toggle);
      start_request_sync_first : assume (u_windows.u_request_sync.first_stage == apb_req_toggle);
      start_request_sync_second : assume (u_windows.u_request_sync.second_stage == apb_req_toggle);
      start_ack_sync_first : assume (u_apb.u_ack_sync.first_stage == apb_ack_toggle);
      start_ack_sync_second : assume (u_apb.u_ack_sync.second_stage == apb_ack_toggle);
      start_active_sync_first : assume (u_apb.u_active_sync.first_stage == core_active);
      start_active_sync_second : assume (u_apb.u_active_sync.second_stage == core_active);
      start_core_idle : assume (!u_windows.command_busy && !u_windows.command_execute && !u_windows.validating);
      start_apb_idle : assume (u_apb.state == 2'd0);
      start_numbers_first : assume (change_first == 5'd0);
      start_numbers_seen : assume (change_seen == 5'd0);
    end
  end

  // PROPERTIES
  always_comb begin
    each_change_once : assert (!handled_twice);
  end

  always_comb begin
    cover_absorbed_in_reset : cover (reset && handle_event);
    cover_answer_after_forced : cover (forced_seen && handle_event && !reset);
    cover_two_executed : cover (handled_any && handle_event && !reset && handled_number != 5'd0);
  end

endmodule
