// Accumulation lane input slots

module lane_input_queue
  import engine_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic [1:0]                  partition_id,

  // Broadcast lanes
  input  logic [LINKS-1:0]            bcast_valid,
  input  logic [LINKS*BEAT_BITS-1:0]  bcast_data,
  input  logic [LINKS-1:0]            bcast_accum,
  input  logic [LINKS*6-1:0]          bcast_expected,
  input  logic [LINKS*3-1:0]          bcast_output,

  // Pick for the memory read
  input  logic                        hold,
  output logic                        pick_valid,
  output logic [2:0]                  pick_link,
  output logic [COUNTER_BITS-1:0]     pick_counter,

  // Contribution in the add stage, released at the end of the cycle
  input  logic                        issued_valid,
  input  logic [2:0]                  issued_link,
  output logic [31:0]                 issued_x,
  output logic [31:0]                 issued_y,
  output logic [31:0]                 issued_z,
  output logic [5:0]                  issued_expected,
  output logic [2:0]                  issued_output,
  output logic [3:0]                  issued_tree,

  output logic                        arriving,
  output logic                        busy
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

  // Slot phases
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] WAIT_XY = 2'd1;
  localparam logic [1:0] WAIT_Z = 2'd2;
  localparam logic [1:0] FULL = 2'd3;

  logic [1:0]              phase [LINKS];
  logic [COUNTER_BITS-1:0] counter [LINKS];
  logic [3:0]              tree [LINKS];
  logic [5:0]              expected [LINKS];
  logic [2:0]              output_link [LINKS];
  logic [31:0]             x [LINKS];
  logic [31:0]             y [LINKS];
  logic [31:0]             z [LINKS];
  logic [LINKS-1:0]        arrival;
  logic [LINKS-1:0]        occupied;
  logic [LINKS-1:0]        waiting;

  for (genvar l = 0; l < LINKS; l++) begin : g_slot
    logic [BEAT_BITS-1:0] beat;
    logic                 released;

    assign beat = bcast_data[l*BEAT_BITS +: BEAT_BITS];
    assign released = issued_valid && issued_link == 3'(l);

    // Take headers for this lane only
    assign arrival[l] = bcast_valid[l]
                      && bcast_accum[l]
                      && beat[16:15] == partition_id
                      && beat[18:17] == 2'(LANE);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        phase[l] <= EMPTY;
      end else if (arrival[l]) begin
        phase[l] <= WAIT_XY;
      end else if (released) begin
        phase[l] <= EMPTY;
      end else if (phase[l] == WAIT_XY || phase[l] == WAIT_Z) begin
        phase[l] <= phase[l] + 2'd1;
      end
    end

    // Collect beats 0 to 2
    always_ff @(posedge clk) begin
      if (arrival[l]) begin
        counter[l] <= beat[25:19];
        tree[l] <= beat[14:11];
        expected[l] <= bcast_expected[l*6 +: 6];
        output_link[l] <= bcast_output[l*3 +: 3];
      end
      if (phase[l] == WAIT_XY) begin
        x[l] <= beat[31:0];
        y[l] <= beat[63:32];
      end
      if (phase[l] == WAIT_Z) begin
        z[l] <= beat[31:0];
      end
    end

    assign occupied[l] = phase[l] != EMPTY;

    // A slot in the add stage stays occupied but is not picked again
    assign waiting[l] = phase[l] == FULL && !released;

    // VC2 has one credit per link, so a header never finds its slot occupied
    slot_overwritten: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      arrival[l] |-> phase[l] == EMPTY);
  end

  // Pick in rotating link order, starting after the last link picked
  logic [LINKS-1:0] priority_mask;
  logic [LINKS-1:0] upper;
  logic [LINKS-1:0] chosen;
  logic [LINKS-1:0] grant;

  assign upper = waiting & priority_mask;
  assign chosen = (|upper) ? upper : waiting;
  assign grant = chosen & ~(chosen - LINKS'(1));
  assign pick_valid = !hold && (|waiting);

  always_comb begin
    pick_link = '0;
    pick_counter = '0;
    for (int l = 0; l < LINKS; l++) begin
      if (grant[l]) begin
        pick_link = 3'(l);
        pick_counter = counter[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      priority_mask <= '1;
    end else if (pick_valid) begin
      priority_mask <= ~(grant | (grant - LINKS'(1)));
    end
  end

  // Fields of the contribution being added
  always_comb begin
    issued_x = '0;
    issued_y = '0;
    issued_z = '0;
    issued_expected = '0;
    issued_output = '0;
    issued_tree = '0;
    for (int l = 0; l < LINKS; l++) begin
      if (issued_link == 3'(l)) begin
        issued_x = x[l];
        issued_y = y[l];
        issued_z = z[l];
        issued_expected = expected[l];
        issued_output = output_link[l];
        issued_tree = tree[l];
      end
    end
  end

  assign arriving = |arrival;
  assign busy = |occupied;

endmodule
