// Merge buffer storage: four byte-data register files and one mask and parity register file.
module merge_ram (
  input  logic         clk,
  input  logic         read,
  input  logic [5:0]   read_entry,
  output logic [255:0] read_data,
  output logic [31:0]  read_valid,
  output logic [31:0]  read_parity,
  input  logic         write,
  input  logic [5:0]   write_entry,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_byte_mask,    // data bytes to write
  input  logic [63:0]  write_flags,        // parity [63:32], valid [31:0]
  input  logic [63:0]  write_flag_mask
);

  // BYTE DATA
  for (genvar part = 0; part < 4; part++) begin : g_data
    logic [63:0] bit_mask;

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
      assign bit_mask[byte_index*8 +: 8] = {8{write_byte_mask[part*8 + byte_index]}};
    end

    fakeregfile_64x64 u_data (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read),
      .wen_in    (write),
      .raddr_in  (read_entry),
      .waddr_in  (write_entry),
      .wdata_in  (write_data[part*64 +: 64]),
      .wmask_in  (bit_mask),
      .rdata_out (read_data[part*64 +: 64])
    );
  end

  // VALID AND PARITY
  fakeregfile_64x64 u_flags (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (read_entry),
    .waddr_in  (write_entry),
    .wdata_in  (write_flags),
    .wmask_in  (write_flag_mask),
    .rdata_out ({read_parity, read_valid})
  );

endmodule
