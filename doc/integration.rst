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

``make floorplan-images`` draws both placed levels into ``doc/images``. The
routed levels of P16 and E23 are drawn by ``make doc-images`` in
``doc/images/partition_route.png`` and ``doc/images/engine_route.png``.

Pins
----

X- and Z- enter the west edge beside ``u_part_nw`` and ``u_part_sw``, X+ and
Z+ the east edge beside ``u_part_ne`` and ``u_part_se``. Each of these links
passes through its partition from the outer edge to the spine edge, with one
register in each direction, placed between the two edges. Y+ meets the north end of the
spine and Y- the south end, each through a station register in the spine
that stands in for the partition's. The AXI4-Lite port, the clocks, the resets
and the scan ports are at the south end.

Each link's 142 pins lie in one group in the order of the interface, the
received beat (``rx_valid``, ``rx_vc``, ``rx_data``) with ``rx_credit`` and
``rx_ready``, then the sent beat with ``tx_credit`` and ``tx_ready``, each bus
with its bits ascending. The partition's floorplan sets that order at its
outer edge, from its inner end, and each X and Z pin of the top faces the
partition pin that it joins, on the same layer. The order therefore runs from
south to north for X+ and X-, and from north to south for Z+ and Z-. Y+ and
Y- run from west to east, and Y- takes the east half of the south end alone.
The page *Link pin order* gives every pin's place, and ``make link-pins-check``
fails if the placed top no longer matches it.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` enter at the south end. ``axi_clk`` must be the
synchronous half of ``clk``, rising with every other rising edge of ``clk``,
because every path between the two is timed as a synchronous path. Both resets
are asynchronous inputs with a two-flop synchronizer each, and each must be
held low for at least 8 ``clk`` cycles with both clocks running.

At the south end a root buffer drives the trunk of ``clk``, three BUFx12
buffers about 59 um apart up the spine's centre to the midline, on nets of
double width and spacing. From the trunk's end the tree branches north and
south to the spine's registers and to each partition's clock pin at its
spine edge. The tree builder balances the spine's registers against the
latest of a partition's registers, which its timing view gives, so the top's
clock stage then delays each partition's pin until the mean arrival at its
registers meets the spine's. The partition's views' sessions write that mean
by the slew at the pin (``clock_insertion_SS.tsv`` and ``_FF.tsv`` beside the
views). Each memory is clocked by a buffer of its own, moved up its tree
until it leads its registers by about 25 ps at FF. ``axi_clk`` has a small
tree of its own, delayed at its root by a chain of buffers until the mean
arrival at its registers meets that at the core's. Flat timing of the routed
levels (E23 and P16, extracted wires, with the 5% derate) gives these
arrivals:

.. list-table::
   :header-rows: 1

   * - point
     - SS (ps)
     - FF (ps)
   * - output of the top's last clock buffer before each partition
     - 241.3 to 243.4
     - 144.8 to 148.3
   * - first cell of each partition's own tree, behind its clock pin
     - 272.6 to 276.6
     - 165.2 to 167.4
   * - mean arrival at the partitions' registers, by copy
     - 502.0 to 506.3
     - 294.3 to 296.3
   * - mean arrival at the spine's ``clk`` registers
     - 501.3
     - 293.1
   * - mean arrival at the ``axi_clk`` registers, and at all ``clk``
       registers of both levels
     - 495.3 and 503.2
     - 288.5 and 294.6

The spine's registers see the clock 0.7 to 5.0 ps before the copies' at SS
and 1.2 to 3.2 ps before them at FF. The port budgets take these balanced
clocks (see *Partition port budgets*).

``axi_clk`` keeps its chain of delay buffers at the root. Its 132 registers
sit together at the south end, so a tree built to an insertion target from
the core's mean arrival would also spend almost all of that insertion in
series buffers before it fans out, and ``clk`` and ``axi_clk`` enter at
separate ports, so no part of either path is shared and no pessimism is
removed either way. The 5% derate then acts on the same insertion, chain or
tree. Flat timing of E23 and P16 gives the worst slack of the paths between
the clocks, functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - paths
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``clk`` to ``axi_clk`` (configuration answers into the AXI4-Lite
       read data)
     - +193.4
     - +83.5
     - +559.3
     - +33.6
   * - ``axi_clk`` to ``clk`` (requests into the configuration registers)
     - +68.1
     - +79.9
     - +434.6
     - +25.0

The hand-off's timing models leave out these paths, so a chip-level run
cannot see them, and the arrival of ``axi_clk`` against ``clk`` at the ports
must stay within the tolerance that these slacks give, less a margin of
10 ps. ``axi_clk`` arriving late takes from the hold of ``clk`` to
``axi_clk`` and the setup of ``axi_clk`` to ``clk``, and arriving early from
the other two:

.. list-table::
   :header-rows: 1

   * - corner
     - ``axi_clk`` after ``clk``, at most (ps)
     - ``axi_clk`` before ``clk``, at most (ps)
   * - SS
     - 58
     - 69
   * - FF
     - 23
     - 15

Hand-off views
--------------

``make handoff`` collects both levels into ``build/handoff``. It copies what
the flow has made and writes what is new, then reads every view back in
OpenROAD and lists the files in ``MANIFEST.rst``, with their rule, stage,
size and checksum. It never starts the flow, and it fails on a file that is
missing. ``make handoff-bad`` shows that the read-back refuses a hand-off
with a file removed, a partition model without its cell, a net taken out of
the SPEF and an unknown master.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``buffer_partition.odb``, ``torus_engine.odb``
     - routed databases (6_final and 7_eco), in the router's own format
   * - ``buffer_partition.gds``, ``torus_engine.gds``
     - layouts, with the memories as empty cells
   * - ``buffer_partition.v``, ``torus_engine.v``
     - routed netlists, without supply connections
   * - ``buffer_partition.spef``, ``torus_engine.spef``
     - parasitics extracted from the routed wires, with coupling capacitors
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written as timed with the clock tree
   * - ``buffer_partition.lef``, ``torus_engine.lef``
     - abstracts, with every routing layer blocked over the block
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models, one corner a file

The timing models hold only the arcs at the ports: setup and hold checks,
clock-to-output arcs and the clock insertion delay. Paths between
registers inside a level are left out, and so are power, noise and
crosstalk, because the SPEF's coupling capacitors were taken to ground.
The models cover functional mode alone, so ``scan_en`` and ``scan_mode``
have no arc, and neither do the 15 AXI address and data inputs that the
register map ignores. Every corner uses the one extraction, because the kit
has no RC rules by corner. The arcs carry no on-chip variation derate:
each level is timed with its 5% derate (10% on the memories) when its model
is written, but the model writer leaves derates out, since a model of the
partition written with every derate at 1.0, or at 1.5, has the same arcs to
the last digit. Derate the instances as any cell, as the top's constraints
do (a partition's clock-to-output arc reads 5% longer under them). The
memories inside a partition then take that 5% and not their own 10%. The
memories have a typical model only, which is used at SS and FF as it is,
so figures through them are estimates. The top's models time each
partition through the partition's model of the same corner.

Load one corner's models in a session. With several corners read into one
session of a single corner, a check of the top read hold 145 ps worse than
it is. The hand-off was built and read back by ``make signoff`` in a clean
clone at 0932ba9, from P16 and E23, and ``make handoff-bad`` refused each of
its bad cases there.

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
for each 128 x 64, as the memory views give no power; neither figure has
been measured.

Measured on E23 and P16 (``make signoff`` in a clean clone at 0932ba9):

* Static IR drop, summed over both levels (``make ir-sum`` on the
  sign-off runs S34 and S35, with ideal supplies on the top's 12 M9 pin
  shapes of each rail): VDD 1.777% (partition 0.465%, top 1.313%), VSS
  1.783% (0.370% and 1.414%), against 3% each. The worst points lie at the
  spine's queue memories and, in the partition, at a repair buffer and a
  bank memory's clock buffer.
* Power at the sign-off's workload (the testbench's uniform random unicast
  run at the signed-off period): 138.1 mW for the engine, each partition
  copy counting with the 25.0 mW of its own run, memories at the figures
  above. Activity comes from a run without cell delays, so glitch power is
  left out.
* Standard-cell power at SS, 0.63 V, 100 C (``make own-checks``): 4.70 mW
  idle against 65.31 mW under load (7.20%, limit 15%). At TT (``make
  idle-power-typical``) the same activity gives 4.13 mW against 79.59 mW
  (5.18%). Idle is the first quiet stretch of the testbench's idle run (302
  cycles after 100 to settle), load the 4,000 cycles of its workload window
  at 1.387 packets a cycle.

Outline and budgets
-------------------

The outlines are frozen: the partition 93.744 x 169.02 um (15,845 um2) and
the top 255.528 x 352.08 um (89,966 um2). The partition's port budgets are
in *Partition port budgets*; all 84 of their margins hold on E23 and P16,
and flat timing meets. What is known to be weak is listed in the
README's *Known weaknesses*, with figures in the *Release notes*, section
*Open at release 1.3*.
