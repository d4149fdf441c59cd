// APB3 slave of the slice, with the request end of the handshake to the core registers.
module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE
  output logic        apb_req_toggle,
  output logic        apb_req_write,
  output logic [11:0] apb_req_addr,
  output logic [31:0] apb_req_wdata,
  input  logic        apb_ack_toggle,
  input  logic [31:0] apb_ack_rdata,
  input  logic        apb_ack_error,
  input  logic        core_active
);

  localparam logic [31:0] ID_VALUE     = 32'h5341_0001;
  localparam int          GUARD_CYCLES = 3;   // covers the synchronizer delay of core_active

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    GUARD
  } state_t;

  // PORT REGISTERS
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // SYNCHRONIZERS
  logic ack_sync;
  logic active_sync;

  sync_cell u_ack_sync (
    .clk (apb_clk),
    .d   (apb_ack_toggle),
    .q   (ack_sync)
  );

  sync_cell u_active_sync (
    .clk (apb_clk),
    .d   (core_active),
    .q   (active_sync)
  );

  // ACCESS SEQUENCE
  state_t      state;
  logic        armed;
  logic        access_start;
  logic        local_register;
  logic [31:0] local_value;
  logic        handshake_idle;
  logic        issue;
  logic [1:0]  guard_count;
  logic        guard_error;
  logic [31:0] answer_data;
  logic        answer_error;

  assign access_start   = (state == IDLE) && armed && psel_q && penable_q;
  assign local_register = (paddr_q == 12'h000) || (paddr_q == 12'h004);
  assign local_value    = (paddr_q == 12'h000) ? ID_VALUE : {31'h0, active_sync};
  assign handshake_idle = ack_sync == apb_req_toggle;

  always_comb begin
    issue = 1'b0;
    if (access_start && !local_register && active_sync && handshake_idle) begin
      issue = 1'b1;
    end
    if (state == ISSUE && active_sync && handshake_idle) begin
      issue = 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state        <= IDLE;
      armed        <= 1'b0;
      guard_count  <= '0;
      guard_error  <= 1'b0;
      answer_error <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      if (state == IDLE && psel_q && !penable_q) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (access_start) begin
            armed <= 1'b0;
            if (local_register) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= pwrite_q;
              apb_prdata  <= pwrite_q ? 32'h0 : local_value;
            end else if (!active_sync) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (handshake_idle) begin
              state <= WAIT;
            end else begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          if (!active_sync) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= IDLE;
          end else if (handshake_idle) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!active_sync) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= IDLE;
          end else if (handshake_idle) begin
            answer_data  <= apb_ack_rdata;
            answer_error <= apb_ack_error;
            guard_count  <= '0;
            guard_error  <= 1'b0;
            state        <= GUARD;
          end
        end
        default: begin
          // A core reset can change the answer as it is sampled, so wait until core_active has crossed
          guard_count <= guard_count + 2'd1;
          guard_error <= guard_error || !active_sync;
          if (guard_count == 2'(GUARD_CYCLES - 1)) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= answer_error || guard_error || !active_sync;
            apb_prdata  <= (answer_error || guard_error || !active_sync || pwrite_q) ? 32'h0 : answer_data;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // Held through an APB reset while the core is active, so a request in flight is carried out once
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      if (!active_sync) begin
        apb_req_toggle <= 1'b0;
        apb_req_write  <= 1'b0;
      end
    end else if (issue) begin
      apb_req_toggle <= !apb_req_toggle;
      apb_req_write  <= pwrite_q;
      apb_req_addr   <= paddr_q;
      apb_req_wdata  <= pwdata_q;
    end
  end

endmodule
