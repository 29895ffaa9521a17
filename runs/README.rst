Runs
====

Each row is one run of the layout flow. Figures are at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, as global placement and repair leave them.
Hold, overflow and DRC need the clock tree and routing, which no run has
reached yet.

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

Records of the runs that decided something:

* *Engine placement: AXI outputs timed from the reset pin* (E1 and E2).
