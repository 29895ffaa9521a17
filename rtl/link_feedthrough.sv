// Link feedthrough

module link_feedthrough
  import engine_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_mode,

  // Outer edge
  input  logic                 link_rx_valid,
  input  logic [1:0]           link_rx_vc,
  input  logic [BEAT_BITS-1:0] link_rx_data,
  output logic [2:0]           link_rx_credit,
  output logic                 link_rx_ready,
  output logic                 link_tx_valid,
  output logic [1:0]           link_tx_vc,
  output logic [BEAT_BITS-1:0] link_tx_data,
  input  logic [2:0]           link_tx_credit,
  input  logic                 link_tx_ready,

  // Spine edge
  output logic                 ft_rx_valid,
  output logic [1:0]           ft_rx_vc,
  output logic [BEAT_BITS-1:0] ft_rx_data,
  input  logic [2:0]           ft_rx_credit,
  input  logic                 ft_rx_ready,
  input  logic                 ft_tx_valid,
  input  logic [1:0]           ft_tx_vc,
  input  logic [BEAT_BITS-1:0] ft_tx_data,
  output logic [2:0]           ft_tx_credit,
  output logic                 ft_tx_ready
);

  // Register valids, credits and ready
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ft_rx_valid <= 1'b0;
      link_rx_credit <= '0;
      link_rx_ready <= 1'b0;
      link_tx_valid <= 1'b0;
      ft_tx_credit <= '0;
      ft_tx_ready <= 1'b0;
    end else begin
      ft_rx_valid <= link_rx_valid;
      link_rx_credit <= ft_rx_credit;
      link_rx_ready <= ft_rx_ready;
      link_tx_valid <= ft_tx_valid;
      ft_tx_credit <= link_tx_credit;
      ft_tx_ready <= link_tx_ready;
    end
  end

  // Clock the beat registers only for valid beats
  logic rx_clk;
  logic tx_clk;

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (link_rx_valid),
    .test_enable (scan_mode),
    .gated_clk   (rx_clk)
  );

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (ft_tx_valid),
    .test_enable (scan_mode),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge rx_clk) begin
    ft_rx_vc <= link_rx_vc;
    ft_rx_data <= link_rx_data;
  end

  always_ff @(posedge tx_clk) begin
    link_tx_vc <= ft_tx_vc;
    link_tx_data <= ft_tx_data;
  end

endmodule
