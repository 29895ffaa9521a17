// Partition netlist far too small for its outline

module buffer_partition (clk, bcast_valid);
  input clk;
  input [5:0] bcast_valid;

  fakeram_256x64 bank0 ();
  INVx1_ASAP7_75t_R stray (.A(bcast_valid[0]), .Y());
endmodule
