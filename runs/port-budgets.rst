Partition port budgets per pin group (P7 to P12, E12 to E18)
============================================================

Up to P6 the partition's SDC split the cycle at its spine edge by one
rule (inputs by 40% of the period, outputs with 60% left to the top, the
links at their 375 ps budget plus 30 ps) and flat timing of E11 and P6
showed the top using more than that on 38 of the 84 margins of the budget
page, although flat timing met.

Each pin group now has its own max and min budget, in one table of the
partition's SDC of each mode and in the same figures in its signoff
configuration. A session of the timer on the routed partition
(``flow/lib/port_slack.tcl``) gives the worst slack behind every port, and
``scripts/budget_windows.py`` sets it against flat timing, so that for
each group the room between the top's use and the partition's limit shows.
Every group had room on both sides in each of the runs below.

The runs, each built by make from the working tree of its step, of which
only P10 and E15 (at 74083b6 and 57fe941), P11 and E16 (at 0cc0b8a), P12
and E17 (at 9400a53) and E18 (at f42968d) were committed (flow
figures from the level's last stage; flat timing across both levels at
SS for setup and FF for hold; margins as ``make budgets`` counts them,
over both modes):

.. list-table::
   :header-rows: 1

   * - runs
     - budgets
     - partition cells
     - partition flow setup / hold
     - top cells (ECO)
     - top flow setup / hold
     - flat setup / hold
     - negative margins
   * - P7, E12
     - first split per group, from the room on E11 and P6
     - 37,651
     - +19.9 / +6.6
     - 55,503
     - +34.4 / +13.5
     - +19.9 / +4.0
     - 12
   * - P8, E13
     - each budget near the middle of the room on E12 and P7
     - 37,370
     - +15.0 / +6.8
     - 54,717
     - +22.4 / +13.5
     - +15.0 / +5.2
     - 2
   * - P9, E14
     - ``ft_tx_ready`` apart from the credits, 752 and 640 ps
     - 37,545
     - +18.0 / +7.6
     - 55,673
     - +16.0 / +12.9
     - +16.0 / +1.2
     - 2
   * - P10, E15
     - ``ft_tx_ready`` at 772 ps
     - 37,558
     - +17.0 / +5.8
     - 54,665
     - +33.4 / +12.8
     - +28.4 / +5.8
     - 3
   * - P11, E16
     - lane done 685 ps and scan outputs (functional) 695 ps; the top's
       flow reads the slow view held to the budgets
     - 37,930
     - +5.8 / +6.7
     - 54,987
     - +1.7 / +12.5
     - +23.4 / +1.2
     - 0
   * - P12, E17
     - min budget of the spine inputs 35 ps
     - 37,503
     - +5.5 / +6.5
     - 54,758
     - +27.7 / +12.8
     - +21.4 / +6.5
     - 0
   * - P12, E18
     - as E17, with the Y link pins fixed at E17's places
     - 37,503
     - +5.5 / +6.5
     - 54,687
     - +26.3 / +9.8
     - +21.4 / +6.5
     - 0

The negative margins of each step, as ``make budgets`` listed them:

* E12 and P7: the write command and notice answer inputs (439.4 and
  436.2 ps against 420), the freed tag output (582.5 against 565),
  ``ft_tx_ready`` (708.4 against 690) and the link outputs (479.5 and
  479.7 against 460), in both modes.
* E13 and P8: ``ft_tx_ready`` only (738.8 against 720).
* E14 and P9: ``ft_tx_ready`` only (758.0 against 752).
* E15 and P10: ``overrun`` in the lane done group (661.1 against 645), in
  both modes, and ``scan_out[7]`` in functional mode (676.9 against 675).

Each step moved an output that the top takes through logic before its
register. The top's flow times the partition through its timing views, not
through the budgets, so its repair stops once such a path meets against the
view, and its use grows when the partition gets faster. ``ft_tx_ready``
feeds the bank scheduler's command outputs through about 770 ps of the
top's logic (E14 flat timing, SW copy), and its use went from 671.8 ps on
E11 to 758.0 on E14 as the partition moved its register and output buffer
to meet the raised budget. The steps stop at P10 and E15 with three
negative margins, which the *Release notes* list under *Open at release
1.0*. A cure would time the partition at the top from its budgets, for
example through views written from them.

