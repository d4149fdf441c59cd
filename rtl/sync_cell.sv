// Two-stage synchronizer for one signal from another clock domain.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;   // may go metastable, feeds only the second stage
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
