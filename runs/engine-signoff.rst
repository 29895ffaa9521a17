Top sign-off (S2)
=================

The top was signed off in four whole runs of the command, each stopped once
it had shown a fault, which was then mended and the run started again. The
last one, S2, is the run of record.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - failing checks
     - cause and fix
   * - 1
     - E4 as routed (6_final)
     - structure, electrical, crossings
     - 15 AXI inputs that the register map never reads (listed under
       ``[[allow]]``); 11 test pins of clock gates at 390 ps of slew against
       320, on the scan_mode net, which the flow's timer gives no slew under
       case analysis; two scan outputs without a port buffer; the core
       reset's scan bypass mapped with a redundant term (below)
   * - 2
     - E4 after the first ECO
     - crossings
     - the ECO buffered the ports and repaired the slew with the scan
       controls free; electrical passed
   * - 3
     - E4 after the second ECO
     - crossings (one item)
     - the shift-mode entry for the reset pins matched nothing, since the
       command searches no crossings in a mode that only shifts; removed
   * - S2
     - E4 after the second ECO
     - none: SIGNOFF PASS, 29 checks passed
     - setup +30.2 ps at SS, hold +12.5 ps at FF, IR drop 1.42%,
       power 137.4 mW on the workload, mutants 28 of 30 and 18 of 20

The reset fault: synthesis mapped the core reset synchronizer's scan bypass
(``scan_mode ? ~rst_n : ~stages[1]``) as an OA222 that keeps the consensus
term ``(~rst_n | ~stages[1])``. With ``scan_mode`` held low the term is
logically redundant, but its arc from ``rst_n`` stays, so the crossing check
saw the raw reset reach 53 registers of the AXI side and the core's release
registers:

::

   fail reset/rst_n: rst_n to u_axi.ar_held: stage 1 of 2 (u_axi.ar_held) must
   feed one flip-flop of its own clock and nothing else

The ECO replaces that gate by the OA22 of the same function. Keeping the net
in synthesis did not help, because the mux itself is mapped that way. The
AXI reset's bypass was mapped as an AOI22 and passed from the start.
