// Shifts a pattern through every scan chain of the netlist and checks each chain's length and polarity.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int PATTERN_BITS = 256;

  // PORTS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [16:0] scan_in = 'x;
  wire  [16:0] scan_out;

  // Functional inputs are held at known idle values while the chains shift.
  sector_agent dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .apb_clk          (apb_clk),
    .apb_rst_n        (1'b1),
    .h2d_req_valid    (1'b0),
    .h2d_req_opcode   ('0),
    .h2d_req_addr     ('0),
    .h2d_req_uqid     ('0),
    .h2d_req_credit   (),
    .h2d_rsp_valid    (1'b0),
    .h2d_rsp_opcode   ('0),
    .h2d_rsp_state    ('0),
    .h2d_rsp_cqid     ('0),
    .h2d_rsp_credit   (),
    .h2d_data_valid   (1'b0),
    .h2d_data_cqid    ('0),
    .h2d_data_payload ('0),
    .h2d_data_poison  (1'b0),
    .h2d_data_credit  (),
    .d2h_req_valid    (),
    .d2h_req_opcode   (),
    .d2h_req_addr     (),
    .d2h_req_cqid     (),
    .d2h_req_credit   (1'b0),
    .d2h_rsp_valid    (),
    .d2h_rsp_opcode   (),
    .d2h_rsp_uqid     (),
    .d2h_rsp_credit   (1'b0),
    .d2h_data_valid   (),
    .d2h_data_id      (),
    .d2h_data_snoop   (),
    .d2h_data_payload (),
    .d2h_data_poison  (),
    .d2h_data_bogus   (),
    .d2h_data_credit  (1'b0),
    .st_valid         (1'b0),
    .st_ready         (),
    .st_addr          ('0),
    .st_data          ('0),
    .st_byte_en       ('0),
    .own_req_valid    (1'b0),
    .own_req_ready    (),
    .own_req_addr     ('0),
    .own_req_id       ('0),
    .own_req_nodata   (1'b0),
    .own_rsp_valid    (),
    .own_rsp_id       (),
    .own_rsp_error    (),
    .l2_write_valid   (),
    .l2_write_ready   (1'b0),
    .l2_write_invalidate (),
    .l2_write_addr    (),
    .l2_write_data    (),
    .l2_write_mask    (),
    .l2_write_poison  (),
    .l2_read_valid    (),
    .l2_read_ready    (1'b0),
    .l2_read_addr     (),
    .l2_read_tag      (),
    .l2_return_valid  (1'b0),
    .l2_return_tag    ('0),
    .l2_return_data   ('0),
    .l2_return_poison (1'b0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // Both clocks shift at the same period and phase.
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) apb_clk = !apb_clk;

  // PATTERNS
  // Each chain gets its own sequence, so two chains swapped at the ports do not pass.
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors = 0;
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      end
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
  end

  // SHIFT AND COMPARE
  // scan_in takes bit k before the rising edge k + 1. After edge k a chain of length L shows bit k - L at scan_out,
  // and nothing known before edge L, because every flop starts unknown.
  int edges = 0;
  int matched [CHAINS];
  int early [CHAINS];

  initial begin
    if (CHAINS != $bits(scan_in)) begin
      $error("SCAN SHIFT FAIL: %0d chains traced, the netlist has %0d scan inputs", CHAINS, $bits(scan_in));
      errors++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      matched[chain] = 0;
      early[chain] = 0;
      if (CHAIN_LENGTH[chain] < 1) begin
        $error("SCAN SHIFT FAIL: chain %0d has length %0d", chain, CHAIN_LENGTH[chain]);
        errors++;
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];

    while (edges < longest + PATTERN_BITS) begin
      @(negedge clk);
      edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int offset = edges - CHAIN_LENGTH[chain];
        if (offset < 0) begin
          if (!$isunknown(scan_out[chain]) && early[chain]++ == 0) begin
            $error("SCAN SHIFT FAIL: chain %0d shows %b after %0d edges, before its length of %0d",
                   chain, scan_out[chain], edges, CHAIN_LENGTH[chain]);
            errors++;
          end
        end else if (offset < PATTERN_BITS) begin
          automatic logic expected = pattern[chain][offset] ^ CHAIN_INVERT[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 40) begin
              $error("SCAN SHIFT FAIL: chain %0d bit %0d after %0d edges is %b, expected %b",
                     chain, offset, edges, scan_out[chain], expected);
            end
            errors++;
          end else begin
            matched[chain]++;
          end
        end
      end
      if (edges < longest + PATTERN_BITS - 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = edges < PATTERN_BITS ? pattern[chain][edges] : 1'b0;
        end
      end
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  inverted %s  %0d of %0d bits matched", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERT[chain] ? "yes" : "no ", matched[chain], PATTERN_BITS);
      if (matched[chain] != PATTERN_BITS && errors == 0) errors++;
    end
    $display("%0d edges shifted at %0.1f ns", edges, PERIOD);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
