// Engine scan shift testbench

`timescale 1ns / 1ps

module engine_scan_tb;

  localparam int CHAINS = 48;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift both clocks at 100 MHz
  always #5 clk = ~clk;

  // Functional inputs are left open. With scan_en high every flop takes its
  // scan input, and scan_mode opens every clock gate, so their X cannot reach
  // a chain. The resets are held released, as the tester drives them in scan
  // mode.
  torus_engine dut (
    .clk       (clk),
    .axi_clk   (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
