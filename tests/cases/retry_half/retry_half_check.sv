// The retry list of a tag bank never holds two entries while a request from the store queue is in B1.
module retry_half_check
  import sector_core_pkg::*;
(
  input logic          clk,
  input logic          reset,
  input logic          scan_en,
  input logic          r1_valid,
  input pipe_request_t r1,
  input logic [1:0]    retry_count,
  input store_record_t retry_entry [2],
  input logic          r2_clk,
  input logic          r2_valid,
  input pipe_request_t r2,
  input logic          r2_retry_half
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
  end

  // Functional mode only, because scan shift loads every register
  always_comb assume (!scan_en);

  // B1 REQUEST FROM THE QUEUE
  always_comb begin
    if (reset_seen) begin
      assert (!(r1_valid && r1.kind[1] == 1'b0 && !r1.from_retry && !r1.passed && retry_count == 2'd2));
    end
  end

  // B2 RETRY-HALF FLAG AGAINST THE FIRST ENTRY ALONE
  logic first_term;

  always_ff @(posedge r2_clk) begin
`ifdef PLANTED
    first_term <= retry_count != 2'd0 && retry_entry[1].addr[43:6] == r1.addr[43:6];
`else
    first_term <= retry_count != 2'd0 && retry_entry[0].addr[43:6] == r1.addr[43:6];
`endif
  end

  always_comb begin
    if (reset_seen && r2_valid && r2.kind[1] == 1'b0 && !r2.from_retry && !r2.passed) begin
      assert (r2_retry_half == first_term);
    end
  end

endmodule

bind tag_bank retry_half_check u_retry_half_check (
  .clk           (clk),
  .reset         (reset),
  .scan_en       (scan_en),
  .r1_valid      (r1_valid),
  .r1            (r1),
  .retry_count   (retry_count),
  .retry_entry   (retry_entry),
  .r2_clk        (r2_clk),
  .r2_valid      (r2_valid),
  .r2            (r2),
  .r2_retry_half (r2_retry_half)
);
