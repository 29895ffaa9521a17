// AXI4-Lite master

module axi_master
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Results other than a response code
  localparam int ABANDONED = -1;
  localparam int TIMED_OUT = -2;
  localparam int WAIT_LIMIT = 200;

  // Requests, served one at a time on each channel
  int write_ticket;
  int write_served;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_order;
  int write_result;
  int read_ticket;
  int read_served;
  logic [11:0] read_address;
  logic [31:0] read_data;
  int read_result;

  // Values for the engine's inputs, applied at the falling edge of clk
  logic        awvalid_next;
  logic [11:0] awaddr_next;
  logic        wvalid_next;
  logic [31:0] wdata_next;
  logic [3:0]  wstrb_next;
  logic        bready_next;
  logic        arvalid_next;
  logic [11:0] araddr_next;
  logic        rready_next;

  // Handshake counts of the last transfer, for the reset tests
  int write_accept_cycles;
  int read_accept_cycles;

  // Longest random wait before a response is taken, in axi_clk cycles
  int response_delay;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
    awvalid_next = 0;
    awaddr_next = 0;
    wvalid_next = 0;
    wdata_next = 0;
    wstrb_next = 0;
    bready_next = 0;
    arvalid_next = 0;
    araddr_next = 0;
    rready_next = 0;
    write_ticket = 0;
    write_served = 0;
    read_ticket = 0;
    read_served = 0;
    write_accept_cycles = 0;
    read_accept_cycles = 0;
    response_delay = 0;
  end

  // Drive the engine away from the rising edge, which its gated clocks see a little later
  always @(negedge clk) begin
    awvalid <= awvalid_next;
    awaddr <= awaddr_next;
    wvalid <= wvalid_next;
    wdata <= wdata_next;
    wstrb <= wstrb_next;
    bready <= bready_next;
    arvalid <= arvalid_next;
    araddr <= araddr_next;
    rready <= rready_next;
  end

  // Write one register, with order 0 sending address and data together, 1 the address first and 2 the data first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output int response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_ticket++;
    wait (write_served == write_ticket);
    response = write_result;
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
    read_address = address;
    read_ticket++;
    wait (read_served == read_ticket);
    data = read_data;
    response = read_result;
  endtask

  initial
    forever begin
      @(posedge axi_clk);
      if (write_served != write_ticket) begin
        serve_write();
        write_served = write_ticket;
      end
    end

  initial
    forever begin
      @(posedge axi_clk);
      if (read_served != read_ticket) begin
        serve_read();
        read_served = read_ticket;
      end
    end

  // Drive a write from this edge on until its response
  task automatic serve_write();
    bit address_done;
    bit data_done;
    int waited;
    int hold;
    address_done = 0;
    data_done = 0;
    waited = 0;
    hold = (response_delay > 0) ? draw_range(70, 0, response_delay) : 0;
    write_result = TIMED_OUT;
    write_accept_cycles = 0;
    awaddr_next = write_address;
    wdata_next = write_data;
    wstrb_next = write_strobe;
    awvalid_next = (write_order != 2);
    wvalid_next = (write_order != 1);
    bready_next = (hold == 0);
    forever begin
      @(posedge axi_clk);
      waited++;
      if (!axi_rst_n) begin
        awvalid_next = 0;
        wvalid_next = 0;
        bready_next = 0;
        write_result = ABANDONED;
        return;
      end
      if (awvalid && awready === 1'b1) begin
        address_done = 1;
        awvalid_next = 0;
      end
      if (wvalid && wready === 1'b1) begin
        data_done = 1;
        wvalid_next = 0;
      end
      if (address_done && data_done && write_accept_cycles == 0)
        write_accept_cycles = waited;
      if (waited == 2 && write_order == 1 && !data_done)
        wvalid_next = 1;
      if (waited == 2 && write_order == 2 && !address_done)
        awvalid_next = 1;
      if (bvalid === 1'b1 && bready) begin
        if (!(address_done && data_done))
          fail($sformatf("AXI: write response to 0x%03h before its address and data were taken", write_address));
        if ($isunknown(bresp))
          fail($sformatf("AXI: unknown write response to 0x%03h", write_address));
        write_result = int'(bresp);
        bready_next = 0;
        return;
      end

      // Hold bready low for a while after bvalid rises
      if (bvalid === 1'b1 && hold > 0) begin
        hold--;
        bready_next = (hold == 0);
      end
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("AXI: write to 0x%03h got no response", write_address));
        awvalid_next = 0;
        wvalid_next = 0;
        bready_next = 0;
        return;
      end
    end
  endtask

  // Drive a read from this edge on until its data
  task automatic serve_read();
    bit address_done;
    int waited;
    int hold;
    address_done = 0;
    waited = 0;
    hold = (response_delay > 0) ? draw_range(71, 0, response_delay) : 0;
    read_data = 0;
    read_result = TIMED_OUT;
    read_accept_cycles = 0;
    araddr_next = read_address;
    arvalid_next = 1;
    rready_next = (hold == 0);
    forever begin
      @(posedge axi_clk);
      waited++;
      if (!axi_rst_n) begin
        arvalid_next = 0;
        rready_next = 0;
        read_result = ABANDONED;
        return;
      end
      if (arvalid && arready === 1'b1) begin
        address_done = 1;
        arvalid_next = 0;
        read_accept_cycles = waited;
      end
      if (rvalid === 1'b1 && rready) begin
        if (!address_done)
          fail($sformatf("AXI: read data for 0x%03h before its address was taken", read_address));
        if ($isunknown(rresp))
          fail($sformatf("AXI: unknown read response from 0x%03h", read_address));
        else if (rresp == 2'd0 && $isunknown(rdata))
          fail($sformatf("AXI: unknown read data from 0x%03h", read_address));
        read_data = rdata;
        read_result = int'(rresp);
        rready_next = 0;
        return;
      end

      // Hold rready low for a while after rvalid rises
      if (rvalid === 1'b1 && hold > 0) begin
        hold--;
        rready_next = (hold == 0);
      end
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("AXI: read of 0x%03h got no response", read_address));
        arvalid_next = 0;
        rready_next = 0;
        return;
      end
    end
  endtask

endmodule
