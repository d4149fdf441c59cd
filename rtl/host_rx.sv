// Host receive side: H2D port registers, per-bank snoop queues, response queue, data buffer and credits.
module host_rx
  import sector_agent_pkg::*;
  import sector_core_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          sweep_done,

  // H2D PORTS
  input  logic          h2d_req_valid,
  input  logic [1:0]    h2d_req_opcode,
  input  logic [43:6]   h2d_req_addr,
  input  logic [11:0]   h2d_req_uqid,
  output logic          h2d_req_credit,
  input  logic          h2d_rsp_valid,
  input  logic [1:0]    h2d_rsp_opcode,
  input  logic [1:0]    h2d_rsp_state,
  input  logic [11:0]   h2d_rsp_cqid,
  output logic          h2d_rsp_credit,
  input  logic          h2d_data_valid,
  input  logic [11:0]   h2d_data_cqid,
  input  logic [511:0]  h2d_data_payload,
  input  logic          h2d_data_poison,
  output logic          h2d_data_credit,

  // SNOOP QUEUES
  input  logic [5:0]    store_count [2],      // bank store counts after this cycle's stores
  output logic [43:6]   tracker_query_addr,   // the H2D request port, which the tracker registers
  output logic          snoop_arrival,
  input  logic [43:7]   evict_query_line,     // victim line being handed to the tracker
  output logic          evict_query_pending,  // a snoop to it waits in the port register or a queue
  output logic          go_arriving,          // a GO in the response port register, for snoops of the same cycle
  output logic [11:0]   go_arriving_cqid,
  input  logic          tracker_query_hit,
  input  logic          tracker_query_go,
  input  logic          tracker_query_evict_after,
  input  logic [7:0]    snoop_arrivals [2],
  input  logic [11:0]   tracker_query_cqid,
  output logic          snoop_valid [2],
  output snoop_record_t snoop [2],
  input  logic          snoop_taken [2],

  // RESPONSES TO THE TRACKER
  output logic          response_valid,
  output logic [1:0]    response_opcode,
  output logic [1:0]    response_state,
  output logic [11:0]   response_cqid,

  // DATA BUFFER HEAD
  output logic          data_valid,
  output logic [11:0]   data_cqid,
  output logic [511:0]  data_payload,
  output logic          data_poison,
  input  logic          data_pop
);

  // PORT REGISTERS
  logic         req_valid_q;
  logic [1:0]   req_opcode_q;
  logic [43:6]  req_addr_q;
  logic [11:0]  req_uqid_q;
  logic         rsp_valid_q;
  logic [1:0]   rsp_opcode_q;
  logic [1:0]   rsp_state_q;
  logic [11:0]  rsp_cqid_q;
  logic         data_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q  <= 1'b0;
      rsp_valid_q  <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      req_valid_q  <= h2d_req_valid;
      rsp_valid_q  <= h2d_rsp_valid;
      data_valid_q <= h2d_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_opcode_q <= h2d_req_opcode;
    req_addr_q   <= h2d_req_addr;
    req_uqid_q   <= h2d_req_uqid;
    rsp_opcode_q <= h2d_rsp_opcode;
    rsp_state_q  <= h2d_rsp_state;
    rsp_cqid_q   <= h2d_rsp_cqid;
  end


  // ---------------------------------------------------------------------------
  // SNOOP QUEUES
  // ---------------------------------------------------------------------------
  snoop_record_t incoming;

  assign tracker_query_addr = h2d_req_addr;
  assign snoop_arrival      = req_valid_q;
  assign go_arriving        = rsp_valid_q && rsp_opcode_q == H2D_GO;
  assign go_arriving_cqid   = rsp_cqid_q;

  always_comb begin
    incoming.opcode       = req_opcode_q;
    incoming.addr         = req_addr_q;
    incoming.uqid         = req_uqid_q;
    incoming.stores_before       = store_count[req_addr_q[10]];
    incoming.tracked      = tracker_query_hit;
    incoming.after_go     = tracker_query_go;
    incoming.evict_after  = tracker_query_evict_after;
    incoming.arrival      = snoop_arrivals[req_addr_q[10]];
    incoming.tracked_cqid = tracker_query_cqid;
  end

  logic bank_pending [2];

  assign evict_query_pending = bank_pending[evict_query_line[10]]
                            || (req_valid_q && req_addr_q[43:7] == evict_query_line);

  // A snoop goes from the port register straight to B0 when its bank queue is empty
  for (genvar bank = 0; bank < 2; bank++) begin : g_snoop_queue
    logic          arriving;
    logic          queued;
    snoop_record_t queue_head;
    logic [2:0]    count;

    assign arriving = req_valid_q && req_addr_q[10] == 1'(bank);

    logic query_match;

    snoop_queue #(
      .DEPTH (H2D_REQ_DEPTH)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (arriving && (queued || !snoop_taken[bank])),
      .push_data (incoming),
      .pop       (queued && snoop_taken[bank]),
      .not_empty (queued),
      .head        (queue_head),
      .count       (count),
      .query_line  (evict_query_line),
      .query_match (query_match)
    );

    assign bank_pending[bank] = query_match;

    snoop_credit_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0) count <= 3'(H2D_REQ_DEPTH));

    assign snoop_valid[bank] = queued || arriving;
    assign snoop[bank]       = queued ? queue_head : incoming;
  end

  // ---------------------------------------------------------------------------
  // RESPONSE QUEUE
  // ---------------------------------------------------------------------------
  logic [2:0] response_count;
  logic       response_pop;

  // A response goes straight from the port register to the tracker when none waits, so that a
  // snoop sampled in the next cycle already finds the GO
  logic       response_queued;
  logic [15:0] response_head;

  assign response_pop = response_queued && sweep_done;

  response_credit_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0) response_count <= 3'(H2D_RSP_DEPTH));

  request_queue #(
    .WIDTH (16),
    .DEPTH (H2D_RSP_DEPTH)
  ) u_response_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (rsp_valid_q && (response_queued || !sweep_done)),
    .push_data ({rsp_opcode_q, rsp_state_q, rsp_cqid_q}),
    .pop       (response_pop),
    .not_empty (response_queued),
    .head      (response_head),
    .count     (response_count)
  );

  assign response_valid = (response_queued || rsp_valid_q) && sweep_done;
  assign {response_opcode, response_state, response_cqid} = response_queued ? response_head
                                                            : {rsp_opcode_q, rsp_state_q, rsp_cqid_q};

  // ---------------------------------------------------------------------------
  // DATA BUFFER
  // ---------------------------------------------------------------------------
  // A data beat is written straight into the buffer slot after the last one, in the cycle it is on
  // the port, and the slot counts as filled one cycle later when data_valid_q is seen. That slot
  // loads in every cycle while it is free, so no port signal reaches a clock gate.
  localparam int DATA_BITS = 525;

  logic [2:0]           data_count;
  logic                 data_head_valid;
  logic [1:0]           data_read_pointer;
  logic [1:0]           data_write_pointer;
  logic [1:0]           data_next_slot;
  logic                 data_slot_free;
  logic [DATA_BITS-1:0] data_slot [H2D_DATA_DEPTH];

  assign data_next_slot = data_write_pointer + 2'(data_valid_q);
  assign data_slot_free = data_count + 3'(data_valid_q) < 3'(H2D_DATA_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      data_read_pointer  <= 2'd0;
      data_write_pointer <= 2'd0;
      data_count         <= 3'd0;
    end else begin
      data_write_pointer <= data_next_slot;
      if (data_pop) begin
        data_read_pointer <= data_read_pointer + 2'd1;
      end
      data_count <= data_count + 3'(data_valid_q) - 3'(data_pop);
    end
  end

  for (genvar slot = 0; slot < H2D_DATA_DEPTH; slot++) begin : g_data_slot
    logic                 slot_clk;
    logic [DATA_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_slot_free && data_next_slot == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= {h2d_data_cqid, h2d_data_poison, h2d_data_payload};
    end

    assign data_slot[slot] = word;
  end

  assign data_head_valid = data_count != 3'd0;
  assign {data_cqid, data_poison, data_payload} = data_slot[data_read_pointer];

  data_no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !data_valid_q || data_count < 3'(H2D_DATA_DEPTH) || data_pop);
  data_no_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !data_pop || data_head_valid);

  assign data_valid = data_head_valid && sweep_done;

  data_credit_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0) data_count <= 3'(H2D_DATA_DEPTH));

  // ---------------------------------------------------------------------------
  // CREDITS
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      h2d_req_credit  <= 1'b0;
      h2d_rsp_credit  <= 1'b0;
      h2d_data_credit <= 1'b0;
    end else begin
      h2d_req_credit  <= snoop_taken[0] || snoop_taken[1];
      h2d_rsp_credit  <= response_valid;
      h2d_data_credit <= data_pop;
    end
  end

  no_double_snoop_pop : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(snoop_taken[0] && snoop_taken[1]));

endmodule
