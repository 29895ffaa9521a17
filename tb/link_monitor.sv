// Monitor of one direction of a link between two engines

module link_monitor
  import engine_pkg::*;
  import bench_pkg::*;
#(
  parameter int SENDER = 0,
  parameter int RECEIVER = 1
) (
  input  logic        clk,
  input  logic        judge,
  input  logic        sender_rst_n,
  input  logic        receiver_rst_n,

  // Sender's egress and ready
  input  logic        tx_valid,
  input  logic [1:0]  tx_vc,
  input  logic [63:0] tx_data,
  input  logic        sender_ready,

  // Receiver's credits and ready
  input  logic [2:0]  rx_credit,
  input  logic        receiver_ready
);

  localparam int M = SENDER * 2 + RECEIVER;

  bit open_now;
  bit was_open;
  bit receiving;
  int beat;
  int vc;

  initial begin
    open_now = 0;
    was_open = 0;
    receiving = 0;
    beat = 0;
    vc = 0;
  end

  always @(posedge clk) begin
    if (!judge) begin
      was_open = 0;
      receiving = 0;
    end
    else begin
      step();
    end
  end

  task automatic step();
    open_now = sender_ready === 1'b1 && receiver_ready === 1'b1;

    // Open or close the link
    if (open_now && !was_open)
      for (int v = 0; v < 3; v++) begin
        monitor_credits[M][v] = 0;
        monitor_limit[M][v] = grant_of(RECEIVER, v);
      end
    if (!open_now && was_open)
      for (int v = 0; v < 3; v++)
        monitor_credits[M][v] = 0;
    was_open = open_now;
    monitor_open[M] = open_now;

    // Count the receiver's pulses
    if (open_now)
      for (int v = 0; v < 3; v++)
        if (rx_credit[v]) begin
          monitor_credits[M][v]++;
          if (monitor_credits[M][v] > monitor_limit[M][v])
            fail($sformatf("link from engine %0d to %0d: VC%0d credit count %0d is above the grant of %0d",
                           SENDER, RECEIVER, v, monitor_credits[M][v], monitor_limit[M][v]));
        end

    // Frame the sender's beats
    if (tx_valid !== 1'b1) begin
      if (receiving && open_now && sender_rst_n && receiver_rst_n)
        fail($sformatf("link from engine %0d to %0d: valid fell after beat %0d", SENDER, RECEIVER, beat));
      receiving = 0;
      return;
    end
    if (!receiving) begin
      receiving = 1;
      beat = 0;
      vc = tx_vc;
      if (open_now) begin
        if (tx_vc == 2'd3)
          fail($sformatf("link from engine %0d to %0d: header on VC3", SENDER, RECEIVER));
        else if (monitor_credits[M][tx_vc] == 0)
          fail($sformatf("link from engine %0d to %0d: packet on VC%0d without a credit (header %h)",
                         SENDER, RECEIVER, tx_vc, tx_data));
        else
          monitor_credits[M][tx_vc]--;
      end
    end
    else
      beat++;
    if (beat == 3) begin
      receiving = 0;
      if (open_now) begin
        packets_out[SENDER]++;
        monitor_packets[M][vc]++;
      end
    end
  endtask

endmodule
