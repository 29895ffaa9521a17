Bus plan
========

Every long bus of the engine runs between a register in the spine and a
register in one of the four partition copies, or between a link's pins and
the register that stands for it in the feedthrough of a partition or at an end
of the spine. This page gives each bus its width, its stations, the layers
that it is routed on and its worst slack when both levels are timed flat.


Buses
-----

The spine buses cross a partition's spine edge and the link buses its outer
edge. Widths are counted at one copy's pins. The broadcast bus and
``core_reset`` are shared, so that each of their top-level nets reaches all
four copies. Every other partition bus has nets of its own for each copy.

.. list-table::
   :header-rows: 1

   * - bus
     - partition pins
     - bits in, out of one copy
     - nets at the top
     - from
     - to
   * - broadcast
     - ``bcast_valid``, ``bcast_data``, ``bcast_accum``, ``bcast_expected``,
       ``bcast_output``
     - 450, 0
     - 450
     - broadcast registers of the six ingresses
     - broadcast registers of each copy, gated by lane
   * - write command
     - ``write_valid``, ``write_link``, ``write_slot``, ``write_refs``,
       ``write_tag``
     - 20, 0
     - 80
     - scheduler command registers, credit return's tag registers
     - ``in_write_*`` registers
   * - read command
     - ``read_valid``, ``read_slot``, ``read_outputs``
     - 15, 0
     - 60
     - scheduler command registers
     - ``in_read_*`` registers
   * - sum command
     - ``sum_valid``, ``sum_lane``, ``sum_counter``, ``sum_output``
     - 13, 0
     - 52
     - scheduler command registers
     - ``in_sum_*`` registers
   * - notice answer
     - ``notice_accept``, ``notice_refuse``
     - 2, 0
     - 8
     - notice router
     - ``in_notice_*`` registers
   * - notice
     - ``notice_valid``, ``notice_lane``, ``notice_counter``,
       ``notice_output``
     - 0, 13
     - 52
     - notice arbiter of each copy
     - notice router
   * - return
     - ``return_valid``, ``return_data``
     - 0, 390
     - 1,560
     - return-lane registers of each copy
     - egresses
   * - free slot
     - ``free_valid``, ``free_slot``
     - 0, 9
     - 36
     - slot free list
     - scheduler's prefetch queues
   * - freed tag
     - ``freed_valid``, ``freed_tag``
     - 0, 6
     - 24
     - reference counts
     - credit return
   * - lane done
     - ``lane_done``, ``overrun``
     - 0, 7
     - 28
     - lane registers of each copy
     - credit return, configuration counters
   * - control
     - ``core_reset``, ``clock_enable``
     - 2, 0
     - 5
     - core reset register, partition enables
     - ``reset`` and ``spine_enable`` registers at the spine edge
   * - feedthrough rx
     - ``ft_rx_valid``, ``ft_rx_vc``, ``ft_rx_data`` out; ``ft_rx_credit``,
       ``ft_rx_ready`` in
     - 4, 67
     - 71 each
     - feedthrough registers; credit return and ready hold
     - ingress registers; feedthrough registers
   * - feedthrough tx
     - ``ft_tx_valid``, ``ft_tx_vc``, ``ft_tx_data`` in; ``ft_tx_credit``,
       ``ft_tx_ready`` out
     - 67, 4
     - 71 each
     - egress registers; feedthrough registers
     - feedthrough registers; egresses and credit return
   * - link rx, tx
     - ``link_rx_*``, ``link_tx_*``
     - 71, 71
     - 142 each
     - the X or Z link pins and the feedthrough registers
     - the same, the other way
   * - Y links
     - none (``yp_*``, ``ym_*`` pins)
     - 71, 71 at the pins
     - 142 each
     - the Y pins and the egress registers
     - the ingress registers and the Y pins

The scan pins (``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``) cross
the spine edge too and are timed with the buses, but they carry no traffic.


Stations
--------

A station is a register stage on the way that neither end owns. The spine's
stations are ``bus_station`` instances, each clocked through its own gate
while a valid enters or leaves. The count below is of the stations at the top
between the launching register and the partition pin, or between the pin and
the first spine unit that uses the bus.

