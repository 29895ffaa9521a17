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

The min budget of the spine inputs is 35 ps, since a register in the spine
launches every one of them and its clock-to-output and the run along the
spine put the earliest well after the mean arrival at FF in every copy
(49.8 ps at the earliest on E16 and P11). It was 20 ps up to P11; at 35 ps
the partition holds about 400 fewer hold buffers (P12 against P11). The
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

These tables were written by ``scripts/budgets.py`` from flat timing of E16 and P11 (top at 7_eco, extracted wires), run on 2026-12-24 and read at commit a4b8bb5, against ``flow/constraints/partition_func.sdc`` and ``flow/constraints/partition_shift.sdc``. Times are in ps, max at SS and min at FF, and each row names the copy and the pin with the least margin.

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
     - 524.7
     - SE ``bcast_valid[0]``
     - +115.3
     - 20.0
     - 56.1
     - SE ``bcast_data[303]``
     - +36.1
   * - write command
     - in
     - 500.0
     - 363.7
     - SW ``write_valid``
     - +136.3
     - 20.0
     - 49.8
     - NE ``write_tag[2]``
     - +29.8
   * - read command
     - in
     - 500.0
     - 366.4
     - SE ``read_outputs[4]``
     - +133.6
     - 20.0
     - 50.0
     - NE ``read_slot[6]``
     - +30.0
   * - sum command
     - in
     - 500.0
     - 347.0
     - SE ``sum_valid``
     - +153.0
     - 20.0
     - 51.7
     - NE ``sum_counter[4]``
     - +31.7
   * - notice answer
     - in
     - 500.0
     - 338.8
     - SE ``notice_refuse``
     - +161.2
     - 20.0
     - 61.2
     - NW ``notice_accept``
     - +41.2
   * - notice
     - out
     - 590.0
     - 435.7
     - SE ``notice_valid``
     - +154.3
     - -45.0
     - -40.2
     - NW ``notice_output[2]``
     - +4.8
   * - return
     - out
     - 590.0
     - 387.9
     - SE ``return_valid[3]``
     - +202.1
     - -30.0
     - -20.9
     - NE ``return_data[47]``
     - +9.1
   * - free slot
     - out
     - 565.0
     - 384.4
     - SE ``free_valid``
     - +180.6
     - -50.0
     - -39.8
     - NE ``free_slot[3]``
     - +10.2
   * - freed tag
     - out
     - 620.0
     - 432.6
     - SE ``freed_valid``
     - +187.4
     - -40.0
     - -35.6
     - NE ``freed_tag[4]``
     - +4.4
   * - lane done
     - out
     - 685.0
     - 579.6
     - SE ``lane_done[2]``
     - +105.4
     - -20.0
     - -11.1
     - NW ``overrun``
     - +8.9
   * - feedthrough rx
     - in
     - 580.0
     - 421.2
     - NE ``ft_rx_credit[1]``
     - +158.8
     - 20.0
     - 86.3
     - NE ``ft_rx_credit[2]``
     - +66.3
   * - feedthrough rx
     - out
     - 565.0
     - 341.0
     - NW ``ft_rx_valid``
     - +224.0
     - -45.0
     - -38.3
     - SW ``ft_rx_data[61]``
     - +6.7
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 722.1
     - SW ``ft_tx_ready``
     - +49.9
     - 0.0
     - 26.5
     - NW ``ft_tx_credit[0]``
     - +26.5
   * - feedthrough tx
     - in
     - 580.0
     - 449.1
     - NE ``ft_tx_data[31]``
     - +130.9
     - 20.0
     - 58.1
     - SW ``ft_tx_data[27]``
     - +38.1
   * - link rx
     - out
     - 560.0
     - 415.0
     - NW ``link_rx_credit[0]``
     - +145.0
     - -15.0
     - 1.5
     - SE ``link_rx_credit[1]``
     - +16.5
   * - link rx
     - in
     - 560.0
     - 448.0
     - NE ``link_rx_data[41]``
     - +112.0
     - -15.0
     - -4.5
     - NW ``link_rx_data[35]``
     - +10.5
   * - link tx
     - in
     - 560.0
     - 442.4
     - NE ``link_tx_credit[2]``
     - +117.6
     - -20.0
     - -4.5
     - NW ``link_tx_ready``
     - +15.5
   * - link tx
     - out
     - 560.0
     - 512.0
     - NE ``link_tx_data[27]``
     - +48.0
     - -15.0
     - 1.3
     - SE ``link_tx_data[1]``
     - +16.3
   * - control
     - in
     - 640.0
     - 475.6
     - NW ``core_reset``
     - +164.4
     - 20.0
     - 65.8
     - NE ``clock_enable``
     - +45.8
   * - scan
     - in
     - 620.0
     - 577.9
     - NW ``scan_in[7]``
     - +42.1
     - -10.0
     - 3.0
     - SW ``scan_in[7]``
     - +13.0
   * - scan
     - out
     - 695.0
     - 670.8
     - NE ``scan_out[4]``
     - +24.2
     - -20.0
     - 9.0
     - SW ``scan_out[6]``
     - +29.0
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
     - 524.7
     - SE ``bcast_valid[0]``
     - +115.3
     - 20.0
     - 56.1
     - SE ``bcast_data[303]``
     - +36.1
   * - write command
     - in
     - 500.0
     - 363.7
     - SW ``write_valid``
     - +136.3
     - 20.0
     - 49.8
     - NE ``write_tag[2]``
     - +29.8
   * - read command
     - in
     - 500.0
     - 366.4
     - SE ``read_outputs[4]``
     - +133.6
     - 20.0
     - 50.0
     - NE ``read_slot[6]``
     - +30.0
   * - sum command
     - in
     - 500.0
     - 347.0
     - SE ``sum_valid``
     - +153.0
     - 20.0
     - 51.7
     - NE ``sum_counter[4]``
     - +31.7
   * - notice answer
     - in
     - 500.0
     - 338.8
     - SE ``notice_refuse``
     - +161.2
     - 20.0
     - 61.2
     - NW ``notice_accept``
     - +41.2
   * - notice
     - out
     - 590.0
     - 435.7
     - SE ``notice_valid``
     - +154.3
     - -45.0
     - -40.2
     - NW ``notice_output[2]``
     - +4.8
   * - return
     - out
     - 590.0
     - 387.9
     - SE ``return_valid[3]``
     - +202.1
     - -30.0
     - -20.9
     - NE ``return_data[47]``
     - +9.1
   * - free slot
     - out
     - 565.0
     - 384.4
     - SE ``free_valid``
     - +180.6
     - -50.0
     - -39.8
     - NE ``free_slot[3]``
     - +10.2
   * - freed tag
     - out
     - 620.0
     - 432.6
     - SE ``freed_valid``
     - +187.4
     - -40.0
     - -35.6
     - NE ``freed_tag[4]``
     - +4.4
   * - lane done
     - out
     - 685.0
     - 579.6
     - SE ``lane_done[2]``
     - +105.4
     - -20.0
     - -11.1
     - NW ``overrun``
     - +8.9
   * - feedthrough rx
     - in
     - 580.0
     - 421.2
     - NE ``ft_rx_credit[1]``
     - +158.8
     - 20.0
     - 86.3
     - NE ``ft_rx_credit[2]``
     - +66.3
   * - feedthrough rx
     - out
     - 565.0
     - 341.0
     - NW ``ft_rx_valid``
     - +224.0
     - -45.0
     - -38.3
     - SW ``ft_rx_data[61]``
     - +6.7
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 722.1
     - SW ``ft_tx_ready``
     - +49.9
     - 0.0
     - 26.5
     - NW ``ft_tx_credit[0]``
     - +26.5
   * - feedthrough tx
     - in
     - 580.0
     - 449.1
     - NE ``ft_tx_data[31]``
     - +130.9
     - 20.0
     - 58.1
     - SW ``ft_tx_data[27]``
     - +38.1
   * - link rx
     - out
     - 560.0
     - 415.0
     - NW ``link_rx_credit[0]``
     - +145.0
     - -15.0
     - 1.5
     - SE ``link_rx_credit[1]``
     - +16.5
   * - link rx
     - in
     - 560.0
     - 448.0
     - NE ``link_rx_data[41]``
     - +112.0
     - -15.0
     - -4.5
     - NW ``link_rx_data[35]``
     - +10.5
   * - link tx
     - in
     - 560.0
     - 442.4
     - NE ``link_tx_credit[2]``
     - +117.6
     - -20.0
     - -4.5
     - NW ``link_tx_ready``
     - +15.5
   * - link tx
     - out
     - 560.0
     - 512.0
     - NE ``link_tx_data[27]``
     - +48.0
     - -15.0
     - 1.3
     - SE ``link_tx_data[1]``
     - +16.3
   * - control
     - in
     - 640.0
     - 475.6
     - NW ``core_reset``
     - +164.4
     - 20.0
     - 65.8
     - NE ``clock_enable``
     - +45.8
   * - scan
     - in
     - 4300.0
     - 4202.9
     - NW ``scan_in[7]``
     - +97.1
     - -10.0
     - 3.0
     - SW ``scan_in[7]``
     - +13.0
   * - scan
     - out
     - 4350.0
     - 4295.8
     - NE ``scan_out[4]``
     - +54.2
     - -20.0
     - 9.0
     - SW ``scan_out[6]``
     - +29.0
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

