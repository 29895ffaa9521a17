Torus packet engine interface
=============================

This document gives every port and register of ``torus_engine`` fully enough to
verify from, and the outcome wherever two requests meet on one address or
resource. The behaviour behind them is in the *Torus packet engine
specification*.


Ports
-----

``L`` stands for each of the links ``xp``, ``xm``, ``yp``, ``ym``, ``zp`` and
``zm`` (numbered 0 to 5). Every port is synchronous to ``clk`` except the
AXI4-Lite ports, which are synchronous to ``axi_clk``, and the resets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 1,882 ps, rising with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, at least 8 ``clk`` cycles
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, at least 4 ``axi_clk`` cycles
   * - ``L_rx_valid``
     - in
     - 1
     - a beat arrives
   * - ``L_rx_vc``
     - in
     - 2
     - its VC
   * - ``L_rx_data``
     - in
     - 64
     - the beat
   * - ``L_rx_credit``
     - out
     - 3
     - a one-cycle pulse on bit ``v`` returns one credit of VC ``v``
   * - ``L_rx_ready``
     - out
     - 1
     - the ingress is out of reset and enabled
   * - ``L_tx_valid``
     - out
     - 1
     - a beat leaves
   * - ``L_tx_vc``
     - out
     - 2
     - its VC
   * - ``L_tx_data``
     - out
     - 64
     - the beat
   * - ``L_tx_credit``
     - in
     - 3
     - credit pulses from the far ingress
   * - ``L_tx_ready``
     - in
     - 1
     - the far ingress is out of reset and enabled
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: opens every clock gate and bypasses the reset synchronizers;
       low in functional use
   * - ``scan_in``
     - in
     - 48
     - chain inputs
   * - ``scan_out``
     - out
     - 48
     - chain outputs, low until the chains are stitched

The link signals are described in the specification (*Links*). Outputs
are driven from registers. ``L_rx_credit`` and ``L_tx_valid`` are low and
``L_rx_ready`` is low during the core reset and stays low until
``CONTROL.enable`` is set, and at least 256 cycles after it falls.


AXI4-Lite
---------

The slave takes one transfer at a time. A write needs both ``axi_awvalid`` and
``axi_wvalid``, in any order or together; the response follows both. A read
answers in ``axi_rdata`` with ``axi_rresp``. Responses are OKAY (0), or SLVERR
(2) for an address that the map does not hold and for a transfer cut by a core
reset. Bits 1:0 of the address are ignored. ``axi_wstrb`` selects the bytes
written. A read of an address that the map does not hold returns 0.


Registers
---------

Addresses are byte offsets. Fields not listed read as 0 and ignore writes.
Values are after a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0 identification, 0x4A525452
     - 0x4A525452
   * - 0x004
     - ``PARAMS``
     - RO
     - 1:0 ``lanes`` (``LANES``), 11:8 partitions (4), 19:16 links (6)
     - 0x00060402
   * - 0x008
     - ``CONTROL``
     - RW
     - 0 ``enable``
     - 0
   * - 0x00C
     - ``NODE``
     - RW
     - 2:0 ``x``, 6:4 ``y``, 10:8 ``z``
     - 0
   * - 0x010
     - ``CREDIT``
     - RW
     - 3:0 ``vc0``, 7:4 ``vc1``: initial grant on VC0 and VC1, 1 to 8; a value
       of 0 or above 8 is taken as 8, and reads back as written
     - 0x88
   * - 0x014
     - ``STATUS``
     - RO
     - 5:0 ``L_rx_ready`` by link, 13:8 ``L_tx_ready`` by link
     - 0
   * - 0x040 + 4g
     - ``MCAST[g]``, g = 0 to 15
     - RW
     - 5:0 ``mask``, a bit for each output link
     - 0
   * - 0x080 + 4t
     - ``TREE[t]``, t = 0 to 15
     - RW
     - 5:0 ``expected``, 10:8 ``link``, 12 ``unicast``, 18:16 ``dest_x``,
       22:20 ``dest_y``, 26:24 ``dest_z``
     - 0
   * - 0x100
     - ``DROP_SELF``
     - RO, write clears
     - 31:0 count, stops at all ones
     - 0
   * - 0x104
     - ``DROP_MCAST``
     - RO, write clears
     - 31:0
     - 0
   * - 0x108
     - ``DROP_LANE``
     - RO, write clears
     - 31:0
     - 0
   * - 0x10C
     - ``DROP_TREE``
     - RO, write clears
     - 31:0
     - 0
   * - 0x110
     - ``DROP_TYPE``
     - RO, write clears
     - 31:0
     - 0
   * - 0x114
     - ``ACCUM_OVERRUN``
     - RO, write clears
     - 31:0
     - 0
   * - 0x118
     - ``PACKETS_IN``
     - RO, write clears
     - 31:0 packets taken by all ingresses, dropped ones included. A packet
       cut short by a close counts, and counts in the drop counter that its
       header selects, if its header arrived while the link was open
     - 0
   * - 0x11C
     - ``PACKETS_OUT``
     - RO, write clears
     - 31:0 packets sent by all egresses, sums included. A packet counts once
       its header has been sent, even if a close then cuts it
     - 0

