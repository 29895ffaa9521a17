Release notes
=============

Release 1.3
-----------

Release 1.3 of the torus packet engine is commit 0932ba9. It mends three
ways in which a link close lost packets, judges idle power at SS, and is
laid out again at the top. The figures of S32 and S33 are recorded in
``runs/signoff.csv``.

Layouts: ``buffer_partition`` run P16 (unchanged, since its netlist did not
change) and ``torus_engine`` run E23 (52,770 cells, 6 memories, four
partition copies), both to GDS, the top after its scripted ECO. No ECO or
metal change of an earlier layout was needed, so none is kept.

Changes since release 1.2 (see the run records *Link closes mended* and
*Link close tests*):

* No read of a packet or a sum starts in a cycle in which its link is
  closed. A grant that meets a closed link pops nothing, takes no credit and
  sends no command for that output, so its head stays in the buffer. A far
  end that dropped its ready at the third or fourth beat of a streaming
  output lost 4 packets, and now loses 3 at any phase.
* The ingress judges each beat by both readies as they stood at the pins in
  the beat's cycle, and a beat taken into its register is always framed.
  A whole packet was discarded when the far end's ready fell in the cycle
  after its last beat, or when the engine's own ready fell 1 to 3 cycles
  after it. Both are kept now, on all six links, VC0 to VC2.
* The testbench's neighbours judge the link at the pins, and the run
  ``link_close`` (both levels' sign-off) and the two-engine case
  ``pair_packet_reset`` check both bounds exactly. Each failed on the RTL of
  release 1.2.
* Idle power is judged at SS, 0.63 V, 100 C, where the target is set:
  7.20% of full load (4.70 against 65.31 mW). The TT figure, 5.18%, is kept
  beside it.
* The integration notes give how far ``axi_clk`` may arrive before or after
  ``clk`` at the ports, and the specification and interface state eleven
  rules at the ports and registers that a reader had to guess before.

=======================================  ================  ================
figure                                   1.2 (P16, E22)    1.3 (P16, E23)
=======================================  ================  ================
top setup, hold (sign-off)               +29.0, +7.6 ps    +30.1, +9.4 ps
flat setup at SS, hold at FF             +20.7, +4.8 ps    +20.1, +4.8 ps
hold buffers, engine (census)            3,863             4,252
cells, engine                            195,788           195,858
SLVT share, partition and top            3.80%, 9.14%      3.80%, 8.66%
idle against full load                   4.93% (TT)        7.20% (SS), 5.18% (TT)
power at the sign-off's workload         137.7 mW          138.1 mW
=======================================  ================  ================

Verification of the release, on 2026-12-25:

* A clean clone rebuilt P16 and E23 by make to the same DEFs, netlists,
  SPEF, held view and clock insertion tables as the working build (equal
  checksums), and P16's DEF equals release 1.2's.
* S32: the partition's whole sign-off with ``--record``: SIGNOFF PASS (28
  passed, setup +43.7 ps, hold +2.4 ps at FF, 25.0 mW).
* S33: the top's figures renewed with ``--record`` over the groups that give
  them, with the partition's run of S32 (setup +30.1 ps, hold +9.4 ps at FF,
  power 138.1 mW).
* ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a clean clone of
  0932ba9, in one piece: both sign-off runs gave SIGNOFF PASS, the
  partition in S34 (29 passed, setup +43.7 ps, hold +2.4 ps at FF) and the
  top in S35 (30 passed, the levels, goals and record checks among them,
  setup +30.1 ps, hold +9.4 ps at FF, power 138.1 mW), each compared with
  the record of S32 and S33, and every own check passed: scan shift (8 of 8
  and 48 of 48 chains), the four-state run, flat timing (setup +20.1 ps at
  SS, hold +4.8 ps at FF, both modes), ``make budget-windows-bad``, the SLVT
  share (5.11%), idle power at SS (7.20%), the summed IR drop (VDD 1.777%,
  VSS 1.783%), ``make partition-views-bad``, ``make held-view-bad``, ``make
  link-pins-check``, ``make handoff`` (every view of both levels read back)
  and ``make handoff-bad`` (every bad case refused): 0 steps failed.
* The DRC deck ran on 188 of the top's 936 windows and 36 of the
  partition's 170 (S34 and S35).
* ``bash .ci/run`` in a clean clone of f83a9db with an empty home folder:
  12 passed, 0 failed.

