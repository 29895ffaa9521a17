Release 1.0 sign-off (S16 to S19)
=================================

All four runs were made by the installed ``signoff`` command (version
1.6d) in a clean clone of 57fe941, whose build folder ``make signoff`` had
filled with P10 and E15, on 2026-12-24. The excerpts below are the
command's own lines, with the build folder's path shortened and, in S18,
the mutation check's 4 survivor notes left out (they name the same
survivors as earlier runs; see the verification notes).

S16, the partition with ``--record``:

.. code-block:: text

   signoff 1.6d: partition (block, asap7); logs in build/signoff-runs/partition
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S17 renewed the top's recorded figures over the groups that give them,
power alone in a second run (see the run table).

S18, the top with ``--release``:

.. code-block:: text

   signoff 1.6d: engine (block, asap7); logs in build/signoff-runs/engine
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 58 s
           note: cells inside buffer_partition are not counted
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 78 s
           note: unread inputs that are listed: 15
   PASS  design       14 of 14 items passed, 102 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  bench        15 of 15 items passed, 145 s
   PASS  grid         7 of 7 items passed, 234 s
   PASS  crossings    3 of 3 items passed, 240 s
           note: declared related, and left to timing where the SDC times them together: clk, axi_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     4 of 4 items passed, 284 s
           note: 2 of 845 points left out, in config_regs: the table clock runs only while table_write or core_reset is high, so the missing else arm can run only when scan_mode opens the gate
   PASS  equiv        6 of 6 items passed, 401 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 43 more
   PASS  rtl          6 of 6 items passed, 600 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 43 more
   PASS  macros       11 of 11 items passed, 609 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
   PASS  parasitics   3 of 3 items passed, 611 s
   PASS  electrical   13 of 13 items passed, 612 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 628 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: buffer_partition
   PASS  corners      11 of 11 items passed, 637 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      22 of 22 items passed, 1352 s
   PASS  power        4 of 4 items passed, 1433 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each buffer_partition counts with the 25.27 mW of its own run
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 1534 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: buffer_partition
   PASS  routing      6 of 6 items passed, 1799 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1880 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 2168 s
   PASS  clocks       16 of 16 items passed, 2170 s
   PASS  constrained  19 of 19 items passed, 2170 s
           note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 2172 s
   PASS  mutants      2 of 2 items passed, 2742 s
   PASS  drc          3 of 3 items passed, 4095 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 188 of the die's 936 windows; --seed draws others
           note: 143482 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

S19, the partition with ``--release``:

.. code-block:: text

   signoff 1.6d: partition (block, asap7); logs in build/signoff-runs/partition-release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  lvs          7 of 7 items passed, 311 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    2 of 2 items passed, 500 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 504 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  routing      6 of 6 items passed, 882 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  parasitics   3 of 3 items passed, 1023 s
   PASS  electrical   13 of 13 items passed, 1023 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 1026 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1027 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        14 of 14 items passed, 1082 s
           note: tested through a level above, as engine_tb.dut.u_part_nw, engine_tb.dut.u_part_ne, engine_tb.dut.u_part_sw, engine_tb.dut.u_part_se
   PASS  coverage     3 of 3 items passed, 1090 s
   PASS  rtl          6 of 6 items passed, 1111 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  macros       11 of 11 items passed, 1194 s
   PASS  power        3 of 3 items passed, 1421 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1572 s
           note: static, with ideal supplies: VDD over its 96 pin shapes on M6; VSS over its 95 pin shapes on M6
   PASS  exceptions   3 of 3 items passed, 1941 s
   PASS  clocks       10 of 10 items passed, 1942 s
   PASS  constrained  19 of 19 items passed, 1942 s
   PASS  sdc          20 of 20 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 2243 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 36 of the die's 170 windows; --seed draws others
           note: 16272 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 2298 s
   PASS  mutants      2 of 2 items passed, 2461 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's DRC is judged on a sample: the deck ran on 188 of the die's 936
windows, which the command draws, and 143,482 markers in 15 rules that the
command does not judge (rules that stock blocks break too) were left out.
The partition's DRC likewise ran on 36 of its 170 windows, with 16,272
markers in 11 such rules left out. Windows that the draw did not take were
not checked by the deck.
