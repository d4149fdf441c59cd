// Holds both resets for their minimum length from an unknown start and checks that no control output is unknown.
`timescale 1ns/1ps
module four_state_tb;

  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 80.0;   // both resets at once
  localparam int SWEEP_CYCLES = 259;
  localparam int CYCLES_AFTER_RESET = 400;
  localparam int FIRST_CHECKED_EDGE = 4;     // outputs are defined from edge 4 of a reset

  // PORTS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  wire         h2d_req_credit;
  wire         h2d_rsp_credit;
  wire         h2d_data_credit;
  wire         d2h_req_valid;
  wire [1:0]   d2h_req_opcode;
  wire [43:6]  d2h_req_addr;
  wire [11:0]  d2h_req_cqid;
  wire         d2h_rsp_valid;
  wire [2:0]   d2h_rsp_opcode;
  wire [11:0]  d2h_rsp_uqid;
  wire         d2h_data_valid;
  wire [11:0]  d2h_data_id;
  wire         d2h_data_snoop;
  wire [511:0] d2h_data_payload;
  wire         d2h_data_poison;
  wire         d2h_data_bogus;
  wire         st_ready;
  wire         own_req_ready;
  wire         own_rsp_valid;
  wire [7:0]   own_rsp_id;
  wire         own_rsp_error;
  wire         l2_write_valid;
  wire         l2_write_invalidate;
  wire [43:5]  l2_write_addr;
  wire [255:0] l2_write_data;
  wire [31:0]  l2_write_mask;
  wire         l2_write_poison;
  wire         l2_read_valid;
  wire [43:5]  l2_read_addr;
  wire [3:0]   l2_read_tag;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [16:0]  scan_out;

  // Every input is idle and known: no valid, no credit return, the L2 always ready and scan off.
  sector_agent dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .h2d_req_valid    (1'b0),
    .h2d_req_opcode   ('0),
    .h2d_req_addr     ('0),
    .h2d_req_uqid     ('0),
    .h2d_req_credit   (h2d_req_credit),
    .h2d_rsp_valid    (1'b0),
    .h2d_rsp_opcode   ('0),
    .h2d_rsp_state    ('0),
    .h2d_rsp_cqid     ('0),
    .h2d_rsp_credit   (h2d_rsp_credit),
    .h2d_data_valid   (1'b0),
    .h2d_data_cqid    ('0),
    .h2d_data_payload ('0),
    .h2d_data_poison  (1'b0),
    .h2d_data_credit  (h2d_data_credit),
    .d2h_req_valid    (d2h_req_valid),
    .d2h_req_opcode   (d2h_req_opcode),
    .d2h_req_addr     (d2h_req_addr),
    .d2h_req_cqid     (d2h_req_cqid),
    .d2h_req_credit   (1'b0),
    .d2h_rsp_valid    (d2h_rsp_valid),
    .d2h_rsp_opcode   (d2h_rsp_opcode),
    .d2h_rsp_uqid     (d2h_rsp_uqid),
    .d2h_rsp_credit   (1'b0),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_id      (d2h_data_id),
    .d2h_data_snoop   (d2h_data_snoop),
    .d2h_data_payload (d2h_data_payload),
    .d2h_data_poison  (d2h_data_poison),
    .d2h_data_bogus   (d2h_data_bogus),
    .d2h_data_credit  (1'b0),
    .st_valid         (1'b0),
    .st_ready         (st_ready),
    .st_addr          ('0),
    .st_data          ('0),
    .st_byte_en       ('0),
    .own_req_valid    (1'b0),
    .own_req_ready    (own_req_ready),
    .own_req_addr     ('0),
    .own_req_id       ('0),
    .own_req_nodata   (1'b0),
    .own_rsp_valid    (own_rsp_valid),
    .own_rsp_id       (own_rsp_id),
    .own_rsp_error    (own_rsp_error),
    .l2_write_valid   (l2_write_valid),
    .l2_write_ready   (1'b1),
    .l2_write_invalidate (l2_write_invalidate),
    .l2_write_addr    (l2_write_addr),
    .l2_write_data    (l2_write_data),
    .l2_write_mask    (l2_write_mask),
    .l2_write_poison  (l2_write_poison),
    .l2_read_valid    (l2_read_valid),
    .l2_read_ready    (1'b1),
    .l2_read_addr     (l2_read_addr),
    .l2_read_tag      (l2_read_tag),
    .l2_return_valid  (1'b0),
    .l2_return_tag    ('0),
    .l2_return_data   ('0),
    .l2_return_poison (1'b0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // CLOCKS AND RESETS
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(APB_PERIOD / 2) apb_clk = !apb_clk;

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
  end

  // SIGNAL GROUPS
  // A control output must be known at every checked edge. A payload must be known whenever its valid is high.
  localparam int CORE_CONTROLS = 14;
  localparam string CORE_CONTROL_NAMES [CORE_CONTROLS] = '{
    "d2h_req_valid", "d2h_rsp_valid", "d2h_data_valid", "h2d_req_credit", "h2d_rsp_credit", "h2d_data_credit",
    "st_ready", "own_req_ready", "own_rsp_valid", "own_rsp_id", "own_rsp_error", "l2_write_valid",
    "l2_write_invalidate", "l2_read_valid"};
  localparam int CORE_PAYLOADS = 5;
  localparam string CORE_PAYLOAD_NAMES [CORE_PAYLOADS] = '{
    "d2h_req payload", "d2h_rsp payload", "d2h_data payload", "l2_write payload", "l2_read payload"};

  function automatic bit [CORE_CONTROLS-1:0] core_controls_unknown();
    return {$isunknown(l2_read_valid), $isunknown(l2_write_invalidate), $isunknown(l2_write_valid),
            $isunknown(own_rsp_error), $isunknown(own_rsp_id), $isunknown(own_rsp_valid),
            $isunknown(own_req_ready), $isunknown(st_ready), $isunknown(h2d_data_credit),
            $isunknown(h2d_rsp_credit), $isunknown(h2d_req_credit), $isunknown(d2h_data_valid),
            $isunknown(d2h_rsp_valid), $isunknown(d2h_req_valid)};
  endfunction

  function automatic bit [CORE_PAYLOADS-1:0] core_payloads_unknown();
    return {l2_read_valid === 1'b1 && $isunknown({l2_read_addr, l2_read_tag}),
            l2_write_valid === 1'b1 && $isunknown({l2_write_addr, l2_write_data, l2_write_mask, l2_write_poison}),
            d2h_data_valid === 1'b1 && $isunknown({d2h_data_id, d2h_data_snoop, d2h_data_payload, d2h_data_poison,
                                                    d2h_data_bogus}),
            d2h_rsp_valid === 1'b1 && $isunknown({d2h_rsp_opcode, d2h_rsp_uqid}),
            d2h_req_valid === 1'b1 && $isunknown({d2h_req_opcode, d2h_req_addr, d2h_req_cqid})};
  endfunction

  // CORE CHECKS
  // Outputs are read at the falling edge, half a cycle after the rising edge that sets them.
  int errors = 0;
  int core_edges = 0;
  int core_edges_after_reset = 0;
  int core_unknown [CORE_CONTROLS];
  int payload_unknown [CORE_PAYLOADS];
  int ready_cycle = -1;

  always @(posedge clk) begin
    core_edges++;
    if (rst_n === 1'b1) core_edges_after_reset++;
  end

  always @(negedge clk) begin
    if (core_edges >= FIRST_CHECKED_EDGE) begin
      automatic bit [CORE_CONTROLS-1:0] control = core_controls_unknown();
      automatic bit [CORE_PAYLOADS-1:0] payload = core_payloads_unknown();
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if (control[index] && core_unknown[index]++ == 0) begin
          $error("FOUR STATE FAIL: %s is unknown after clk edge %0d, %s", CORE_CONTROL_NAMES[index], core_edges,
                 rst_n === 1'b1 ? $sformatf("%0d edges after rst_n rises", core_edges_after_reset) : "while rst_n is low");
          errors++;
        end
      end
      for (int index = 0; index < CORE_PAYLOADS; index++) begin
        if (payload[index] && payload_unknown[index]++ == 0) begin
          $error("FOUR STATE FAIL: %s is unknown while its valid is high, after clk edge %0d",
                 CORE_PAYLOAD_NAMES[index], core_edges);
          errors++;
        end
      end
      if (ready_cycle < 0 && rst_n === 1'b1 && st_ready === 1'b1 && own_req_ready === 1'b1) begin
        ready_cycle = core_edges_after_reset;
      end
    end
  end

  // APB CHECKS
  int apb_edges = 0;
  int apb_unknown [3];
  localparam string APB_NAMES [3] = '{"apb_pready", "apb_pslverr", "apb_prdata while apb_pready is high"};

  always @(posedge apb_clk) apb_edges++;

  always @(negedge apb_clk) begin
    if (apb_edges >= FIRST_CHECKED_EDGE) begin
      automatic bit [2:0] unknown = {apb_pready === 1'b1 && $isunknown(apb_prdata), $isunknown(apb_pslverr),
                           $isunknown(apb_pready)};
      for (int index = 0; index < 3; index++) begin
        if (unknown[index] && apb_unknown[index]++ == 0) begin
          $error("FOUR STATE FAIL: %s is unknown after apb_clk edge %0d", APB_NAMES[index], apb_edges);
          errors++;
        end
      end
    end
  end

  // SUMMARY
  // The run goes on well past the tag sweep, and the sweep must be seen to end within it.
  initial begin
    for (int index = 0; index < CORE_CONTROLS; index++) core_unknown[index] = 0;
    for (int index = 0; index < CORE_PAYLOADS; index++) payload_unknown[index] = 0;
    for (int index = 0; index < 3; index++) apb_unknown[index] = 0;
    wait (rst_n === 1'b1);
    wait (core_edges_after_reset == CYCLES_AFTER_RESET);
    @(negedge clk);
    #(CLK_PERIOD / 4);
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      $display("%s: unknown at %0d of %0d clk edges", CORE_CONTROL_NAMES[index], core_unknown[index],
               core_edges - FIRST_CHECKED_EDGE + 1);
    end
    for (int index = 0; index < CORE_PAYLOADS; index++) begin
      $display("%s: unknown with its valid high at %0d clk edges", CORE_PAYLOAD_NAMES[index], payload_unknown[index]);
    end
    for (int index = 0; index < 3; index++) begin
      $display("%s: unknown at %0d of %0d apb_clk edges", APB_NAMES[index], apb_unknown[index],
               apb_edges - FIRST_CHECKED_EDGE + 1);
    end
    if (ready_cycle < 0) begin
      $error("FOUR STATE FAIL: st_ready and own_req_ready are not both high %0d clk edges after rst_n rises",
             CYCLES_AFTER_RESET);
      errors++;
    end else begin
      $display("st_ready and own_req_ready high %0d clk edges after rst_n rises (sweep bound %0d)", ready_cycle,
               SWEEP_CYCLES);
    end
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
