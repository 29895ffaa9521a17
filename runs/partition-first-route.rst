Partition routing: the counter memories' pin edge (P2, P3)
==========================================================

P2 took the placed partition (P1) through the clock tree, repair, global and
detailed routing and the GDS merge. Global routing had no overflow. The first
detailed route stopped converging at 673 violations, and 668 of them lay
within 0.1 um of the left edge of the four counter memories
(``fakeregfile_128x64``), all on M4 and its vias:

::

   violation type: Lef58SpacingEndOfLine
           srcs: net:_07683_ inst:g_lane\[0\].u_lane.u_xy_ram.u_ram
           bbox = (79.4650, 10.7600) - (79.4840, 10.8640) on Layer M4

The counter memory's abstract has its pins on M4 at the left edge, 24 nm
long, and its M4 obstruction starts 100 nm in, which leaves a free strip of
76 nm behind every pin. The router put pin access metal into that strip,
where it breaks end-of-line spacing to the pins above and below and to the
obstruction. The banks (``fakeram_256x64``) have the same pins, but their
obstruction reaches the edge, and they routed clean.

A routing blockage over the strip did not help (2,091 violations, the router
routed over it). The fix extends the counter memory's M4 obstruction to its
edge in the routing session's copy of the abstract, as the banks' is. The
DEF still names the kit's abstract, and a check of ``6_final.def`` against the
kit's LEF files in a fresh session found no violation. So did the sign-off's
routing check (6 of 6 items).

.. list-table::
   :header-rows: 1

   * - route
     - violations left
     - at the counter memories
   * - as the abstract is
     - 673
     - 668
   * - routing blockage over the strip
     - 2,091
     - about 2,000
   * - obstruction to the edge
     - 0
     - 0

Clock slew at the memories and bare ports
-----------------------------------------

The sign-off's slack and routing checks passed on P2, and two others failed:

::

   fail slew/func/TT: 91.628 ps (at most 60), u_read_lanes.sum_route[10]$_DFFE_PP_/CLK; 142 of 7215 pins over
   fail port_buffers: 32 ports meet logic with no buffer or pad between: bcast_accum[0], ...

The memories are taken off the clock before the tree is built, so that they
do not get a macro tree of their own, and P2 then hung each on the leaf of
its nearest register. A memory clock pin takes 25 fF, as much as about 50
register clock pins, and two banks shared one leaf, so the edge slowed at
every register of those leaves. P3 gives each memory a leaf buffer of its
own, fed from the same net as that register's leaf. The worst register clock
slew at TT is then 34.9 ps, and the sign-off's clock checks pass.

Placement leaves the ports without buffers, and P2's repairs buffered only
some of them. P3 buffers every port before the tree (650 inputs, 575
outputs). Their delay at the inputs also cut the hold buffers after the tree
from 3,656 to 2,177.

Hold after the tree
-------------------

With the tree built and the port budgets taken from its mean arrival, hold
misses at the registers behind the input ports (384 of them on ``bcast_data``
alone): 58.0 ps at SS and 37.0 ps at FF in P3. These registers sit behind the
root gate and, for the broadcast lanes, a second gate, so their clock arrives
after the mean that the budget counts from. The minimum input delay is 0, so
each needs the difference, the derates on about 300 ps of latency and its own
hold time as delay. A minimum input delay above 0 in the budgets, for the
station register and wire on the spine side, would remove most of these
buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - P3
     - setup WNS SS (ps)
     - hold WNS SS (ps)
     - setup WNS FF (ps)
     - hold WNS FF (ps)
   * - tree built, before repair
     - +14.1
     - -58.0
     - +228.3
     - -37.0
   * - after repair
     - +33.9
     - +30.0
     - +219.1
     - +10.0
   * - global route
     - +25.7
     - +15.4
     - +210.3
     - -2.9
   * - global route, after repair
     - +25.7
     - +30.3
     - +210.3
     - +10.1
   * - detailed route, extracted
     - +34.4
     - +30.3
     - +224.3
     - +8.8

TNS is 0 at every point after repair. The tree has a nominal latency of 291
to 302 ps and 11 ps of skew; with derates the registers lie 56 ps apart. Of
the 7,215 registers, 146 are on the ungated branch and 7,069 behind the root
gate. The root gate's enable is captured about 300 ps before the registers
that drive its busy term, and still meets setup.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers after the tree
     - worst clock slew at TT (ps)
     - ports without a buffer
     - sign-off setup and hold (ps)
   * - P2
     - 3,656
     - 91.6
     - 32
     - +23.8, +4.1
   * - P3
     - 2,177
     - 34.9
     - 0
     - +58.9, +5.2

Not checked by these runs: the full sign-off (only its slack, clocks,
electrical and routing checks ran, on P2 and P3), and the shift mode in the
flow.

Sign-off checks on P3
---------------------

Four of the sign-off's checks were run on P3 at commit 78f9a01
(``signoff run signoff/partition.toml --only slack,clocks,electrical,routing``),
and all passed:

::

   PASS  routing      6 of 6 items passed, 463 s
   PASS  electrical   13 of 13 items passed, 474 s
   PASS  slack        36 of 36 items passed, 476 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1153 s
   figures: setup_slack_ns=0.058945 hold_slack_ns=0.005177

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ns)
     - 0.059
     - 0.179
     - 0.226
   * - hold slack, func (ns)
     - 0.022
     - 0.012
     - 0.005

Clock latency was 281 ps, skew 30 ps, port skew 21 ps and the worst clock
slew 33.9 ps. The other checks, a whole sign-off run and the top level's tree
and routing were not run. Slack through the memories rests on their typical
views alone, so it is an estimate.
