Partition port budgets
======================

``buffer_partition`` is hardened once and placed four times beside the
spine, as mirrored pairs (NE, NW, SE and SW). It is signed off alone, with
every port held to a delay budget in its own SDC, and the top is built
against the partition's timing views. One set of budgets serves all four
copies, so it holds only if the top delivers every input and takes every
output within it in all four placements, in both modes.


Budgets
-------

The partition's SDC of each mode sets the budgets in one table, a row for
each pin group of the buses that the page *Bus plan* lists under *Buses*.
Each row gives a max and a min delay. For an input the max is the latest
arrival that the partition allows for and the min the earliest. For an
output the max is the part of the cycle that the top needs after the pin,
and the min, mostly negative, how long after the clock the top needs the
old value held. The scan pins take their functional row in functional mode;
in shift mode they get 4,300 ps in and 4,350 ps out, the tester's 4,000 ps
and the top's share between its scan ports and the partition's, and every
other pin keeps its functional row. The signoff configuration of the
partition holds the SDC to the same figures, group by group.

The spine edge and the outer edge share one cycle of ``clk`` between the top
and the partition, so each max budget lies between two limits: what the top
uses outside in the worst of the four copies, and what the partition's own
paths behind the pins leave of the cycle. The min budgets lie between the
top's earliest delivery or hold need and the partition's own hold slack. The
budgets were first a fixed split (inputs by 40% of the period, outputs with
60% left to the top, links at the link budget of 375 ps plus 30 ps), and
flat timing of E11 and P6 showed the top using more than that on 38 of the
84 margins. They were then set per group from those limits: a
session of the timer on the routed partition
(``flow/lib/port_slack.tcl``) gives its own worst slack behind every port,
``scripts/budget_windows.py`` sets it against flat timing, and each budget
was put near the middle of the room between the two, at least 10 ps from
either where the room allowed. The table under *Room on both sides* shows
that room for the layouts that the page names.

The min budget of the spine inputs is 20 ps, since a register in the spine
launches every one of them and its clock-to-output and the run along the
spine put the earliest well after the mean arrival at FF in every copy. The
spine's registers see the clock later than the copies' own registers, so
the partition holds its outputs into the spine past the clock (min budgets
of -30 to -50 ps), which its own hold repair provides.

Every delay counts from the mean clock arrival at the partition's
registers, memories and clock gates left out. The SDC takes it from the
sign-off's helper, which names the register nearest that mean at every
corner as the delays' reference pin. In flat timing the same mean is taken
over each copy's own registers, with the top's clock tree in front of them,
so that each copy's figures count from its own clock.

Note that the timer counts a max input delay from the late arrival at the
reference register and a min one from the early arrival, and gives an output
delay the credit for the clock path that the reference shares with the
launching register. The partition's own check is therefore looser than a
check against the mean, by up to half the spread between the reference's
early and late arrival. The margins below take no such credit.


What the top uses
-----------------

Flat timing (see *Bus plan*, *Flat timing*) writes ``MODE_CORNER.ports.tsv``
beside its other figures. For every pin of every copy it gives the figure
that the top uses, counted from that copy's mean clock arrival:

* an input gives the latest arrival at the pin, at SS, and the earliest, at
  FF, over both edges;
* an output gives the time at which the top requires the data at the pin,
  taken from the pin's setup slack at SS and its hold slack at FF.

The timer gives each partition pin the arrival at its own node on the
joined wires of both levels. Flat timing stops if that arrival does not lie
between those of the pin's driver and its loads.

``scripts/budgets.py`` reads the budgets from the text of both SDC files,
with tclsh and stand-ins for the timer's commands, and compares each pin
with its own budget. An output's required time is turned into the delay
outside that an output delay would give. For max that is the period, less
the setup uncertainty and the required time, and for min it is the hold
uncertainty less the required time. The margin is the budget less the
figure for max, and the figure less the budget for min, so a negative
margin means that the top uses more than the partition allows for. Each
row gives the copy with the least margin.

Run flat timing first, then the script, naming the runs that flat timing
read:

.. code-block:: sh

   make flat-timing
   make budgets BUDGETS_RUN="E15 and P10"
   make budget-windows BUDGETS_RUN="E15 and P10"

