// AXI4-Lite slave

module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_reset_registered,
  input  logic        core_reset,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register bridge
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Held halves of a transfer
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic [9:0] aw_address;
  logic [9:0] ar_address;
  logic [31:0] w_data;
  logic [3:0] w_strobe;
  logic       busy;
  logic       cut_write;
  logic       cut_read;
  logic       awready;
  logic       wready;
  logic       arready;
  logic       bvalid;
  logic       rvalid;

  // Handshakes
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic aw_have;
  logic w_have;
  logic ar_have;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign aw_have = aw_held | aw_fire;
  assign w_have = w_held | w_fire;
  assign ar_have = ar_held | ar_fire;

  // Transfer steps
  logic done;
  logic response_free;
  logic issue_write;
  logic issue_read;
  logic refuse_write;
  logic refuse_read;
  logic abort;

  // The core reset is a clk level sampled here. It rises two clk cycles before
  // the core's own and falls one cycle before it, so that the readies are low
  // in every axi_clk cycle that the core spends in reset and high in the first
  // one after. Every transfer it meets ends with SLVERR.
  assign done = busy & (acknowledge_toggle == request_toggle) & ~core_reset;
  assign abort = busy & core_reset;
  assign response_free = ~busy & ~bvalid & ~rvalid;
  assign issue_write = response_free & aw_held & w_held & ~cut_write & ~core_reset;
  assign issue_read = response_free & ar_held & ~(aw_held & w_held) & ~cut_read & ~core_reset;
  assign refuse_write = response_free & aw_held & w_held & (cut_write | core_reset);
  assign refuse_read = response_free & ar_held & ~(aw_held & w_held) & (cut_read | core_reset);

  // Next state
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic busy_next;
  logic bvalid_next;
  logic rvalid_next;
  logic idle_next;

  always_comb begin
    aw_held_next = aw_have;
    w_held_next = w_have;
    ar_held_next = ar_have;
    if ((done || abort) && request_write) begin
      aw_held_next = aw_fire;
      w_held_next = w_fire;
    end
    if ((done || abort) && !request_write) begin
      ar_held_next = ar_fire;
    end
    if (refuse_write) begin
      aw_held_next = aw_fire;
      w_held_next = w_fire;
    end
    if (refuse_read) begin
      ar_held_next = ar_fire;
    end
    busy_next = (busy & ~done & ~abort) | issue_write | issue_read;
    bvalid_next = (bvalid & ~axi_bready) | ((done | abort) & request_write) | refuse_write;
    rvalid_next = (rvalid & ~axi_rready) | ((done | abort) & ~request_write) | refuse_read;
    idle_next = ~busy_next & ~bvalid_next & ~rvalid_next & ~core_reset;
  end

  // Core reset at the last edge
  logic core_reset_seen;

  always_ff @(posedge axi_clk) begin
    core_reset_seen <= core_reset;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      busy <= 1'b0;
      cut_write <= 1'b0;
      cut_read <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      bvalid <= 1'b0;
      axi_bresp <= OKAY;
      rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= 32'd0;
      // Come out of reset ready, so that the first cycle after it accepts a transfer
      awready <= ~core_reset;
      wready <= ~core_reset;
      arready <= ~core_reset;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      busy <= busy_next;
      awready <= idle_next & ~aw_held_next & ~ar_held_next;
      wready <= idle_next & ~w_held_next & ~ar_held_next;
      arready <= idle_next & ~aw_held_next & ~w_held_next & ~ar_held_next;

      // Mark the transfers that a core reset met before they were issued
      cut_write <= (core_reset & (aw_held_next | w_held_next)) | (cut_write & ~refuse_write);
      cut_read <= (core_reset & ar_held_next) | (cut_read & ~refuse_read);

      // Issue to the core domain. Clear the toggle only at the second edge of a
      // core reset, when the core side is in reset too, because a toggle cleared
      // earlier would show the core side a request that was never issued.
      if (core_reset && core_reset_seen) begin
        request_toggle <= 1'b0;
      end else if (issue_write || issue_read) begin
        request_toggle <= ~request_toggle;
        request_write <= issue_write;
      end

      // Write response
      if ((done || abort) && request_write) begin
        bvalid <= 1'b1;
        axi_bresp <= (abort | response_error) ? SLVERR : OKAY;
      end else if (refuse_write) begin
        bvalid <= 1'b1;
        axi_bresp <= SLVERR;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end

      // Read response
      if ((done || abort) && !request_write) begin
        rvalid <= 1'b1;
        axi_rresp <= (abort | response_error) ? SLVERR : OKAY;
        axi_rdata <= abort ? 32'd0 : response_data;
      end else if (refuse_read) begin
        rvalid <= 1'b1;
        axi_rresp <= SLVERR;
        axi_rdata <= 32'd0;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Transfer fields
  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_address <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data <= axi_wdata;
      w_strobe <= axi_wstrb;
    end
    if (ar_fire) begin
      ar_address <= axi_araddr[11:2];
    end
    if (issue_write) begin
      request_address <= aw_address;
      request_data <= w_data;
      request_strobe <= w_strobe;
    end else if (issue_read) begin
      request_address <= ar_address;
    end
  end

  // Hold the readies and valids low while the AXI side itself is in reset
  assign axi_awready = awready & ~axi_reset_registered;
  assign axi_wready = wready & ~axi_reset_registered;
  assign axi_arready = arready & ~axi_reset_registered;
  assign axi_bvalid = bvalid & ~axi_reset_registered;
  assign axi_rvalid = rvalid & ~axi_reset_registered;

endmodule
