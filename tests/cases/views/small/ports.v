module sector_agent (apb_psel, h2d_req_addr, st_ready);
  input apb_psel;
  input [1:0] h2d_req_addr;
  output st_ready;
endmodule