``CREDIT`` takes effect at the next grant of each link, when ``CONTROL.enable``
or ``L_tx_ready`` rises. Change it only while ``CONTROL.enable`` is clear.

Any write to a counter from ``DROP_SELF`` to ``PACKETS_OUT`` clears the whole
counter, whatever ``axi_wstrb`` holds.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two links write packets to one partition in the same cycle
     - one write start per partition per cycle; the other write goes to another
       partition with a free slot in that cycle, or waits a cycle. Which link
       goes first is free
   * - two outputs want reads in one partition in the same cycle
     - one wins by rotating priority; the other output idles for a cycle and
       asks again. A write whose packet has waited more than 2 cycles wins over
       both
   * - two outputs whose queue heads hold the same multicast slot
     - one read start serves both; the slot is freed after its last output has
       read it
   * - the last read of a multicast slot and a new write
     - the slot is published again only after bank 3 of its last read, so a new
       packet never overwrites a slot that is still being read
   * - contributions to one counter on consecutive cycles
     - both are added, in arrival order at the lane, with no stall
   * - contributions from several links to one lane in the same cycle
     - all are taken; they are added one a cycle in rotating link order. The
       order of addition is free and the sum the same
   * - a contribution to a counter whose sum has not left
     - dropped, counted in ``ACCUM_OVERRUN``, credit returned
   * - a sum read and a contribution to another counter of the lane
     - the sum read goes first; the contribution waits one cycle
   * - two outputs ask for sum reads in one partition
     - the second starts at least four cycles after the first
   * - an AXI write and an AXI read in the same cycle
     - the write is performed first, then the read
   * - a write of ``MCAST``, ``TREE`` or ``NODE`` during traffic
     - headers decoded from the cycle after the write reaches the core domain
       use the new value; earlier ones the old. A header never sees a mix
   * - a read of a counter in the cycle it counts, or a write that clears it
     - the read returns the value before that cycle's count; a clearing write
       in the cycle of counted events leaves the count at that cycle's number
       of events
   * - ``CONTROL.enable`` cleared during traffic
     - ``L_rx_ready`` falls and every link closes: each ingress keeps every
       packet whose four beats were at the pins before ``L_rx_ready`` fell,
       discards a partial packet and ignores beats, each egress stops a packet
       in progress and sends nothing; packets in the buffer wait until the
       links open again
   * - ``L_tx_ready`` falls during a packet on the egress
     - the link closes; the egress stops the packet and the rest of its beats
       are not sent
   * - core reset during traffic or inside a packet
     - see the specification (*Clocks and resets*); every packet sent after the
       new grant arrives once
   * - AXI reset inside a transfer
     - the transfer is abandoned without a response. A write whose address and
       data had both been taken is performed, and one that lacked either is
       not. Traffic goes on