The script rewrites the block between the two comments in the section
below and fails when a margin is negative. It stops without writing the
page when a figure or a budget is missing, a file is cut short, the figures
come from estimated wires or ideal clocks, or an SDC query matches no port.
``make budgets-bad`` runs it on figures in which one output has no
capture, which it must refuse.


Results
-------

.. Begin of the table that scripts/budgets.py writes. Edit the script, not the table.

These tables were written by ``scripts/budgets.py`` from flat timing of E15 and P10 (top at 7_eco, extracted wires), run on 2026-12-24 and read at commit a8964b1 with uncommitted changes, against ``flow/constraints/partition_func.sdc`` and ``flow/constraints/partition_shift.sdc``. Times are in ps, max at SS and min at FF, and each row names the copy and the pin with the least margin.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bus
     - pins
     - max budget
     - max used
     - where
     - margin
     - min budget
     - min used
     - where
     - margin
   * - broadcast
     - in
     - 640.0
     - 603.7
     - SE ``bcast_data[108]``
     - +36.3
     - 20.0
     - 53.7
     - SE ``bcast_data[229]``
     - +33.7
   * - write command
     - in
     - 500.0
     - 307.2
     - SE ``write_valid``
     - +192.8
     - 20.0
     - 41.9
     - SE ``write_slot[3]``
     - +21.9
   * - read command
     - in
     - 500.0
     - 326.4
     - SE ``read_slot[4]``
     - +173.6
     - 20.0
     - 45.1
     - SW ``read_slot[2]``
     - +25.1
   * - sum command
     - in
     - 500.0
     - 474.4
     - SW ``sum_valid``
     - +25.6
     - 20.0
     - 48.1
     - NW ``sum_counter[0]``
     - +28.1
   * - notice answer
     - in
     - 500.0
     - 324.1
     - SE ``notice_refuse``
     - +175.9
     - 20.0
     - 65.7
     - NE ``notice_refuse``
     - +45.7
   * - notice
     - out
     - 590.0
     - 442.9
     - SW ``notice_valid``
     - +147.1
     - -45.0
     - -21.8
     - NW ``notice_counter[1]``
     - +23.2
   * - return
     - out
     - 590.0
     - 552.3
     - SW ``return_valid[0]``
     - +37.7
     - -30.0
     - -6.1
     - NE ``return_data[8]``
     - +23.9
   * - free slot
     - out
     - 565.0
     - 377.7
     - NW ``free_valid``
     - +187.3
     - -50.0
     - -21.6
     - NW ``free_slot[5]``
     - +28.4
   * - freed tag
     - out
     - 620.0
     - 525.7
     - NW ``freed_valid``
     - +94.3
     - -40.0
     - -13.9
     - NW ``freed_tag[4]``
     - +26.1
   * - lane done
     - out
     - 645.0
     - 661.1
     - NW ``overrun``
     - -16.1
     - -20.0
     - 8.8
     - SE ``overrun``
     - +28.8
   * - feedthrough rx
     - in
     - 580.0
     - 454.4
     - SE ``ft_rx_credit[2]``
     - +125.6
     - 20.0
     - 82.4
     - NW ``ft_rx_credit[0]``
     - +62.4
   * - feedthrough rx
     - out
     - 565.0
     - 385.3
     - SW ``ft_rx_valid``
     - +179.7
     - -45.0
     - -22.8
     - SE ``ft_rx_data[40]``
     - +22.2
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 756.2
     - SW ``ft_tx_ready``
     - +15.8
     - 0.0
     - 32.6
     - SE ``ft_tx_ready``
     - +32.6
   * - feedthrough tx
     - in
     - 580.0
     - 495.8
     - SE ``ft_tx_data[13]``
     - +84.2
     - 20.0
     - 39.7
     - SW ``ft_tx_data[46]``
     - +19.7
   * - link rx
     - out
     - 560.0
     - 428.0
     - SW ``link_rx_credit[2]``
     - +132.0
     - -15.0
     - 5.8
     - NE ``link_rx_credit[1]``
     - +20.8
   * - link rx
     - in
     - 560.0
     - 479.3
     - NE ``link_rx_data[1]``
     - +80.7
     - -15.0
     - -2.5
     - SW ``link_rx_data[51]``
     - +12.5
   * - link tx
     - in
     - 560.0
     - 449.6
     - NE ``link_tx_credit[0]``
     - +110.4
     - -20.0
     - -2.6
     - SW ``link_tx_ready``
     - +17.4
   * - link tx
     - out
     - 560.0
     - 428.1
     - SW ``link_tx_data[4]``
     - +131.9
     - -15.0
     - 5.4
     - NE ``link_tx_data[23]``
     - +20.4
   * - control
     - in
     - 640.0
     - 518.1
     - NW ``core_reset``
     - +121.9
     - 20.0
     - 66.2
     - NW ``clock_enable``
     - +46.2
   * - scan
     - in
     - 620.0
     - 573.9
     - NE ``scan_in[7]``
     - +46.1
     - -10.0
     - -0.1
     - SW ``scan_in[7]``
     - +9.9
   * - scan
     - out
     - 675.0
     - 676.9
     - NE ``scan_out[7]``
     - -1.9
     - -20.0
     - 15.1
     - SW ``scan_out[7]``
     - +35.1
   * - partition id
     - in
     - constant
     - -
     - -
     - -
     - -
     - -
     - -
     - -

