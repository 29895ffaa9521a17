Runs
====

Each row is one run of the layout flow. Setup figures are at the slow corner
(SS, 0.63 V, 100 C). Runs that end at global placement are timed with ideal
clocks, as placement and repair leave them. Routed runs are timed with the
clock tree on extracted parasitics, and their hold figure is the worse of the
slow and fast (FF) corners.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL and flow
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold
     - overflow
     - DRC
     - cells, area (um2)
   * - P1
     - partition
     - 211fe74
     - global placement and repair
     - +31.5
     - 0
     - not run
     - not run
     - not run
     - 33,052, 5,174
   * - E1
     - engine
     - 6be3ea8 with its flow
     - global placement and repair
     - -307.7
     - -1,531
     - not run
     - not run
     - not run
     - 55,533, 8,685
   * - E2
     - engine
     - 211fe74
     - global placement and repair
     - +61.4
     - 0
     - not run
     - not run
     - not run
     - 55,686, 8,707
   * - P2
     - partition
     - f8bba77 with the clock tree and routing stages
     - detailed route and GDS
     - +20.3
     - 0
     - +4.9
     - 0
     - 0
     - 37,629, 5,608
   * - P3
     - partition
     - 0a77445
     - detailed route and GDS
     - +34.4
     - 0
     - +8.8
     - 0
     - 0
     - 37,421, 5,576

   * - E3
     - engine
     - 6616b32
     - detailed route and GDS
     - -59.3
     - -3,715
     - -74.7
     - 0
     - 6
     - 77,802, 10,615
   * - E4
     - engine
     - 8a2aa70, with the ECO of 17dcbf7
     - ECO on the routed database, and GDS
     - +21.2
     - 0
     - +12.7
     - 0
     - 0
     - 65,247, 9,357
   * - E5
     - engine
     - e33f591 (partition views with wires), with its ECO
     - ECO on the routed database, and GDS
     - +15.7
     - 0
     - +12.8
     - 0
     - 0
     - 67,368, 9,583
   * - E6
     - engine
     - d1e63c6 (scan chains grouped by clock net), with its ECO
     - ECO on the routed database, and GDS
     - +22.3
     - 0
     - +12.4
     - 0
     - 0
     - 60,151, 9,007
   * - E7
     - engine
     - 4fb1399 (clock trunk), on P3, with its ECO
     - ECO on the routed database, and GDS
     - +31.3
     - 0
     - +13.0
     - 0
     - 0
     - 61,120, 9,070
   * - P4
     - partition
     - f2f195c (link pins in the interface's order)
     - detailed route and GDS
     - +46.3
     - 0
     - +7.4
     - 0
     - 0
     - 37,094, 5,564
   * - P5
     - partition
     - bf93a99 (slew repair with the scan controls free)
     - detailed route and GDS
     - +37.1
     - 0
     - +7.2
     - 0
     - 0
     - 37,199, 5,576
   * - E8
     - engine
     - f314da7 (trunk, fixed link pins, ECO setup margin), on P5, with its ECO
     - ECO on the routed database, and GDS
     - +12.6
     - 0
     - +14.4
     - 0
     - 0
     - 63,111, 9,241
   * - E9
     - engine
     - 57d3a26 (hold repaired on extracted wires only, chains grouped by
       clock net along their whole length, input ports buffered), on P5,
       with its ECO
     - ECO on the routed database, and GDS
     - +16.7
     - 0
     - +9.7
     - 0
     - 0
     - 57,743, 8,792
   * - P6
     - partition
     - 07da812 (pins from the plan's table, 20 ps min budget at the spine
       inputs, chains grouped by clock net, 5 ps hold margin)
     - detailed route and GDS
     - +44.6
     - 0
     - +11.2
     - 0
     - 0
     - 36,938, 5,539
   * - E10
     - engine
     - as P6 with a 5 ps hold margin at the top, on P6, with its ECO
     - ECO on the routed database, and GDS
     - +18.7
     - 0
     - +5.6 (flat timing -4.3)
     - 0
     - 0
     - 54,711
   * - E11
     - engine
     - 07da812, on P6, with its ECO
     - ECO on the routed database, and GDS
     - +15.8
     - 0
     - +13.0
     - 0
     - 0
     - 55,627
   * - P10
     - partition
     - 57fe941 (port budgets per pin group; P7 to P9 were its steps, see
       *Partition port budgets per pin group*)
     - detailed route and GDS
     - +17.0
     - 0
     - +5.8
     - 0
     - 0
     - 37,558, 5,606
   * - E15
     - engine
     - 57fe941, on P10, with its ECO
     - ECO on the routed database, and GDS
     - +33.4
     - 0
     - +12.8
     - 0
     - 0
     - 54,665
   * - P11
     - partition
     - 0cc0b8a (lane done and functional scan output budgets raised to 685
       and 695 ps)
     - detailed route and GDS
     - +5.8
     - 0
     - +6.7
     - 0
     - 0
     - 37,930, 5,609
   * - E16
     - engine
     - 0cc0b8a (the top's flow reads the partition's slow view held to the
       budgets), on P11, with its ECO
     - ECO on the routed database, and GDS
     - +1.7 (against the held view)
     - 0
     - +12.5
     - 0
     - 0
     - 54,987
   * - P12
     - partition
     - 9400a53 (min budget of the spine inputs 35 ps)
     - detailed route and GDS
     - +5.5
     - 0
     - +6.5
     - 0
     - 0
     - 37,503, 5,573
   * - E17
     - engine
     - 9400a53, on P12, with its ECO
     - ECO on the routed database, and GDS
     - +27.7 (against the held view)
     - 0
     - +12.8
     - 0
     - 0
     - 54,758
   * - E18
     - engine
     - f42968d (Y link pins fixed at E17's places), on P12, with its ECO
     - ECO on the routed database, and GDS
     - +26.3 (against the held view)
     - 0
     - +9.8
     - 0
     - 0
     - 54,687
   * - P12x
     - partition
     - df610d8 with the feedthrough's registers held to the outer edge by a
       region (not kept)
     - detailed route and GDS
     - -20.8 (``ft_tx_ready``)
     - -20.8
     - +6.9
     - 0
     - 0
     - 37,317, 5,565
   * - E18x
     - engine
     - df610d8, on P12x, with its ECO
     - ECO on the routed database, and GDS
     - +14.9 (against the held view)
     - 0
     - not read
     - not read
     - not read
     - 54,745
   * - P13
     - partition
     - b562347 (hold repair pads only missed ends, memories clocked 25 ps ahead)
     - detailed route and GDS
     - +5.0
     - 0
     - +1.8
     - 0
     - 0
     - 36,032, 5,442
   * - E19
     - engine
     - b562347, on P13, with its ECO
     - ECO on the routed database, and GDS
     - +16.8 (against the held view)
     - 0
     - +10.1
     - 0
     - 0
     - 52,062
   * - P14
     - partition
     - 81dd59e (min budgets from the balanced clocks)
     - detailed route and GDS
     - +4.5
     - 0
     - +1.0
     - 0
     - 0
     - 35,772, 5,426
   * - E20
     - engine
     - 81dd59e (copies balanced to the spine by their mean), on P14, with its ECO
     - ECO on the routed database, and GDS
     - +17.1 (against the held view)
     - 0
     - +10.1
     - 0 (the flow stops on any)
     - not kept
     - 52,632
   * - P15
     - partition
     - 6572f77 (feedthrough rx min 20 ps), the same DEF as P14
     - detailed route and GDS
     - +4.5
     - 0
     - +1.0
     - 0
     - 0
     - 35,772, 5,426
   * - E21
     - engine
     - 6572f77 (top tree leaves up to 60 um), on P15, with its ECO
     - ECO on the routed database, and GDS
     - +20.4 (against the held view)
     - 0
     - +10.2
     - 0
     - 0
     - 52,831, 8,386
   * - P16
     - partition
     - daaee63, the same DEF as P15
     - detailed route and GDS
     - +4.5
     - 0
     - +1.0
     - 0
     - 0
     - 35,772, 5,426
   * - E22
     - engine
     - daaee63 (memory moves held to 2 ps on their registers), on P16, with its ECO
     - ECO on the routed database, and GDS
     - +19.8 (against the held view)
     - 0
     - +9.8
     - 0
     - 0
     - 52,700, 8,370
   * - E23
     - engine
     - 47e8364 (link closes mended at 7a2b7eb), on P16, with its ECO
     - ECO on the routed database, and GDS
     - +20.1 (against the held view)
     - 0
     - +9.8
     - 0
     - 0
     - 52,770, 8,380

P3 was rebuilt by make at d1e63c6 to the same netlist and DEF, since the
scan change leaves the partition's chain order as it was.

Whole sign-off runs, each on the named layout:

.. list-table::
   :header-rows: 1

   * - run
     - level, layout
     - verdict
     - failing checks
   * - S1
     - partition, P3
     - SIGNOFF PASS
     - none
   * - S2
     - engine, E4 after its ECO
     - SIGNOFF PASS
     - none
   * - S3
     - engine, E5 after its ECO
     - SIGNOFF FAIL
     - record only: cell area 9,582.5 um2 against the recorded 9,356.3, and
       1,606 excepted endpoints against 1,610, since the run compared E5
       with the figures of S2
   * - S4
     - partition, P3 rebuilt at d1e63c6, with the testbench of 63419f6
     - SIGNOFF PASS
     - none (run with ``--record``, figures unchanged)
   * - S5
     - engine, E6 after its ECO
     - SIGNOFF PASS
     - none (run with ``--record``)
   * - S6
     - partition, P4
     - SIGNOFF FAIL
     - electrical: 23 pins of the ``scan_en`` tree at up to 415 ps of slew
       at SS against 320
   * - S7
     - partition, P5, with the free slot monitor in the top-level testbench
     - SIGNOFF FAIL
     - design: the testbench reached inside the design in 24 places
   * - S8
     - partition, P5, at f314da7
     - SIGNOFF PASS
     - none (run with ``--record``)
   * - S9
     - engine, E8 after its ECO, at f314da7
     - SIGNOFF PASS
     - none (run with ``--record``)
   * - S10
     - engine, E9 at cf1cc10, before the ECO buffered input ports
     - SIGNOFF FAIL
     - electrical: ``yp_tx_ready`` met logic with no buffer between (run
       with ``--record``)
   * - S11
     - engine, E9 after its ECO, at 57d3a26
     - SIGNOFF PASS
     - none (run with ``--record``)
   * - S12
     - partition, P6, with the flow of 07da812
     - stopped at the sdc check's failure
     - sdc: the spine inputs' new 20 ps min input delay against the port
       entry of ``signoff/partition.toml``, which still asked for at most 0
       (the entry now gives 0.02 ns, 7732336)
   * - S13
     - partition, P6, at 7732336
     - SIGNOFF PASS
     - none (run with ``--record``): setup +46.2 ps, hold +5.2 ps at FF, die
       area 15,845 um2 against the goal of at most 15,850
   * - S14
     - engine, E11 after its ECO, groups crossings, electrical and slack
       only
     - SIGNOFF PARTIAL
     - none in the groups run: setup +16.6 ps, hold +12.7 ps; the crossing
       check passes on the layout with the bypass cell. The other groups of
       the top were not run on E11.
   * - S15
     - engine, E11 after its ECO, at 7732336
     - none
     - stopped with the session while its drc check ran; every one of the
       26 groups that had finished passed. P10 and E15 replaced E11 before
       it was run again.
   * - S16
     - partition, P10, in a clean clone at 57fe941, with ``--record``
     - SIGNOFF PASS
     - none: 28 passed, setup +32.1 ps, hold +5.0 ps at FF, die area 15,845
       um2
   * - S17
     - engine, E15 after its ECO, at 57fe941, with ``--record`` over the
       groups that give the recorded figures
     - SIGNOFF FAIL, then SIGNOFF PARTIAL
     - power, which read the partition's report while S16 was still writing
       it; run again alone, it passed (139.0 mW). Setup +39.8 ps, hold +12.7
       ps at FF
   * - S18
     - engine, E15 after its ECO, at 57fe941, with ``--release``
     - SIGNOFF PASS
     - none: 30 passed, the levels, goals and record checks among them;
       setup +39.8 ps, hold +12.7 ps at FF
   * - S19
     - partition, P10, at 57fe941, with ``--release``
     - SIGNOFF PASS
     - none: 29 passed, the record check among them
   * - S20
     - partition, P11, at 76b88d2, with ``--record``
     - SIGNOFF PASS
     - none: 28 passed, setup +20.8 ps, hold +6.5 ps at FF
   * - S21
     - engine, E16 after its ECO, at 2651f67, with ``--record``
     - none
     - stopped after 16 groups had passed and none had failed, when P12
       and E17 replaced P11 and E16
   * - S22
     - partition, P11, at 2651f67, with ``--release``
     - none
     - stopped after 17 groups had passed and none had failed, as S21
   * - S23
     - partition, P12, in a clean clone at 9400a53, with ``--record``
     - SIGNOFF PASS
     - none: 28 passed, setup +15.8 ps, hold +5.5 ps at FF, die area
       15,845 um2
   * - S24
     - engine, E18 after its ECO, in the same clone at e0b7ae7, with
       ``--record`` over the groups that give the recorded figures
     - SIGNOFF PARTIAL
     - none in the 10 groups run: setup +33.3 ps, hold +10.7 ps at FF,
       power 138.7 mW
   * - S25
     - partition, P12, in the same clone at e0b7ae7, with ``--release``
     - SIGNOFF PASS
     - none: 29 passed, the record check among them
   * - S26
     - partition, P12, in ``make signoff SIGNOFF_ARGS=--release`` in the
       same clone at b0024fc
     - SIGNOFF PASS
     - none: 29 passed, the record check among them; setup +15.8 ps, hold +5.5 ps at FF
   * - S27
     - engine, E18 after its ECO, in the same run of ``make signoff``
     - SIGNOFF PASS
     - none: 30 passed, the levels, goals and record checks among them; setup +33.3 ps, hold +10.7 ps at FF, power 138.7 mW
   * - S28
     - partition, P15, in the working build at 6572f77, with ``--record``
     - SIGNOFF PASS
     - none: 28 passed, setup +43.7 ps, hold +2.4 ps at FF, 25.0 mW
   * - S29
     - engine, E22 after its ECO, in the working build at fa34350, with
       ``--record`` over the groups that give the recorded figures, then at
       933bc58 ``--record --only power`` with the partition's run of S28
     - SIGNOFF PARTIAL
     - none in the groups run: setup +29.0 ps, hold +7.6 ps at FF, power
       137.7 mW
   * - S30
     - partition, P16, in ``make signoff SIGNOFF_ARGS=--release`` in a clean
       clone at 4885cb9
     - SIGNOFF PASS
     - none: 29 passed, the record check among them; setup +43.7 ps, hold
       +2.4 ps at FF
   * - S31
     - engine, E22 after its ECO, in the same run of ``make signoff``
     - SIGNOFF PASS
     - none: 30 passed, the levels, goals and record checks among them;
       setup +29.0 ps, hold +7.6 ps at FF, power 137.7 mW
   * - S32
     - partition, P16, in the working build at 47e8364, with ``--record``
     - SIGNOFF PASS
     - none: 28 passed, setup +43.7 ps, hold +2.4 ps at FF, 25.0 mW
   * - S33
     - engine, E23 after its ECO, in the working build at 04ace69, with
       ``--record`` over the groups that give the recorded figures, and the
       partition's run of S32
     - SIGNOFF PARTIAL
     - none in the 10 groups run: setup +30.1 ps, hold +9.4 ps at FF, power
       138.1 mW
   * - S34
     - partition, P16, in ``make signoff SIGNOFF_ARGS=--release`` in a clean
       clone at 0932ba9
     - SIGNOFF PASS
     - none: 29 passed, the record check among them; setup +43.7 ps, hold
       +2.4 ps at FF
   * - S35
     - engine, E23 after its ECO, in the same run of ``make signoff``
     - SIGNOFF PASS
     - none: 30 passed, the levels, goals and record checks among them;
       setup +30.1 ps, hold +9.4 ps at FF, power 138.1 mW

``make signoff`` was then run once from a clean clone at ecb7046, with an
empty build folder, on 2026-12-24. It rebuilt both levels to the same DEFs as
P5 and E8 (byte for byte, and the same GDS content), and gave SIGNOFF PASS at
the partition (28 passed, the record check among them) and at the top (30
passed), with the figures of S8 and S9. Every step of its own checks passed:
scan shift (8 of 8 and 48 of 48 chains), the four-state run, flat timing, the
SLVT share (2.75%), idle power (4.77%), the summed IR drop (VDD 1.752%, VSS
1.881%), ``make partition-views-bad`` and ``make link-pins-check``.

``make signoff`` was run again from a clean clone at 0299ae1, with an empty
build folder, on 2026-12-24. It rebuilt P5 and E9 to the same DEFs as the
runs of record, and gave SIGNOFF PASS at the partition (28 passed) and at
the top (30 passed, the record check among them), with the figures of S8
and S11. Every step of its own checks passed: scan shift (8 of 8 and 48 of
48 chains), the four-state run, flat timing, the SLVT share (3.25%), idle
power (4.91%), the summed IR drop (VDD 1.757%, VSS 1.874%), ``make
partition-views-bad`` and ``make link-pins-check``. ``bash .ci/run`` passed
in a clean clone of the same commit with an empty home folder (9 passed,
0 failed).

``make signoff SIGNOFF_ARGS="--release --record" SIGNOFF_JOBS=12`` was run
from a clean clone at 57fe941, with an empty build folder, on 2026-12-24. It
rebuilt P10 and E15 to the same DEFs and netlists as the working build
(equal checksums of ``6_final.def``, ``7_eco.def`` and both netlists).
Both sign-off runs stopped at once, since the sign-off writes the record
only in a run of its own; S16 to S19 were then run in the same clone. Of
its own checks, scan shift, the four-state run, flat timing (setup +28.4 ps
at SS, hold +5.8 ps at FF), ``make budget-windows-bad``, the SLVT share
(4.22%), idle power (4.93%), ``make partition-views-bad``, ``make handoff``
and ``make handoff-bad`` passed. ``make link-pins-check`` failed, because the
committed page was E9's, and was written again from E15 (7d177e3); the
summed IR drop failed for want of the sign-off reports. With the clone
brought to c8f9624, ``make link-pins-check`` and ``make own-checks`` passed
on the same build (0 of 3 own checks failed; summed IR drop VDD 1.670%, VSS
1.739%).

``bash .ci/run`` passed in clean clones at 7e254d0 and at 2e49271 with an
empty home folder (11 passed, 0 failed, each). The excerpts of S16, S18 and S19 are in
*Release 1.0 sign-off*.

P15 and P16 have the same DEF, netlist and SPEF, so S28 on P15 stands for
P16. The first pass of S29 counted the partitions with no power, because
the working build's partition GDS had been written again after S28 and
differed from the one that S28 had read in its time stamp alone, and the
top takes a partition's power from its own run only where its inputs
match. With S28's GDS in place, the power group was run again and its
figure recorded. The clean clone for S30 and S31 was made at 933bc58, make
rebuilt P16 and E22 there to the same DEFs, netlists, SPEF and held view as
the working build (equal checksums), and the clone was brought to 4885cb9,
which changed only the record, before ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` ran in one piece on 2026-12-25
(0 steps failed). ``bash .ci/run`` passed in a clean clone at 0ab598b
with an empty home folder (12 passed, 0 failed). The excerpts of S28 to
S31 are in *Release 1.2 sign-off*.

P16 is the partition of release 1.2, since the mend left the partition's
netlist as it was, so S32 and S34 judge the same DEF as S28 and S30. The
clean clone for S34 and S35 was made at 0932ba9, make rebuilt P16 and E23
there to the same DEFs, netlists, SPEF, held view and clock insertion tables
as the working build (equal checksums), and ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` ran in one piece on 2026-12-25
(0 steps failed). ``bash .ci/run`` passed in a clean clone at f83a9db with
an empty home folder (12 passed, 0 failed). The excerpts of S34 and S35 are
in *Link closes mended, idle power judged at SS*.

The clone in which S23 to S27 ran was made from 76b88d2 and brought forward
to each named commit; its build was made by make from files equal to those commits',
and its DEFs, netlists, SPEF and held view equal those of the working build
(equal checksums) for P11 and E16 (at 76b88d2), for P12 (at 9400a53) and for
E18 (at f42968d). ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12``
then ran in that clone at b0024fc, on 2026-12-25, in one piece and with
nothing rebuilt: S26 and S27 gave SIGNOFF PASS, each compared with the
figures of S23 and S24, and every step of its own checks passed (0 steps
failed): scan shift (8 of 8 and 48 of 48 chains), the four-state run, flat
timing (setup +21.4 ps at SS, hold +6.5 ps at FF), ``make
budget-windows-bad``, the SLVT share (6.60%), idle power (4.97%), the
summed IR drop (VDD 1.674%, VSS 1.761%), ``make partition-views-bad``,
``make held-view-bad``, ``make link-pins-check``, ``make handoff`` and
``make handoff-bad``.

``bash .ci/run`` passed in clean clones at e3b7624 and at a315f53 with an
empty home folder (12 passed, 0 failed, each). The excerpts of S23 to S27 are in *Release 1.1
sign-off*.

The RTL was frozen at 46a88a2, and every run from S1 to S11 is built from
it. P6 and later runs also hold one RTL change (1dfccf3): the reset
synchronizers' scan bypass became one library cell, because synthesis had
mapped it into a gate whose redundant term kept an arc from ``rst_n``
around the synchronizer, which only the top's ECO removed (see *Planned
spine-edge pins and hold at its cause*).

Records of the runs that decided something:

* *Engine placement: AXI outputs timed from the reset pin* (E1 and E2).
* *Partition routing: the counter memories' pin edge* (P2 and P3).
* *Top routing: buffers over the partitions and the north-edge pins* (E3
  and E4).
* *Partition sign-off* (S1).
* *Top sign-off* (S2).
* *Partition views without wires* (E5): the flat timing miss of E4 and its
  cause.
* *Top scan chains grouped by clock net* (E6), with its sign-off (S4 and
  S5).
* *Top clock trunk and fixed link pins* (E7, P4, P5, E8), with the failed
  partition sign-offs S6 and S7 and the sign-off of P5 and E8 (S8 and S9).
* *Top hold repair on extracted wires* (E9), with its sign-offs (S10 and
  S11).
* *Planned spine-edge pins and hold at its cause* (P6, E10, E11), with the
  hold buffer census of P5 and E9.
* *Partition port budgets per pin group* (P7 to P12, E12 to E18), with
  the top held to the budgets from P11 and E16, the spine inputs' min
  budget at 35 ps from P12 and the Y link pins fixed from E18.
* *Release 1.0 sign-off* (S16 to S19), with excerpts of the sign-off's
  reports.
* *Release 1.1 sign-off* (S23 to S27), with excerpts of the sign-off's
  reports.
* *Hold buffers by clock skew* (census of P12 and E18): the derates on the
  unshared part of the top's tree, not its skew or the chain order.
* *Feedthrough registers between the edges* (P12x, E18x): the
  specification's outer-edge registers tried and not kept.
* *Hold buffer recovery* (P13 to P16, E19 to E22): hold repair only where
  the margin is missed, memories clocked ahead of their registers, the
  copies balanced to the spine by their mean arrival, min budgets set
  again, and the top tree's leaves, from 13,526 hold buffers to 3,863.
* *Release 1.2 sign-off* (S28 to S31), with excerpts of the sign-off's
  reports.
* *Link close tests*: the testbench's close tests, each failing on the RTL
  of release 1.2.
* *Link closes mended, idle power judged at SS* (E23, S32 to S35), with
  excerpts of the sign-off's reports.
