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

These tables were written by ``scripts/budgets.py`` from flat timing of E22 and P16 (top at 7_eco, extracted wires), run on 2026-12-25 and read at commit daaee63 with uncommitted changes, against ``flow/constraints/partition_func.sdc`` and ``flow/constraints/partition_shift.sdc``. Times are in ps, max at SS and min at FF, and each row names the copy and the pin with the least margin.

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
     - 510.0
     - SW ``bcast_data[180]``
     - +130.0
     - 20.0
     - 33.9
     - SE ``bcast_data[193]``
     - +13.9
   * - write command
     - in
     - 500.0
     - 269.3
     - NW ``write_valid``
     - +230.7
     - 20.0
     - 28.0
     - SE ``write_slot[0]``
     - +8.0
   * - read command
     - in
     - 500.0
     - 335.5
     - SW ``read_slot[6]``
     - +164.5
     - 20.0
     - 33.9
     - SE ``read_outputs[2]``
     - +13.9
   * - sum command
     - in
     - 500.0
     - 373.8
     - SW ``sum_valid``
     - +126.2
     - 20.0
     - 33.1
     - SE ``sum_counter[2]``
     - +13.1
   * - notice answer
     - in
     - 500.0
     - 353.0
     - SE ``notice_accept``
     - +147.0
     - 20.0
     - 52.9
     - NW ``notice_refuse``
     - +32.9
   * - notice
     - out
     - 590.0
     - 455.3
     - SW ``notice_valid``
     - +134.7
     - -25.0
     - -13.8
     - NE ``notice_counter[2]``
     - +11.2
   * - return
     - out
     - 590.0
     - 447.5
     - SW ``return_valid[1]``
     - +142.5
     - -5.0
     - 1.2
     - NE ``return_data[55]``
     - +6.2
   * - free slot
     - out
     - 565.0
     - 464.6
     - SW ``free_valid``
     - +100.4
     - -25.0
     - -17.2
     - NE ``free_slot[7]``
     - +7.8
   * - freed tag
     - out
     - 620.0
     - 434.5
     - SW ``freed_valid``
     - +185.5
     - -15.0
     - -10.9
     - NE ``freed_tag[0]``
     - +4.1
   * - lane done
     - out
     - 685.0
     - 550.8
     - SW ``lane_done[1]``
     - +134.2
     - 0.0
     - 7.7
     - NE ``overrun``
     - +7.7
   * - feedthrough rx
     - in
     - 580.0
     - 411.0
     - SW ``ft_rx_credit[1]``
     - +169.0
     - 20.0
     - 43.6
     - SW ``ft_rx_credit[2]``
     - +23.6
   * - feedthrough rx
     - out
     - 565.0
     - 466.0
     - NW ``ft_rx_valid``
     - +99.0
     - -20.0
     - -13.6
     - NE ``ft_rx_data[19]``
     - +6.4
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 754.0
     - SE ``ft_tx_ready``
     - +18.0
     - 0.0
     - 19.0
     - NE ``ft_tx_ready``
     - +19.0
   * - feedthrough tx
     - in
     - 580.0
     - 430.6
     - NW ``ft_tx_data[36]``
     - +149.4
     - 20.0
     - 34.2
     - SW ``ft_tx_data[23]``
     - +14.2
   * - link rx
     - out
     - 560.0
     - 431.3
     - SW ``link_rx_credit[2]``
     - +128.7
     - -15.0
     - 8.0
     - NE ``link_rx_credit[1]``
     - +23.0
   * - link rx
     - in
     - 560.0
     - 460.6
     - NE ``link_rx_data[2]``
     - +99.4
     - -15.0
     - -8.1
     - SW ``link_rx_data[53]``
     - +6.9
   * - link tx
     - in
     - 560.0
     - 437.6
     - NE ``link_tx_credit[0]``
     - +122.4
     - -20.0
     - -8.1
     - SW ``link_tx_ready``
     - +11.9
   * - link tx
     - out
     - 560.0
     - 431.7
     - SW ``link_tx_data[3]``
     - +128.3
     - -15.0
     - 7.7
     - NE ``link_tx_data[29]``
     - +22.7
   * - control
     - in
     - 640.0
     - 470.3
     - NW ``core_reset``
     - +169.7
     - 35.0
     - 52.9
     - NW ``clock_enable``
     - +17.9
   * - scan
     - in
     - 620.0
     - 566.2
     - NW ``scan_in[6]``
     - +53.8
     - -10.0
     - -3.2
     - SW ``scan_in[7]``
     - +6.8
   * - scan
     - out
     - 695.0
     - 618.5
     - NW ``scan_out[2]``
     - +76.5
     - -20.0
     - 17.0
     - SE ``scan_out[7]``
     - +37.0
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
     - 510.0
     - SW ``bcast_data[180]``
     - +130.0
     - 20.0
     - 33.9
     - SE ``bcast_data[193]``
     - +13.9
   * - write command
     - in
     - 500.0
     - 269.3
     - NW ``write_valid``
     - +230.7
     - 20.0
     - 28.0
     - SE ``write_slot[0]``
     - +8.0
   * - read command
     - in
     - 500.0
     - 335.5
     - SW ``read_slot[6]``
     - +164.5
     - 20.0
     - 33.9
     - SE ``read_outputs[2]``
     - +13.9
   * - sum command
     - in
     - 500.0
     - 373.8
     - SW ``sum_valid``
     - +126.2
     - 20.0
     - 33.1
     - SE ``sum_counter[2]``
     - +13.1
   * - notice answer
     - in
     - 500.0
     - 353.0
     - SE ``notice_accept``
     - +147.0
     - 20.0
     - 52.9
     - NW ``notice_refuse``
     - +32.9
   * - notice
     - out
     - 590.0
     - 455.3
     - SW ``notice_valid``
     - +134.7
     - -25.0
     - -13.8
     - NE ``notice_counter[2]``
     - +11.2
   * - return
     - out
     - 590.0
     - 447.5
     - SW ``return_valid[1]``
     - +142.5
     - -5.0
     - 1.2
     - NE ``return_data[55]``
     - +6.2
   * - free slot
     - out
     - 565.0
     - 464.6
     - SW ``free_valid``
     - +100.4
     - -25.0
     - -17.2
     - NE ``free_slot[7]``
     - +7.8
   * - freed tag
     - out
     - 620.0
     - 434.5
     - SW ``freed_valid``
     - +185.5
     - -15.0
     - -10.9
     - NE ``freed_tag[0]``
     - +4.1
   * - lane done
     - out
     - 685.0
     - 550.8
     - SW ``lane_done[1]``
     - +134.2
     - 0.0
     - 7.7
     - NE ``overrun``
     - +7.7
   * - feedthrough rx
     - in
     - 580.0
     - 411.0
     - SW ``ft_rx_credit[1]``
     - +169.0
     - 20.0
     - 43.6
     - SW ``ft_rx_credit[2]``
     - +23.6
   * - feedthrough rx
     - out
     - 565.0
     - 466.0
     - NW ``ft_rx_valid``
     - +99.0
     - -20.0
     - -13.6
     - NE ``ft_rx_data[19]``
     - +6.4
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 754.0
     - SE ``ft_tx_ready``
     - +18.0
     - 0.0
     - 19.0
     - NE ``ft_tx_ready``
     - +19.0
   * - feedthrough tx
     - in
     - 580.0
     - 430.6
     - NW ``ft_tx_data[36]``
     - +149.4
     - 20.0
     - 34.2
     - SW ``ft_tx_data[23]``
     - +14.2
   * - link rx
     - out
     - 560.0
     - 431.3
     - SW ``link_rx_credit[2]``
     - +128.7
     - -15.0
     - 8.0
     - NE ``link_rx_credit[1]``
     - +23.0
   * - link rx
     - in
     - 560.0
     - 460.6
     - NE ``link_rx_data[2]``
     - +99.4
     - -15.0
     - -8.1
     - SW ``link_rx_data[53]``
     - +6.9
   * - link tx
     - in
     - 560.0
     - 437.6
     - NE ``link_tx_credit[0]``
     - +122.4
     - -20.0
     - -8.1
     - SW ``link_tx_ready``
     - +11.9
   * - link tx
     - out
     - 560.0
     - 431.7
     - SW ``link_tx_data[3]``
     - +128.3
     - -15.0
     - 7.7
     - NE ``link_tx_data[29]``
     - +22.7
   * - control
     - in
     - 640.0
     - 470.3
     - NW ``core_reset``
     - +169.7
     - 35.0
     - 52.9
     - NW ``clock_enable``
     - +17.9
   * - scan
     - in
     - 4300.0
     - 4191.2
     - NW ``scan_in[6]``
     - +108.8
     - -10.0
     - -3.2
     - SW ``scan_in[7]``
     - +6.8
   * - scan
     - out
     - 4350.0
     - 4243.5
     - NW ``scan_out[2]``
     - +106.5
     - -20.0
     - 17.0
     - SE ``scan_out[7]``
     - +37.0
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

