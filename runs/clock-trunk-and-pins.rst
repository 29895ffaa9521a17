Top clock trunk and fixed link pins (E7, P4, P5, E8)
====================================================

Up to E6 the top's clock tree was the tree builder's own, rooted at the
``clk`` port at the south end. The plan's clocking runs ``clk`` up a trunk
in the spine to the midline and branches from there. The top's clock tree
stage now places the trunk itself: the tree builder's root buffer at the
port drives three BUFx12 buffers about 59 um apart on the spine's centre
line, the last at the midline, on nets of double width and spacing. The
trunk is kept from later steps, and the tree builder starts at its end. On
the partition of P3 this gave E7, which met setup by 9 ps more than E6 for
969 more cells.

The link pins were then fixed. The pin placer had bunched each east or west
link into about 25 um, with the bits of every bus out of order, the pins
spread over two layers, and 57 other south-end pins among those of Y-. The
partition now keeps its link's 142 pins in one group at the outer edge, in
the interface's order with each bus's bits ascending from the inner end
(P4). Each X and Z pin of the top is placed facing the partition pin that it
joins, on its layer, and Y+ and Y- are ordered groups, with Y- alone in the
east half of the south end. ``make link-pins`` writes the resulting order
for the PCS, and ``make link-pins-check`` holds the page to the placed top.

Partition sign-off of P4 (S6)
-----------------------------

The whole sign-off of P4 failed one check::

    FAIL  electrical   11 of 13 items passed, 441 s
            fail slew/func/SS: 23 pins over; worst rebuffer210/A 0.4148 ns (at most 0.32)

The 23 pins are on the buffer tree of ``scan_en``. The functional
constraints hold ``scan_en`` and ``scan_mode`` by case analysis, and the
timer gives such a net no slew, so the repair after global routing had left
the tree as it was. The top's ECO already frees both controls for its slew
repair. The partition's repair on the global routes now does the same and
then reads the constraints again (P5). The sign-off's slew and slack checks
then passed on P5.

A second whole run on P5 (S7) stopped at the design check, because the
testbench then held a monitor bound inside the design::

    FAIL  design       13 of 14 items passed, 79 s
            fail bench/inside: 24 places where the bench reaches inside the design

The monitor was moved into the partition's unit testbench (see the
verification document, *Surviving mutants*), and the partition was signed
off again in S8.

Top on the views of P5
----------------------

With the views of P5 the top's synthesis gave a new netlist, and the routed
top after its ECO met setup by only +3.6 ps at SS. A sign-off slack check on
it failed::

    fail setup/func/SS: -0.035326 ns (at least 0), u_axi.request_address[7]$_DFFE_PP_/QN
      to u_config.tree_entry[13][12]$_DFFE_PP_/D; 2 of 27499 endpoints miss

The sign-off reached the capturing register 42 ps earlier than the flow.
Its timer had dropped the wires of the three trunk nets::

    [WARNING STA-1652] .../parasitics/SS.spef line 531903, pin clk_trunk_2:73 not found.

Each trunk net had the name of the buffer that drives it, so the SPEF
reader took the net's nodes for pins of the buffer. The nets are now named
apart from their buffers, and the sign-off's slack check then passed on the
same layout, at +10.9 ps of setup and +13.7 ps of hold. The ECO's setup repair also aims at 15 ps now, since the
two timers can read one path about 10 ps apart, which took the ECO from
+3.6 to +12.6 ps on the same routed database (E8).

Results
-------

==================================  ==========  ==========  ==========
top, after its ECO                  E6          E7          E8
==================================  ==========  ==========  ==========
partition layout                    P3          P3          P5
clock tree                          builder's   trunk       trunk
link pins                           placer's    placer's    fixed
setup WNS at SS (ps)                +22.3       +31.3       +12.6
hold WNS at FF (ps)                 +12.4       +13.0       +14.4
cells                               60,151      61,120      63,111
cell area (um2)                     9,006.9     9,070.3     9,241.2
hold buffers                        7,657       not kept    10,191
DRC after the ECO's routing         0           0           0
==================================  ==========  ==========  ==========

==================================  ==========  ==========  ==========
partition, routed                   P3          P4          P5
==================================  ==========  ==========  ==========
setup WNS at SS (ps)                +34.4       +46.3       +37.1
hold WNS at FF (ps)                 +8.8        +7.4        +7.2
cells                               37,421      37,094      37,199
cell area (um2)                     5,576.0     5,563.5     5,576.4
DRC                                 0           0           0
==================================  ==========  ==========  ==========

On the routed top of E8, ``clk`` reaches the trunk's end at 152.0 ps at SS
(92.0 ps at FF) and the partitions' clock pins at 243.8 to 255.1 ps (151.9
to 157.9 ps).

The top holds 2,534 more hold buffers than E6. 822 of them sit in chains of
up to six on 221 of the X and Z output ports, whose pins now face the
partition pins across the 4 um strip, and about 1,400 more than in E6 lead
to register data pins. These outputs leave a register on
the partition's ungated branch, which sees the clock early, and their hold
is checked against the mean arrival at the port registers with a minimum
output delay of 0. With the short wire the path read -1 ps at FF on the
global routes, and three rounds of repair with a 10 ps margin left up to
six buffers on each, which then read about +100 ps of hold slack at FF on
the final wires. That overshoot is left as it is.

The trial figures of E7 and of the top on P4's views are from routed runs
that were replaced and not kept.

Sign-off of P5 and E8
---------------------

The partition was signed off on P5 (S8) and the top on E8 (S9), both with
``--record``, so that ``runs/signoff.csv`` holds their figures. The lines of
S9 that matter most::

    PASS  slack        36 of 36 items passed, 451 s
    PASS  clocks       16 of 16 items passed, 1871 s
    PASS  drc          3 of 3 items passed, 2946 s
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  ===============  ===============
figure                S4, S5 (P3, E6)  S8, S9 (P5, E8)
====================  ===============  ===============
partition setup, SS   +58.9 ps         +38.9 ps
partition hold, FF    +5.2 ps          +7.6 ps
top setup, SS         +31.1 ps         +17.9 ps
top hold, FF          +12.6 ps         +13.7 ps
top power             137.4 mW         138.0 mW
IR drop, both levels  1.78%, 1.83%     1.75%, 1.88%
flat setup, SS        +23.5 ps         +14.1 ps
flat hold, FF         +9.9 ps          +7.2 ps
====================  ===============  ===============

The IR drop is VDD and VSS, each the partition's and the top's added
(``make ir-sum``). The project's own checks all pass on P5 and E8: flat
timing in both modes at SS and FF, ``make scan-shift`` (48 of 48 chains),
``make four-state``, ``make four-state-netlist``, the SLVT share (2.75%),
idle power (4.77% of full load), the summed IR drop, ``make
partition-views-bad`` and ``make link-pins-check``. The setup slacks are
lower than on E6, mostly from the new synthesis of the top on P5's views,
and the worst flat path (+14.1 ps) is ``ft_tx_ready`` into the scheduler.