.. list-table::
   :header-rows: 1

   * - bus
     - stations at the top
     - registers on the way, in order
   * - broadcast
     - 1
     - ingress broadcast register, ``u_midline_station``, partition broadcast
       register
   * - write, read and sum commands
     - 2
     - scheduler command register, ``u_command_station``,
       ``u_midline_station``, partition input register
   * - write tag, notice answer
     - 1
     - credit return or notice router register, ``u_midline_station``,
       partition input register
   * - notice, return, free slot, freed tag, lane done
     - 1
     - partition output register, ``u_return_station`` (after the OR of the
       four copies for return and lane done), spine unit
   * - control
     - 0
     - spine register, partition register at the spine edge
   * - feedthrough rx, tx
     - 0
     - feedthrough register of the partition, ingress or egress register
   * - link rx, tx (X, Z)
     - 0
     - link pin, the top's port buffer in the 4 um strip, feedthrough register
   * - Y links
     - 1
     - link pin, ``g_y_station[0]`` (Y+) or ``g_y_station[1]`` (Y-), ingress
       or egress register

The Y stations stand in for the feedthrough registers that the X and Z links
get in their partitions, so every link has the same number of registers
between its pins and its ingress and egress.


Spine-edge pins
---------------

The partition's pins follow one table in ``flow/partition/settings.tcl``,
which ``flow/partition/pins.tcl`` places. Distances are from the partition's
inner end, which faces the midline in every copy.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - from, um
     - why there
   * - return
     - ``return_valid``, ``return_data`` (390)
     - 1.0
     - the return station sits at the midline, and each of the 1,560 top
       nets runs to it
   * - notices
     - ``notice_*`` out, ``free_*``, ``freed_*``, ``lane_done``,
       ``overrun`` (35)
     - after the return
     - also into the return station
   * - commands
     - ``notice_accept``, ``notice_refuse``, ``write_*``, ``read_*``,
       ``sum_*`` (50)
     - next
     - from the midline station
   * - control
     - ``core_reset``, ``clock_enable``, ``scan_en``, ``scan_mode``,
       ``partition_id`` (6)
     - next
     - beside the partition enables at the midline
   * - broadcast
     - ``bcast_*`` (450)
     - next, to 92.2
     - from the midline station, each net shared by all four copies
   * - clock
     - ``clk``
     - 92.8
     - near the middle of the edge, for the partition's own tree
   * - feedthrough
     - ``ft_rx_*``, ``ft_tx_*`` (142)
     - 122.124
     - at the height of the link's pins on the outer edge, in the same order
   * - scan
     - ``scan_in``, ``scan_out`` (16)
     - beside each chain's end
     - moved there once the chains are stitched

Each group keeps its bits ascending from the inner end and alternates M4 and
M6 at 0.096 um, so that a pin lies on every fourth M4 track or every third
M6 track. A pin that would lie beside a pair of M6 straps takes M4, since the
straps run to the edge. The NW copy is mirrored about the spine (MY), which
keeps the distances, and the SE copy about the midline (MX), which turns the
edge end for end so that its inner end again faces the midline. SW is both.
Every group therefore lies at the same distance from the midline in all four
copies, and the top's buses, which the placer draws to these pins, follow.
Against the pins that P5 took from its own loads, the broadcast's wire at
the top fell from 158,296 to 138,464 um and the return's from 122,812 to
88,203 um (E9 against E10, both routed).

Layers
------

The planned layers follow from the routing settings of both levels. The top
routes signals on M2 to M7 and only M7 over the partitions, and the
partitions put their pins on M4 and M6 (about two thirds on M4 in the current
abstract). In ASAP7 the odd layers run north to south, so a spine bus is
planned to run along the spine on M3, M5 and M7 and to turn onto M4 or M6 to
reach a partition pin. The link pins lie on M4 and M6 on the east and west
edges and on M5 and M7 at the north and south ends, so an X or Z link bus
crosses the 4 um strip on M4 or M6 and a Y link bus runs along the spine on
M5 and M7.

The routed top (stage 7_eco) puts each bus on the layers below. The share is
of the bus's wire length at the top, counted by ``scripts/bus_layers.py``
from the nets at the bus's partition pins (for a Y link, at its pins and its
station's data pins), followed through buffers and inverters. Layers under
10% are left out. No net of these buses is unrouted.