On E22 and P16 all 84 margins hold, the least being +4.1 ps (min of the
freed tags) and +18.0 ps on the max side (``ft_tx_ready``). On E18 and P12,
with the earlier min budgets, the least were +7.9 ps (min of the write
command inputs) and +32.7 ps. On E15
and P10, three did not: the max budget of ``overrun`` (661.1 ps against 645)
and of ``scan_out[7]`` in functional mode (676.9 against 675). The cause was
that the top's flow timed the partition through its real views: where the
top takes a partition output through logic before its register, its repair
stopped once the path met against the view, so the top's use grew as the
partition got faster. ``ft_tx_ready``, which feeds the top's bank scheduler
through about 770 ps of logic, went from 671.8 ps (E11) to 708.4 (E12),
738.8 (E13) and 758.0 (E14), while its budget was raised from 565 to 772 ps.
Since P11 and E16 the top's flow reads the held view of the next section,
and the max budgets of the lane done group (685 ps) and of the scan outputs
in functional mode (695 ps) lie near the middle of the room that E15 and
P10 showed. On E22 the top's use of ``ft_tx_ready`` is 754.0 ps, of the
lane done group 550.8 ps and of the scan outputs 618.5 ps.

On E16 and P11 the min margins of the outputs into the spine were thinner
than on E15 (+4.4 to +10.2 ps against about +23), and the spine's registers
saw the clock 47 to 51 ps after the copies', as the top's tree builder
delayed them on purpose for paths from the held partition outputs. On E18
and P12 they were +18.5 ps or more with the spine 26 to 30 ps later than
the copies. On E22 and P16, with the clocks balanced and the min budgets
nearer the top's use, they are +4.1 to +11.2 ps. The top's hold repair
reads the partition's real fast view, not its min budgets, so those margins
are not held by construction; flat timing and this page show them.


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

