// Neighbour engine on one link

module link_neighbour
  import engine_pkg::*;
  import bench_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        judge,
  input  logic        engine_rst_n,

  // Toward the engine's ingress
  output logic        rx_valid,
  output logic [1:0]  rx_vc,
  output logic [63:0] rx_data,
  input  logic [2:0]  rx_credit,
  input  logic        rx_ready,

  // From the engine's egress
  input  logic        tx_valid,
  input  logic [1:0]  tx_vc,
  input  logic [63:0] tx_data,
  output logic [2:0]  tx_credit,
  output logic        tx_ready
);

  localparam int N = ENGINE * LINKS + LINK;

  // Cycles after a close in which the engine may still start a packet, because our ready
  // passes the outer-edge and spine registers before the egress sees it
  localparam int CLOSE_LAG = 6;

  // Sender state
  beats_t send_beats;
  int send_vc;
  int send_beat;
  longint send_header_cycle;
  int vc_turn;

  // Receiver state
  bit receiving;
  bit receive_cut;
  int receive_beat;
  int receive_vc;
  beats_t receive_beats;
  longint receive_header_cycle;

  longint receive_end_cycle;

  bit open_now;
  bit reads_possible;
  longint closed_at;
  logic [2:0] pulses;

  // Ready drop placed by a test
  longint drop_at;
  longint raise_at;

  // Values for the engine's inputs, applied at the falling edge
  logic        rx_valid_next;
  logic [1:0]  rx_vc_next;
  logic [63:0] rx_data_next;
  logic [2:0]  tx_credit_next;
  logic        tx_ready_next;

  initial begin
    rx_valid = 0;
    rx_vc = 0;
    rx_data = 0;
    tx_credit = 0;
    tx_ready = 1;
    rx_valid_next = 0;
    rx_vc_next = 0;
    rx_data_next = 0;
    tx_credit_next = 0;
    tx_ready_next = 1;
    send_beats = '0;
    send_vc = 0;
    send_beat = 0;
    send_header_cycle = 0;
    vc_turn = 0;
    receiving = 0;
    receive_cut = 0;
    receive_beat = 0;
    receive_vc = 0;
    receive_beats = '0;
    receive_header_cycle = 0;
    receive_end_cycle = -1;
    open_now = 0;
    reads_possible = 0;
    closed_at = 0;
    drop_at = -1;
    raise_at = -1;
  end

  // Drive the engine away from the rising edge, which its gated clocks see a little later
  always @(negedge clk) begin
    rx_valid <= rx_valid_next;
    rx_vc <= rx_vc_next;
    rx_data <= rx_data_next;
    tx_credit <= tx_credit_next;
    tx_ready <= tx_ready_next;
    if (judge && ready_drop[N].mode != 0)
      drop_step();
  end

  // Place a ready drop against the engine's pins of the coming cycle, which its registered
  // outputs already show. The cycle count already names that cycle here.
  task automatic drop_step();
    if (ready_drop[N].mark < 0) begin
      if (ready_drop[N].mode == DROP_AT_HEADER && tx_valid === 1'b1 && !receiving && tx_vc !== 2'd3
          && receive_end_cycle == cycle - 1 && ready_drop[N].vcs[tx_vc]) begin
        if (ready_drop[N].skip > 0)
          ready_drop[N].skip--;
        else begin
          ready_drop[N].mark = cycle;
          drop_at = cycle + ready_drop[N].offset;
        end
      end
      if (ready_drop[N].mode == DROP_AFTER_PACKET && sender_busy[N] && send_beat == 3) begin
        ready_drop[N].mark = cycle;
        drop_at = cycle + 1 + ready_drop[N].offset;
      end
    end

    // Pull the ready down, then raise it again after the set length
    if (cycle == drop_at) begin
      tx_ready <= 1'b0;
      nb_ready[N] = 0;
      ready_drop[N].low = cycle;
      raise_at = cycle + ready_drop[N].length - 1;
      drop_at = -1;
    end
    else if (cycle == raise_at) begin
      nb_ready[N] = 1;
      ready_drop[N].done = 1;
      ready_drop[N].mode = 0;
      raise_at = -1;
    end
  endtask

  always @(posedge clk) begin
    if (!judge) begin
      rx_valid_next = 0;
      tx_credit_next = 0;
      tx_ready_next = nb_ready[N];
      sender_busy[N] = 0;
      sender_beat[N] = -1;
      link_open[N] = 0;
      receiving = 0;
      receive_end_cycle = -1;
      drop_at = -1;
      raise_at = -1;
    end
    else begin
      step();
    end
  end

  task automatic step();
    int e;
    e = ENGINE;
    add_arrivals();

    // Check the engine's control outputs
    if ($isunknown(rx_ready) || $isunknown(rx_credit) || $isunknown(tx_valid))
      fail($sformatf("engine %0d link %0d: unknown control output (ready %b credit %b valid %b)",
                     e, LINK, rx_ready, rx_credit, tx_valid));

    // Open or close the link, by both readies at the pins in this cycle
    open_now = tx_ready === 1'b1 && rx_ready === 1'b1;
    if (open_now != link_open[N] && trace)
      $display("cycle %0d: engine %0d link %0d %s", cycle, e, LINK, open_now ? "opens" : "closes");
    if (open_now && !link_open[N]) begin
      for (int v = 0; v < 3; v++) begin
        tx_credits[N][v] = 0;
        tx_limit[N][v] = grant_of(e, v);
        credit_pulses[N][v] = 0;
        rx_held[N][v] = 0;
        rx_owed[N][v] = rx_cap[N][v] - rx_due[N][v].size();
      end
    end
    if (!open_now && link_open[N]) begin
      reads_possible = receiving || rx_held[N][0] > 0 || rx_held[N][1] > 0;
      for (int v = 0; v < 3; v++) begin
        tx_credits[N][v] = 0;
        rx_held[N][v] = 0;
        rx_owed[N][v] = 0;
      end
      if (!nb_ready[N])
        for (int v = 0; v < 3; v++)
          rx_due[N][v].clear();
      closed_cycle[N] = cycle;
      output_closed(e, LINK, reads_possible);
      if (sender_busy[N])
        packet_cut(e, LINK, send_vc, send_beats[0]);
      sender_busy[N] = 0;
      sender_beat[N] = -1;
      if (receiving && !receive_cut) begin
        receive_cut = 1;
        output_cut(e, LINK, receive_beats[0]);
      end
    end
    if (!open_now && link_open[N])
      closed_at = cycle;
    link_open[N] = open_now;

    // Take credits granted or returned by the engine
    if (open_now)
      for (int v = 0; v < 3; v++)
        if (rx_credit[v]) begin
          tx_credits[N][v]++;
          credit_pulses[N][v]++;
          if (tx_credits[N][v] > tx_limit[N][v])
            fail($sformatf("engine %0d link %0d: VC%0d credit count %0d is above the grant of %0d",
                           e, LINK, v, tx_credits[N][v], tx_limit[N][v]));
        end

    send_step();
    receive_step();
    credit_step();
    tx_ready_next = nb_ready[N];
  endtask

  // Drive the next beat, or start a packet on a VC that holds a credit. A packet counts as
  // sent once its last beat has been on the pins in an open cycle.
  task automatic send_step();
    int chosen;
    beats_t beats;
    if (sender_busy[N] && send_beat < 3) begin
      send_beat++;
      rx_valid_next = 1;
      rx_vc_next = 2'(send_vc);
      rx_data_next = send_beats[send_beat];
      sender_beat[N] = send_beat;
      return;
    end
    if (sender_busy[N]) begin
      sender_busy[N] = 0;
      sender_beat[N] = -1;
      sent_packets[N]++;
      sent_end[N][1] = sent_end[N][0];
      sent_end[N][0] = cycle;
      packet_sent(ENGINE, LINK, send_vc, send_beats, send_header_cycle);
    end
    rx_valid_next = 0;
    if (!open_now || !nb_ready[N])
      return;
    if (gen_gap[N] > 0 && draw_range(ENDS + N, 0, 99) < gen_gap[N])
      return;
    chosen = -1;
    for (int k = 0; k < 3; k++) begin
      int v;
      v = (vc_turn + k) % 3;
      if (chosen < 0 && tx_credits[N][v] > 0) begin
        if (send_q[N][v].size() > 0) begin
          beats = send_q[N][v].at(0);
          send_q[N][v].remove(0);
          chosen = v;
        end
        else if (generate_packet(N, v, beats))
          chosen = v;
      end
    end
    if (chosen < 0)
      return;
    vc_turn = (chosen + 1) % 3;
    tx_credits[N][chosen]--;
    send_beats = beats;
    send_vc = chosen;
    send_beat = 0;
    send_header_cycle = cycle;
    sender_busy[N] = 1;
    sender_beat[N] = 0;
    rx_valid_next = 1;
    rx_vc_next = 2'(chosen);
    rx_data_next = beats[0];
  endtask

  // Frame the engine's beats and hand whole packets to the scoreboard
  task automatic receive_step();
    if (!tx_valid) begin
      if (receiving && !receive_cut && engine_rst_n)
        fail($sformatf("engine %0d output %0d: valid fell after beat %0d of a packet (header %h)",
                       ENGINE, LINK, receive_beat, receive_beats[0]));
      receiving = 0;
      receiver_beat[N] = -1;
      return;
    end
    if (!receiving) begin
      receiving = 1;
      receive_beat = 0;
      receive_vc = tx_vc;
      receive_beats = '0;
      receive_beats[0] = tx_data;
      receive_header_cycle = cycle;
      receive_cut = !open_now;
      if (ready_drop[N].mark >= 0 && ready_drop[N].follow < 0 && cycle > ready_drop[N].mark)
        ready_drop[N].follow = cycle;
      if (!open_now && engine_rst_n && cycle - closed_at > CLOSE_LAG)
        fail($sformatf("engine %0d output %0d: packet started %0d cycles after the link closed (header %h)",
                       ENGINE, LINK, cycle - closed_at, tx_data));
      if (!open_now)
        output_cut(ENGINE, LINK, tx_data);
      else if ($isunknown(tx_vc) || tx_vc == 2'd3)
        fail($sformatf("engine %0d output %0d: header on VC %b", ENGINE, LINK, tx_vc));
      else if (rx_held[N][tx_vc] == 0)
        fail($sformatf("engine %0d output %0d: packet on VC%0d without a credit (header %h)",
                       ENGINE, LINK, tx_vc, tx_data));
      else
        rx_held[N][tx_vc]--;
    end
    else begin
      receive_beat++;
      receive_beats[receive_beat] = tx_data;
      if (!receive_cut && tx_vc != 2'(receive_vc))
        fail($sformatf("engine %0d output %0d: VC changed inside a packet", ENGINE, LINK));
    end
    receiver_beat[N] = receive_beat;
    if (receive_beat == 3) begin
      receiving = 0;
      receiver_beat[N] = -1;
      if (!receive_cut) begin
        receive_end_cycle = cycle;
        received_packets[N]++;
        packet_received(ENGINE, LINK, receive_vc, receive_beats, receive_header_cycle);
        rx_due[N][receive_vc].push(cycle + rx_delay[N] + draw_range(2 * ENDS + N, 0, rx_jitter[N]));
      end
    end
  endtask

  // Send the grant and return credits, at most one pulse a VC a cycle
  task automatic credit_step();
    pulses = 3'b000;
    for (int v = 0; v < 3; v++) begin
      if (!open_now) begin
        while (rx_due[N][v].size() > 0 && rx_due[N][v].at(0) <= cycle)
          rx_due[N][v].remove(0);
        continue;
      end
      if (rx_owed[N][v] > 0) begin
        rx_owed[N][v]--;
        pulses[v] = 1;
      end
      else if (!rx_stall[N][v] && rx_due[N][v].size() > 0 && rx_due[N][v].at(0) <= cycle) begin
        rx_due[N][v].remove(0);
        pulses[v] = 1;
      end
      if (pulses[v]) begin
        rx_held[N][v]++;
        if (rx_held[N][v] > rx_cap[N][v])
          fail($sformatf("bench: neighbour %0d VC%0d gave more credits than it has", N, v));
      end
    end
    tx_credit_next = pulses;
  endtask

endmodule
