// Link ready hold

module ready_hold
  import engine_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic link_enable,
  output logic ready
);

  logic [7:0] hold_count;

  // Hold ready low for 256 cycles after it falls, so that every beat and credit
  // pulse sent before the fall has arrived before the link can open again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_count <= 8'd255;
      ready <= 1'b0;
    end else if (!link_enable) begin
      hold_count <= 8'd255;
      ready <= 1'b0;
    end else if (hold_count != 8'd0) begin
      hold_count <= hold_count - 8'd1;
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

endmodule
