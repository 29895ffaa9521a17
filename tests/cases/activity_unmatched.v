// Netlist whose registers the dump names only in part

module counter (clk, enable, count);
 input clk;
 input enable;
 output [3:0] count;

 wire [3:0] next;

 DFFHQNx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(clk), .D(next[0]), .QN(count[0]));
 DFFHQNx1_ASAP7_75t_R \count[1]$_DFF_P_  (.CLK(clk), .D(next[1]), .QN(count[1]));
 DFFHQNx1_ASAP7_75t_R \renamed[2]$_DFF_P_  (.CLK(clk), .D(next[2]), .QN(count[2]));
 DFFHQNx1_ASAP7_75t_R \renamed[3]$_DFF_P_  (.CLK(clk), .D(next[3]), .QN(count[3]));
 XOR2xp5_ASAP7_75t_R u_next0 (.A(count[0]), .B(enable), .Y(next[0]));
endmodule
