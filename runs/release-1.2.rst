Release 1.2 sign-off (S28 to S31)
=================================

All four runs were made by the installed ``signoff`` command (version
1.6d) on 2026-12-25: S28 and S29 in the working build, whose layouts P15
and E22 a clean clone rebuilt to the same DEFs, netlists and SPEF, and S30
and S31 inside ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a
clean clone at 4885cb9. The excerpts below are the command's own lines,
with the build folder's path shortened and the notes under each check left
out apart from those of drc.

S28, the partition with ``--record``:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S29 renewed the top's recorded figures over the groups that give them
(size, placement, routing, power, corners, parasitics, slack, sdc,
constrained and exceptions), and then its power with the partition's own
run in place:

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL engine (not signed off): 10 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, clocks, electrical, rebuilt, levels, goals, faults
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=137.72

S30, the partition with ``--release``, in ``make signoff``:

.. code-block:: text

   signoff 1.6d: partition (block, asap7); logs in build/signoff-runs/partition
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    2 of 2 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  bench        14 of 14 items passed, 172 s
   PASS  macros       11 of 11 items passed, 173 s
   PASS  rtl          6 of 6 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  corners      11 of 11 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  routing      6 of 6 items passed, 413 s
   PASS  gatesim      22 of 22 items passed, 710 s
   PASS  drc          3 of 3 items passed, 750 s
   PASS  exceptions   3 of 3 items passed, 761 s
   PASS  clocks       10 of 10 items passed, 762 s
   PASS  constrained  19 of 19 items passed, 762 s
   PASS  sdc          20 of 20 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 782 s
   PASS  power        3 of 3 items passed, 783 s
   PASS  ir           2 of 2 items passed, 878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The deck's sample in S30::

   note: the deck ran on 36 of the die's 170 windows; --seed draws others

S31, the top with ``--release``, in the same run:

.. code-block:: text

   signoff 1.6d: engine (block, asap7); logs in build/signoff-runs/engine
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 71 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  bench        15 of 15 items passed, 129 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  crossings    3 of 3 items passed, 196 s
   PASS  grid         7 of 7 items passed, 199 s
   PASS  coverage     4 of 4 items passed, 250 s
   PASS  macros       11 of 11 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 447 s
   PASS  electrical   13 of 13 items passed, 447 s
   PASS  slack        36 of 36 items passed, 455 s
   PASS  rtl          6 of 6 items passed, 455 s
   PASS  corners      11 of 11 items passed, 456 s
   PASS  gatesim      22 of 22 items passed, 899 s
   PASS  power        4 of 4 items passed, 1141 s
   PASS  lvs          7 of 7 items passed, 1170 s
   PASS  routing      6 of 6 items passed, 1348 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  exceptions   3 of 3 items passed, 1626 s
   PASS  clocks       16 of 16 items passed, 1627 s
   PASS  constrained  19 of 19 items passed, 1628 s
   PASS  sdc          21 of 21 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 2545 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The deck's sample in S31::

   note: the deck ran on 188 of the die's 936 windows; --seed draws others

The own checks of the same run ended with::

   scan shift: PASS, 48 of 48 chains
   four-state: PASS, no control output unknown in 881 cycles from cycle 8, all known from cycle 3
   PASS slvt_share 5.24 % (at most 32 %)
   PASS idle_power 4.93 % of full load in the window idle (at most 15 %)
   PASS ir_sum VDD 1.802 %, VSS 1.784 % (at most 3 % each)
   own checks: 0 of 3 failed
   link pins: PASS doc/link_pins.rst matches the DEF
   handoff check: PASS torus_engine
   handoff-bad: every case was refused for its own reasons, as it must be
   signoff: 0 steps failed

The DRC was judged only on the windows that the deck drew, as at release
1.1.
