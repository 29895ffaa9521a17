Bus plan
========

Every long bus of the engine runs between a register in the spine and a
register in one of the four partition copies, or between a link's pins and
the register that stands for it at the outer edge of a partition or at an end
of the spine. No bus has logic on its way other than repeaters and the OR of
the return lanes. This page gives each bus its width, its stations, the layers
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
     - outer-edge registers; credit return and ready hold
     - ingress registers; outer-edge registers
   * - feedthrough tx
     - ``ft_tx_valid``, ``ft_tx_vc``, ``ft_tx_data`` in; ``ft_tx_credit``,
       ``ft_tx_ready`` out
     - 67, 4
     - 71 each
     - egress registers; outer-edge registers
     - outer-edge registers; egresses and credit return
   * - link rx, tx
     - ``link_rx_*``, ``link_tx_*``
     - 71, 71
     - 142 each
     - the X or Z link pins and the outer-edge registers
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
     - outer-edge register of the partition, ingress or egress register
   * - link rx, tx (X, Z)
     - 0
     - link pin, the top's port buffer in the 4 um strip, outer-edge register
   * - Y links
     - 1
     - link pin, ``g_y_station[0]`` (Y+) or ``g_y_station[1]`` (Y-), ingress
       or egress register

The Y stations stand in for the outer-edge registers that the X and Z links
get in their partitions, so every link has the same number of registers
between its pins and its ingress and egress.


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

.. list-table::
   :header-rows: 1

   * - bus
     - planned layers
     - routed layers
   * - broadcast, commands, notice answer
     - M3, M5, M7 along the spine, M4 and M6 into the partition pins
     - not routed yet
   * - notice, return, free slot, freed tag, lane done
     - the same
     - not routed yet
   * - control
     - the same
     - not routed yet
   * - feedthrough rx, tx
     - M4 and M6 from the spine edge pins to the ingresses and egresses
     - not routed yet
   * - link rx, tx (X, Z)
     - M4 and M6 across the strip
     - not routed yet
   * - Y links
     - M5 and M7 along the spine
     - not routed yet

Once the top is routed, ``scripts/bus_layers.py --def build/engine-flow/6_final.def``
gives each bus's wire length on every layer. It takes the nets at the bus's
partition pins (for a Y link, at its pins and its station's data pins) and
follows them through buffers and inverters, so that repeaters do not split a
bus. It fails when a bus has no net or an unrouted one.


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
* a port or endpoint left untimed, as the constraint check reports it;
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

The top has not been routed yet. The figures below come from the top after
its clock tree (stage 4_cts) with wires estimated from placement, and the
routed partition with extracted wires, run on 2026-12-23 at commit 4c4e0cf.
They are estimates and will be replaced by the routed top's. Slack is the
worst of the four copies, in ps, setup at SS and hold at FF in functional
mode. In scan shift every bus but scan keeps at least 8,900 ps of setup and
scan keeps 5,407 ps, and hold is the same as in functional mode.

.. list-table::
   :header-rows: 1

   * - bus
     - setup, SS
     - hold, FF
     - worst path
   * - broadcast
     - +156.9
     - +7.4
     - ``u_midline_station`` to SW's ``g_bcast[0]`` register
   * - write command
     - +385.1
     - +3.0
     - ``u_midline_station`` to NE's ``in_write_slot[0]`` (hold)
   * - read command
     - +424.8
     - +2.6
     - ``u_midline_station`` to NW's ``in_read_outputs[1]`` (hold)
   * - sum command
     - +437.4
     - +7.2
     - ``u_midline_station`` to NW's ``in_sum_output[0]`` (hold)
   * - notice answer
     - +428.7
     - +38.6
     -
   * - notice
     - -43.4
     - +113.1
     - SW's ``notice_valid`` to the return station's clock gate enable
   * - return
     - -103.9
     - +96.5
     - NW's ``return_valid[2]`` to the return station's clock gate enable
   * - free slot
     - -31.0
     - +89.8
     - SW's ``free_valid`` to the return station's clock gate enable
   * - freed tag
     - +6.4
     - +141.9
     - NE's ``freed_valid`` to the return station's clock gate enable
   * - lane done
     - -68.8
     - +185.9
     - SW's ``lane_done[4]`` to the return station's clock gate enable
   * - control
     - +246.9
     - +55.4
     -
   * - feedthrough rx
     - +166.5
     - +9.3
     - credit return's ``rx_credit[1]`` to NE's ``link_rx_credit[1]`` (hold)
   * - feedthrough tx
     - -63.5
     - +9.6
     - NE's ``ft_tx_ready`` to the scheduler's ``prefetch_count[1][2]``
   * - link rx
     - +176.3
     - +12.4
     - ``xm_rx_data[40]`` to NW's ``ft_rx_data[40]`` (hold)
   * - link tx
     - +202.6
     - +23.1
     -
   * - scan
     - -26.8
     - +14.6
     - NW's last chain flop to ``scan_out[4]``

The worst setup slack of the whole design is -103.9 ps (158 failing
endpoints) at SS and the worst hold slack -15.5 ps (12 endpoints, all
``scan_out`` pins of the spine's chains) at FF. All setup misses are on paths
from a partition into the spine. At SS the clock reaches the spine's
registers at 396.5 ps on average and the registers of the copies at 469.6 to
479.6 ps. The top's last clock buffer before the copies switches at 184 ps
(one buffer drives the pins of both north copies, another those of both
south copies), the wire from it to each copy's root buffer takes 57 to
67 ps, and the copy's own tree about 229 ps. The copy's timing view gives
only 170 to 209 ps from its clock pin to its registers (early and late, at
the least input slew), and the top's tree is balanced against that view.
Every path out of a copy therefore loses about 80 ps, and every path into one
gains as much. The same
offset puts the spine's stations, the Y stations and the spine's scan
registers 59 to 67 ps before the mean over both levels, beyond the 47.1 ps
limit, while the X and Z outer-edge registers lie within it. The
return, notice, free slot and lane done buses end at the enable of the return
station's clock gate, which is the OR of all their valids and is due before
the gate's clock edge.

The constraint check also finds 15 unused AXI4-Lite inputs
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]`` and 11 bits of ``axi_wdata``)
listed as unconstrained endpoints once the budgets carry a reference pin, and
431 tie-cell nets of the top have no estimated wires. Both are counted as
misses.


Link pins
---------

The X and Z links' pins lie on the east and west edges beside their
partitions, on M4 and M6, and the Y links' pins at the north and south ends
of the spine, on M5 and M7. The pin placer orders the pins of each link
along its edge by the cells that they serve, so the order is not by bit and
is not yet fixed for the PCS.