Open at release 1.3
-------------------

The README's *Known weaknesses* list these in short.

* ``axi_clk`` has no trunk of its own. Its 132 registers sit at the south
  end, and a chain of buffers at its root balances it to ``clk`` (within
  6.1 ps of the core's mean at FF on E23). The hand-off's timing models
  leave out the paths between the two clocks, so the integration notes
  give the tolerance of ``axi_clk``'s arrival that flat timing allows.
* The engine holds 4,252 hold buffers (P16 and E23). The spine-edge inputs
  take 2,020 of them under the 20 ps min budget, the link inputs 792 in the
  partitions and 379 at the top, and the top's own register paths 575,
  which pay for the 5% derate on the tree that their ends do not share. The
  top's tree builder gave E23 one level more than E22 (15 against 14), so
  the clock arrives about 32 ps later at SS, and those paths took 314 more
  buffers. The cause of the extra level was not looked into.
* The partition's hold slack is thin: +1.0 ps at FF in its own flow and
  +2.4 ps at sign-off (S32), since its repair stops at its 5 ps margin.
  Flat timing reads +4.8 ps.
* One queue memory (``g_output[2]``) is clocked 13.8 ps after its
  registers at FF (24.3 ps at SS), because no move up its tree kept them
  within 2 ps, and its worst input hold is +15.7 ps.
* The top's flow is held to the partition's max budgets only, so the min
  margins (least +4.9 ps on E23 and P16) hold by measurement and not by
  construction.
* The flat check of a link input's min delay counts from the mean clock
  arrival over both levels, and the top alone counts from its own
  registers' mean, so the two read some link inputs apart. The top keeps a
  10 ps hold margin for it.
* The close tests send no multicast, so a slot read that a closing output
  shares with an open one is checked only in the scheduler's unit
  testbench, which closes links at random under multicast heads. They run
  at one node position and seed, so no packet takes VC1 at a wrap link
  while a link closes.
* Three survivors of the sign-off's mutation check are caught only by unit
  testbenches, which that check does not run, and seven more are argued to
  change no output in *Verification*, section *Surviving mutants*.
* The top-level testbench cannot steer writes to one partition, so
  back-to-back writes into one partition are tested in the partition's unit
  testbench and only indirectly, at full load, at the top.
* The equivalence checks of the placed netlists run with glitches on
  clock-gate enables left unchecked, and at the top with the RTL's unknown
  values taken as free.
* The Y link pins are fixed where the pin placer put them in E17, not at a
  place that the PCS owners asked for. The page *Link pin order* gives
  E23's positions, the same as E18's.
* A forwarded sum waits for a credit on VC2 and on the VC that a unicast sum
  would take, because its notice does not say which kind it is.
* Two branches of the top's RTL (counter saturation, and a link closing
  while an ingress holds three packets) are taken and checked only in unit
  testbenches.
* The views of the placed partition, which CI's early check of the top
  reads, carry a clock insertion table taken before any clock tree, which a
  top built on those views would misread. Only the routed partition's views
  feed the top's flow.
* The DRC is judged on a sample of windows that the sign-off draws. Windows
  that the draw did not take were not checked.

Release 1.2
-----------

Release 1.2 of the torus packet engine is commit 4885cb9. It holds the
same RTL and testbench as release 1.1, and recovers hold buffers at their
causes in the layout flow of both levels. The figures of S28 and S29 are
recorded in ``runs/signoff.csv``.

Layouts: ``buffer_partition`` run P16 (35,772 cells, 8 memories, die
93.744 x 169.02 um) and ``torus_engine`` run E22 (52,700 cells, 6 memories,
four partition copies, die 255.528 x 352.08 um), both to GDS, the top after
its scripted ECO.

Changes since release 1.1 (see the run record *Hold buffer recovery*):

* Every hold repair of both levels pads only the ends that miss its
  margin. The top's ECO on E18 had added 1,623 buffers for 38 ends below
  the margin; on E22 it adds 64.
* Each memory is clocked by a buffer of its own, moved up its tree until it
  leads its registers by about 25 ps at FF. Memory inputs took 5,089 hold
  buffers in the engine (P12 and E18) and take 77 (P16 and E22), while the
  read paths of the lanes' memories gained 37 ps of setup.
