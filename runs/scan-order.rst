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
