Planned spine-edge pins and hold at its cause (P6, E10, E11)
============================================================

P5 took its spine-edge pin order from ``place_pins``, which spread the
pins by the partition's own loads, and set a min input delay of 0 on every
spine input. The hold census (``make hold-census``) of P5 and E9 counted
16,323 hold buffers in the engine and gave them causes:

================================================  =========  =====  ======
cause (first that applies to the buffer's path)   partition  top    engine
================================================  =========  =====  ======
spine-edge inputs                                 1,281      0      5,124
link inputs                                       94         0      376
memory inputs                                     814        1,437  4,693
scan links across gated branches                  556        355    2,579
other scan links                                  27         318    426
top register to register, or into partitions      0          1,686  1,686
other                                             68         1,167  1,439
all                                               2,840      4,963  16,323
================================================  =========  =====  ======

At the top, E9's spine-edge inputs arrived at least 24 ps after the mean
clock arrival at FF in every copy (``sum_output``, the earliest), so the
buffers of the first row guarded against an arrival that the spine's
registers cannot make. About 480 of the partition's buffers and 1,130 of
the top's sat on endpoints that kept 0 to 10 ps without them, so the 10 ps
margin alone paid for them.

Changes
-------

* The partition's pins follow one table in its settings
  (``flow/partition/pins.tcl``): the return nearest the inner end, then the
  notices and other outputs to the return station, the commands, control,
  the broadcast and the clock, with the feedthrough at the height of its
  link. Each group alternates M4 and M6 at 0.096 um, and a pin that would
  lie beside an M6 strap takes M4 (the first try, without that rule, left
  20 M6 pins with no access point, DRT-0073).
* Spine inputs take a min input delay of 20 ps in both modes.
* The partition's chains are grouped by clock net along their whole length.
* The partition's hold margin is 5 ps (the routing after repair took about
  3 ps of it in P5, and flat timing read the copies 0.4 ps worse than the
  partition alone).
* The reset synchronizers' scan bypass is one kept AOI22 cell, so the top's
  ECO no longer replaces a gate.

E10 also lowered the top's margin to 5 ps. Flat timing then failed hold at
FF in both modes on one Y- input (``ym_tx_credit[2]`` to the Y- station's
register, -4.3 ps), whose budget counts from the mean over both levels
while the top's own timing counts from its own mean. E11 keeps 10 ps at
the top.

Results
-------

================================  =========  =========  =========  =========
figure                            P5, E9     P6, E10    P6, E11    change
================================  =========  =========  =========  =========
partition cells                   37,199     36,938     36,938     -261
partition hold buffers            2,840      1,967      1,967      -873
partition setup, hold (flow, ps)  +37.1      +44.6      +44.6
                                  +7.2       +11.2      +11.2
top cells                         57,743     54,711     55,627     -2,116
top hold buffers                  4,963      3,176      3,911      -1,052
top setup, hold (flow, ps)        +16.7      +18.7      +15.8
                                  +9.7       +5.6       +13.0
engine cells                      206,539    202,463    203,379    -3,160
engine hold buffers               16,323     11,044     11,779     -4,544
broadcast wire at the top (um)    158,296    138,464    not read   -12.5%
return wire at the top (um)       122,812    88,203     not read   -28.2%
flat setup, SS (ps)               +17.7      not read   +16.6
flat hold, FF (ps)                +7.2       -4.3       +11.2
router DRC, overflow              0, 0       0, 0       0, 0
================================  =========  =========  =========  =========

Wire lengths are counted by ``scripts/bus_layers.py`` on the routed DEFs.
Flat timing of E11 passes in both modes at SS and FF. In it the broadcast
keeps +105.8 ps of setup (+142.7 in E9), the return +133.8 ps (+73.6), and
every spine bus at least +26.4 ps of hold at FF. The worst setup path is
still the feedthrough tx bus into the scheduler (+16.6 ps).

Not done
--------

The breakdown of E11's remaining hold buffers by cause was not run, and the
top's ECO still pads endpoints that met the margin before it (about 2,270
of E9's ECO buffers sat on endpoints with 10 ps or more). Whole sign-off
runs of P6 and E11 are listed in the table of runs.
