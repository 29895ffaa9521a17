Integration notes
=================

The engine is handed over as one top level, ``torus_engine``, that contains
four copies of the hardened partition ``buffer_partition``. This page says
what you need to place it in the node chip and to join its links to the PCS.
Ports and registers are in the interface document, and behaviour in the
specification.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition
     - 93.7 x 169.0 um (1 : 1.8), routed on M1 to M6, supply pins on M6
   * - partition copies
     - ``u_part_ne`` R0, ``u_part_nw`` MY, ``u_part_se`` MX, ``u_part_sw`` R180
   * - spine
     - 60 um wide between the copies; 10 um channel between north and south
       copies; 4 um strip between each copy and the die edge
   * - top
     - 255.5 x 352.1 um, signals on M1 to M7 with only M7 over the partitions,
       M8 and M9 for the power mesh
   * - memories
     - 38: four 256 x 64 banks and four 128 x 64 counter memories in each
       partition, six 128 x 64 descriptor-queue memories in the spine

The sizes are those of the first placement (runs P1 and E2) and will be set
again from the first global route.

Pins
----

X- and Z- enter the west edge beside ``u_part_nw`` and ``u_part_sw``, X+ and
Z+ the east edge beside ``u_part_ne`` and ``u_part_se``. Each of these links
passes through its partition from the outer edge to the spine edge, with a
register at the outer edge in each direction. Y+ meets the north end of the
spine and Y- the south end, each through a station register in the spine
that stands in for the partition's. The AXI4-Lite port, the clocks, the resets
and the scan ports are at the south end. The order of the link pins along
each edge is chosen by the pin placer from the placed cells and is not yet
fixed for the PCS.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` enter at the south end. ``axi_clk`` must be the
synchronous half of ``clk``, rising with every other rising edge of ``clk``,
because every path between the two is timed as a synchronous path. Both resets
are asynchronous inputs with a two-flop synchronizer each, and each must be
held low for at least 8 ``clk`` cycles with both clocks running.

Scan
----

Scan is shifted at 100 MHz with ``scan_mode`` and ``scan_en`` high. The top
has 48 chains: 32 pass through the four partitions (8 each, about 900
flip-flops), 15 serve the spine's ``clk`` registers and 1 its ``axi_clk``
registers. Every chain inverts its data at each flip-flop, because the scan
flip-flop has only an inverted output. In functional use, hold ``scan_mode``
and ``scan_en`` low.

Power
-----

The IR-drop limit of 3% per rail is shared as 2.0% for the top and 1.0% for
the partition. Memory power is taken as 1.4 mW for each 256 x 64 and 0.9 mW
for each 128 x 64. Neither figure has been measured yet.
