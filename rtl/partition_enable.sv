// Partition clock enables

module partition_enable
  import engine_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,

  // Commands at the grant edge
  input  logic [PARTITIONS-1:0]    command_write,
  input  logic [PARTITIONS-1:0]    command_read,
  input  logic [PARTITIONS-1:0]    command_sum,

  // Notices waiting for an answer
  input  logic [PARTITIONS-1:0]    notice_valid,

  // Contributions from the ingresses
  input  logic [LINKS-1:0]         arrival_valid,
  input  logic [LINKS*2-1:0]       arrival_vc,
  input  logic [LINKS-1:0]         drop_valid,
  input  logic [LINKS-1:0]         bcast_valid,
  input  logic [LINKS-1:0]         bcast_accum,
  input  logic [LINKS*2-1:0]       bcast_partition,

  output logic [PARTITIONS-1:0]    clock_enable
);

  // Keep a partition open for the beats and bank reads that follow a command
  localparam int HOLD = 6;

  // A contribution's header is decoded a cycle before its first beat can
  // reach the broadcast register, too late to learn its partition in time.
  // Open every partition from its arrival until its first beat has passed.
  logic [LINKS-1:0] accum_waiting;
  logic [LINKS-1:0] accum_arrived;
  logic [LINKS-1:0] accum_gone;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic accum_vc;

    assign accum_vc = arrival_vc[2*l +: 2] == 2'd2;
    assign accum_arrived[l] = arrival_valid[l] & ~drop_valid[l] & accum_vc;
    assign accum_gone[l] = (bcast_valid[l] & bcast_accum[l]) | (drop_valid[l] & ~arrival_valid[l] & accum_vc);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      accum_waiting <= '0;
    end else begin
      accum_waiting <= accum_arrived | (accum_waiting & ~accum_gone);
    end
  end

  // Open each partition for its own commands and contributions
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic       accum_start;
    logic       start;
    logic [2:0] hold;

    always_comb begin
      accum_start = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        accum_start = accum_start | (bcast_valid[l] & bcast_accum[l] & (bcast_partition[2*l +: 2] == 2'(p)));
      end
    end

    assign start = command_write[p] | command_read[p] | command_sum[p] | accum_start;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        hold <= '0;
        clock_enable[p] <= 1'b1;
      end else begin
        if (start) begin
          hold <= 3'(HOLD);
        end else if (hold != '0) begin
          hold <= hold - 3'd1;
        end
        clock_enable[p] <= start | (hold != '0) | notice_valid[p] | (|accum_waiting) | (|accum_arrived);
      end
    end
  end

endmodule
