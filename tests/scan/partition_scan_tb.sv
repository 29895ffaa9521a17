// Partition scan shift testbench

`timescale 1ns / 1ps

module partition_scan_tb;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift at 100 MHz
  always #5 clk = ~clk;

  // Functional inputs are left open. With scan_en high every flop takes its
  // scan input, and scan_mode opens every clock gate, so their X cannot reach
  // a chain.
  buffer_partition dut (
    .clk       (clk),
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