* The top's clock stage balances each partition copy's clock pin against
  the mean arrival at the copy's registers, which the partition's views'
  sessions now write by the slew at the pin, in place of the latest
  register that the timing view gives. The spine's registers saw the clock
  26 to 30 ps after the copies' at SS (E18) and see it 8 to 9 ps after at
  SS and within 1.3 ps at FF (E22).
* Min budgets set again from flat timing with the balanced clocks: the
  spine inputs 35 to 20 ps (the control pins stay at 35), and the outputs
  into the spine held 0 to 25 ps in place of 20 to 50 ps. The partition's
  register-to-output hold buffers fell from 710 a copy to none.
* The top's tree lets a leaf span 60 um, as E18's tree did with fewer free
  rows, which keeps the tree at about 900 buffers.
* The link feedthrough's registers are measured on every placed partition
  (``scripts/feedthrough_places.py``, within 65 um of both edges), and the
  specification places them between the edges, where the placer puts them,
  since registers held to the outer edge (P12x) missed the budget of
  ``ft_tx_ready`` by 20.8 ps.
* The hold census counts the top's register paths and the scan links by
  clock skew, and ``make memory-paths`` reports the memories' clock leads
  and the slack of their paths.

=======================================  ================  ================
figure                                   1.1 (P12, E18)    1.2 (P16, E22)
=======================================  ================  ================
hold buffers, engine (census)            13,526            3,863
cells, engine                            204,699           195,788
SLVT share, partition and top            4.72%, 11.76%     3.80%, 9.14%
power at full load, engine (TT)          80.85 mW          79.34 mW
idle power, engine (TT)                  4.02 mW           3.91 mW
flat setup at SS, hold at FF             +21.4, +6.5 ps    +20.7, +4.8 ps
=======================================  ================  ================

Verification of the release, on 2026-12-25:

* A clean clone rebuilt P16 and E22 by make to the same DEFs, netlists,
  SPEF and held view as the working build (equal checksums).
* S28: the partition's whole sign-off with ``--record``: SIGNOFF PASS (28
  passed, setup +43.7 ps, hold +2.4 ps at FF, 25.0 mW).
* S29: the top's figures renewed with ``--record`` over the groups that give
  them (setup +29.0 ps, hold +7.6 ps at FF), and its power again alone with
  the partition's own run (137.7 mW).
* ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a clean clone of
  4885cb9, in one piece: both sign-off runs gave SIGNOFF PASS, the
  partition in S30 (29 passed, setup +43.7 ps, hold +2.4 ps at FF) and the
  top in S31 (30 passed, the levels, goals and record checks among them,
  setup +29.0 ps, hold +7.6 ps at FF, power 137.7 mW), each compared with
  the record of S28 and S29, and every own check passed: scan shift (8 of 8
  and 48 of 48 chains), the four-state run, flat timing (setup +20.7 ps at
  SS, hold +4.8 ps at FF, both modes), ``make budget-windows-bad``, the SLVT
  share (5.24%), idle power (4.93%), the summed IR drop (VDD 1.802%, VSS
  1.784%), ``make partition-views-bad``, ``make held-view-bad``, ``make
  link-pins-check``, ``make handoff`` (every view of both levels read back)
  and ``make handoff-bad`` (every bad case refused): 0 steps failed.
* ``bash .ci/run`` in a clean clone of 0ab598b with an empty home folder:
  12 passed, 0 failed.

Open at release 1.2
-------------------

The README's *Known weaknesses* list these in short.

