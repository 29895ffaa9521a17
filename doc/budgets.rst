Partition port budgets
======================

``buffer_partition`` is hardened once and placed four times beside the
spine, as mirrored pairs (NE, NW, SE and SW). It is signed off alone, with
every port held to a delay budget in its own SDC, and the top is built
against the partition's timing views, the slow one held to the budgets
(see *Holding the top to the budgets*). One set of budgets serves all four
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

The spine's registers and the copies' registers see the clock at about the
same time, since the top's clock stage balances each copy's clock pin
against the mean arrival at the copies' registers (see *Integration notes*,
*Clocks and resets*). A register in the spine launches every spine input, and its
clock-to-output and the run along the spine put the earliest 28.0 ps after
the copies' mean at FF (E22 and P16), so their min budget is 20 ps. The
control pins, whose earliest comes 52.9 ps after it, keep 35 ps. The
outputs into the spine are held at most 25 ps past the clock (min budgets
of 0 to -25 ps). Up to P13 the spine's registers saw the clock 26 to 30 ps
after the copies' at SS, the spine inputs had a min budget of 35 ps and the
outputs were held 30 to 50 ps, which took 710 hold buffers a copy on the
outputs alone (P12). The page *Hold buffer recovery* among the runs gives
the change.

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

These tables were written by ``scripts/budgets.py`` from flat timing of E23 and P16 (top at 7_eco, extracted wires), run on 2026-12-25 and read at commit 47e8364 with uncommitted changes, against ``flow/constraints/partition_func.sdc`` and ``flow/constraints/partition_shift.sdc``. Times are in ps, max at SS and min at FF, and each row names the copy and the pin with the least margin.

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
     - 521.5
     - SE ``bcast_accum[1]``
     - +118.5
     - 20.0
     - 37.2
     - SW ``bcast_data[328]``
     - +17.2
   * - write command
     - in
     - 500.0
     - 346.7
     - SE ``write_valid``
     - +153.3
     - 20.0
     - 27.1
     - NE ``write_link[2]``
     - +7.1
   * - read command
     - in
     - 500.0
     - 267.9
     - SE ``read_outputs[3]``
     - +232.1
     - 20.0
     - 33.0
     - NE ``read_outputs[0]``
     - +13.0
   * - sum command
     - in
     - 500.0
     - 287.8
     - SW ``sum_counter[6]``
     - +212.2
     - 20.0
     - 31.0
     - NE ``sum_output[2]``
     - +11.0
   * - notice answer
     - in
     - 500.0
     - 339.9
     - SW ``notice_accept``
     - +160.1
     - 20.0
     - 55.6
     - NW ``notice_accept``
     - +35.6
   * - notice
     - out
     - 590.0
     - 381.8
     - SW ``notice_valid``
     - +208.2
     - -25.0
     - -9.4
     - NW ``notice_output[1]``
     - +15.6
   * - return
     - out
     - 590.0
     - 497.7
     - NE ``return_valid[5]``
     - +92.3
     - -5.0
     - 7.0
     - SE ``return_data[262]``
     - +12.0
   * - free slot
     - out
     - 565.0
     - 496.8
     - SE ``free_valid``
     - +68.2
     - -25.0
     - -11.0
     - SE ``free_slot[7]``
     - +14.0
   * - freed tag
     - out
     - 620.0
     - 524.8
     - NE ``freed_valid``
     - +95.2
     - -15.0
     - 6.8
     - NE ``freed_tag[0]``
     - +21.8
   * - lane done
     - out
     - 685.0
     - 550.1
     - SE ``lane_done[3]``
     - +134.9
     - 0.0
     - 22.1
     - NW ``overrun``
     - +22.1
   * - feedthrough rx
     - in
     - 580.0
     - 402.1
     - SE ``ft_rx_credit[0]``
     - +177.9
     - 20.0
     - 52.5
     - NE ``ft_rx_credit[0]``
     - +32.5
   * - feedthrough rx
     - out
     - 565.0
     - 455.4
     - SE ``ft_rx_valid``
     - +109.6
     - -20.0
     - -15.1
     - SW ``ft_rx_data[56]``
     - +4.9
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 740.9
     - SE ``ft_tx_ready``
     - +31.1
     - 0.0
     - 31.7
     - NE ``ft_tx_ready``
     - +31.7
   * - feedthrough tx
     - in
     - 580.0
     - 415.7
     - SW ``ft_tx_data[3]``
     - +164.3
     - 20.0
     - 31.4
     - NW ``ft_tx_data[52]``
     - +11.4
   * - link rx
     - out
     - 560.0
     - 433.8
     - SW ``link_rx_credit[2]``
     - +126.2
     - -15.0
     - 8.2
     - SW ``link_rx_credit[1]``
     - +23.2
   * - link rx
     - in
     - 560.0
     - 456.3
     - SE ``link_rx_data[2]``
     - +103.7
     - -15.0
     - -8.2
     - NE ``link_rx_valid``
     - +6.8
   * - link tx
     - in
     - 560.0
     - 440.1
     - SE ``link_tx_credit[1]``
     - +119.9
     - -20.0
     - -8.2
     - NE ``link_tx_ready``
     - +11.8
   * - link tx
     - out
     - 560.0
     - 434.3
     - SW ``link_tx_vc[0]``
     - +125.7
     - -15.0
     - 8.1
     - SW ``link_tx_data[47]``
     - +23.1
   * - control
     - in
     - 640.0
     - 467.4
     - NW ``core_reset``
     - +172.6
     - 35.0
     - 67.7
     - NE ``clock_enable``
     - +32.7
   * - scan
     - in
     - 620.0
     - 563.2
     - NE ``scan_in[5]``
     - +56.8
     - -10.0
     - -2.8
     - SW ``scan_in[7]``
     - +7.2
   * - scan
     - out
     - 695.0
     - 634.6
     - NE ``scan_out[7]``
     - +60.4
     - -20.0
     - 11.7
     - SW ``scan_out[7]``
     - +31.7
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
     - 521.5
     - SE ``bcast_accum[1]``
     - +118.5
     - 20.0
     - 37.2
     - SW ``bcast_data[328]``
     - +17.2
   * - write command
     - in
     - 500.0
     - 346.7
     - SE ``write_valid``
     - +153.3
     - 20.0
     - 27.1
     - NE ``write_link[2]``
     - +7.1
   * - read command
     - in
     - 500.0
     - 267.9
     - SE ``read_outputs[3]``
     - +232.1
     - 20.0
     - 33.0
     - NE ``read_outputs[0]``
     - +13.0
   * - sum command
     - in
     - 500.0
     - 287.8
     - SW ``sum_counter[6]``
     - +212.2
     - 20.0
     - 31.0
     - NE ``sum_output[2]``
     - +11.0
   * - notice answer
     - in
     - 500.0
     - 339.9
     - SW ``notice_accept``
     - +160.1
     - 20.0
     - 55.6
     - NW ``notice_accept``
     - +35.6
   * - notice
     - out
     - 590.0
     - 381.8
     - SW ``notice_valid``
     - +208.2
     - -25.0
     - -9.4
     - NW ``notice_output[1]``
     - +15.6
   * - return
     - out
     - 590.0
     - 497.7
     - NE ``return_valid[5]``
     - +92.3
     - -5.0
     - 7.0
     - SE ``return_data[262]``
     - +12.0
   * - free slot
     - out
     - 565.0
     - 496.8
     - SE ``free_valid``
     - +68.2
     - -25.0
     - -11.0
     - SE ``free_slot[7]``
     - +14.0
   * - freed tag
     - out
     - 620.0
     - 524.8
     - NE ``freed_valid``
     - +95.2
     - -15.0
     - 6.8
     - NE ``freed_tag[0]``
     - +21.8
   * - lane done
     - out
     - 685.0
     - 550.1
     - SE ``lane_done[3]``
     - +134.9
     - 0.0
     - 22.1
     - NW ``overrun``
     - +22.1
   * - feedthrough rx
     - in
     - 580.0
     - 402.1
     - SE ``ft_rx_credit[0]``
     - +177.9
     - 20.0
     - 52.5
     - NE ``ft_rx_credit[0]``
     - +32.5
   * - feedthrough rx
     - out
     - 565.0
     - 455.4
     - SE ``ft_rx_valid``
     - +109.6
     - -20.0
     - -15.1
     - SW ``ft_rx_data[56]``
     - +4.9
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 740.9
     - SE ``ft_tx_ready``
     - +31.1
     - 0.0
     - 31.7
     - NE ``ft_tx_ready``
     - +31.7
   * - feedthrough tx
     - in
     - 580.0
     - 415.7
     - SW ``ft_tx_data[3]``
     - +164.3
     - 20.0
     - 31.4
     - NW ``ft_tx_data[52]``
     - +11.4
   * - link rx
     - out
     - 560.0
     - 433.8
     - SW ``link_rx_credit[2]``
     - +126.2
     - -15.0
     - 8.2
     - SW ``link_rx_credit[1]``
     - +23.2
   * - link rx
     - in
     - 560.0
     - 456.3
     - SE ``link_rx_data[2]``
     - +103.7
     - -15.0
     - -8.2
     - NE ``link_rx_valid``
     - +6.8
   * - link tx
     - in
     - 560.0
     - 440.1
     - SE ``link_tx_credit[1]``
     - +119.9
     - -20.0
     - -8.2
     - NE ``link_tx_ready``
     - +11.8
   * - link tx
     - out
     - 560.0
     - 434.3
     - SW ``link_tx_vc[0]``
     - +125.7
     - -15.0
     - 8.1
     - SW ``link_tx_data[47]``
     - +23.1
   * - control
     - in
     - 640.0
     - 467.4
     - NW ``core_reset``
     - +172.6
     - 35.0
     - 67.7
     - NE ``clock_enable``
     - +32.7
   * - scan
     - in
     - 4300.0
     - 4188.2
     - NE ``scan_in[5]``
     - +111.8
     - -10.0
     - -2.8
     - SW ``scan_in[7]``
     - +7.2
   * - scan
     - out
     - 4350.0
     - 4259.6
     - NE ``scan_out[7]``
     - +90.4
     - -20.0
     - 11.7
     - SW ``scan_out[7]``
     - +31.7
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

