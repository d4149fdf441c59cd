module leaf(_port0_, _port1_);
  input _port0_;
  output _port1_;
  DFFHQNx1_ASAP7_75t_R _1_ (.CLK(_port0_), .D(_port1_), .QN(_port1_));
  BUFx2_ASAP7_75t_R _2_ (.A(_port0_), .Y());
endmodule

module sector_agent(clk, q);
  input clk;
  output q;
  leaf u_leaf (._port0_(clk), ._port1_(q));
  INVx1_ASAP7_75t_R _3_ (.A(clk), .Y());
endmodule
