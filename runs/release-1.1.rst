Release 1.1 sign-off (S23 to S27)
=================================

All five runs were made by the installed ``signoff`` command (version
1.6d) in one clean clone, whose build folder make had filled with P12 and
E18, on 2026-12-25: S23 at 9400a53, S24 and S25 at e0b7ae7, and S26 and S27
inside ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` at b0024fc.
The excerpts below are the command's own lines, with the build folder's path
shortened and the notes under each check left out apart from those of drc
and ir (the mutation check's survivor notes name the same survivors as
earlier runs; see the verification notes).

S23, the partition with ``--record``:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S24 renewed the top's recorded figures over the groups that give them
(size, placement, routing, power, corners, parasitics, slack, sdc,
constrained and exceptions):

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL engine (not signed off): 10 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, clocks, electrical, rebuilt, levels, goals, faults

S25, the partition with ``--release``, before ``make signoff``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S26, the partition with ``--release``, in ``make signoff``:

.. code-block:: text

   signoff 1.6d: partition (block, asap7); logs in build/signoff-runs/partition
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  crossings    2 of 2 items passed, 164 s
   PASS  bench        14 of 14 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  macros       11 of 11 items passed, 256 s
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  electrical   13 of 13 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  rtl          6 of 6 items passed, 266 s
   PASS  slack        36 of 36 items passed, 272 s
   PASS  corners      11 of 11 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  routing      6 of 6 items passed, 579 s
   PASS  gatesim      22 of 22 items passed, 811 s
   PASS  drc          3 of 3 items passed, 872 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 36 of the die's 170 windows; --seed draws others
           note: 16625 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 893 s
   PASS  exceptions   3 of 3 items passed, 896 s
   PASS  clocks       10 of 10 items passed, 896 s
   PASS  constrained  19 of 19 items passed, 897 s
   PASS  sdc          20 of 20 items passed, 899 s
   PASS  power        3 of 3 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1113 s
           note: static, with ideal supplies: VDD over its 96 pin shapes on M6; VSS over its 95 pin shapes on M6
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S27, the top with ``--release``, in the same run of ``make signoff``:

.. code-block:: text

   signoff 1.6d: engine (block, asap7); logs in build/signoff-runs/engine
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 74 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  bench        15 of 15 items passed, 138 s
   PASS  crossings    3 of 3 items passed, 233 s
   PASS  grid         7 of 7 items passed, 237 s
   PASS  coverage     4 of 4 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  macros       11 of 11 items passed, 492 s
   PASS  rtl          6 of 6 items passed, 504 s
   PASS  parasitics   3 of 3 items passed, 554 s
   PASS  electrical   13 of 13 items passed, 555 s
   PASS  slack        36 of 36 items passed, 564 s
   PASS  corners      11 of 11 items passed, 568 s
   PASS  gatesim      22 of 22 items passed, 1078 s
   PASS  power        4 of 4 items passed, 1266 s
   PASS  lvs          7 of 7 items passed, 1385 s
   PASS  routing      6 of 6 items passed, 1428 s
   PASS  ir           2 of 2 items passed, 1748 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 1965 s
   PASS  clocks       16 of 16 items passed, 1967 s
   PASS  constrained  19 of 19 items passed, 1967 s
   PASS  sdc          21 of 21 items passed, 1969 s
   PASS  mutants      2 of 2 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 3060 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 188 of the die's 936 windows; --seed draws others
           note: 138408 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The same ``make signoff`` ended with these lines of its own checks (flat
timing's verdict line is marked as such here):

.. code-block:: text

   scan shift: PASS, 8 of 8 chains
   scan shift: PASS, 48 of 48 chains
   four-state: PASS, no control output unknown in 881 cycles from cycle 8, all known from cycle 3
   flat timing Verdict: PASS
   PASS slvt_share 6.60 % (at most 32 %)
   PASS idle_power 4.97 % of full load in the window idle (at most 15 %)
   PASS ir_sum VDD 1.674 %, VSS 1.761 % (at most 3 % each)
   own checks: 0 of 3 failed
   partition-views-bad: refused, as it must be
   held-view-bad: refused, as it must be
   link pins: the swapped order was refused, as it must be
   handoff check: PASS buffer_partition
   handoff check: PASS torus_engine
   handoff-bad: every case was refused for its own reasons, as it must be
   signoff: 0 steps failed
