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

The RTL is frozen at 46a88a2. Every run from S1 on is built from it. Later
runs changed only the flow, the testbench and the documents.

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