All 84 margins are zero or more.

.. End of the table that scripts/budgets.py writes.

On E23 and P16 all 84 margins hold, the least being +4.9 ps (min of the
feedthrough rx data) and +31.1 ps on the max side (``ft_tx_ready``). The
top's use of ``ft_tx_ready`` is 740.9 ps, of the lane done group 550.1 ps
and of the scan outputs in functional mode 634.6 ps. ``ft_tx_ready`` feeds
the pops of the descriptor queues and the read commands of the bank
scheduler, which start no read on a closed link. The max budgets of the lane
done group (685 ps) and of the scan outputs in functional mode (695 ps) lie
near the middle of the room that E15 and P10 showed, when the top's flow
still timed the partition through its real views and its use of a
partition output grew as the partition got faster. Since P11 and E16 the
top's flow reads the held view of the next section.

On E23 and P16 the min margins of the outputs into the spine are +4.9 ps or
more. The top's hold repair reads the partition's real fast view, not its
min budgets, so those margins are not held by construction; flat timing and
this page show them.


Holding the top to the budgets
------------------------------

The top's layout flow and its synthesis read the partition at the slow
corner from a view held to the budgets, ``buffer_partition_SS_held.lib``.
The session that writes the partition's slow view (one corner a session,
without driving cells) also writes ``port_slack_SS.tsv``: the worst setup
slack behind every port under the budgets of functional mode, by
``flow/lib/slack.tcl``. ``scripts/held_view.py`` then adds each port's
slack to the late clock-to-output tables of an output and to the setup
tables of an input. The top sees each pin at the edge of its budget, and
its repair must fit its own side of the path into the budget rather than
into what the partition leaves.

