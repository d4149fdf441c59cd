// Snoop queue of one bank, which also finds a queued snoop to a given device line.
module snoop_queue
  import sector_core_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            push,
  input  snoop_record_t   push_data,
  input  logic            pop,
  output logic            not_empty,
  output snoop_record_t   head,
  output logic [$clog2(DEPTH):0] count,
  input  logic [43:7]     query_line,
  output logic            query_match            // a queued snoop names a half of this device line
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  snoop_record_t           slot_word [DEPTH];
  logic [DEPTH-1:0]        occupied;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      occupied      <= '0;
    end else begin
      if (push) begin
        write_pointer           <= write_pointer + 1'b1;
        occupied[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer           <= read_pointer + 1'b1;
        occupied[read_pointer] <= 1'b0;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign not_empty = count != '0;
  assign head      = slot_word[read_pointer];

  // STORAGE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic          gated_clk;
    snoop_record_t word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_data;
    end

    assign slot_word[slot] = word;
  end

  // QUERY
  always_comb begin
    query_match = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (occupied[slot] && slot_word[slot].addr[43:7] == query_line) begin
        query_match = 1'b1;
      end
    end
  end

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !push || count < (POINTER_BITS+1)'(DEPTH) || pop);
  no_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !pop || not_empty);

endmodule
