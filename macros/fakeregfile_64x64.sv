// Behavioural model of the 64x64 register file with one read and one masked write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Bit flip for the parity test. +flip_bit=N inverts stored bit N%64 of word N/64 once, at the
  // first write to that word, in every instance whose name follows +flip_ram=SUBSTRING when that
  // plusarg is given. The bench uses it to make a merge byte fail its parity.
  int  flip_bit;
  bit  flip_armed;
  bit  flip_done;
  string flip_ram;
  string flip_path;

  initial begin
    flip_armed = 1'b0;
    flip_done  = 1'b0;
    if ($value$plusargs("flip_bit=%d", flip_bit)) begin
      flip_armed = 1'b1;
      flip_path = $sformatf("%m");
      if ($value$plusargs("flip_ram=%s", flip_ram)) begin
        flip_armed = 1'b0;
        for (int i = 0; i + flip_ram.len() <= flip_path.len(); i++) begin
          if (flip_path.substr(i, i + flip_ram.len() - 1) == flip_ram) begin
            flip_armed = 1'b1;
          end
        end
      end
    end
  end

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index]) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
      if (flip_armed && !flip_done && waddr_in == 6'(flip_bit / 64) && wmask_in[flip_bit % 64]) begin
        memory[waddr_in][flip_bit % 64] <= ~wdata_in[flip_bit % 64];
        flip_done <= 1'b1;
      end
    end
  end

  // Read returns the old word on a same-address write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