Scan shift mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bus
     - pins
     - max budget
     - max used
     - where
     - margin
     - min budget
     - min used
     - where
     - margin
   * - broadcast
     - in
     - 640.0
     - 603.7
     - SE ``bcast_data[108]``
     - +36.3
     - 20.0
     - 53.7
     - SE ``bcast_data[229]``
     - +33.7
   * - write command
     - in
     - 500.0
     - 307.2
     - SE ``write_valid``
     - +192.8
     - 20.0
     - 41.9
     - SE ``write_slot[3]``
     - +21.9
   * - read command
     - in
     - 500.0
     - 326.4
     - SE ``read_slot[4]``
     - +173.6
     - 20.0
     - 45.1
     - SW ``read_slot[2]``
     - +25.1
   * - sum command
     - in
     - 500.0
     - 474.4
     - SW ``sum_valid``
     - +25.6
     - 20.0
     - 48.1
     - NW ``sum_counter[0]``
     - +28.1
   * - notice answer
     - in
     - 500.0
     - 324.1
     - SE ``notice_refuse``
     - +175.9
     - 20.0
     - 65.7
     - NE ``notice_refuse``
     - +45.7
   * - notice
     - out
     - 590.0
     - 442.9
     - SW ``notice_valid``
     - +147.1
     - -45.0
     - -21.8
     - NW ``notice_counter[1]``
     - +23.2
   * - return
     - out
     - 590.0
     - 552.3
     - SW ``return_valid[0]``
     - +37.7
     - -30.0
     - -6.1
     - NE ``return_data[8]``
     - +23.9
   * - free slot
     - out
     - 565.0
     - 377.7
     - NW ``free_valid``
     - +187.3
     - -50.0
     - -21.6
     - NW ``free_slot[5]``
     - +28.4
   * - freed tag
     - out
     - 620.0
     - 525.7
     - NW ``freed_valid``
     - +94.3
     - -40.0
     - -13.9
     - NW ``freed_tag[4]``
     - +26.1
   * - lane done
     - out
     - 645.0
     - 661.1
     - NW ``overrun``
     - -16.1
     - -20.0
     - 8.8
     - SE ``overrun``
     - +28.8
   * - feedthrough rx
     - in
     - 580.0
     - 454.4
     - SE ``ft_rx_credit[2]``
     - +125.6
     - 20.0
     - 82.4
     - NW ``ft_rx_credit[0]``
     - +62.4
   * - feedthrough rx
     - out
     - 565.0
     - 385.3
     - SW ``ft_rx_valid``
     - +179.7
     - -45.0
     - -22.8
     - SE ``ft_rx_data[40]``
     - +22.2
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 756.2
     - SW ``ft_tx_ready``
     - +15.8
     - 0.0
     - 32.6
     - SE ``ft_tx_ready``
     - +32.6
   * - feedthrough tx
     - in
     - 580.0
     - 495.8
     - SE ``ft_tx_data[13]``
     - +84.2
     - 20.0
     - 39.7
     - SW ``ft_tx_data[46]``
     - +19.7
   * - link rx
     - out
     - 560.0
     - 428.0
     - SW ``link_rx_credit[2]``
     - +132.0
     - -15.0
     - 5.8
     - NE ``link_rx_credit[1]``
     - +20.8
   * - link rx
     - in
     - 560.0
     - 479.3
     - NE ``link_rx_data[1]``
     - +80.7
     - -15.0
     - -2.5
     - SW ``link_rx_data[51]``
     - +12.5
   * - link tx
     - in
     - 560.0
     - 449.6
     - NE ``link_tx_credit[0]``
     - +110.4
     - -20.0
     - -2.6
     - SW ``link_tx_ready``
     - +17.4
   * - link tx
     - out
     - 560.0
     - 428.1
     - SW ``link_tx_data[4]``
     - +131.9
     - -15.0
     - 5.4
     - NE ``link_tx_data[23]``
     - +20.4
   * - control
     - in
     - 640.0
     - 518.1
     - NW ``core_reset``
     - +121.9
     - 20.0
     - 66.2
     - NW ``clock_enable``
     - +46.2
   * - scan
     - in
     - 4300.0
     - 4198.9
     - NE ``scan_in[7]``
     - +101.1
     - -10.0
     - -0.1
     - SW ``scan_in[7]``
     - +9.9
   * - scan
     - out
     - 4350.0
     - 4301.9
     - NE ``scan_out[7]``
     - +48.1
     - -20.0
     - 15.1
     - SW ``scan_out[7]``
     - +35.1
   * - partition id
     - in
     - constant
     - -
     - -
     - -
     - -
     - -
     - -
     - -