* ``axi_clk`` has no trunk of its own. Its 132 registers sit at the south
  end, and a chain of 15 buffers at its root balances it to ``clk`` (within
  3.2 ps of the core's mean at FF on E22).
* The engine still holds 3,863 hold buffers (P16 and E22). The spine-edge
  inputs take 2,020 of them under the 20 ps min budget, the link inputs 792
  in the partitions and 411 at the top under the interface's min delay of
  0, and the top's own register paths 261, which pay for the 5% derate on
  the tree that their ends do not share (see the run record *Hold buffers
  by clock skew*).
* The partition's hold slack is thin: +1.0 ps at FF in its own flow and
  +2.4 ps at sign-off (S28), since its repair stops at its 5 ps margin and
  routing takes about 4 ps of it. Flat timing reads +4.8 ps.
* The spine's registers see the clock 8 to 9 ps after the copies' at SS on
  E22 (within 1.3 ps at FF), since one stage of delay before a copy's pin
  moves the two corners by different amounts.
* One queue memory (``g_output[3]``) is clocked 11 ps after its registers,
  because every move up its tree made them more than 2 ps later, and its
  inputs take 69 hold buffers.
* The top's flow is held to the partition's max budgets only, so the min
  margins (least +4.1 ps on E22 and P16) hold by measurement and not by
  construction.
* The flat check of a link input's min delay counts from the mean clock
  arrival over both levels, and the top alone counts from its own
  registers' mean, so the two read some link inputs apart. The top keeps a
  10 ps hold margin for it.
* Three survivors of the sign-off's mutation check are caught only by unit
  testbenches, which that check does not run, and seven more are argued to
  change no output in *Verification*, section *Surviving mutants*, as at
  release 1.1.
* The top-level testbench cannot steer writes to one partition, so
  back-to-back writes into one partition are tested in the partition's unit
  testbench and only indirectly, at full load, at the top.
* The equivalence checks of the placed netlists run with glitches on
  clock-gate enables left unchecked, and at the top with the RTL's unknown
  values taken as free.
* The Y link pins are fixed where the pin placer put them in E17, not at a
  place that the PCS owners asked for. The page *Link pin order* gives
  E22's positions, the same as E18's.
* A forwarded sum waits for a credit on VC2 and on the VC that a unicast sum
  would take, because its notice does not say which kind it is.
* Two branches of the top's RTL (counter saturation, and a link closing
  while an ingress holds three packets) are taken and checked only in unit
  testbenches.
* The views of the placed partition, which CI's early check of the top
  reads, carry a clock insertion table taken before any clock tree (about
  5.1 ns on the unbuffered clock net), which a top built on those views
  would misread. Only the routed partition's views feed the top's flow.
* The DRC is judged on a sample of windows that the sign-off draws, 188 of
  the top's 936 and 36 of the partition's 170 (S30 and S31). Windows that
  the draw did not take were not checked.

Release 1.1
-----------

Release 1.1 of the torus packet engine is commit b0024fc. It holds the same
RTL as release 1.0, the layout flow of both levels, their constraints and
the sign-off configuration, with the figures of S23 and S24 recorded in
``runs/signoff.csv``.

Layouts: ``buffer_partition`` run P12 (37,503 cells, 8 memories, die
93.744 x 169.02 um) and ``torus_engine`` run E18 (54,687 cells, 6 memories,
four partition copies, die 255.528 x 352.08 um), both to GDS, the top after
its scripted ECO.

Changes since release 1.0:

* The top's flow and synthesis read the partition's slow view held to the
  port budgets: each port's late arcs lifted by the partition's own setup
  slack behind it (``scripts/held_view.py``; *Partition port budgets*,
  *Holding the top to the budgets*). All 84 budget margins now hold in all
  four copies, where three were negative at release 1.0. ``make
  held-view-bad`` refuses a slack file cut short.
* Max budgets of the lane done group 645 to 685 ps, and of the scan outputs
  in functional mode 675 to 695 ps (P11), the middle of their room. The min
  budget of the spine inputs rose from 20 to 35 ps (P12), which saves about
  400 hold buffers a partition.
* The Y link pins are fixed by the floorplan where E17's pin placer put
  them (E18), so the link pin order no longer moves from layout to layout.
  The link pin page is E18's.
* The hand-off notes and manifest say that the timing models carry no
  derate, which a model written with every derate at 1.0 showed, in place
  of the earlier advice not to derate the instances.

Verification of the release, on 2026-12-25:

* A clean clone rebuilt P12 and E18 by make to the same DEFs, netlists and
  SPEF as the working build (equal checksums).
* S23: the partition's whole sign-off with ``--record``: SIGNOFF PASS (28
  passed, setup +15.8 ps, hold +5.5 ps at FF).
* S24: the top's figures renewed with ``--record`` over the groups that give
  them (setup +33.3 ps, hold +10.7 ps at FF, power 138.7 mW).
* S25: the partition's whole sign-off with ``--release``: SIGNOFF PASS (29
  passed).
* ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a clean clone of
  b0024fc, in one piece: both sign-off runs gave SIGNOFF PASS, the
  partition in S26 (29 passed, setup +15.8 ps, hold +5.5 ps at FF) and the
  top in S27 (30 passed, the levels, goals and record checks among them,
  setup +33.3 ps, hold +10.7 ps at FF, power 138.7 mW), each compared with
  the record of S23 and S24, and every own check passed: scan shift
  (8 of 8 and 48 of 48 chains), the four-state run, flat timing (setup
  +21.4 ps at SS, hold +6.5 ps at FF, both modes), ``make
  budget-windows-bad``, the SLVT share (6.60%), idle power (4.97%), the
  summed IR drop (VDD 1.674%, VSS 1.761%), ``make partition-views-bad``,
  ``make held-view-bad``, ``make link-pins-check``, ``make handoff`` (every
  view of both levels read back) and ``make handoff-bad`` (every bad case
  refused): 0 steps failed.
* ``bash .ci/run`` in clean clones of e3b7624 and a315f53 with an empty
  home folder: 12 passed, 0 failed, each.

This release closed the budgets holding in all four copies, the timing
models' derate stated correctly in the hand-off, the Y link pins fixed, and
one unbroken ``make signoff`` at the release commit.

Open at release 1.1
-------------------

The README's *Known weaknesses* list these in short.

* ``axi_clk`` has no trunk of its own. It is delayed at its root by a chain
  of 15 buffers until its registers' mean arrival meets that of ``clk``. The
  integration notes give its cost under *Clocks and resets*.
* The engine holds 13,526 hold buffers (3,634 at the top and 2,473 in each
  partition copy, census of P12 and E18), down from 14,416 on P10 and E15
  and 16,323 on P5 and E9. Memory inputs are the largest cause (5,089). The
  partition holds its outputs into the spine 30 to 50 ps past its clock (710
  buffers a copy on register-to-output paths), and the top's ECO still pads
  endpoints that already met its margin (1,408 of the 1,437 endpoints of its
  1,623 buffers kept 10 ps or more without them). A min budget of 35 ps on
  the spine inputs took 403 buffers a copy out. The other min budgets were
  not revisited.
* The top's flow is held to the partition's max budgets only. Its hold
  repair reads the partition's real fast view, so the min margins are not
  held by construction. On E16 the outputs into the spine kept only +4.4 to
  +10.2 ps, and on E18 they keep +18.5 ps or more. The held view is
  pessimistic by the top's 5% late derate on the lifted part of each arc.
  The top's SLVT share rose from 8.4% (E15) to 11.8% of its cells (E18).
* Flat hold at FF is +6.5 ps (E18 and P12), on scan links inside the
  partitions. The flat check of a link input's min delay counts from the
  mean clock arrival over both levels, and the top alone counts from its own
  registers' mean, so the two read some link inputs about 15 ps apart (E16
  gave +1.2 ps flat against +16.7 ps at the top on ``ym_rx_data[23]``). The
  top keeps a 10 ps hold margin for it. The timing models carry no derate (a
  model written with every derate at 1.0 has the same arcs), and the top
  derates the partition's arcs once, as flat timing derates each cell.
* Three survivors of the sign-off's mutation check are caught only by unit
  testbenches, which that check does not run. They are a slot lost at reset,
  found by the partition's fill of all 256 slots, a free-list change that
  only moves a publish by a cycle, and a stray write of a descriptor queue,
  found by filling VC1 to all 384 entries. The credit reservation keeps the
  top at least 8 slots and one queue entry short of what the first and last
  need. Seven other survivors are argued to change no output in
  *Verification*, section *Surviving mutants*, which the sign-off's own
  proof did not settle.
* The top-level testbench cannot steer writes to one partition, so
  back-to-back writes into one partition are tested in the partition's unit
  testbench and only indirectly, at full load, at the top.
* The equivalence checks of the placed netlists run with glitches on
  clock-gate enables left unchecked, and at the top with the RTL's unknown
  values taken as free.
* In P5, 64 of the link feedthrough's ``ft_rx_data`` registers were placed
  10 to 40 um from the spine edge rather than at the outer edge that the
  specification's partition boundary describes. P6 and later layouts were
  not checked for it.
* The Y link pins are fixed where the pin placer put them in E17, not at a
  place that the PCS owners asked for. The page *Link pin order* gives
  E18's positions. The X and Z pins face the partition pins that they join.
* A forwarded sum waits for a credit on VC2 and on the VC that a unicast sum
  would take, because its notice does not say which kind it is.
* Two branches of the top's RTL are not covered by the top-level
  testbench. They are counter saturation, and a link closing while an
  ingress holds three packets. Both are taken and checked in unit
  testbenches, the counters loaded near all ones by the simulator's force.
