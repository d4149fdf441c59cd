// One tag way: a 256x34 single-port RAM.
module tag_ram (
  input  logic        clk,
  input  logic        reset,      // for the check only
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // CHECKS
  // The macro takes a write and ignores a read in the same cycle, so the read's word would be lost
  no_read_with_write : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read && write));

endmodule