The cure was made in P11 and E16: the top's flow and its synthesis read
the partition's slow view with every port's late arcs lifted by the
partition's own setup slack behind it (``scripts/held_view.py``; the page
*Partition port budgets*, section *Holding the top to the budgets*), so the
top sees each pin at the edge of its budget. With it, the top's use of
``ft_tx_ready`` fell from 756.2 ps (E15, SW) to 722.1 ps, of the lane done
group from 661.1 to 579.6 ps and of the scan outputs in functional mode from
676.9 to 670.8 ps; no max margin is below +24.2 ps, and all 84 margins are
zero or more. The top paid for it in setup and speed: its flow's setup
slack, as the held view shows it, is +1.7 ps against +33.4 on E15, its
SLVT share rose from 8.4% to 12.3% of its cells, and flat setup is +23.4 ps
against +28.4. The min margins of the outputs into the spine fell from about
+23 ps to +4.4 to +10.2 ps, since the top's repair sped up its side of those
paths and its hold repair reads the partition's real fast view.

Flat hold at FF fell from +11.2 ps (E11, P6) to +1.2 ps in E14, on a scan
link into ``g_ingress[4]`` at the top and on the ``ft_rx_data`` registers
of ``g_y_station[1]``, which take the partition outputs whose min budget became -45 ps;
it was +5.8 ps on E15 and is +1.2 ps on E16, again at
``g_y_station[1].u_station.ft_rx_data[23]``, whose path starts at the link
input ``ym_rx_data[23]``. The top alone reads +16.7 ps on that path. The
difference is the reference of the link input's min delay: flat timing
counts it from the mean clock arrival over the registers of both levels,
and the register nearest that mean is a partition register whose clock
arrives 15.5 ps before that of the top's own reference register.

A clean clone at 57fe941 rebuilt P10 and E15 by ``make signoff`` to the same
DEFs and netlists as the working build (equal checksums of
``6_final.def``, ``7_eco.def`` and both netlists), and flat timing gave the
same figures.

The hold census (``make hold-census``) of P11 and E16 counted 15,368 hold
buffers in the engine (2,876 a partition copy, 1,050 of them on spine-edge
inputs, 226 on link inputs, 921 on memory inputs and 628 on
register-to-output paths; 3,864 at the top), against 14,416 on P10 and E15,
11,779 on P6 and E11 and 16,323 on P5 and E9. The spine-edge inputs rose
from 789 to 1,050 a copy between P10 and P11 with the same min budget of
20 ps; the census does not give the cause.

P12 and E17 then raised the min budget of the spine inputs (broadcast,
commands, notice answers, control and the feedthrough's spine side) from
20 to 35 ps, which the flat timing of E16 and P11 allows (their earliest
arrival was 49.8 ps or later in every copy). P12 holds 2,473 hold buffers
against P11's 2,876 (37,503 cells against 37,930), with setup +5.5 ps and
hold +6.5 ps at FF in its own flow. The top built on it (E17) came out with
+27.7 ps of setup in its own flow, the spine's registers 26 to 30 ps after
the copies' again, flat hold +6.5 ps and every margin +3.2 ps or more. E18
is E17 with the Y link pins fixed where E17's pin placer had put them; its
figures are within 1 ps of E17's in flat timing, and every budget margin
is +7.9 ps or more (the least on the min side of the write command inputs;
on the max side +32.7 ps, at ``ft_tx_ready``).

The census of P12 and E18 (the top of E18 fixes the Y link pins, see the
run table) counts 13,526 hold buffers in the engine:

=====  =====================================  ===============  =========  ======
cause  path                                   partition (P12)  top (E18)  engine
=====  =====================================  ===============  =========  ======
a      spine-edge inputs                      528              0          2112
b      link inputs                            226              0          904
c      memory inputs                          960              1249       5089
d      scan links, across gated branches      9                434        470
d      scan links, within one branch          40               99         259
d      scan links, from a scan input port     0                88         88
e      top's own paths, register to register  0                1068       1068
f      the rest, axi input to register        0                100        100
f      the rest, link input to register       0                594        594
f      the rest, register to output port      710              2          2842
       all                                    2473             3634       13526
=====  =====================================  ===============  =========  ======

The engine column is the top's count plus four times the partition's. The
spine-edge inputs fell from 1,050 to 528 buffers a copy with the min budget
of 35 ps. The register-to-output paths (710 a copy) and the link inputs
(226) come from the per-group min budgets of the outputs into the spine
(-30 to -50 ps) and of the link inputs (-15 and -20 ps). The census's column
of buffers that the launching registers would spare counts a group's present
min delay twice (noted on its page), so it is not quoted here.

