// Credit return

module credit_return
  import engine_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,

  // Link state and grants
  input  logic [LINKS-1:0]              link_open,
  input  logic [3:0]                    credit_vc0,
  input  logic [3:0]                    credit_vc1,

  // Ingress events
  input  logic [LINKS-1:0]              arrival_valid,
  input  logic [LINKS*2-1:0]            arrival_vc,
  input  logic [LINKS-1:0]              drop_valid,

  // Write starts
  input  logic [PARTITIONS-1:0]         command_write,
  input  logic [PARTITIONS*3-1:0]       command_link,
  input  logic [PARTITIONS-1:0]         command_vc,
  input  logic [PARTITIONS*LINKS-1:0]   command_outputs,
  input  logic [PARTITIONS*LINKS-1:0]   command_vcs,
  input  logic [2*LINKS*9-1:0]          queue_free,
  output logic [PARTITIONS*TAG_BITS-1:0] write_tag,

  // Frees
  input  logic [PARTITIONS-1:0]         freed_valid,
  input  logic [PARTITIONS*TAG_BITS-1:0] freed_tag,
  input  logic [LINKS-1:0]              lane_done,

  // Credit pulses and slot counts
  output logic [LINKS*3-1:0]            rx_credit,
  output logic [PARTITIONS*9-1:0]       slots_free
);

  // Arm the checks once reset has been held for five cycles. Before that the
  // state is unknown, and the four registers between the reset pin and here
  // can hold a pulse of up to four cycles from their power-up state.
  bit [3:0] reset_cycles = 4'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd5) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 4'd5) begin
      checks_armed <= 1'b1;
    end
  end

  // Reservations
  //
  // A link and VC never has more than 8 credits outside its held packets, so
  // the credits at far engines, owed or in staging number at most 96 - T, with
  // T the held packets. A partition keeps free + held >= 96, and a VC queue
  // keeps queue_free >= 96 less the held packets queued in it: a held write
  // takes a slot and an entry for its own credit, a free returns both, and an
  // early write needs 96 + 1 + 8 free, the 8 covering writes that queue_free
  // has not counted yet. Bounding by 8 rather than the grant keeps a closed
  // link's share reserved for when it opens again.
  localparam int BUDGET = 8;
  localparam int RESERVE = LINKS * 2 * BUDGET;
  localparam int EARLY_ROOM = RESERVE + 8 + 1;

  // Initial grants
  logic [4:0] initial_grant [2];

  assign initial_grant[0] = {1'b0, credit_vc0};
  assign initial_grant[1] = {1'b0, credit_vc1};

  // Per-queue room for an early return
  logic [2*LINKS-1:0] queue_room;

  for (genvar q = 0; q < 2 * LINKS; q++) begin : g_queue_room
    assign queue_room[q] = queue_free[9*q +: 9] >= 9'(EARLY_ROOM);
  end

  // Partition state; room counts free and held slots together and changes only with early writes and plain frees
  logic [8:0] free_count [PARTITIONS];
  logic [6:0] held_count [PARTITIONS];
  logic [8:0] room_count [PARTITIONS];
  logic       room_ok [PARTITIONS];

  // Tag decision for each write start
  logic [PARTITIONS-1:0] early;
  logic [PARTITIONS-1:0] held_write;
  logic [PARTITIONS-1:0] held_free;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_decide
    logic [LINKS-1:0] queue_ok;
    logic             early_write;
    logic             plain_free;
    logic [8:0]       room_next;

    for (genvar o = 0; o < LINKS; o++) begin : g_output
      assign queue_ok[o] = ~command_outputs[LINKS*p + o] | queue_room[2*o + int'(command_vcs[LINKS*p + o])];
    end

    assign early[p] = room_ok[p] & (&queue_ok);
    assign held_write[p] = command_write[p] & ~early[p];
    assign held_free[p] = freed_valid[p] & freed_tag[TAG_BITS*p + 4];
    assign early_write = command_write[p] & early[p];
    assign plain_free = freed_valid[p] & ~freed_tag[TAG_BITS*p + 4];
    assign room_next = room_count[p] - 9'(early_write) + 9'(plain_free);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        free_count[p] <= 9'd256;
        held_count[p] <= 7'd0;
        room_count[p] <= 9'd256;
        room_ok[p] <= 1'b1;
        write_tag[TAG_BITS*p +: TAG_BITS] <= '0;
      end else begin
        free_count[p] <= free_count[p] - 9'(command_write[p]) + 9'(freed_valid[p]);
        held_count[p] <= held_count[p] + 7'(held_write[p]) - 7'(held_free[p]);
        room_count[p] <= room_next;
        room_ok[p] <= room_next >= 9'(EARLY_ROOM);
        if (command_write[p]) begin
          write_tag[TAG_BITS*p +: TAG_BITS] <= early[p] ? 5'b00000 : {1'b1, command_link[3*p +: 3], command_vc[p]};
        end
      end
    end

    assign slots_free[9*p +: 9] = free_count[p];
  end

  // Link state
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic signed [4:0] owed [2];
    logic [1:0]        pending [2];
    logic [3:0]        held [2];
    logic              owed_vc2;
    logic              held_vc2;
    logic [1:0]        vc;

    assign vc = arrival_vc[2*l +: 2];

    // Count this cycle's events of one VC
    for (genvar v = 0; v < 2; v++) begin : g_vc
      logic       arrived;
      logic       dropped;
      logic       early_start;
      logic       held_start;
      logic [2:0] freed;
      logic [4:0] returned;
      logic [1:0] pending_next;
      logic [3:0] held_next;

      assign arrived = arrival_valid[l] & (vc == 2'(v));
      assign dropped = drop_valid[l] & (vc == 2'(v));

      always_comb begin
        early_start = 1'b0;
        held_start = 1'b0;
        freed = 3'd0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (command_write[p] && command_link[3*p +: 3] == 3'(l) && command_vc[p] == 1'(v)) begin
            early_start = early_start | early[p];
            held_start = held_start | ~early[p];
          end
          if (held_free[p] && freed_tag[TAG_BITS*p +: 4] == 4'(2*l + v)) begin
            freed = freed + 3'd1;
          end
        end
      end

      assign returned = 5'(dropped) + 5'(early_start) + 5'(freed);
      assign pending_next = pending[v] + 2'(arrived) - 2'(dropped) - 2'(early_start) - 2'(held_start);
      assign held_next = held[v] + 4'(held_start) - 4'(freed);

      always_ff @(posedge clk) begin
        if (core_reset) begin
          owed[v] <= $signed(initial_grant[v]);
          pending[v] <= 2'd0;
          held[v] <= 4'd0;
          rx_credit[3*l + v] <= 1'b0;
        end else begin
          pending[v] <= pending_next;
          held[v] <= held_next;
          rx_credit[3*l + v] <= link_open[l] & (owed[v] > 5'sd0);
          // Track the grant while the link is closed, less the credits of held and staged packets
          if (!link_open[l]) begin
            owed[v] <= $signed(initial_grant[v] - 5'(held_next) - 5'(pending_next));
          end else begin
            owed[v] <= owed[v] + $signed(returned) - 5'(owed[v] > 5'sd0);
          end
        end
      end
    end

    // VC2 holds one credit, back when the lane is done or the packet dropped
    logic arrived_vc2;
    logic dropped_vc2;
    logic returned_vc2;
    logic held_vc2_next;

    assign arrived_vc2 = arrival_valid[l] & (vc == 2'd2);
    assign dropped_vc2 = drop_valid[l] & (vc == 2'd2);
    assign returned_vc2 = dropped_vc2 | lane_done[l];
    assign held_vc2_next = (held_vc2 | arrived_vc2) & ~returned_vc2;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        owed_vc2 <= 1'b1;
        held_vc2 <= 1'b0;
        rx_credit[3*l + 2] <= 1'b0;
      end else begin
        held_vc2 <= held_vc2_next;
        rx_credit[3*l + 2] <= link_open[l] & owed_vc2;
        if (!link_open[l]) begin
          owed_vc2 <= ~held_vc2_next;
        end else begin
          owed_vc2 <= returned_vc2;
        end
      end
    end

    // Checks
    always_ff @(posedge clk) begin
      if (checks_armed && !core_reset) begin
        assert (!(arrived_vc2 && held_vc2))
          else $error("credit link %0d: VC2 packet without a credit", l);
        assert (!(returned_vc2 && !held_vc2 && !arrived_vc2))
          else $error("credit link %0d: VC2 credit returned twice", l);
        assert (int'(held[0]) + int'(pending[0]) <= BUDGET && int'(held[1]) + int'(pending[1]) <= BUDGET)
          else $error("credit link %0d: more than %0d credits in the engine", l, BUDGET);
      end
    end
  end

  // Checks
  logic [7:0] held_total;

  always_comb begin
    held_total = 8'd0;
    for (int p = 0; p < PARTITIONS; p++) begin
      held_total = held_total + 8'(held_count[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (int'(room_count[p]) == int'(free_count[p]) + int'(held_count[p]))
          else $error("credit: partition %0d room count lost", p);
        assert (int'(free_count[p]) + int'(held_count[p]) >= RESERVE)
          else $error("credit: partition %0d has %0d free slots for %0d reserved", p, free_count[p], RESERVE - int'(held_count[p]));
        assert (!(command_write[p] && free_count[p] == 9'd0))
          else $error("credit: write start into full partition %0d", p);
      end
      for (int q = 0; q < 2 * LINKS; q++) begin
        assert (int'(queue_free[9*q +: 9]) + int'(held_total) >= RESERVE)
          else $error("credit: VC queue %0d has %0d free entries for %0d reserved", q, queue_free[9*q +: 9], RESERVE - int'(held_total));
      end
    end
  end

endmodule