These pins hold a constant in every copy and have no figure: ``partition_id[0]``, ``partition_id[1]``, ``scan_en``, ``scan_mode``.

3 of the 84 margins are negative.

.. End of the table that scripts/budgets.py writes.

On E15 and P10, 81 of the 84 margins hold. Three do not: the max budget of
``overrun`` (lane done group, NW, 661.1 ps against 645), and of
``scan_out[7]`` in functional mode (NE, 676.9 against 675). Flat timing
still meets on every bus (see *Bus plan*, *Results*), since the partition
takes less than its share behind those pins. The cause is that the top's
flow times the partition through its timing views, not through the
budgets: where the top takes a partition output through logic before its
register, its repair stops once the path meets against the view, so the
top's use grows as the partition gets faster. ``ft_tx_ready``, which feeds
the top's bank scheduler through about 770 ps of logic, went from 671.8 ps
(E11) to 708.4 (E12), 738.8 (E13) and 758.0 (E14), while its budget was
raised from 565 to 772 ps. The budgets were set four times (P7 to P10) and
each time a different output moved; the set stops here, with these three
margins listed as a weakness. Holding the top to the budgets would need
the top's flow to time the partition from them, for example through views
written from the budgets rather than from the routed partition.


Room on both sides
------------------

``make budget-windows`` runs ``flow/lib/port_slack.tcl`` on the routed
partition, a session for each mode and corner under the partition's own
SDC, and then ``scripts/budget_windows.py``. For each group and side it
gives the top's worst figure over the four copies, the budget, and the
furthest the budget could move before the partition's own worst path behind
the group's pins would miss (the max budget plus that path's setup slack, or
the min budget less its hold slack). It fails when a room is negative, and
stops without writing when a file is missing, cut short or holds an
unparsed line; ``make budget-windows-bad`` cuts one slack file short, which
it must refuse.

.. Begin of the table that scripts/budget_windows.py writes. Edit the script, not the table.