.. list-table::
   :header-rows: 1

   * - bus
     - planned layers
     - routed layers
     - wire length at the top, um
   * - broadcast
     - M3, M5, M7 along the spine, M4 and M6 into the partition pins
     - M7 29%, M6 24%, M5 22%, M4 14%
     - 154,110
   * - write command
     - the same
     - M3 36%, M5 36%, M7 11%
     - 5,640
   * - read command
     - the same
     - M5 39%, M3 31%, M4 11%
     - 6,219
   * - sum command
     - the same
     - M3 38%, M5 33%, M4 14%
     - 4,274
   * - notice answer
     - the same
     - M5 37%, M3 34%, M4 18%
     - 1,118
   * - notice
     - the same
     - M5 43%, M3 22%, M4 16%
     - 5,600
   * - return
     - the same
     - M5 29%, M3 22%, M6 20%, M4 19%
     - 122,702
   * - free slot
     - the same
     - M5 38%, M3 27%, M7 14%
     - 3,825
   * - freed tag
     - the same
     - M5 48%, M3 18%, M7 14%, M4 11%
     - 4,075
   * - lane done
     - the same
     - M5 40%, M3 22%, M7 16%, M4 12%
     - 4,140
   * - control
     - the same
     - M3 35%, M4 24%, M2 15%, M5 14%
     - 4,790
   * - feedthrough rx
     - M4 and M6 at the pins, M3, M5 and M7 along the spine to the ingress
     - M5 39%, M3 22%, M4 14%
     - 7,353
   * - feedthrough tx
     - M3, M5 and M7 along the spine from the egress, M4 and M6 at the pins
     - M5 41%, M3 36%
     - 24,422
   * - link rx (X, Z)
     - M4 and M6 across the strip
     - M3 34%, M2 26%, M4 26%
     - 2,485
   * - link tx (X, Z)
     - M4 and M6 across the strip
     - M4 41%, M2 30%, M6 16%, M3 12%
     - 1,438
   * - Y links
     - M5 and M7 along the spine
     - Y+ M5 44%, M7 31%, M3 20%; Y- M5 46%, M7 24%, M3 23%
     - 13,650 (Y+), 13,563 (Y-)

Run ``scripts/bus_layers.py --def DEF`` on the routed top's DEF to count them
again. It fails when a bus has no net or an unrouted one.


Flat timing
-----------

The sign-off times each level alone, and the top sees the partitions through
their timing view. Flat timing links the routed partition's netlist under
all four copies with the top's netlist, reads the partition's extracted wires
for each copy by its instance path and the top's own, and reads the mode's
constraints of the top. The port budgets then count from the mean clock
arrival over the registers of both levels.

Run it with ``make flat-timing``. It times the functional and scan shift
modes at SS and at FF, one session each, and writes
``build/flat/MODE_CORNER.rpt`` and ``build/flat/summary.rst``. Each run fails
on any of the following:

* negative setup or hold slack at any endpoint;
* a loaded net without parasitics, tie-cell nets included;
* a port or endpoint left untimed, as the constraint check reports it, other
  than an input port that no cell reads, which is listed;
* a bus with no timed path;
* a port register of the top whose clock arrival lies more than 5% of the
  period or 30 ps, whichever is larger, from the mean over both levels, or a
  register at either end of a partition bus that lies as far;
* a file that is missing, empty or can't be read.

Until the top is routed, ``make flat-timing FLAT_TOP_STAGE=4_cts`` times the
top after its clock tree on wires estimated from placement, and
``FLAT_TOP_STAGE=3_place`` the placed top with ideal clocks at both levels.
Both are estimates and always fail for that reason.
``make flat-timing-bad`` runs four bad inputs from ``tests/cases``, each of
which must fail for its own reason: a setup uncertainty beyond the period, a
link output without a delay, wires for the clock net alone and an unreadable
wire file.


Results
-------

The figures below come from the routed top after its ECO (run E23, stage
7_eco) and the routed partition (run P16, stage 6_final), both with extracted
wires, written by ``make flat-timing`` on 2026-12-25. Slack is the worst of
the four copies, in ps, setup at SS and hold at FF in functional mode. In
scan shift every bus but scan keeps at least 9,097 ps of setup and scan
keeps 5,545 ps, and hold is the same as in functional mode.

