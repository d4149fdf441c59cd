// Store queue of one bank, which also finds an older queued store to a snoop's host line.
module store_queue
  import sector_core_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            push,
  input  store_record_t   push_data,
  input  logic            pop,
  output logic            not_empty,
  output store_record_t   head,
  output logic [$clog2(DEPTH):0] count,
  input  logic [43:6]     snoop_addr,
  input  logic [5:0]      snoop_stores_before,
  output logic            older_store,           // a queued store older than the snoop writes its host line
  input  logic [43:7]     victim_line [2],       // victim candidates of the bank's B2
  output logic [1:0]      victim_store,          // a queued store writes that line
  input  logic [HOLD_TOP:6] hold_line,           // unsent eviction of an owned half
  output logic            hold_store             // a queued store writes it
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  store_record_t           slot_word [DEPTH];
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
    store_record_t word;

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

  // OLDER STORE TO THE SNOOP'S HOST LINE
  always_comb begin
    older_store = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (occupied[slot] && slot_word[slot].addr[43:6] == snoop_addr
          && 6'(snoop_stores_before - slot_word[slot].seq - 6'd1) < 6'd31) begin
        older_store = 1'b1;
      end
    end
  end

  // QUEUED STORES TO VICTIM CANDIDATES
  always_comb begin
    victim_store = 2'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (occupied[slot] && slot_word[slot].addr[43:7] == victim_line[candidate]) begin
          victim_store[candidate] = 1'b1;
        end
      end
    end
  end

  // QUEUED STORES THAT HOLD AN EVICTION
  always_comb begin
    hold_store = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (occupied[slot] && !slot_word[slot].is_own && slot_word[slot].addr[HOLD_TOP:6] == hold_line) begin
        hold_store = 1'b1;
      end
    end
  end

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !push || count < (POINTER_BITS+1)'(DEPTH) || pop);
  no_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !pop || not_empty);

endmodule