On E16 and P11 all 84 margins hold, the least being +4.4 ps (min of the
freed tag group) and +24.2 ps on the max side (scan outputs in functional
mode). On E15 and P10, three did not: the max budget of ``overrun`` (661.1
ps against 645) and of ``scan_out[7]`` in functional mode (676.9 against
675). The cause was that the top's flow timed the partition through its
real views: where the top takes a partition output through logic before its
register, its repair stopped once the path met against the view, so the
top's use grew as the partition got faster. ``ft_tx_ready``, which feeds the
top's bank scheduler through about 770 ps of logic, went from 671.8 ps (E11)
to 708.4 (E12), 738.8 (E13) and 758.0 (E14), while its budget was raised
from 565 to 772 ps. Since P11 and E16 the top's flow reads the held view of
the next section, and the max budgets of the lane done group (685 ps) and of
the scan outputs in functional mode (695 ps) lie near the middle of the room
that E15 and P10 showed. On E16 the top's use of ``ft_tx_ready`` is 722.1
ps, of ``overrun`` 579.6 ps and of the scan outputs 670.8 ps.

The min margins of the outputs into the spine are thinner than on E15 (from
about +23 ps to +4.4 to +10.2 ps), since the held view lets the top's repair
speed up its side of those paths, and the top's hold repair reads the
partition's real fast view, not its min budgets. They stay zero or more.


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

