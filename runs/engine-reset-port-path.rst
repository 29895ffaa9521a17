Engine placement: AXI outputs timed from the reset pin (E1, E2)
================================================================

The first placement of the top (E1) missed setup by 307.7 ps, with a TNS of
-1,531 ps. Every failing endpoint was an AXI4-Lite output, and every path
started at the reset pin ``axi_rst_n``:

::

   Startpoint: axi_rst_n (input port clocked by axi_clk)
   Endpoint: axi_wready (output port clocked by axi_clk)
   1035.00 1037.80 v input external delay
     37.20 1117.13 ^ _045629_/Y (OA222x2_ASAP7_75t_SL)
     22.85 1154.52 v output551/Y (BUFx6f_ASAP7_75t_SL)
           -307.69   slack (VIOLATED)

The AXI slave gated its ready and valid outputs with its synchronized reset, so
that they are low during the reset. The synchronizer's output passes through
the scan-mode bypass, which gives the tester direct control of the reset.
Synthesis merged that bypass with the port gates into one OA222, so holding
``scan_mode`` low by case analysis no longer cut the path from the pin, and the
outputs were timed from ``axi_rst_n`` with its full input budget of 1,035 ps.
Without those five paths the worst slack was +117 ps.

The fix gives the reset synchronizer a second output, its own flip-flop, which
has no path from the pin, and the port gates use it. The outputs are now driven
from registers and a gate, as the interface requires. E2, on the fixed RTL,
met setup with +61.4 ps.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - worst path
   * - E1
     - -307.7
     - -1,531
     - ``axi_rst_n`` to ``axi_wready``
   * - E2
     - +61.4
     - 0
     - scheduler command to a descriptor queue's tail

Not checked by these runs: hold, the clock tree, routing, and timing with
extracted parasitics. The partition's timing view used by the top comes from
its placement with ideal clocks.