* The DRC is judged on a sample of windows that the sign-off draws, 188 of
  the top's 936 and 36 of the partition's 170 (S26 and S27). Markers in the
  rules that stock blocks break too are not judged, and windows that the
  draw did not take were not checked. The sign-off's lines are in *Release
  1.1 sign-off*.

Release 1.0
-----------

Release 1.0 of the torus packet engine is commit 57fe941. It holds the RTL
frozen at 46a88a2 with one change (1dfccf3, the reset synchronizers' scan
bypass as one library cell), the layout flow of both levels, their
constraints, and the sign-off configuration. Its figures were recorded in
``runs/signoff.csv`` at a8964b1, which changes nothing else.

Layouts: ``buffer_partition`` run P10 (37,558 cells, 8 memories, die
93.744 x 169.02 um) and ``torus_engine`` run E15 (54,665 cells, 6 memories,
four partition copies, die 255.528 x 352.08 um), both to GDS, the top after
its scripted ECO.

Verification of the release, all in a clean clone of 57fe941 with an empty
build folder, on 2026-12-24:

* ``make signoff`` rebuilt both levels to the same DEFs and netlists as the
  working build (equal checksums), and its own checks ran: scan shift, the
  four-state run, flat timing (PASS: setup +28.4 ps at SS, hold +5.8 ps at
  FF, both modes), the budget room's bad case, the SLVT share (4.22%), idle
  power (4.93%), the partition views' bad case, ``make handoff`` (every view
  of both levels read back) and ``make handoff-bad`` (every bad case refused).
  Its two sign-off runs stopped at once, because ``--release`` and
  ``--record`` were given together, which the sign-off refuses; the link pin
  check failed on the committed page, which was still E9's and was then
  written again from E15; and the summed IR drop had no sign-off reports to
  add. Those were then run on their own, as below.
* S16: the partition's whole sign-off with ``--record``: SIGNOFF PASS
  (setup +32.1 ps, hold +5.0 ps, die area 15,845 um2).
* S17: the top's figures renewed with ``--record`` over the groups that give
  them (setup +39.8 ps, hold +12.7 ps, power 139.0 mW).
* S18: the top's whole sign-off with ``--release``: SIGNOFF PASS (30
  passed, the levels, goals and record checks among them).
* S19: the partition's whole sign-off with ``--release``: SIGNOFF PASS (29
  passed, the record check among them).
* ``make ir-sum`` on the reports of S16 and S18: PASS, VDD 1.670% and VSS
  1.739% (at most 3% each).
* ``bash .ci/run`` in a clean clone of 7e254d0 with an empty home folder:
  11 passed, 0 failed.

The top's DRC is judged on a sample of windows that the sign-off draws (188
of 936, and 36 of 170 at the partition); see *Release 1.0 sign-off* in
``runs/``.

What is handed over
-------------------

``make handoff`` collects, for each level, the routed database, GDS,
netlist, SPEF, the SDC of each mode, the abstract LEF and Liberty models at
SS, TT and FF, with a manifest (see the integration notes, *Hand-off
views*). The budgets of the partition's ports are in *Partition port
budgets*, the bus plan in *Bus plan*, and the link pin order for the PCS in
*Link pin order*, written from E15.

Changes since the last whole sign-off (P5 and E9)
-------------------------------------------------

* The partition's spine-edge pins follow a plan from one table, and the
  spine inputs have a 20 ps min budget (P6).
* The partition's port budgets are set per pin group, between what the top
  uses and what the partition's own paths leave (P7 to P10).
* The reset synchronizers' bypass is one kept cell, so the top's ECO no
  longer patches it.
* The Y+ link pins lie at x = 107.536 to 125.584 um on the north edge, 12.9
  um west of E9's; every other link group is where it was.
* Unit testbenches catch the three survivors of the sign-off's mutation
  check, with ``make units-bad``.

Open at release 1.0
-------------------

At release 1.0 three of the 84 budget margins were negative (``overrun``
in both modes, ``scan_out[7]`` in functional mode), flat hold at FF kept
only 5.8 ps, the engine held 14,416 hold buffers, ``axi_clk`` was balanced
by a chain of buffers, and the top's timing through the partition's views
read up to 11 ps better than flat timing. The README of that release listed
these among its known weaknesses, with figures.
