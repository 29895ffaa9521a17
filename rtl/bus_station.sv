// Bus station

module bus_station #(
  parameter int VALID_BITS = 1,
  parameter int DATA_BITS = 1
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_mode,
  input  logic                  load,
  input  logic [VALID_BITS-1:0] valid_in,
  input  logic [DATA_BITS-1:0]  data_in,
  output logic [VALID_BITS-1:0] valid_out,
  output logic [DATA_BITS-1:0]  data_out
);

  // Clock the station while a valid enters or leaves. The load input says
  // early that a valid may enter, where the valids themselves come late.
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (core_reset | load | (|valid_out)),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
