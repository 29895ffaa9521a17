Top scan chains grouped by clock net (E6)
=========================================

After the partition's views were fixed (E5), the routed top held 15,153 hold
buffers, 25% of its cells. 9,678 of them lay on paths that end only at a
scan-in pin. The chains were stitched by location alone, so that 6,765 of
the top's 11,634 chain links joined two flops on different clock nets, most
of them on different gated branches. Once the tree is built, such branches
reach their registers up to a few tens of picoseconds apart at FF, and a
shift path from one flop's output straight to the next flop's scan input
then needs hold buffers.

Each chain still takes a band across the die and runs out along one half of
it and back along the other. Inside every 20 um stretch of that run, the
flops of one clock net now follow each other, and the net that ended one
stretch starts the next. The window was tried at 20 and 40 um on the same
floorplan. At 40 um fewer links changed clock net (1,484), but the routed
top came out with more hold buffers on data pins and missed setup by 24 ps
at SS, so 20 um was kept.

The partition keeps its order by location (a window of 0), so its layout is
the one of P3, rebuilt by make to the same netlist and DEF. Only 642 of its
2,978 hold buffers sat on scan-in pins, and in a trial with a 20 um window
its hold slack at FF after routing fell from +8.8 to +0.4 ps, for 389 fewer
cells.

=====================================  ==============  ==============
top, after its ECO                     E5              E6
=====================================  ==============  ==============
chain links that change clock net      6,765           2,312
hold buffers                           15,153          7,657
of which on paths to scan-in only      9,678           3,011
cells                                  67,368          60,151
cell area (um2)                        9,582.5         9,006.9
setup WNS at SS (ps)                   +15.7           +22.3
hold WNS at FF (ps)                    +12.8           +12.4
DRC after the ECO's routing            0               0
=====================================  ==============  ==============

The trial figures at 40 um and for the partition are from routed runs in
scratch folders, before any ECO, and are not kept.

Sign-off of E6
--------------

The partition was signed off again on its rebuilt layout (S4), and the top
on E6 (S5), both with ``--record``, so that ``runs/signoff.csv`` holds the
figures that later runs are compared with. The lines of S5 that matter
most::

    PASS  slack        36 of 36 items passed, 388 s
    PASS  clocks       16 of 16 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 2781 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============
figure                      S2 (E4)         S5 (E6)
==========================  ==============  ==============
setup slack, SS             +30.2 ps        +31.1 ps
hold slack, FF              +12.5 ps        +12.6 ps
power                       137.4 mW        137.4 mW
IR drop, worst rail (top)   1.42%           1.42%
top cells                   65,247          60,151
==========================  ==============  ==============

Flat timing on E6 passes in both modes at both corners (setup +23.5 ps at
SS, hold +9.9 ps at FF), and so do ``make scan-shift`` (48 of 48 chains),
``make four-state``, ``make four-state-netlist``, the SLVT share (2.87%),
idle power (4.98% of full load) and the summed IR drop (VDD 1.78%, VSS
1.83%).
