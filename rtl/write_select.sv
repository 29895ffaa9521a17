// Bank access and write select

module write_select
  import engine_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,

  input  logic                                  write_valid,
  input  logic [2:0]                            write_link,
  input  logic [SLOT_BITS-1:0]                  write_slot,
  input  logic                                  read_valid,
  input  logic [SLOT_BITS-1:0]                  read_slot,
  input  logic [LINKS-1:0][BEAT_BITS-1:0]       bcast_data,

  output logic [BANKS-1:0]                      bank_enable,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANKS-1:0][SLOT_BITS-1:0]       bank_address,
  output logic [BANKS-1:0][BEAT_BITS-1:0]       bank_write_data,
  output logic                                  busy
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

  // Access stages, one per bank
  logic [BANKS-1:0]                access_valid;
  logic [BANKS-1:0]                access_write;
  logic [BANKS-1:0][SLOT_BITS-1:0] access_slot;
  logic [BANKS-1:0][LINKS-1:0]     access_link;

  // Start an access in stage 0
  logic [LINKS-1:0] write_lane;

  always_comb begin
    write_lane = '0;
    for (int l = 0; l < LINKS; l++) begin
      write_lane[l] = write_valid && write_link == 3'(l);
    end
  end

  assign access_valid[0] = write_valid | read_valid;
  assign access_write[0] = write_valid;
  assign access_slot[0] = write_valid ? write_slot : read_slot;
  assign access_link[0] = write_lane;

  // Step the access through banks 1 to 3
  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_valid[BANKS-1:1] <= '0;
      access_write[BANKS-1:1] <= '0;
      access_link[BANKS-1:1] <= '0;
    end else begin
      access_valid[BANKS-1:1] <= access_valid[BANKS-2:0];
      access_write[BANKS-1:1] <= access_write[BANKS-2:0];
      access_link[BANKS-1:1] <= access_link[BANKS-2:0];
    end
  end

  always_ff @(posedge clk) begin
    access_slot[BANKS-1:1] <= access_slot[BANKS-2:0];
  end

  // Drive each bank, taking beat k of the write link from this cycle's broadcast
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_enable[k] = access_valid[k];
      bank_write[k] = access_write[k];
      bank_address[k] = access_slot[k];
      bank_write_data[k] = '0;
      for (int l = 0; l < LINKS; l++) begin
        bank_write_data[k] = bank_write_data[k] | ({BEAT_BITS{access_link[k][l]}} & bcast_data[l]);
      end
    end
  end

  assign busy = |access_valid;

  // Check that each cycle starts at most one access
  one_access_start: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    !(write_valid && read_valid));

endmodule
