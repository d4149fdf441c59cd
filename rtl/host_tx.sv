// Host transmit side: D2H port registers, snoop response queue and credit counters.
module host_tx
  import sector_agent_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // SOURCES
  input  logic          request_valid,
  input  logic [1:0]    request_opcode,
  input  logic [43:6]   request_addr,
  input  logic [11:0]   request_cqid,
  output logic          request_taken,
  input  logic          response_push,
  input  logic [2:0]    response_opcode,
  input  logic [11:0]   response_uqid,
  output logic [2:0]    response_free,
  input  logic          data_valid,
  input  logic [11:0]   data_id,
  input  logic          data_snoop,
  input  logic [511:0]  data_payload,
  input  logic          data_poison,
  input  logic          data_bogus,
  output logic          data_taken,

  // D2H PORTS
  output logic          d2h_req_valid,
  output logic [1:0]    d2h_req_opcode,
  output logic [43:6]   d2h_req_addr,
  output logic [11:0]   d2h_req_cqid,
  input  logic          d2h_req_credit,
  output logic          d2h_rsp_valid,
  output logic [2:0]    d2h_rsp_opcode,
  output logic [11:0]   d2h_rsp_uqid,
  input  logic          d2h_rsp_credit,
  output logic          d2h_data_valid,
  output logic [11:0]   d2h_data_id,
  output logic          d2h_data_snoop,
  output logic [511:0]  d2h_data_payload,
  output logic          d2h_data_poison,
  output logic          d2h_data_bogus,
  input  logic          d2h_data_credit
);

  // CREDIT INPUT REGISTERS
  logic req_credit_q;
  logic rsp_credit_q;
  logic data_credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit_q  <= 1'b0;
      rsp_credit_q  <= 1'b0;
      data_credit_q <= 1'b0;
    end else begin
      req_credit_q  <= d2h_req_credit;
      rsp_credit_q  <= d2h_rsp_credit;
      data_credit_q <= d2h_data_credit;
    end
  end

  // CREDIT COUNTERS
  logic [3:0] req_credits;
  logic [3:0] rsp_credits;
  logic [3:0] data_credits;
  logic       response_send;
  logic       response_waiting;
  logic [2:0] response_count;
  logic [14:0] response_head;

  logic response_direct;

  // A response goes straight to the port register when nothing waits ahead of it
  assign request_taken   = request_valid && req_credits != 4'd0;
  assign response_send   = (response_waiting || response_push) && rsp_credits != 4'd0;
  assign response_direct = response_push && !response_waiting && rsp_credits != 4'd0;
  assign data_taken    = data_valid && data_credits != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_credits  <= 4'(D2H_REQ_CREDITS);
      rsp_credits  <= 4'(D2H_RSP_CREDITS);
      data_credits <= 4'(D2H_DATA_CREDITS);
    end else begin
      req_credits  <= req_credits + 4'(req_credit_q) - 4'(request_taken);
      rsp_credits  <= rsp_credits + 4'(rsp_credit_q) - 4'(response_send);
      data_credits <= data_credits + 4'(data_credit_q) - 4'(data_taken);
    end
  end

  // SNOOP RESPONSE QUEUE
  request_queue #(
    .WIDTH (15),
    .DEPTH (4)
  ) u_response_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (response_push && !response_direct),
    .push_data ({response_opcode, response_uqid}),
    .pop       (response_send && response_waiting),
    .not_empty (response_waiting),
    .head      (response_head),
    .count     (response_count)
  );

  assign response_free = 3'd4 - response_count;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      d2h_req_valid  <= 1'b0;
      d2h_rsp_valid  <= 1'b0;
      d2h_data_valid <= 1'b0;
    end else begin
      d2h_req_valid  <= request_taken;
      d2h_rsp_valid  <= response_send;
      d2h_data_valid <= data_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      d2h_req_opcode <= request_opcode;
      d2h_req_addr   <= request_addr;
      d2h_req_cqid   <= request_cqid;
    end
    if (response_direct) begin
      d2h_rsp_opcode <= response_opcode;
      d2h_rsp_uqid   <= response_uqid;
    end else if (response_send) begin
      d2h_rsp_opcode <= response_head[14:12];
      d2h_rsp_uqid   <= response_head[11:0];
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_taken),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    d2h_data_id      <= data_id;
    d2h_data_snoop   <= data_snoop;
    d2h_data_payload <= data_payload;
    d2h_data_poison  <= data_poison;
    d2h_data_bogus   <= data_bogus;
  end

endmodule