These tables were written by ``scripts/budget_windows.py`` from E15 and P10, on 2026-12-24 at commit a8964b1 with uncommitted changes. Times are in ps. *Top* is the worst figure of the four copies, *partition* the furthest the budget could move before the partition's own paths behind the pins would miss, and each room is the least, pin by pin, between a pin's own budget and the top's figure or the partition's limit, negative where the budget lies outside. Where a group's pins have two budgets, the two columns of figures belong to different pins.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bus
     - pins
     - side
     - top
     - where
     - budget
     - partition
     - where
     - room to top
     - room to partition
   * - broadcast
     - in
     - max
     - 603.7
     - SE ``bcast_data[108]``
     - 640.0
     - 695.6
     - ``bcast_valid[3]``
     - +36.3
     - +55.6
   * - broadcast
     - in
     - min
     - 53.7
     - SE ``bcast_data[229]``
     - 20.0
     - 5.3
     - ``bcast_data[275]``
     - +33.7
     - +14.7
   * - write command
     - in
     - max
     - 307.2
     - SE ``write_valid``
     - 500.0
     - 718.4
     - ``write_tag[4]``
     - +192.8
     - +218.4
   * - write command
     - in
     - min
     - 41.9
     - SE ``write_slot[3]``
     - 20.0
     - 4.2
     - ``write_slot[4]``
     - +21.9
     - +15.8
   * - read command
     - in
     - max
     - 326.4
     - SE ``read_slot[4]``
     - 500.0
     - 734.1
     - ``read_slot[3]``
     - +173.6
     - +234.1
   * - read command
     - in
     - min
     - 45.1
     - SW ``read_slot[2]``
     - 20.0
     - 4.0
     - ``read_slot[6]``
     - +25.1
     - +16.0
   * - sum command
     - in
     - max
     - 474.4
     - SW ``sum_valid``
     - 500.0
     - 713.1
     - ``sum_lane[1]``
     - +25.6
     - +213.1
   * - sum command
     - in
     - min
     - 48.1
     - NW ``sum_counter[0]``
     - 20.0
     - 0.6
     - ``sum_counter[5]``
     - +28.1
     - +19.4
   * - notice answer
     - in
     - max
     - 324.1
     - SE ``notice_refuse``
     - 500.0
     - 707.6
     - ``notice_accept``
     - +175.9
     - +207.6
   * - notice answer
     - in
     - min
     - 65.7
     - NE ``notice_refuse``
     - 20.0
     - -13.6
     - ``notice_refuse``
     - +45.7
     - +33.6
   * - notice
     - out
     - max
     - 442.9
     - SW ``notice_valid``
     - 590.0
     - 652.9
     - ``notice_counter[6]``
     - +147.1
     - +62.9
   * - notice
     - out
     - min
     - -21.8
     - NW ``notice_counter[1]``
     - -45.0
     - -79.7
     - ``notice_counter[0]``
     - +23.2
     - +34.7
   * - return
     - out
     - max
     - 552.3
     - SW ``return_valid[0]``
     - 590.0
     - 673.3
     - ``return_data[166]``
     - +37.7
     - +83.3
   * - return
     - out
     - min
     - -6.1
     - NE ``return_data[8]``
     - -30.0
     - -51.1
     - ``return_data[85]``
     - +23.9
     - +21.1
   * - free slot
     - out
     - max
     - 377.7
     - NW ``free_valid``
     - 565.0
     - 641.6
     - ``free_slot[2]``
     - +187.3
     - +76.6
   * - free slot
     - out
     - min
     - -21.6
     - NW ``free_slot[5]``
     - -50.0
     - -85.0
     - ``free_slot[4]``
     - +28.4
     - +35.0
   * - freed tag
     - out
     - max
     - 525.7
     - NW ``freed_valid``
     - 620.0
     - 663.7
     - ``freed_tag[2]``
     - +94.3
     - +43.7
   * - freed tag
     - out
     - min
     - -13.9
     - NW ``freed_tag[4]``
     - -40.0
     - -70.6
     - ``freed_tag[0]``
     - +26.1
     - +30.6
   * - lane done
     - out
     - max
     - 661.1
     - NW ``overrun``
     - 645.0
     - 715.5
     - ``lane_done[2]``
     - -16.1
     - +70.5
   * - lane done
     - out
     - min
     - 8.8
     - SE ``overrun``
     - -20.0
     - -38.9
     - ``lane_done[1]``
     - +28.8
     - +18.9
   * - feedthrough rx
     - in
     - max
     - 454.4
     - SE ``ft_rx_credit[2]``
     - 580.0
     - 749.0
     - ``ft_rx_credit[0]``
     - +125.6
     - +169.0
   * - feedthrough rx
     - in
     - min
     - 82.4
     - NW ``ft_rx_credit[0]``
     - 20.0
     - -5.3
     - ``ft_rx_credit[1]``
     - +62.4
     - +25.3
   * - feedthrough rx
     - out
     - max
     - 385.3
     - SW ``ft_rx_valid``
     - 565.0
     - 611.8
     - ``ft_rx_data[50]``
     - +179.7
     - +46.8
   * - feedthrough rx
     - out
     - min
     - -22.8
     - SE ``ft_rx_data[40]``
     - -45.0
     - -77.5
     - ``ft_rx_data[30]``
     - +22.2
     - +32.5
   * - feedthrough tx
     - out
     - max
     - 756.2
     - SW ``ft_tx_ready``
     - 640.0 to 772.0
     - 703.4
     - ``ft_tx_credit[0]``
     - +15.8
     - +17.3
   * - feedthrough tx
     - out
     - min
     - 32.6
     - SE ``ft_tx_ready``
     - 0.0
     - -21.4
     - ``ft_tx_ready``
     - +32.6
     - +21.4
   * - feedthrough tx
     - in
     - max
     - 495.8
     - SE ``ft_tx_data[13]``
     - 580.0
     - 669.6
     - ``ft_tx_valid``
     - +84.2
     - +89.6
   * - feedthrough tx
     - in
     - min
     - 39.7
     - SW ``ft_tx_data[46]``
     - 20.0
     - 6.4
     - ``ft_tx_data[6]``
     - +19.7
     - +13.6
   * - link rx
     - out
     - max
     - 428.0
     - SW ``link_rx_credit[2]``
     - 560.0
     - 703.7
     - ``link_rx_credit[0]``
     - +132.0
     - +143.7
   * - link rx
     - out
     - min
     - 5.8
     - NE ``link_rx_credit[1]``
     - -15.0
     - -42.8
     - ``link_rx_credit[1]``
     - +20.8
     - +27.8
   * - link rx
     - in
     - max
     - 479.3
     - NE ``link_rx_data[1]``
     - 560.0
     - 647.0
     - ``link_rx_data[33]``
     - +80.7
     - +87.0
   * - link rx
     - in
     - min
     - -2.5
     - SW ``link_rx_data[51]``
     - -15.0
     - -28.2
     - ``link_rx_data[63]``
     - +12.5
     - +13.2
   * - link tx
     - in
     - max
     - 449.6
     - NE ``link_tx_credit[0]``
     - 560.0
     - 654.8
     - ``link_tx_ready``
     - +110.4
     - +94.8
   * - link tx
     - in
     - min
     - -2.6
     - SW ``link_tx_ready``
     - -20.0
     - -33.7
     - ``link_tx_credit[2]``
     - +17.4
     - +13.7
   * - link tx
     - out
     - max
     - 428.1
     - SW ``link_tx_data[4]``
     - 560.0
     - 678.6
     - ``link_tx_data[57]``
     - +131.9
     - +118.6
   * - link tx
     - out
     - min
     - 5.4
     - NE ``link_tx_data[23]``
     - -15.0
     - -44.9
     - ``link_tx_data[24]``
     - +20.4
     - +29.9
   * - control
     - in
     - max
     - 518.1
     - NW ``core_reset``
     - 640.0
     - 754.5
     - ``clock_enable``
     - +121.9
     - +114.5
   * - control
     - in
     - min
     - 66.2
     - NW ``clock_enable``
     - 20.0
     - -3.2
     - ``core_reset``
     - +46.2
     - +23.2
   * - scan
     - in
     - max
     - 573.9
     - NE ``scan_in[7]``
     - 620.0
     - 663.3
     - ``scan_in[0]``
     - +46.1
     - +43.3
   * - scan
     - in
     - min
     - -0.1
     - SW ``scan_in[7]``
     - -10.0
     - -31.0
     - ``scan_in[7]``
     - +9.9
     - +21.0
   * - scan
     - out
     - max
     - 676.9
     - NE ``scan_out[7]``
     - 675.0
     - 712.6
     - ``scan_out[6]``
     - -1.9
     - +37.6
   * - scan
     - out
     - min
     - 15.1
     - SW ``scan_out[7]``
     - -20.0
     - -42.7
     - ``scan_out[5]``
     - +35.1
     - +22.7

