Release notes
=============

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
  *Holding the top to the budgets*). ``make held-view-bad`` refuses a slack
  file cut short.
* Max budgets of the lane done group 645 to 685 ps, and of the scan outputs
  in functional mode 675 to 695 ps (P11); min budget of the spine inputs 20
  to 35 ps (P12).
* The Y link pins are fixed by the floorplan where E17's pin placer put
  them (E18); the link pin page is E18's.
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
  top in S27 (30 passed, setup +33.3 ps, hold +10.7 ps at FF, power 138.7
  mW), each with its record check, and every own check passed: scan shift
  (8 of 8 and 48 of 48 chains), the four-state run, flat timing (setup
  +21.4 ps at SS, hold +6.5 ps at FF, both modes), ``make
  budget-windows-bad``, the SLVT share (6.60%), idle power (4.97%), the
  summed IR drop (VDD 1.674%, VSS 1.761%), ``make partition-views-bad``,
  ``make held-view-bad``, ``make link-pins-check``, ``make handoff`` (every
  view of both levels read back) and ``make handoff-bad`` (every bad case
  refused): 0 steps failed.
* ``bash .ci/run`` in clean clones of e3b7624 and a315f53 with an empty
  home folder: 12 passed, 0 failed, each.

Open at release 1.1: the README's *Known weaknesses*, among them 13,526 hold
buffers, min budget margins held by measurement rather than by the top's
flow, ``axi_clk`` balanced by a chain of buffers, and the DRC sampled by the
sign-off.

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

The README's *Known weaknesses* list what is open, with figures. In short:
three of the 84 budget margins are negative (``overrun`` in both modes,
``scan_out[7]`` in functional mode), flat hold at FF keeps only 5.8 ps, the
engine holds 14,416 hold buffers, ``axi_clk`` is balanced by a chain of
buffers, and the top's timing through the partition's views reads up to
11 ps better than flat timing.
