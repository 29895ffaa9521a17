// Reset synchronizer

module sync_reset (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset,
  output logic reset_registered
);

  logic [1:0] stages;

  // Shift the released reset in
  always_ff @(posedge clk) begin
    stages[0] <= reset_n;
    stages[1] <= stages[0];
  end

  // Bypass the flops in scan mode so that the tester controls reset directly.
  // The bypass is one library cell, because synthesis mapped the mux into a
  // gate with a consensus term that leaves an arc from reset_n around the
  // flops while scan_mode is low.
  logic scan_mode_n;

  assign scan_mode_n = ~scan_mode;

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n),
    .B1 (scan_mode_n),
    .B2 (stages[1]),
    .Y  (reset)
  );

  // Give the synchronizer's own output too, for gates at ports: it has no path
  // from the reset pin, which the scan bypass would otherwise open
  assign reset_registered = ~stages[1];

endmodule
