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

  // Bypass the flops in scan mode so that the tester controls reset directly
  assign reset = scan_mode ? ~reset_n : ~stages[1];

  // Give the synchronizer's own output too, for gates at ports: it has no path
  // from the reset pin, which the scan bypass would otherwise open
  assign reset_registered = ~stages[1];

endmodule
