Top routing: buffers over the partitions and the north-edge pins (E3, E4)
=========================================================================

E3 took the top from the placement built on the routed partition's views
through the clock tree, repair on global routes, detailed routing and the GDS
merge. The clock tree met timing (setup +10.1 ps at SS, hold +10.0 ps at FF,
ideal wires estimated from placement), and global routing had no overflow.
The repair on the global routes then added 15,861 buffers:

::

   [INFO RSZ-9972] Found 14169 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 15861 buffers in 14657 nets.

These are the router's own cures for noise on nets that run into or over the
partitions, which no limit of the specification asks for. The cells rose from
59,576 to 77,802, setup fell to -191.6 ps after the repair and ended at
-59.3 ps routed, and hold at FF ended at -74.7 ps. Detailed routing also left
six shorts, all between Y+ pins on M7 at the north edge and VDD on M6:

::

   violation type: Short
           srcs: net:yp_tx_data[13] net:VDD
           bbox = (120.0370, 351.9960) - (120.1070, 352.0280) on Layer M6

The M6 strap pair of the power grid nearest the north edge lay right under
those pins (its upper strap from 351.75 to 352.04 um on a die 352.08 um
high), so the router could not drop from a pin to M6.

For E4 the noise cures are turned off in the router's settings, and the grid
now picks its M6 offset so that the last pair ends at least a fifth of a pitch
below the north edge (1.593 um in place of 0.513). The floorplan, placement
and tree were rebuilt with it.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - setup at SS after global repair (ps)
     - setup at SS routed (ps)
     - hold at FF routed (ps)
     - router violations
   * - E3
     - 77,802
     - -191.6
     - -59.3
     - -74.7
     - 6
   * - E4
     - 61,724
     - -67.0
     - +21.8
     - +3.1
     - 0

Routed figures are the flow's, on extracted wires. The sign-off's whole run
on E4 is recorded in the runs table.
