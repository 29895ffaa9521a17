// Free slot monitor of one partition

module free_slot_monitor
  import engine_pkg::*;
#(
  parameter string NAME = "NW"
) (
  input  logic                 clk,
  input  logic                 judge,
  input  logic                 core_reset,
  input  logic                 free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic                 freed_valid
);

  localparam int SLOTS = 1 << SLOT_BITS;

  // Count a freed slot as free only 4 cycles after freed_valid, because the specification does
  // not give the cycle in which the partition can publish it again
  localparam int FREED_LAG = 4;

  bit armed;
  longint published;
  longint taken;
  longint captured_before;
  longint captured_last;
  longint freed;
  bit freed_history[FREED_LAG];
  bit offered[SLOTS];

  function automatic void fail(string message);
    $error("%s", message);
  endfunction

  task automatic clear();
    armed = 0;
    published = 0;
    taken = 0;
    captured_before = 0;
    captured_last = 0;
    freed = 0;
    for (int k = 0; k < FREED_LAG; k++)
      freed_history[k] = 0;
    for (int s = 0; s < SLOTS; s++)
      offered[s] = 0;
  endtask

  initial clear();

  // Sample in mid-cycle, where every register of the last edge has settled. A write start seen
  // here is captured by the partition at the next edge, and a publish seen here was driven by
  // the last one. The counts of write starts are kept as captured by the last edge and by the
  // edge before it.
  always @(negedge clk) begin
    longint published_before;
    longint unpublished;
    if (!judge || core_reset !== 1'b0)
      clear();
    else begin
      published_before = published;
      captured_before = captured_last;
      captured_last = taken;

      // Count the slots that are free and not published, from the counts of the last cycle
      unpublished = SLOTS - published_before + freed;

      // Check that the slot is one that is free and not yet offered
      if (free_valid === 1'b1) begin
        if (offered[free_slot])
          fail($sformatf("partition %s: slot %0d published twice", NAME, free_slot));
        offered[free_slot] = 1;
        published++;
      end
      else if (free_valid !== 1'b0)
        fail($sformatf("partition %s: free_valid unknown", NAME));

      // Check that a write start takes a published slot
      if (write_valid === 1'b1) begin
        if (!offered[write_slot])
          fail($sformatf("partition %s: write start into slot %0d, which was not published", NAME, write_slot));
        offered[write_slot] = 0;
      end

      // Keep within four published and not taken, counting a write start from its capture
      if (published - captured_last > 4)
        fail($sformatf("partition %s: %0d slots published and not taken", NAME, published - captured_last));

      // Check that an edge that left fewer than four, with free slots remaining, publishes one
      if (armed && free_valid !== 1'b1 && published_before - captured_before < 4 && unpublished > 0)
        fail($sformatf("partition %s: %0d slots published and not taken, %0d free, and none published",
                       NAME, published_before - captured_before, unpublished));
      if (published - captured_before == 4)
        armed = 1;

      if (write_valid === 1'b1)
        taken++;
      freed += freed_history[FREED_LAG - 1];
      for (int k = FREED_LAG - 1; k > 0; k--)
        freed_history[k] = freed_history[k - 1];
      freed_history[0] = freed_valid === 1'b1;
    end
  end

endmodule