These tables were written by ``scripts/budget_windows.py`` from E22 and P16, on 2026-12-25 at commit fa34350 with uncommitted changes. Times are in ps. *Top* is the worst figure of the four copies, *partition* the furthest the budget could move before the partition's own paths behind the pins would miss, and each room is the least, pin by pin, between a pin's own budget and the top's figure or the partition's limit, negative where the budget lies outside. Where a group's pins have two budgets, the two columns of figures belong to different pins.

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
     - 510.0
     - SW ``bcast_data[180]``
     - 640.0
     - 694.2
     - ``bcast_valid[4]``
     - +130.0
     - +54.2
   * - broadcast
     - in
     - min
     - 33.9
     - SE ``bcast_data[193]``
     - 20.0
     - 12.7
     - ``bcast_data[67]``
     - +13.9
     - +7.3
   * - write command
     - in
     - max
     - 269.3
     - NW ``write_valid``
     - 500.0
     - 731.9
     - ``write_slot[5]``
     - +230.7
     - +231.9
   * - write command
     - in
     - min
     - 28.0
     - SE ``write_slot[0]``
     - 20.0
     - 7.9
     - ``write_link[1]``
     - +8.0
     - +12.1
   * - read command
     - in
     - max
     - 335.5
     - SW ``read_slot[6]``
     - 500.0
     - 740.0
     - ``read_slot[3]``
     - +164.5
     - +240.0
   * - read command
     - in
     - min
     - 33.9
     - SE ``read_outputs[2]``
     - 20.0
     - 8.7
     - ``read_outputs[0]``
     - +13.9
     - +11.3
   * - sum command
     - in
     - max
     - 373.8
     - SW ``sum_valid``
     - 500.0
     - 710.5
     - ``sum_valid``
     - +126.2
     - +210.5
   * - sum command
     - in
     - min
     - 33.1
     - SE ``sum_counter[2]``
     - 20.0
     - 8.5
     - ``sum_output[1]``
     - +13.1
     - +11.5
   * - notice answer
     - in
     - max
     - 353.0
     - SE ``notice_accept``
     - 500.0
     - 711.6
     - ``notice_refuse``
     - +147.0
     - +211.6
   * - notice answer
     - in
     - min
     - 52.9
     - NW ``notice_refuse``
     - 20.0
     - -17.2
     - ``notice_accept``
     - +32.9
     - +37.2
   * - notice
     - out
     - max
     - 455.3
     - SW ``notice_valid``
     - 590.0
     - 674.4
     - ``notice_counter[1]``
     - +134.7
     - +84.4
   * - notice
     - out
     - min
     - -13.8
     - NE ``notice_counter[2]``
     - -25.0
     - -52.7
     - ``notice_output[0]``
     - +11.2
     - +27.7
   * - return
     - out
     - max
     - 447.5
     - SW ``return_valid[1]``
     - 590.0
     - 711.8
     - ``return_data[371]``
     - +142.5
     - +121.8
   * - return
     - out
     - min
     - 1.2
     - NE ``return_data[55]``
     - -5.0
     - -28.1
     - ``return_data[2]``
     - +6.2
     - +23.1
   * - free slot
     - out
     - max
     - 464.6
     - SW ``free_valid``
     - 565.0
     - 661.8
     - ``free_slot[0]``
     - +100.4
     - +96.8
   * - free slot
     - out
     - min
     - -17.2
     - NE ``free_slot[7]``
     - -25.0
     - -70.8
     - ``free_slot[5]``
     - +7.8
     - +45.8
   * - freed tag
     - out
     - max
     - 434.5
     - SW ``freed_valid``
     - 620.0
     - 702.9
     - ``freed_valid``
     - +185.5
     - +82.9
   * - freed tag
     - out
     - min
     - -10.9
     - NE ``freed_tag[0]``
     - -15.0
     - -50.5
     - ``freed_tag[2]``
     - +4.1
     - +35.5
   * - lane done
     - out
     - max
     - 550.8
     - SW ``lane_done[1]``
     - 685.0
     - 785.4
     - ``overrun``
     - +134.2
     - +100.4
   * - lane done
     - out
     - min
     - 7.7
     - NE ``overrun``
     - 0.0
     - -27.2
     - ``lane_done[4]``
     - +7.7
     - +27.2
   * - feedthrough rx
     - in
     - max
     - 411.0
     - SW ``ft_rx_credit[1]``
     - 580.0
     - 754.7
     - ``ft_rx_credit[1]``
     - +169.0
     - +174.7
   * - feedthrough rx
     - in
     - min
     - 43.6
     - SW ``ft_rx_credit[2]``
     - 20.0
     - -5.0
     - ``ft_rx_ready``
     - +23.6
     - +25.0
   * - feedthrough rx
     - out
     - max
     - 466.0
     - NW ``ft_rx_valid``
     - 565.0
     - 686.7
     - ``ft_rx_data[33]``
     - +99.0
     - +121.7
   * - feedthrough rx
     - out
     - min
     - -13.6
     - NE ``ft_rx_data[19]``
     - -20.0
     - -40.9
     - ``ft_rx_vc[1]``
     - +6.4
     - +20.9
   * - feedthrough tx
     - out
     - max
     - 754.0
     - SE ``ft_tx_ready``
     - 640.0 to 772.0
     - 719.1
     - ``ft_tx_credit[0]``
     - +18.0
     - +6.7
   * - feedthrough tx
     - out
     - min
     - 19.0
     - NE ``ft_tx_ready``
     - 0.0
     - -24.6
     - ``ft_tx_ready``
     - +19.0
     - +24.6
   * - feedthrough tx
     - in
     - max
     - 430.6
     - NW ``ft_tx_data[36]``
     - 580.0
     - 683.3
     - ``ft_tx_valid``
     - +149.4
     - +103.3
   * - feedthrough tx
     - in
     - min
     - 34.2
     - SW ``ft_tx_data[23]``
     - 20.0
     - 15.2
     - ``ft_tx_vc[0]``
     - +14.2
     - +4.8
   * - link rx
     - out
     - max
     - 431.3
     - SW ``link_rx_credit[2]``
     - 560.0
     - 717.7
     - ``link_rx_credit[2]``
     - +128.7
     - +157.7
   * - link rx
     - out
     - min
     - 8.0
     - NE ``link_rx_credit[1]``
     - -15.0
     - -41.7
     - ``link_rx_credit[1]``
     - +23.0
     - +26.7
   * - link rx
     - in
     - max
     - 460.6
     - NE ``link_rx_data[2]``
     - 560.0
     - 669.5
     - ``link_rx_valid``
     - +99.4
     - +109.5
   * - link rx
     - in
     - min
     - -8.1
     - SW ``link_rx_data[53]``
     - -15.0
     - -16.1
     - ``link_rx_data[54]``
     - +6.9
     - +1.1
   * - link tx
     - in
     - max
     - 437.6
     - NE ``link_tx_credit[0]``
     - 560.0
     - 710.0
     - ``link_tx_credit[1]``
     - +122.4
     - +150.0
   * - link tx
     - in
     - min
     - -8.1
     - SW ``link_tx_ready``
     - -20.0
     - -22.9
     - ``link_tx_ready``
     - +11.9
     - +2.9
   * - link tx
     - out
     - max
     - 431.7
     - SW ``link_tx_data[3]``
     - 560.0
     - 703.1
     - ``link_tx_data[46]``
     - +128.3
     - +143.1
   * - link tx
     - out
     - min
     - 7.7
     - NE ``link_tx_data[29]``
     - -15.0
     - -38.4
     - ``link_tx_data[59]``
     - +22.7
     - +23.4
   * - control
     - in
     - max
     - 470.3
     - NW ``core_reset``
     - 640.0
     - 812.8
     - ``clock_enable``
     - +169.7
     - +172.8
   * - control
     - in
     - min
     - 52.9
     - NW ``clock_enable``
     - 35.0
     - 24.8
     - ``core_reset``
     - +17.9
     - +10.2
   * - scan
     - in
     - max
     - 566.2
     - NW ``scan_in[6]``
     - 620.0
     - 685.5
     - ``scan_in[1]``
     - +53.8
     - +65.5
   * - scan
     - in
     - min
     - -3.2
     - SW ``scan_in[7]``
     - -10.0
     - -16.9
     - ``scan_in[3]``
     - +6.8
     - +6.9
   * - scan
     - out
     - max
     - 618.5
     - NW ``scan_out[2]``
     - 695.0
     - 733.5
     - ``scan_out[1]``
     - +76.5
     - +38.5
   * - scan
     - out
     - min
     - 17.0
     - SE ``scan_out[7]``
     - -20.0
     - -30.1
     - ``scan_out[4]``
     - +37.0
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
     - 510.0
     - SW ``bcast_data[180]``
     - 640.0
     - 9753.2
     - ``bcast_valid[4]``
     - +130.0
     - +9113.2
   * - broadcast
     - in
     - min
     - 33.9
     - SE ``bcast_data[193]``
     - 20.0
     - 12.7
     - ``bcast_data[67]``
     - +13.9
     - +7.3
   * - write command
     - in
     - max
     - 269.3
     - NW ``write_valid``
     - 500.0
     - 9790.9
     - ``write_slot[5]``
     - +230.7
     - +9290.9
   * - write command
     - in
     - min
     - 28.0
     - SE ``write_slot[0]``
     - 20.0
     - 7.9
     - ``write_link[1]``
     - +8.0
     - +12.1
   * - read command
     - in
     - max
     - 335.5
     - SW ``read_slot[6]``
     - 500.0
     - 9799.0
     - ``read_slot[3]``
     - +164.5
     - +9299.0
   * - read command
     - in
     - min
     - 33.9
     - SE ``read_outputs[2]``
     - 20.0
     - 8.7
     - ``read_outputs[0]``
     - +13.9
     - +11.3
   * - sum command
     - in
     - max
     - 373.8
     - SW ``sum_valid``
     - 500.0
     - 9769.5
     - ``sum_valid``
     - +126.2
     - +9269.5
   * - sum command
     - in
     - min
     - 33.1
     - SE ``sum_counter[2]``
     - 20.0
     - 8.5
     - ``sum_output[1]``
     - +13.1
     - +11.5
   * - notice answer
     - in
     - max
     - 353.0
     - SE ``notice_accept``
     - 500.0
     - 9770.6
     - ``notice_refuse``
     - +147.0
     - +9270.6
   * - notice answer
     - in
     - min
     - 52.9
     - NW ``notice_refuse``
     - 20.0
     - -17.2
     - ``notice_accept``
     - +32.9
     - +37.2
   * - notice
     - out
     - max
     - 455.3
     - SW ``notice_valid``
     - 590.0
     - 9733.4
     - ``notice_counter[1]``
     - +134.7
     - +9143.4
   * - notice
     - out
     - min
     - -13.8
     - NE ``notice_counter[2]``
     - -25.0
     - -52.7
     - ``notice_output[0]``
     - +11.2
     - +27.7
   * - return
     - out
     - max
     - 447.5
     - SW ``return_valid[1]``
     - 590.0
     - 9770.8
     - ``return_data[371]``
     - +142.5
     - +9180.8
   * - return
     - out
     - min
     - 1.2
     - NE ``return_data[55]``
     - -5.0
     - -28.1
     - ``return_data[2]``
     - +6.2
     - +23.1
   * - free slot
     - out
     - max
     - 464.6
     - SW ``free_valid``
     - 565.0
     - 9720.8
     - ``free_slot[0]``
     - +100.4
     - +9155.8
   * - free slot
     - out
     - min
     - -17.2
     - NE ``free_slot[7]``
     - -25.0
     - -70.8
     - ``free_slot[5]``
     - +7.8
     - +45.8
   * - freed tag
     - out
     - max
     - 434.5
     - SW ``freed_valid``
     - 620.0
     - 9761.9
     - ``freed_valid``
     - +185.5
     - +9141.9
   * - freed tag
     - out
     - min
     - -10.9
     - NE ``freed_tag[0]``
     - -15.0
     - -50.5
     - ``freed_tag[2]``
     - +4.1
     - +35.5
   * - lane done
     - out
     - max
     - 550.8
     - SW ``lane_done[1]``
     - 685.0
     - 9844.4
     - ``overrun``
     - +134.2
     - +9159.4
   * - lane done
     - out
     - min
     - 7.7
     - NE ``overrun``
     - 0.0
     - -27.2
     - ``lane_done[4]``
     - +7.7
     - +27.2
   * - feedthrough rx
     - in
     - max
     - 411.0
     - SW ``ft_rx_credit[1]``
     - 580.0
     - 9813.7
     - ``ft_rx_credit[1]``
     - +169.0
     - +9233.7
   * - feedthrough rx
     - in
     - min
     - 43.6
     - SW ``ft_rx_credit[2]``
     - 20.0
     - -5.0
     - ``ft_rx_ready``
     - +23.6
     - +25.0
   * - feedthrough rx
     - out
     - max
     - 466.0
     - NW ``ft_rx_valid``
     - 565.0
     - 9745.7
     - ``ft_rx_data[33]``
     - +99.0
     - +9180.7
   * - feedthrough rx
     - out
     - min
     - -13.6
     - NE ``ft_rx_data[19]``
     - -20.0
     - -40.9
     - ``ft_rx_vc[1]``
     - +6.4
     - +20.9
   * - feedthrough tx
     - out
     - max
     - 754.0
     - SE ``ft_tx_ready``
     - 640.0 to 772.0
     - 9778.1
     - ``ft_tx_credit[0]``
     - +18.0
     - +9065.7
   * - feedthrough tx
     - out
     - min
     - 19.0
     - NE ``ft_tx_ready``
     - 0.0
     - -24.6
     - ``ft_tx_ready``
     - +19.0
     - +24.6
   * - feedthrough tx
     - in
     - max
     - 430.6
     - NW ``ft_tx_data[36]``
     - 580.0
     - 9742.3
     - ``ft_tx_valid``
     - +149.4
     - +9162.3
   * - feedthrough tx
     - in
     - min
     - 34.2
     - SW ``ft_tx_data[23]``
     - 20.0
     - 15.2
     - ``ft_tx_vc[0]``
     - +14.2
     - +4.8
   * - link rx
     - out
     - max
     - 431.3
     - SW ``link_rx_credit[2]``
     - 560.0
     - 9776.7
     - ``link_rx_credit[2]``
     - +128.7
     - +9216.7
   * - link rx
     - out
     - min
     - 8.0
     - NE ``link_rx_credit[1]``
     - -15.0
     - -41.7
     - ``link_rx_credit[1]``
     - +23.0
     - +26.7
   * - link rx
     - in
     - max
     - 460.6
     - NE ``link_rx_data[2]``
     - 560.0
     - 9728.5
     - ``link_rx_valid``
     - +99.4
     - +9168.5
   * - link rx
     - in
     - min
     - -8.1
     - SW ``link_rx_data[53]``
     - -15.0
     - -16.1
     - ``link_rx_data[54]``
     - +6.9
     - +1.1
   * - link tx
     - in
     - max
     - 437.6
     - NE ``link_tx_credit[0]``
     - 560.0
     - 9769.0
     - ``link_tx_credit[1]``
     - +122.4
     - +9209.0
   * - link tx
     - in
     - min
     - -8.1
     - SW ``link_tx_ready``
     - -20.0
     - -22.9
     - ``link_tx_ready``
     - +11.9
     - +2.9
   * - link tx
     - out
     - max
     - 431.7
     - SW ``link_tx_data[3]``
     - 560.0
     - 9762.1
     - ``link_tx_data[46]``
     - +128.3
     - +9202.1
   * - link tx
     - out
     - min
     - 7.7
     - NE ``link_tx_data[29]``
     - -15.0
     - -38.4
     - ``link_tx_data[59]``
     - +22.7
     - +23.4
   * - control
     - in
     - max
     - 470.3
     - NW ``core_reset``
     - 640.0
     - 9871.8
     - ``clock_enable``
     - +169.7
     - +9231.8
   * - control
     - in
     - min
     - 52.9
     - NW ``clock_enable``
     - 35.0
     - 24.8
     - ``core_reset``
     - +17.9
     - +10.2
   * - scan
     - in
     - max
     - 4191.2
     - NW ``scan_in[6]``
     - 4300.0
     - 9744.5
     - ``scan_in[1]``
     - +108.8
     - +5444.5
   * - scan
     - in
     - min
     - -3.2
     - SW ``scan_in[7]``
     - -10.0
     - -16.9
     - ``scan_in[3]``
     - +6.8
     - +6.9
   * - scan
     - out
     - max
     - 4243.5
     - NW ``scan_out[2]``
     - 4350.0
     - 9792.5
     - ``scan_out[1]``
     - +106.5
     - +5442.5
   * - scan
     - out
     - min
     - 17.0
     - SE ``scan_out[7]``
     - -20.0
     - -30.1
     - ``scan_out[4]``
     - +37.0
     - +10.1

Every room is zero or more.

.. End of the table that scripts/budget_windows.py writes.
