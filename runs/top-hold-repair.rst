Top hold repair on extracted wires (E9)
=======================================

The routed top of E8 held 10,191 hold buffers in 63,111 cells. Flat timing
on E8 showed that most of them were not needed: of the 4,687 register pins
behind a hold buffer, only 28 kept less than 20 ps of hold slack at FF, 654
kept 80 ps or more, and the 822 buffers on the X and Z output ports kept
about 100 ps. A margin of 10 ps should have left most of them between 10
and 25 ps.

Counting the buffers by stage gave the cause. The clock tree stage added
2,925, the repair on the global routes 5,757 and the ECO 1,435. One of the
partition-to-spine paths shows what the repair on the global routes saw,
from ``u_part_ne``'s ``return_data[0]`` to the return station's
``data_out[0]`` register, at FF:

==========================================  ===========  ===========  ===========
stage and wires                             data at pin  clock at     hold slack
==========================================  ===========  ===========  ===========
after the tree, placement estimate          344.9 ps     328.2 ps     +23.6 ps
global routes, before their repair          352.3 ps     356.2 ps     +3.4 ps
E8 after its ECO, extracted, five buffers   413.9 ps     321.1 ps     +99.5 ps
==========================================  ===========  ===========  ===========

The partition's launch moves little between the stages, but the estimate
on the global routes puts the spine's gated registers about 30 ps later
than either the placement estimate or the extracted wires. Every path from
a partition or an input port into the spine then looked about 30 ps short
of hold there. After the setup repair 898 endpoints lay below the margin,
and the hold repair gave them chains of buffers that the extracted wires
did not need.

The top now repairs hold only in its ECO, on the extracted wires, and the
repair after global routing keeps slew and setup. In a scratch run on the
same placement the routed top then read -1.4 ps of hold at FF before the
ECO, at one endpoint. The ECO's repair to the 10 ps margin added 3,561
buffers, and the top fell to 59,481 cells at +15.2 ps of setup and +14.3 ps
of hold in the flow.

Of the hold buffers left there, 2,683 sat on the 2,437 chain links that
join flops on two different gated branches, against 376 on the 9,483 links
that stay on one branch. The chains were grouped by clock net only inside
20 um stretches. E6 had found that a 40 um stretch gave more hold buffers on
data pins and missed setup, but that was with the repair on the global
routes in place. Counted on the placed top, a whole chain as the stretch
cuts the changes of clock net from 2,437 to 696 and lengthens the scan
wires, measured flop to flop, from 40 mm to 82 mm. With both changes (E9)
the routed top has 454 links between two branches, with 383 buffers on
them.

=====================================  ==========  ==========  ==========
top, after its ECO                     E8          trial       E9
=====================================  ==========  ==========  ==========
hold repair after global routing       yes         no          no
chain stretch grouped by clock net     20 um       20 um       whole chain
hold buffers                           10,191      6,560       4,963
of which at the tree stage             2,925       2,925       2,634
of which on paths to scan-in only      3,017       2,779       662
of which on X and Z output ports       837         6           0
cells                                  63,111      59,481      57,743
cell area (um2)                        9,241       8,904       8,792
setup WNS at SS (ps)                   +12.6       +15.2       +16.7
hold WNS at FF (ps)                    +14.4       +14.3       +9.7
global route wire length (mm)          747.6       747.6       761.5
DRC after the ECO's routing            0           0           0
flat setup at SS (ps)                  +14.1       +16.3       +17.7
flat hold at FF (ps)                   +7.2        +7.2        +7.2
=====================================  ==========  ==========  ==========

The same grouping was tried on the partition in a scratch run from P5's
floorplan. The links between gated branches fell from 1,314 to 37, and the
routed partition came out with 37,048 cells against 37,199, +29.0 ps of
setup against +37.1 and +9.7 ps of hold at FF against +7.2, in the flow. A
second session that repaired hold again on the extracted wires added 350
buffers for +12.8 ps. Neither was taken, because the partition's new views
would have changed the top's synthesis and needed both sign-offs again.

The trials are routed runs in scratch folders and are not kept. E9 is the
layout of 57d3a26, with the input port buffers of the next section, and
make gave the same DEF as the scratch runs of the same scripts. The partition is still P5, since only the top's scripts changed.
The worst flat hold slack lies inside a partition copy, as before.

Sign-off of E9
--------------

The first whole sign-off of E9 (S10, at cf1cc10) failed one check::

    FAIL  electrical   12 of 13 items passed, 539 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: yp_tx_ready

The repair after placement had taken the input buffer of ``yp_tx_ready``
into the AND gate behind it, and on earlier layouts a hold buffer from the
repair after global routing had stood at the port since then. The ECO now
buffers every input port that meets anything but a buffer or an inverter.
On E9 that was ``yp_tx_ready`` and ``scan_mode``, which meets the clock
gates' test pins directly once the reset bypass is remapped. The ECO gave
+16.7 ps of setup and +9.7 ps of hold in the flow, with no DRC. The second
whole run (S11, at 57d3a26, with ``--record``) passed::

    PASS  electrical   13 of 13 items passed, 516 s
    PASS  slack        36 of 36 items passed, 523 s
    PASS  drc          3 of 3 items passed, 3282 s
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  ===============  ===============
figure                S9 (E8)          S11 (E9)
====================  ===============  ===============
top setup, SS         +17.9 ps         +21.6 ps
top hold, FF          +13.7 ps         +13.0 ps
top power             138.0 mW         137.1 mW
top cell area         9,241 um2        8,792 um2
IR drop, both levels  1.75%, 1.88%     1.76%, 1.87%
flat setup, SS        +14.1 ps         +17.7 ps
flat hold, FF         +7.2 ps          +7.2 ps
====================  ===============  ===============

The partition's sign-off S8 on P5 stands, since the partition did not
change. The project's own checks all pass on P5 and E9 at 57d3a26: flat
timing in both modes at SS and FF, ``make scan-shift`` (48 of 48 chains),
``make four-state-netlist``, the SLVT share (3.25%), idle power (4.91% of
full load), the summed IR drop (VDD 1.757%, VSS 1.874%) and ``make
link-pins-check``. The same 4 mutants survive at the top as in S9.

A ``make signoff`` from a clean clone at 0299ae1 rebuilt E9 to the same DEF
and passed both levels' sign-off and every own check (see the runs table).