.. list-table::
   :header-rows: 1

   * - bus
     - setup, SS
     - hold, FF
     - worst setup path
   * - broadcast
     - +227.8
     - +46.2
     - ``u_midline_station`` to SE's ``in_bcast_accum[1]``
   * - write command
     - +420.3
     - +39.3
     - ``u_midline_station`` to SE's ``in_write_valid``
   * - read command
     - +464.8
     - +42.7
     - ``u_midline_station`` to SE's ``in_read_valid``
   * - sum command
     - +421.9
     - +41.0
     - ``u_midline_station`` to SE's ``in_sum_valid``
   * - notice answer
     - +392.8
     - +96.5
     - ``u_midline_station`` to SW's ``in_notice_accept``
   * - notice
     - +277.7
     - +40.3
     - SW's ``notice_valid`` to the return station's clock gate enable
   * - return
     - +195.0
     - +29.9
     - NE's ``return_valid[5]`` to the return station's clock gate enable
   * - free slot
     - +176.4
     - +59.1
     - SE's ``free_valid`` to the return station's clock gate enable
   * - freed tag
     - +153.2
     - +61.7
     - NE's ``freed_valid`` to the return station's clock gate enable
   * - lane done
     - +199.5
     - +56.5
     - SE's ``lane_done[3]`` to the return station's clock gate enable
   * - control
     - +350.7
     - +66.7
     - ``core_release`` to NW's ``reset`` register
   * - feedthrough rx
     - +275.7
     - +22.8
     - SE's ``ft_rx_valid`` to ingress 4's ``write_urgent``
   * - feedthrough tx
     - +38.6
     - +40.9
     - SE's ``ft_tx_ready`` to output 4's VC0 queue (``next_in_tail``)
   * - link rx
     - +242.4
     - +13.7
     - ``zp_rx_valid`` to SE's feedthrough rx clock gate enable
   * - link tx
     - +280.4
     - +17.7
     - ``zp_tx_credit[1]`` to SE's ``ft_tx_credit[1]`` register
   * - scan
     - +111.5
     - +18.6
     - NE's lane 1 ``row_output[90][1]``, last of its chain, to ``scan_out[15]``

Every bus meets in both modes at both corners. The worst setup slack over
the whole engine is +20.1 ps at SS, and the worst on a bus +38.6 ps, on the
feedthrough tx bus, where ``ft_tx_ready`` decides whether a granted read
starts, and so reaches the pops of the descriptor queues and the read
commands of the bank scheduler. The valids of all four copies that are ORed
into the enable of the return station's clock gate keep 153 to 278 ps. The
worst hold slack is +4.8 ps at FF, inside the partitions; the partition's
own sign-off gives its worst hold as +2.4 ps (S32). The link buses keep 14
to 18 ps of hold at FF, and the buses into the return station 30 to 62 ps.

At SS the spine's registers get the clock at 501.3 ps on average and the
copies' registers at 502.0 to 506.3 ps (E23 and P16), and at FF at 293.1
against 294.3 to 296.3 ps. ``clk`` runs up the trunk to the midline, and the
top's last clock buffer before each copy switches at 241.3 to 243.4 ps, the
copy's root buffer at 272.6 to 276.6 ps, and the copy's own tree takes the
rest. The top's tree builder balances the spine's registers against the
latest of a copy's registers, which the partition's timing view gives, and
the top's clock stage then delays each copy's pin until the mean of its
registers meets the spine's, from the tables that the partition's views'
sessions write.

The clock arrival of every port register of the top lies within the limit
of 47.1 ps of the mean over both levels at SS (the Y stations' registers at
-15.0 ps, the spine's scan registers at -9.5 ps), and so does that of every
register at either end of a partition bus (at worst -12.9 ps, on the
feedthrough buses' credit registers).

The 15 AXI4-Lite inputs that the register map never reads
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]`` and 11 bits of ``axi_wdata``) have
no cell behind them. With the hierarchy kept they appear as untimed
endpoints, so the check lists them apart from the constraint faults.


Link pins
---------

The X and Z links' pins lie on the east and west edges, each facing the
partition pin that it joins on M4, and the Y links' pins at the north and
south ends of the spine, on M7. Each link keeps its 142 pins in one group in
the interface's order, each bus's bits ascending, as the integration notes
say. Since E18 the Y pins are fixed by the floorplan, from a first x and a
pitch in the top's settings (where the pin placer had put them in E17),
since the placer had moved each Y group by up to 12.9 um from one layout to
the next. The page *Link pin order* gives every pin's place for the PCS.