Scan shift mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bus
     - pins
     - side
     - top
     - where
     - budget
     - partition
     - where
     - room to top
     - room to partition
   * - broadcast
     - in
     - max
     - 603.7
     - SE ``bcast_data[108]``
     - 640.0
     - 9754.6
     - ``bcast_valid[3]``
     - +36.3
     - +9114.6
   * - broadcast
     - in
     - min
     - 53.7
     - SE ``bcast_data[229]``
     - 20.0
     - 5.3
     - ``bcast_data[275]``
     - +33.7
     - +14.7
   * - write command
     - in
     - max
     - 307.2
     - SE ``write_valid``
     - 500.0
     - 9777.4
     - ``write_tag[4]``
     - +192.8
     - +9277.4
   * - write command
     - in
     - min
     - 41.9
     - SE ``write_slot[3]``
     - 20.0
     - 4.2
     - ``write_slot[4]``
     - +21.9
     - +15.8
   * - read command
     - in
     - max
     - 326.4
     - SE ``read_slot[4]``
     - 500.0
     - 9793.1
     - ``read_slot[3]``
     - +173.6
     - +9293.1
   * - read command
     - in
     - min
     - 45.1
     - SW ``read_slot[2]``
     - 20.0
     - 4.0
     - ``read_slot[6]``
     - +25.1
     - +16.0
   * - sum command
     - in
     - max
     - 474.4
     - SW ``sum_valid``
     - 500.0
     - 9772.1
     - ``sum_lane[1]``
     - +25.6
     - +9272.1
   * - sum command
     - in
     - min
     - 48.1
     - NW ``sum_counter[0]``
     - 20.0
     - 0.6
     - ``sum_counter[5]``
     - +28.1
     - +19.4
   * - notice answer
     - in
     - max
     - 324.1
     - SE ``notice_refuse``
     - 500.0
     - 9766.6
     - ``notice_accept``
     - +175.9
     - +9266.6
   * - notice answer
     - in
     - min
     - 65.7
     - NE ``notice_refuse``
     - 20.0
     - -13.6
     - ``notice_refuse``
     - +45.7
     - +33.6
   * - notice
     - out
     - max
     - 442.9
     - SW ``notice_valid``
     - 590.0
     - 9711.9
     - ``notice_counter[6]``
     - +147.1
     - +9121.9
   * - notice
     - out
     - min
     - -21.8
     - NW ``notice_counter[1]``
     - -45.0
     - -79.7
     - ``notice_counter[0]``
     - +23.2
     - +34.7
   * - return
     - out
     - max
     - 552.3
     - SW ``return_valid[0]``
     - 590.0
     - 9732.3
     - ``return_data[166]``
     - +37.7
     - +9142.3
   * - return
     - out
     - min
     - -6.1
     - NE ``return_data[8]``
     - -30.0
     - -51.1
     - ``return_data[85]``
     - +23.9
     - +21.1
   * - free slot
     - out
     - max
     - 377.7
     - NW ``free_valid``
     - 565.0
     - 9700.5
     - ``free_slot[2]``
     - +187.3
     - +9135.5
   * - free slot
     - out
     - min
     - -21.6
     - NW ``free_slot[5]``
     - -50.0
     - -85.0
     - ``free_slot[4]``
     - +28.4
     - +35.0
   * - freed tag
     - out
     - max
     - 525.7
     - NW ``freed_valid``
     - 620.0
     - 9722.7
     - ``freed_tag[2]``
     - +94.3
     - +9102.7
   * - freed tag
     - out
     - min
     - -13.9
     - NW ``freed_tag[4]``
     - -40.0
     - -70.6
     - ``freed_tag[0]``
     - +26.1
     - +30.6
   * - lane done
     - out
     - max
     - 661.1
     - NW ``overrun``
     - 645.0
     - 9774.4
     - ``lane_done[2]``
     - -16.1
     - +9129.4
   * - lane done
     - out
     - min
     - 8.8
     - SE ``overrun``
     - -20.0
     - -38.9
     - ``lane_done[1]``
     - +28.8
     - +18.9
   * - feedthrough rx
     - in
     - max
     - 454.4
     - SE ``ft_rx_credit[2]``
     - 580.0
     - 9808.0
     - ``ft_rx_credit[0]``
     - +125.6
     - +9228.0
   * - feedthrough rx
     - in
     - min
     - 82.4
     - NW ``ft_rx_credit[0]``
     - 20.0
     - -5.3
     - ``ft_rx_credit[1]``
     - +62.4
     - +25.3
   * - feedthrough rx
     - out
     - max
     - 385.3
     - SW ``ft_rx_valid``
     - 565.0
     - 9670.8
     - ``ft_rx_data[50]``
     - +179.7
     - +9105.8
   * - feedthrough rx
     - out
     - min
     - -22.8
     - SE ``ft_rx_data[40]``
     - -45.0
     - -77.5
     - ``ft_rx_data[30]``
     - +22.2
     - +32.5
   * - feedthrough tx
     - out
     - max
     - 756.2
     - SW ``ft_tx_ready``
     - 640.0 to 772.0
     - 9762.4
     - ``ft_tx_credit[0]``
     - +15.8
     - +9076.3
   * - feedthrough tx
     - out
     - min
     - 32.6
     - SE ``ft_tx_ready``
     - 0.0
     - -21.4
     - ``ft_tx_ready``
     - +32.6
     - +21.4
   * - feedthrough tx
     - in
     - max
     - 495.8
     - SE ``ft_tx_data[13]``
     - 580.0
     - 9728.6
     - ``ft_tx_valid``
     - +84.2
     - +9148.6
   * - feedthrough tx
     - in
     - min
     - 39.7
     - SW ``ft_tx_data[46]``
     - 20.0
     - 6.4
     - ``ft_tx_data[6]``
     - +19.7
     - +13.6
   * - link rx
     - out
     - max
     - 428.0
     - SW ``link_rx_credit[2]``
     - 560.0
     - 9762.7
     - ``link_rx_credit[0]``
     - +132.0
     - +9202.7
   * - link rx
     - out
     - min
     - 5.8
     - NE ``link_rx_credit[1]``
     - -15.0
     - -42.8
     - ``link_rx_credit[1]``
     - +20.8
     - +27.8
   * - link rx
     - in
     - max
     - 479.3
     - NE ``link_rx_data[1]``
     - 560.0
     - 9706.0
     - ``link_rx_data[33]``
     - +80.7
     - +9146.0
   * - link rx
     - in
     - min
     - -2.5
     - SW ``link_rx_data[51]``
     - -15.0
     - -28.2
     - ``link_rx_data[63]``
     - +12.5
     - +13.2
   * - link tx
     - in
     - max
     - 449.6
     - NE ``link_tx_credit[0]``
     - 560.0
     - 9713.8
     - ``link_tx_ready``
     - +110.4
     - +9153.8
   * - link tx
     - in
     - min
     - -2.6
     - SW ``link_tx_ready``
     - -20.0
     - -33.7
     - ``link_tx_credit[2]``
     - +17.4
     - +13.7
   * - link tx
     - out
     - max
     - 428.1
     - SW ``link_tx_data[4]``
     - 560.0
     - 9737.6
     - ``link_tx_data[57]``
     - +131.9
     - +9177.6
   * - link tx
     - out
     - min
     - 5.4
     - NE ``link_tx_data[23]``
     - -15.0
     - -44.9
     - ``link_tx_data[24]``
     - +20.4
     - +29.9
   * - control
     - in
     - max
     - 518.1
     - NW ``core_reset``
     - 640.0
     - 9813.5
     - ``clock_enable``
     - +121.9
     - +9173.5
   * - control
     - in
     - min
     - 66.2
     - NW ``clock_enable``
     - 20.0
     - -3.2
     - ``core_reset``
     - +46.2
     - +23.2
   * - scan
     - in
     - max
     - 4198.9
     - NE ``scan_in[7]``
     - 4300.0
     - 9722.3
     - ``scan_in[0]``
     - +101.1
     - +5422.3
   * - scan
     - in
     - min
     - -0.1
     - SW ``scan_in[7]``
     - -10.0
     - -31.0
     - ``scan_in[7]``
     - +9.9
     - +21.0
   * - scan
     - out
     - max
     - 4301.9
     - NE ``scan_out[7]``
     - 4350.0
     - 9771.6
     - ``scan_out[6]``
     - +48.1
     - +5421.6
   * - scan
     - out
     - min
     - 15.1
     - SW ``scan_out[7]``
     - -20.0
     - -42.7
     - ``scan_out[5]``
     - +35.1
     - +22.7

3 of the rooms are negative.

.. End of the table that scripts/budget_windows.py writes.
