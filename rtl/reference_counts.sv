// Slot reference counts

module reference_counts
  import engine_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [2:0]           write_refs,
  input  logic [TAG_BITS-1:0]  write_tag,
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [LINKS-1:0]     read_outputs,

  output logic                 release_valid,
  output logic [SLOT_BITS-1:0] release_slot,
  output logic                 freed_valid,
  output logic [TAG_BITS-1:0]  freed_tag,
  output logic                 busy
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

  localparam int SLOTS = 1 << SLOT_BITS;

  logic [2:0]          count [SLOTS];
  logic [TAG_BITS-1:0] tag [SLOTS];

  // Count the outputs that a read serves
  logic [2:0] served;

  always_comb begin
    served = '0;
    for (int i = 0; i < LINKS; i++) begin
      served = served + 3'(read_outputs[i]);
    end
  end

  // Look up the count, bypassing the one being written back
  logic                 lookup_valid;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [2:0]           lookup_count;
  logic [2:0]           lookup_served;
  logic [2:0]           remaining;
  logic [2:0]           current;

  assign remaining = lookup_count - lookup_served;
  assign current = (lookup_valid && lookup_slot == read_slot) ? remaining : count[read_slot];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= read_slot;
    lookup_count <= current;
    lookup_served <= served;
  end

  // Write counts and tags back
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      count[lookup_slot] <= remaining;
    end
    if (write_valid) begin
      count[write_slot] <= write_refs;
      tag[write_slot] <= write_tag;
    end
  end

  // Release the slot two cycles later, after bank 3 of the last read
  logic                 ending_valid;
  logic [SLOT_BITS-1:0] ending_slot;
  logic [TAG_BITS-1:0]  release_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ending_valid <= 1'b0;
      release_valid <= 1'b0;
      freed_valid <= 1'b0;
      freed_tag <= '0;
    end else begin
      ending_valid <= lookup_valid && remaining == 3'd0;
      release_valid <= ending_valid;
      freed_valid <= release_valid;
      if (release_valid) begin
        freed_tag <= release_tag;
      end
    end
  end

  // Read the tag a stage after the count, away from the load of the lookup
  always_ff @(posedge clk) begin
    ending_slot <= lookup_slot;
    release_slot <= ending_slot;
    release_tag <= tag[ending_slot];
  end

  assign busy = read_valid | lookup_valid | ending_valid | release_valid | freed_valid;

  // Check the counts
  count_underflow: assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    lookup_valid |-> lookup_count >= lookup_served);

endmodule
