module buffer_partition(clk, lane_done);
  input clk;
  output [1:0] lane_done;
  wire _00001_;
  wire _00002_;
  DFFHQNx1_ASAP7_75t_R \lane_done[0]$_SDFF_PP0_  (
    .CLK(clk),
    .D(_00001_),
    .QN(lane_done[0])
  );
  DFFHQNx1_ASAP7_75t_R \g_spare[0].u_extra.flag$_DFF_P_  (
    .CLK(clk),
    .D(_00002_),
    .QN(lane_done[1])
  );
  INVx1_ASAP7_75t_R _30407_ (
    .A(lane_done[0]),
    .Y(_00001_)
  );
  INVx1_ASAP7_75t_R _30408_ (
    .A(lane_done[1]),
    .Y(_00002_)
  );
endmodule