Only the late side changes. The early arcs (the groups with an
``sdf_cond``), the hold tables, the clock pin and the transition tables are
copied as they are, and the typical and fast views are the partition's
own. A port with negative slack, or with no timed path, is left as it is.
Sign-off, flat timing, the hand-off and the top's hold repair read the
real views, so the held view adds no optimism anywhere. It is pessimistic
in two ways: the slack is taken at the partition's own output load of 4 fF
and with ideal input transitions, and the top's late derate of 5% applies
to the lifted part of each arc too. The script stops without writing when
the slack file is cut short or holds an unparsed line, names a port that
the view lacks, or when a port with slack has no arc to lift; ``make
held-view-bad`` gives it a slack file without its end line
(``tests/cases/held_slack_cut_short.tsv``), which it must refuse.

The min budgets are not held this way. Holding them would lower the early
arcs by the partition's hold slack and make the top pad every spine path to
the budget, which would add hold buffers where flat timing shows the min
margins met.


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

These tables were written by ``scripts/budget_windows.py`` from E23 and P16, on 2026-12-25 at commit 47e8364 with uncommitted changes. Times are in ps. *Top* is the worst figure of the four copies, *partition* the furthest the budget could move before the partition's own paths behind the pins would miss, and each room is the least, pin by pin, between a pin's own budget and the top's figure or the partition's limit, negative where the budget lies outside. Where a group's pins have two budgets, the two columns of figures belong to different pins.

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
     - 521.5
     - SE ``bcast_accum[1]``
     - 640.0
     - 694.2
     - ``bcast_valid[4]``
     - +118.5
     - +54.2
   * - broadcast
     - in
     - min
     - 37.2
     - SW ``bcast_data[328]``
     - 20.0
     - 12.7
     - ``bcast_data[67]``
     - +17.2
     - +7.3
   * - write command
     - in
     - max
     - 346.7
     - SE ``write_valid``
     - 500.0
     - 731.9
     - ``write_slot[5]``
     - +153.3
     - +231.9
   * - write command
     - in
     - min
     - 27.1
     - NE ``write_link[2]``
     - 20.0
     - 7.9
     - ``write_link[1]``
     - +7.1
     - +12.1
   * - read command
     - in
     - max
     - 267.9
     - SE ``read_outputs[3]``
     - 500.0
     - 740.0
     - ``read_slot[3]``
     - +232.1
     - +240.0
   * - read command
     - in
     - min
     - 33.0
     - NE ``read_outputs[0]``
     - 20.0
     - 8.7
     - ``read_outputs[0]``
     - +13.0
     - +11.3
   * - sum command
     - in
     - max
     - 287.8
     - SW ``sum_counter[6]``
     - 500.0
     - 710.5
     - ``sum_valid``
     - +212.2
     - +210.5
   * - sum command
     - in
     - min
     - 31.0
     - NE ``sum_output[2]``
     - 20.0
     - 8.5
     - ``sum_output[1]``
     - +11.0
     - +11.5
   * - notice answer
     - in
     - max
     - 339.9
     - SW ``notice_accept``
     - 500.0
     - 711.6
     - ``notice_refuse``
     - +160.1
     - +211.6
   * - notice answer
     - in
     - min
     - 55.6
     - NW ``notice_accept``
     - 20.0
     - -17.2
     - ``notice_accept``
     - +35.6
     - +37.2
   * - notice
     - out
     - max
     - 381.8
     - SW ``notice_valid``
     - 590.0
     - 674.4
     - ``notice_counter[1]``
     - +208.2
     - +84.4
   * - notice
     - out
     - min
     - -9.4
     - NW ``notice_output[1]``
     - -25.0
     - -52.7
     - ``notice_output[0]``
     - +15.6
     - +27.7
   * - return
     - out
     - max
     - 497.7
     - NE ``return_valid[5]``
     - 590.0
     - 711.8
     - ``return_data[371]``
     - +92.3
     - +121.8
   * - return
     - out
     - min
     - 7.0
     - SE ``return_data[262]``
     - -5.0
     - -28.1
     - ``return_data[2]``
     - +12.0
     - +23.1
   * - free slot
     - out
     - max
     - 496.8
     - SE ``free_valid``
     - 565.0
     - 661.8
     - ``free_slot[0]``
     - +68.2
     - +96.8
   * - free slot
     - out
     - min
     - -11.0
     - SE ``free_slot[7]``
     - -25.0
     - -70.8
     - ``free_slot[5]``
     - +14.0
     - +45.8
   * - freed tag
     - out
     - max
     - 524.8
     - NE ``freed_valid``
     - 620.0
     - 702.9
     - ``freed_valid``
     - +95.2
     - +82.9
   * - freed tag
     - out
     - min
     - 6.8
     - NE ``freed_tag[0]``
     - -15.0
     - -50.5
     - ``freed_tag[2]``
     - +21.8
     - +35.5
   * - lane done
     - out
     - max
     - 550.1
     - SE ``lane_done[3]``
     - 685.0
     - 785.4
     - ``overrun``
     - +134.9
     - +100.4
   * - lane done
     - out
     - min
     - 22.1
     - NW ``overrun``
     - 0.0
     - -27.2
     - ``lane_done[4]``
     - +22.1
     - +27.2
   * - feedthrough rx
     - in
     - max
     - 402.1
     - SE ``ft_rx_credit[0]``
     - 580.0
     - 754.7
     - ``ft_rx_credit[1]``
     - +177.9
     - +174.7
   * - feedthrough rx
     - in
     - min
     - 52.5
     - NE ``ft_rx_credit[0]``
     - 20.0
     - -5.0
     - ``ft_rx_ready``
     - +32.5
     - +25.0
   * - feedthrough rx
     - out
     - max
     - 455.4
     - SE ``ft_rx_valid``
     - 565.0
     - 686.7
     - ``ft_rx_data[33]``
     - +109.6
     - +121.7
   * - feedthrough rx
     - out
     - min
     - -15.1
     - SW ``ft_rx_data[56]``
     - -20.0
     - -40.9
     - ``ft_rx_vc[1]``
     - +4.9
     - +20.9
   * - feedthrough tx
     - out
     - max
     - 740.9
     - SE ``ft_tx_ready``
     - 640.0 to 772.0
     - 719.1
     - ``ft_tx_credit[0]``
     - +31.1
     - +6.7
   * - feedthrough tx
     - out
     - min
     - 31.7
     - NE ``ft_tx_ready``
     - 0.0
     - -24.6
     - ``ft_tx_ready``
     - +31.7
     - +24.6
   * - feedthrough tx
     - in
     - max
     - 415.7
     - SW ``ft_tx_data[3]``
     - 580.0
     - 683.3
     - ``ft_tx_valid``
     - +164.3
     - +103.3
   * - feedthrough tx
     - in
     - min
     - 31.4
     - NW ``ft_tx_data[52]``
     - 20.0
     - 15.2
     - ``ft_tx_vc[0]``
     - +11.4
     - +4.8
   * - link rx
     - out
     - max
     - 433.8
     - SW ``link_rx_credit[2]``
     - 560.0
     - 717.7
     - ``link_rx_credit[2]``
     - +126.2
     - +157.7
   * - link rx
     - out
     - min
     - 8.2
     - SW ``link_rx_credit[1]``
     - -15.0
     - -41.7
     - ``link_rx_credit[1]``
     - +23.2
     - +26.7
   * - link rx
     - in
     - max
     - 456.3
     - SE ``link_rx_data[2]``
     - 560.0
     - 669.5
     - ``link_rx_valid``
     - +103.7
     - +109.5
   * - link rx
     - in
     - min
     - -8.2
     - NE ``link_rx_valid``
     - -15.0
     - -16.1
     - ``link_rx_data[54]``
     - +6.8
     - +1.1
   * - link tx
     - in
     - max
     - 440.1
     - SE ``link_tx_credit[1]``
     - 560.0
     - 710.0
     - ``link_tx_credit[1]``
     - +119.9
     - +150.0
   * - link tx
     - in
     - min
     - -8.2
     - NE ``link_tx_ready``
     - -20.0
     - -22.9
     - ``link_tx_ready``
     - +11.8
     - +2.9
   * - link tx
     - out
     - max
     - 434.3
     - SW ``link_tx_vc[0]``
     - 560.0
     - 703.1
     - ``link_tx_data[46]``
     - +125.7
     - +143.1
   * - link tx
     - out
     - min
     - 8.1
     - SW ``link_tx_data[47]``
     - -15.0
     - -38.4
     - ``link_tx_data[59]``
     - +23.1
     - +23.4
   * - control
     - in
     - max
     - 467.4
     - NW ``core_reset``
     - 640.0
     - 812.8
     - ``clock_enable``
     - +172.6
     - +172.8
   * - control
     - in
     - min
     - 67.7
     - NE ``clock_enable``
     - 35.0
     - 24.8
     - ``core_reset``
     - +32.7
     - +10.2
   * - scan
     - in
     - max
     - 563.2
     - NE ``scan_in[5]``
     - 620.0
     - 685.5
     - ``scan_in[1]``
     - +56.8
     - +65.5
   * - scan
     - in
     - min
     - -2.8
     - SW ``scan_in[7]``
     - -10.0
     - -16.9
     - ``scan_in[3]``
     - +7.2
     - +6.9
   * - scan
     - out
     - max
     - 634.6
     - NE ``scan_out[7]``
     - 695.0
     - 733.5
     - ``scan_out[1]``
     - +60.4
     - +38.5
   * - scan
     - out
     - min
     - 11.7
     - SW ``scan_out[7]``
     - -20.0
     - -30.1
     - ``scan_out[4]``
     - +31.7
     - +10.1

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
     - 521.5
     - SE ``bcast_accum[1]``
     - 640.0
     - 9753.2
     - ``bcast_valid[4]``
     - +118.5
     - +9113.2
   * - broadcast
     - in
     - min
     - 37.2
     - SW ``bcast_data[328]``
     - 20.0
     - 12.7
     - ``bcast_data[67]``
     - +17.2
     - +7.3
   * - write command
     - in
     - max
     - 346.7
     - SE ``write_valid``
     - 500.0
     - 9790.9
     - ``write_slot[5]``
     - +153.3
     - +9290.9
   * - write command
     - in
     - min
     - 27.1
     - NE ``write_link[2]``
     - 20.0
     - 7.9
     - ``write_link[1]``
     - +7.1
     - +12.1
   * - read command
     - in
     - max
     - 267.9
     - SE ``read_outputs[3]``
     - 500.0
     - 9799.0
     - ``read_slot[3]``
     - +232.1
     - +9299.0
   * - read command
     - in
     - min
     - 33.0
     - NE ``read_outputs[0]``
     - 20.0
     - 8.7
     - ``read_outputs[0]``
     - +13.0
     - +11.3
   * - sum command
     - in
     - max
     - 287.8
     - SW ``sum_counter[6]``
     - 500.0
     - 9769.5
     - ``sum_valid``
     - +212.2
     - +9269.5
   * - sum command
     - in
     - min
     - 31.0
     - NE ``sum_output[2]``
     - 20.0
     - 8.5
     - ``sum_output[1]``
     - +11.0
     - +11.5
   * - notice answer
     - in
     - max
     - 339.9
     - SW ``notice_accept``
     - 500.0
     - 9770.6
     - ``notice_refuse``
     - +160.1
     - +9270.6
   * - notice answer
     - in
     - min
     - 55.6
     - NW ``notice_accept``
     - 20.0
     - -17.2
     - ``notice_accept``
     - +35.6
     - +37.2
   * - notice
     - out
     - max
     - 381.8
     - SW ``notice_valid``
     - 590.0
     - 9733.4
     - ``notice_counter[1]``
     - +208.2
     - +9143.4
   * - notice
     - out
     - min
     - -9.4
     - NW ``notice_output[1]``
     - -25.0
     - -52.7
     - ``notice_output[0]``
     - +15.6
     - +27.7
   * - return
     - out
     - max
     - 497.7
     - NE ``return_valid[5]``
     - 590.0
     - 9770.8
     - ``return_data[371]``
     - +92.3
     - +9180.8
   * - return
     - out
     - min
     - 7.0
     - SE ``return_data[262]``
     - -5.0
     - -28.1
     - ``return_data[2]``
     - +12.0
     - +23.1
   * - free slot
     - out
     - max
     - 496.8
     - SE ``free_valid``
     - 565.0
     - 9720.8
     - ``free_slot[0]``
     - +68.2
     - +9155.8
   * - free slot
     - out
     - min
     - -11.0
     - SE ``free_slot[7]``
     - -25.0
     - -70.8
     - ``free_slot[5]``
     - +14.0
     - +45.8
   * - freed tag
     - out
     - max
     - 524.8
     - NE ``freed_valid``
     - 620.0
     - 9761.9
     - ``freed_valid``
     - +95.2
     - +9141.9
   * - freed tag
     - out
     - min
     - 6.8
     - NE ``freed_tag[0]``
     - -15.0
     - -50.5
     - ``freed_tag[2]``
     - +21.8
     - +35.5
   * - lane done
     - out
     - max
     - 550.1
     - SE ``lane_done[3]``
     - 685.0
     - 9844.4
     - ``overrun``
     - +134.9
     - +9159.4
   * - lane done
     - out
     - min
     - 22.1
     - NW ``overrun``
     - 0.0
     - -27.2
     - ``lane_done[4]``
     - +22.1
     - +27.2
   * - feedthrough rx
     - in
     - max
     - 402.1
     - SE ``ft_rx_credit[0]``
     - 580.0
     - 9813.7
     - ``ft_rx_credit[1]``
     - +177.9
     - +9233.7
   * - feedthrough rx
     - in
     - min
     - 52.5
     - NE ``ft_rx_credit[0]``
     - 20.0
     - -5.0
     - ``ft_rx_ready``
     - +32.5
     - +25.0
   * - feedthrough rx
     - out
     - max
     - 455.4
     - SE ``ft_rx_valid``
     - 565.0
     - 9745.7
     - ``ft_rx_data[33]``
     - +109.6
     - +9180.7
   * - feedthrough rx
     - out
     - min
     - -15.1
     - SW ``ft_rx_data[56]``
     - -20.0
     - -40.9
     - ``ft_rx_vc[1]``
     - +4.9
     - +20.9
   * - feedthrough tx
     - out
     - max
     - 740.9
     - SE ``ft_tx_ready``
     - 640.0 to 772.0
     - 9778.1
     - ``ft_tx_credit[0]``
     - +31.1
     - +9065.7
   * - feedthrough tx
     - out
     - min
     - 31.7
     - NE ``ft_tx_ready``
     - 0.0
     - -24.6
     - ``ft_tx_ready``
     - +31.7
     - +24.6
   * - feedthrough tx
     - in
     - max
     - 415.7
     - SW ``ft_tx_data[3]``
     - 580.0
     - 9742.3
     - ``ft_tx_valid``
     - +164.3
     - +9162.3
   * - feedthrough tx
     - in
     - min
     - 31.4
     - NW ``ft_tx_data[52]``
     - 20.0
     - 15.2
     - ``ft_tx_vc[0]``
     - +11.4
     - +4.8
   * - link rx
     - out
     - max
     - 433.8
     - SW ``link_rx_credit[2]``
     - 560.0
     - 9776.7
     - ``link_rx_credit[2]``
     - +126.2
     - +9216.7
   * - link rx
     - out
     - min
     - 8.2
     - SW ``link_rx_credit[1]``
     - -15.0
     - -41.7
     - ``link_rx_credit[1]``
     - +23.2
     - +26.7
   * - link rx
     - in
     - max
     - 456.3
     - SE ``link_rx_data[2]``
     - 560.0
     - 9728.5
     - ``link_rx_valid``
     - +103.7
     - +9168.5
   * - link rx
     - in
     - min
     - -8.2
     - NE ``link_rx_valid``
     - -15.0
     - -16.1
     - ``link_rx_data[54]``
     - +6.8
     - +1.1
   * - link tx
     - in
     - max
     - 440.1
     - SE ``link_tx_credit[1]``
     - 560.0
     - 9769.0
     - ``link_tx_credit[1]``
     - +119.9
     - +9209.0
   * - link tx
     - in
     - min
     - -8.2
     - NE ``link_tx_ready``
     - -20.0
     - -22.9
     - ``link_tx_ready``
     - +11.8
     - +2.9
   * - link tx
     - out
     - max
     - 434.3
     - SW ``link_tx_vc[0]``
     - 560.0
     - 9762.1
     - ``link_tx_data[46]``
     - +125.7
     - +9202.1
   * - link tx
     - out
     - min
     - 8.1
     - SW ``link_tx_data[47]``
     - -15.0
     - -38.4
     - ``link_tx_data[59]``
     - +23.1
     - +23.4
   * - control
     - in
     - max
     - 467.4
     - NW ``core_reset``
     - 640.0
     - 9871.8
     - ``clock_enable``
     - +172.6
     - +9231.8
   * - control
     - in
     - min
     - 67.7
     - NE ``clock_enable``
     - 35.0
     - 24.8
     - ``core_reset``
     - +32.7
     - +10.2
   * - scan
     - in
     - max
     - 4188.2
     - NE ``scan_in[5]``
     - 4300.0
     - 9744.5
     - ``scan_in[1]``
     - +111.8
     - +5444.5
   * - scan
     - in
     - min
     - -2.8
     - SW ``scan_in[7]``
     - -10.0
     - -16.9
     - ``scan_in[3]``
     - +7.2
     - +6.9
   * - scan
     - out
     - max
     - 4259.6
     - NE ``scan_out[7]``
     - 4350.0
     - 9792.5
     - ``scan_out[1]``
     - +90.4
     - +5442.5
   * - scan
     - out
     - min
     - 11.7
     - SW ``scan_out[7]``
     - -20.0
     - -30.1
     - ``scan_out[4]``
     - +31.7
     - +10.1

Every room is zero or more.

.. End of the table that scripts/budget_windows.py writes.