These tables were written by ``scripts/budget_windows.py`` from E16 and P11, on 2026-12-24 at commit a4b8bb5. Times are in ps. *Top* is the worst figure of the four copies, *partition* the furthest the budget could move before the partition's own paths behind the pins would miss, and each room is the least, pin by pin, between a pin's own budget and the top's figure or the partition's limit, negative where the budget lies outside. Where a group's pins have two budgets, the two columns of figures belong to different pins.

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
     - 524.7
     - SE ``bcast_valid[0]``
     - 640.0
     - 698.3
     - ``bcast_valid[5]``
     - +115.3
     - +58.3
   * - broadcast
     - in
     - min
     - 56.1
     - SE ``bcast_data[303]``
     - 20.0
     - 1.7
     - ``bcast_data[24]``
     - +36.1
     - +18.3
   * - write command
     - in
     - max
     - 363.7
     - SW ``write_valid``
     - 500.0
     - 699.9
     - ``write_link[0]``
     - +136.3
     - +199.9
   * - write command
     - in
     - min
     - 49.8
     - NE ``write_tag[2]``
     - 20.0
     - 2.0
     - ``write_tag[4]``
     - +29.8
     - +18.0
   * - read command
     - in
     - max
     - 366.4
     - SE ``read_outputs[4]``
     - 500.0
     - 698.8
     - ``read_outputs[2]``
     - +133.6
     - +198.8
   * - read command
     - in
     - min
     - 50.0
     - NE ``read_slot[6]``
     - 20.0
     - 0.9
     - ``read_slot[4]``
     - +30.0
     - +19.1
   * - sum command
     - in
     - max
     - 347.0
     - SE ``sum_valid``
     - 500.0
     - 679.7
     - ``sum_valid``
     - +153.0
     - +179.7
   * - sum command
     - in
     - min
     - 51.7
     - NE ``sum_counter[4]``
     - 20.0
     - -1.9
     - ``sum_counter[3]``
     - +31.7
     - +21.9
   * - notice answer
     - in
     - max
     - 338.8
     - SE ``notice_refuse``
     - 500.0
     - 694.6
     - ``notice_refuse``
     - +161.2
     - +194.6
   * - notice answer
     - in
     - min
     - 61.2
     - NW ``notice_accept``
     - 20.0
     - -24.4
     - ``notice_accept``
     - +41.2
     - +44.4
   * - notice
     - out
     - max
     - 435.7
     - SE ``notice_valid``
     - 590.0
     - 667.9
     - ``notice_lane[1]``
     - +154.3
     - +77.9
   * - notice
     - out
     - min
     - -40.2
     - NW ``notice_output[2]``
     - -45.0
     - -79.4
     - ``notice_counter[1]``
     - +4.8
     - +34.4
   * - return
     - out
     - max
     - 387.9
     - SE ``return_valid[3]``
     - 590.0
     - 684.7
     - ``return_data[324]``
     - +202.1
     - +94.7
   * - return
     - out
     - min
     - -20.9
     - NE ``return_data[47]``
     - -30.0
     - -48.6
     - ``return_data[3]``
     - +9.1
     - +18.6
   * - free slot
     - out
     - max
     - 384.4
     - SE ``free_valid``
     - 565.0
     - 639.5
     - ``free_slot[1]``
     - +180.6
     - +74.5
   * - free slot
     - out
     - min
     - -39.8
     - NE ``free_slot[3]``
     - -50.0
     - -88.8
     - ``free_slot[4]``
     - +10.2
     - +38.8
   * - freed tag
     - out
     - max
     - 432.6
     - SE ``freed_valid``
     - 620.0
     - 682.9
     - ``freed_tag[0]``
     - +187.4
     - +62.9
   * - freed tag
     - out
     - min
     - -35.6
     - NE ``freed_tag[4]``
     - -40.0
     - -72.4
     - ``freed_tag[2]``
     - +4.4
     - +32.4
   * - lane done
     - out
     - max
     - 579.6
     - SE ``lane_done[2]``
     - 685.0
     - 740.3
     - ``overrun``
     - +105.4
     - +55.3
   * - lane done
     - out
     - min
     - -11.1
     - NW ``overrun``
     - -20.0
     - -32.9
     - ``lane_done[3]``
     - +8.9
     - +12.9
   * - feedthrough rx
     - in
     - max
     - 421.2
     - NE ``ft_rx_credit[1]``
     - 580.0
     - 746.4
     - ``ft_rx_credit[2]``
     - +158.8
     - +166.4
   * - feedthrough rx
     - in
     - min
     - 86.3
     - NE ``ft_rx_credit[2]``
     - 20.0
     - -6.3
     - ``ft_rx_ready``
     - +66.3
     - +26.3
   * - feedthrough rx
     - out
     - max
     - 341.0
     - NW ``ft_rx_valid``
     - 565.0
     - 607.1
     - ``ft_rx_data[3]``
     - +224.0
     - +42.1
   * - feedthrough rx
     - out
     - min
     - -38.3
     - SW ``ft_rx_data[61]``
     - -45.0
     - -77.6
     - ``ft_rx_data[35]``
     - +6.7
     - +32.6
   * - feedthrough tx
     - out
     - max
     - 722.1
     - SW ``ft_tx_ready``
     - 640.0 to 772.0
     - 728.5
     - ``ft_tx_credit[1]``
     - +49.9
     - +7.3
   * - feedthrough tx
     - out
     - min
     - 26.5
     - NW ``ft_tx_credit[0]``
     - 0.0
     - -24.7
     - ``ft_tx_ready``
     - +26.5
     - +24.7
   * - feedthrough tx
     - in
     - max
     - 449.1
     - NE ``ft_tx_data[31]``
     - 580.0
     - 691.5
     - ``ft_tx_valid``
     - +130.9
     - +111.5
   * - feedthrough tx
     - in
     - min
     - 58.1
     - SW ``ft_tx_data[27]``
     - 20.0
     - -1.9
     - ``ft_tx_data[1]``
     - +38.1
     - +21.9
   * - link rx
     - out
     - max
     - 415.0
     - NW ``link_rx_credit[0]``
     - 560.0
     - 709.6
     - ``link_rx_credit[0]``
     - +145.0
     - +149.6
   * - link rx
     - out
     - min
     - 1.5
     - SE ``link_rx_credit[1]``
     - -15.0
     - -44.5
     - ``link_rx_ready``
     - +16.5
     - +29.5
   * - link rx
     - in
     - max
     - 448.0
     - NE ``link_rx_data[41]``
     - 560.0
     - 667.4
     - ``link_rx_valid``
     - +112.0
     - +107.4
   * - link rx
     - in
     - min
     - -4.5
     - NW ``link_rx_data[35]``
     - -15.0
     - -30.4
     - ``link_rx_data[48]``
     - +10.5
     - +15.4
   * - link tx
     - in
     - max
     - 442.4
     - NE ``link_tx_credit[2]``
     - 560.0
     - 663.7
     - ``link_tx_ready``
     - +117.6
     - +103.7
   * - link tx
     - in
     - min
     - -4.5
     - NW ``link_tx_ready``
     - -20.0
     - -43.2
     - ``link_tx_credit[2]``
     - +15.5
     - +23.2
   * - link tx
     - out
     - max
     - 512.0
     - NE ``link_tx_data[27]``
     - 560.0
     - 673.6
     - ``link_tx_data[63]``
     - +48.0
     - +113.6
   * - link tx
     - out
     - min
     - 1.3
     - SE ``link_tx_data[1]``
     - -15.0
     - -41.4
     - ``link_tx_data[58]``
     - +16.3
     - +26.4
   * - control
     - in
     - max
     - 475.6
     - NW ``core_reset``
     - 640.0
     - 752.9
     - ``core_reset``
     - +164.4
     - +112.9
   * - control
     - in
     - min
     - 65.8
     - NE ``clock_enable``
     - 20.0
     - -4.2
     - ``clock_enable``
     - +45.8
     - +24.2
   * - scan
     - in
     - max
     - 577.9
     - NW ``scan_in[7]``
     - 620.0
     - 642.1
     - ``scan_in[2]``
     - +42.1
     - +22.1
   * - scan
     - in
     - min
     - 3.0
     - SW ``scan_in[7]``
     - -10.0
     - -26.5
     - ``scan_in[4]``
     - +13.0
     - +16.5
   * - scan
     - out
     - max
     - 670.8
     - NE ``scan_out[4]``
     - 695.0
     - 710.3
     - ``scan_out[3]``
     - +24.2
     - +15.3
   * - scan
     - out
     - min
     - 9.0
     - SW ``scan_out[6]``
     - -20.0
     - -38.0
     - ``scan_out[7]``
     - +29.0
     - +18.0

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
     - 524.7
     - SE ``bcast_valid[0]``
     - 640.0
     - 9757.3
     - ``bcast_valid[5]``
     - +115.3
     - +9117.3
   * - broadcast
     - in
     - min
     - 56.1
     - SE ``bcast_data[303]``
     - 20.0
     - 1.7
     - ``bcast_data[24]``
     - +36.1
     - +18.3
   * - write command
     - in
     - max
     - 363.7
     - SW ``write_valid``
     - 500.0
     - 9758.9
     - ``write_link[0]``
     - +136.3
     - +9258.9
   * - write command
     - in
     - min
     - 49.8
     - NE ``write_tag[2]``
     - 20.0
     - 2.0
     - ``write_tag[4]``
     - +29.8
     - +18.0
   * - read command
     - in
     - max
     - 366.4
     - SE ``read_outputs[4]``
     - 500.0
     - 9757.8
     - ``read_outputs[2]``
     - +133.6
     - +9257.8
   * - read command
     - in
     - min
     - 50.0
     - NE ``read_slot[6]``
     - 20.0
     - 0.9
     - ``read_slot[4]``
     - +30.0
     - +19.1
   * - sum command
     - in
     - max
     - 347.0
     - SE ``sum_valid``
     - 500.0
     - 9738.7
     - ``sum_valid``
     - +153.0
     - +9238.7
   * - sum command
     - in
     - min
     - 51.7
     - NE ``sum_counter[4]``
     - 20.0
     - -1.9
     - ``sum_counter[3]``
     - +31.7
     - +21.9
   * - notice answer
     - in
     - max
     - 338.8
     - SE ``notice_refuse``
     - 500.0
     - 9753.6
     - ``notice_refuse``
     - +161.2
     - +9253.6
   * - notice answer
     - in
     - min
     - 61.2
     - NW ``notice_accept``
     - 20.0
     - -24.4
     - ``notice_accept``
     - +41.2
     - +44.4
   * - notice
     - out
     - max
     - 435.7
     - SE ``notice_valid``
     - 590.0
     - 9726.9
     - ``notice_lane[1]``
     - +154.3
     - +9136.9
   * - notice
     - out
     - min
     - -40.2
     - NW ``notice_output[2]``
     - -45.0
     - -79.4
     - ``notice_counter[1]``
     - +4.8
     - +34.4
   * - return
     - out
     - max
     - 387.9
     - SE ``return_valid[3]``
     - 590.0
     - 9743.7
     - ``return_data[324]``
     - +202.1
     - +9153.7
   * - return
     - out
     - min
     - -20.9
     - NE ``return_data[47]``
     - -30.0
     - -48.6
     - ``return_data[3]``
     - +9.1
     - +18.6
   * - free slot
     - out
     - max
     - 384.4
     - SE ``free_valid``
     - 565.0
     - 9698.5
     - ``free_slot[1]``
     - +180.6
     - +9133.5
   * - free slot
     - out
     - min
     - -39.8
     - NE ``free_slot[3]``
     - -50.0
     - -88.8
     - ``free_slot[4]``
     - +10.2
     - +38.8
   * - freed tag
     - out
     - max
     - 432.6
     - SE ``freed_valid``
     - 620.0
     - 9741.9
     - ``freed_tag[0]``
     - +187.4
     - +9121.9
   * - freed tag
     - out
     - min
     - -35.6
     - NE ``freed_tag[4]``
     - -40.0
     - -72.4
     - ``freed_tag[2]``
     - +4.4
     - +32.4
   * - lane done
     - out
     - max
     - 579.6
     - SE ``lane_done[2]``
     - 685.0
     - 9799.3
     - ``overrun``
     - +105.4
     - +9114.3
   * - lane done
     - out
     - min
     - -11.1
     - NW ``overrun``
     - -20.0
     - -32.9
     - ``lane_done[3]``
     - +8.9
     - +12.9
   * - feedthrough rx
     - in
     - max
     - 421.2
     - NE ``ft_rx_credit[1]``
     - 580.0
     - 9805.4
     - ``ft_rx_credit[2]``
     - +158.8
     - +9225.4
   * - feedthrough rx
     - in
     - min
     - 86.3
     - NE ``ft_rx_credit[2]``
     - 20.0
     - -6.3
     - ``ft_rx_ready``
     - +66.3
     - +26.3
   * - feedthrough rx
     - out
     - max
     - 341.0
     - NW ``ft_rx_valid``
     - 565.0
     - 9666.1
     - ``ft_rx_data[3]``
     - +224.0
     - +9101.1
   * - feedthrough rx
     - out
     - min
     - -38.3
     - SW ``ft_rx_data[61]``
     - -45.0
     - -77.6
     - ``ft_rx_data[35]``
     - +6.7
     - +32.6
   * - feedthrough tx
     - out
     - max
     - 722.1
     - SW ``ft_tx_ready``
     - 640.0 to 772.0
     - 9787.5
     - ``ft_tx_credit[1]``
     - +49.9
     - +9066.3
   * - feedthrough tx
     - out
     - min
     - 26.5
     - NW ``ft_tx_credit[0]``
     - 0.0
     - -24.7
     - ``ft_tx_ready``
     - +26.5
     - +24.7
   * - feedthrough tx
     - in
     - max
     - 449.1
     - NE ``ft_tx_data[31]``
     - 580.0
     - 9750.5
     - ``ft_tx_valid``
     - +130.9
     - +9170.5
   * - feedthrough tx
     - in
     - min
     - 58.1
     - SW ``ft_tx_data[27]``
     - 20.0
     - -1.9
     - ``ft_tx_data[1]``
     - +38.1
     - +21.9
   * - link rx
     - out
     - max
     - 415.0
     - NW ``link_rx_credit[0]``
     - 560.0
     - 9768.6
     - ``link_rx_credit[0]``
     - +145.0
     - +9208.6
   * - link rx
     - out
     - min
     - 1.5
     - SE ``link_rx_credit[1]``
     - -15.0
     - -44.5
     - ``link_rx_ready``
     - +16.5
     - +29.5
   * - link rx
     - in
     - max
     - 448.0
     - NE ``link_rx_data[41]``
     - 560.0
     - 9726.4
     - ``link_rx_valid``
     - +112.0
     - +9166.4
   * - link rx
     - in
     - min
     - -4.5
     - NW ``link_rx_data[35]``
     - -15.0
     - -30.4
     - ``link_rx_data[48]``
     - +10.5
     - +15.4
   * - link tx
     - in
     - max
     - 442.4
     - NE ``link_tx_credit[2]``
     - 560.0
     - 9722.7
     - ``link_tx_ready``
     - +117.6
     - +9162.7
   * - link tx
     - in
     - min
     - -4.5
     - NW ``link_tx_ready``
     - -20.0
     - -43.2
     - ``link_tx_credit[2]``
     - +15.5
     - +23.2
   * - link tx
     - out
     - max
     - 512.0
     - NE ``link_tx_data[27]``
     - 560.0
     - 9732.6
     - ``link_tx_data[63]``
     - +48.0
     - +9172.6
   * - link tx
     - out
     - min
     - 1.3
     - SE ``link_tx_data[1]``
     - -15.0
     - -41.4
     - ``link_tx_data[58]``
     - +16.3
     - +26.4
   * - control
     - in
     - max
     - 475.6
     - NW ``core_reset``
     - 640.0
     - 9811.9
     - ``core_reset``
     - +164.4
     - +9171.9
   * - control
     - in
     - min
     - 65.8
     - NE ``clock_enable``
     - 20.0
     - -4.2
     - ``clock_enable``
     - +45.8
     - +24.2
   * - scan
     - in
     - max
     - 4202.9
     - NW ``scan_in[7]``
     - 4300.0
     - 9701.1
     - ``scan_in[2]``
     - +97.1
     - +5401.1
   * - scan
     - in
     - min
     - 3.0
     - SW ``scan_in[7]``
     - -10.0
     - -26.5
     - ``scan_in[4]``
     - +13.0
     - +16.5
   * - scan
     - out
     - max
     - 4295.8
     - NE ``scan_out[4]``
     - 4350.0
     - 9769.3
     - ``scan_out[3]``
     - +54.2
     - +5419.3
   * - scan
     - out
     - min
     - 9.0
     - SW ``scan_out[6]``
     - -20.0
     - -38.0
     - ``scan_out[7]``
     - +29.0
     - +18.0

Every room is zero or more.

.. End of the table that scripts/budget_windows.py writes.
