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

These tables were written by ``scripts/budgets.py`` from flat timing of E18 and P12 (top at 7_eco, extracted wires), run on 2026-12-25 and read at commit 0c008fe with uncommitted changes, against ``flow/constraints/partition_func.sdc`` and ``flow/constraints/partition_shift.sdc``. Times are in ps, max at SS and min at FF, and each row names the copy and the pin with the least margin.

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
     - 497.2
     - NW ``bcast_data[281]``
     - +142.8
     - 35.0
     - 47.7
     - SE ``bcast_data[218]``
     - +12.7
   * - write command
     - in
     - 500.0
     - 339.3
     - SE ``write_valid``
     - +160.7
     - 35.0
     - 42.9
     - SE ``write_slot[2]``
     - +7.9
   * - read command
     - in
     - 500.0
     - 342.0
     - SW ``read_slot[3]``
     - +158.0
     - 35.0
     - 48.0
     - NE ``read_outputs[1]``
     - +13.0
   * - sum command
     - in
     - 500.0
     - 374.7
     - SW ``sum_valid``
     - +125.3
     - 35.0
     - 47.6
     - NE ``sum_counter[6]``
     - +12.6
   * - notice answer
     - in
     - 500.0
     - 364.1
     - SW ``notice_refuse``
     - +135.9
     - 35.0
     - 75.7
     - NE ``notice_refuse``
     - +40.7
   * - notice
     - out
     - 590.0
     - 456.5
     - SW ``notice_valid``
     - +133.5
     - -45.0
     - -26.5
     - NW ``notice_counter[6]``
     - +18.5
   * - return
     - out
     - 590.0
     - 426.8
     - NE ``return_data[377]``
     - +163.2
     - -30.0
     - -3.8
     - SW ``return_data[78]``
     - +26.2
   * - free slot
     - out
     - 565.0
     - 459.3
     - SW ``free_valid``
     - +105.7
     - -50.0
     - -27.2
     - NW ``free_slot[4]``
     - +22.8
   * - freed tag
     - out
     - 620.0
     - 456.0
     - SW ``freed_valid``
     - +164.0
     - -40.0
     - -17.6
     - SE ``freed_tag[2]``
     - +22.4
   * - lane done
     - out
     - 685.0
     - 533.6
     - NW ``overrun``
     - +151.4
     - -20.0
     - 6.4
     - SE ``overrun``
     - +26.4
   * - feedthrough rx
     - in
     - 580.0
     - 431.9
     - SW ``ft_rx_credit[0]``
     - +148.1
     - 35.0
     - 57.9
     - NE ``ft_rx_credit[2]``
     - +22.9
   * - feedthrough rx
     - out
     - 565.0
     - 315.7
     - NE ``ft_rx_valid``
     - +249.3
     - -45.0
     - -24.5
     - SE ``ft_rx_data[58]``
     - +20.5
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 739.3
     - NE ``ft_tx_ready``
     - +32.7
     - 0.0
     - 21.1
     - SW ``ft_tx_ready``
     - +21.1
   * - feedthrough tx
     - in
     - 580.0
     - 437.0
     - SW ``ft_tx_data[9]``
     - +143.0
     - 35.0
     - 46.0
     - SE ``ft_tx_data[38]``
     - +11.0
   * - link rx
     - out
     - 560.0
     - 421.8
     - SW ``link_rx_credit[0]``
     - +138.2
     - -15.0
     - 4.9
     - SE ``link_rx_credit[1]``
     - +19.9
   * - link rx
     - in
     - 560.0
     - 462.7
     - SE ``link_rx_data[32]``
     - +97.3
     - -15.0
     - -6.1
     - NW ``link_rx_data[44]``
     - +8.9
   * - link tx
     - in
     - 560.0
     - 438.8
     - SE ``link_tx_credit[2]``
     - +121.2
     - -20.0
     - -6.1
     - NW ``link_tx_ready``
     - +13.9
   * - link tx
     - out
     - 560.0
     - 423.0
     - SW ``link_tx_data[57]``
     - +137.0
     - -15.0
     - 4.6
     - SE ``link_tx_data[63]``
     - +19.6
   * - control
     - in
     - 640.0
     - 438.4
     - NE ``core_reset``
     - +201.6
     - 35.0
     - 66.5
     - NE ``clock_enable``
     - +31.5
   * - scan
     - in
     - 620.0
     - 556.6
     - NE ``scan_in[5]``
     - +63.4
     - -10.0
     - 1.3
     - SW ``scan_in[7]``
     - +11.3
   * - scan
     - out
     - 695.0
     - 609.3
     - NE ``scan_out[4]``
     - +85.7
     - -20.0
     - 6.6
     - SW ``scan_out[7]``
     - +26.6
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
     - 497.2
     - NW ``bcast_data[281]``
     - +142.8
     - 35.0
     - 47.7
     - SE ``bcast_data[218]``
     - +12.7
   * - write command
     - in
     - 500.0
     - 339.3
     - SE ``write_valid``
     - +160.7
     - 35.0
     - 42.9
     - SE ``write_slot[2]``
     - +7.9
   * - read command
     - in
     - 500.0
     - 342.0
     - SW ``read_slot[3]``
     - +158.0
     - 35.0
     - 48.0
     - NE ``read_outputs[1]``
     - +13.0
   * - sum command
     - in
     - 500.0
     - 374.7
     - SW ``sum_valid``
     - +125.3
     - 35.0
     - 47.6
     - NE ``sum_counter[6]``
     - +12.6
   * - notice answer
     - in
     - 500.0
     - 364.1
     - SW ``notice_refuse``
     - +135.9
     - 35.0
     - 75.7
     - NE ``notice_refuse``
     - +40.7
   * - notice
     - out
     - 590.0
     - 456.5
     - SW ``notice_valid``
     - +133.5
     - -45.0
     - -26.5
     - NW ``notice_counter[6]``
     - +18.5
   * - return
     - out
     - 590.0
     - 426.8
     - NE ``return_data[377]``
     - +163.2
     - -30.0
     - -3.8
     - SW ``return_data[78]``
     - +26.2
   * - free slot
     - out
     - 565.0
     - 459.3
     - SW ``free_valid``
     - +105.7
     - -50.0
     - -27.2
     - NW ``free_slot[4]``
     - +22.8
   * - freed tag
     - out
     - 620.0
     - 456.0
     - SW ``freed_valid``
     - +164.0
     - -40.0
     - -17.6
     - SE ``freed_tag[2]``
     - +22.4
   * - lane done
     - out
     - 685.0
     - 533.6
     - NW ``overrun``
     - +151.4
     - -20.0
     - 6.4
     - SE ``overrun``
     - +26.4
   * - feedthrough rx
     - in
     - 580.0
     - 431.9
     - SW ``ft_rx_credit[0]``
     - +148.1
     - 35.0
     - 57.9
     - NE ``ft_rx_credit[2]``
     - +22.9
   * - feedthrough rx
     - out
     - 565.0
     - 315.7
     - NE ``ft_rx_valid``
     - +249.3
     - -45.0
     - -24.5
     - SE ``ft_rx_data[58]``
     - +20.5
   * - feedthrough tx
     - out
     - 640.0 to 772.0
     - 739.3
     - NE ``ft_tx_ready``
     - +32.7
     - 0.0
     - 21.1
     - SW ``ft_tx_ready``
     - +21.1
   * - feedthrough tx
     - in
     - 580.0
     - 437.0
     - SW ``ft_tx_data[9]``
     - +143.0
     - 35.0
     - 46.0
     - SE ``ft_tx_data[38]``
     - +11.0
   * - link rx
     - out
     - 560.0
     - 421.8
     - SW ``link_rx_credit[0]``
     - +138.2
     - -15.0
     - 4.9
     - SE ``link_rx_credit[1]``
     - +19.9
   * - link rx
     - in
     - 560.0
     - 462.7
     - SE ``link_rx_data[32]``
     - +97.3
     - -15.0
     - -6.1
     - NW ``link_rx_data[44]``
     - +8.9
   * - link tx
     - in
     - 560.0
     - 438.8
     - SE ``link_tx_credit[2]``
     - +121.2
     - -20.0
     - -6.1
     - NW ``link_tx_ready``
     - +13.9
   * - link tx
     - out
     - 560.0
     - 423.0
     - SW ``link_tx_data[57]``
     - +137.0
     - -15.0
     - 4.6
     - SE ``link_tx_data[63]``
     - +19.6
   * - control
     - in
     - 640.0
     - 438.4
     - NE ``core_reset``
     - +201.6
     - 35.0
     - 66.5
     - NE ``clock_enable``
     - +31.5
   * - scan
     - in
     - 4300.0
     - 4181.6
     - NE ``scan_in[5]``
     - +118.4
     - -10.0
     - 1.3
     - SW ``scan_in[7]``
     - +11.3
   * - scan
     - out
     - 4350.0
     - 4234.3
     - NE ``scan_out[4]``
     - +115.7
     - -20.0
     - 6.6
     - SW ``scan_out[7]``
     - +26.6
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

On E18 and P12 all 84 margins hold, the least being +7.9 ps (min of the
write command inputs) and +32.7 ps on the max side (``ft_tx_ready``). On E15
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
P10 showed. On E18 the top's use of ``ft_tx_ready`` is 739.3 ps, of the
lane done group 533.6 ps and of the scan outputs 609.3 ps.

On E16 and P11 the min margins of the outputs into the spine were thinner
than on E15 (+4.4 to +10.2 ps against about +23), and the spine's registers
saw the clock 47 to 51 ps after the copies', as the top's tree builder
delayed them on purpose for paths from the held partition outputs. On E18
and P12 these margins are +18.5 ps or more and the spine is 26 to 30 ps
later than the copies, as on E15. The top's hold repair reads the
partition's real fast view, not its min budgets, so those margins are not
held by construction; flat timing and this page show them.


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

These tables were written by ``scripts/budget_windows.py`` from E18 and P12, on 2026-12-25 at commit 0c008fe with uncommitted changes. Times are in ps. *Top* is the worst figure of the four copies, *partition* the furthest the budget could move before the partition's own paths behind the pins would miss, and each room is the least, pin by pin, between a pin's own budget and the top's figure or the partition's limit, negative where the budget lies outside. Where a group's pins have two budgets, the two columns of figures belong to different pins.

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
     - 497.2
     - NW ``bcast_data[281]``
     - 640.0
     - 695.3
     - ``bcast_valid[5]``
     - +142.8
     - +55.3
   * - broadcast
     - in
     - min
     - 47.7
     - SE ``bcast_data[218]``
     - 35.0
     - 16.1
     - ``bcast_data[224]``
     - +12.7
     - +18.9
   * - write command
     - in
     - max
     - 339.3
     - SE ``write_valid``
     - 500.0
     - 731.6
     - ``write_slot[2]``
     - +160.7
     - +231.6
   * - write command
     - in
     - min
     - 42.9
     - SE ``write_slot[2]``
     - 35.0
     - 10.2
     - ``write_valid``
     - +7.9
     - +24.8
   * - read command
     - in
     - max
     - 342.0
     - SW ``read_slot[3]``
     - 500.0
     - 737.4
     - ``read_slot[0]``
     - +158.0
     - +237.4
   * - read command
     - in
     - min
     - 48.0
     - NE ``read_outputs[1]``
     - 35.0
     - 9.6
     - ``read_outputs[5]``
     - +13.0
     - +25.4
   * - sum command
     - in
     - max
     - 374.7
     - SW ``sum_valid``
     - 500.0
     - 703.3
     - ``sum_lane[1]``
     - +125.3
     - +203.3
   * - sum command
     - in
     - min
     - 47.6
     - NE ``sum_counter[6]``
     - 35.0
     - 8.2
     - ``sum_output[1]``
     - +12.6
     - +26.8
   * - notice answer
     - in
     - max
     - 364.1
     - SW ``notice_refuse``
     - 500.0
     - 701.3
     - ``notice_refuse``
     - +135.9
     - +201.3
   * - notice answer
     - in
     - min
     - 75.7
     - NE ``notice_refuse``
     - 35.0
     - -20.5
     - ``notice_accept``
     - +40.7
     - +55.5
   * - notice
     - out
     - max
     - 456.5
     - SW ``notice_valid``
     - 590.0
     - 659.3
     - ``notice_counter[4]``
     - +133.5
     - +69.3
   * - notice
     - out
     - min
     - -26.5
     - NW ``notice_counter[6]``
     - -45.0
     - -83.8
     - ``notice_counter[1]``
     - +18.5
     - +38.8
   * - return
     - out
     - max
     - 426.8
     - NE ``return_data[377]``
     - 590.0
     - 676.9
     - ``return_data[108]``
     - +163.2
     - +86.9
   * - return
     - out
     - min
     - -3.8
     - SW ``return_data[78]``
     - -30.0
     - -49.2
     - ``return_data[104]``
     - +26.2
     - +19.2
   * - free slot
     - out
     - max
     - 459.3
     - SW ``free_valid``
     - 565.0
     - 631.5
     - ``free_slot[7]``
     - +105.7
     - +66.5
   * - free slot
     - out
     - min
     - -27.2
     - NW ``free_slot[4]``
     - -50.0
     - -87.1
     - ``free_slot[3]``
     - +22.8
     - +37.1
   * - freed tag
     - out
     - max
     - 456.0
     - SW ``freed_valid``
     - 620.0
     - 669.7
     - ``freed_tag[1]``
     - +164.0
     - +49.7
   * - freed tag
     - out
     - min
     - -17.6
     - SE ``freed_tag[2]``
     - -40.0
     - -73.4
     - ``freed_tag[2]``
     - +22.4
     - +33.4
   * - lane done
     - out
     - max
     - 533.6
     - NW ``overrun``
     - 685.0
     - 737.1
     - ``lane_done[0]``
     - +151.4
     - +52.1
   * - lane done
     - out
     - min
     - 6.4
     - SE ``overrun``
     - -20.0
     - -33.6
     - ``lane_done[1]``
     - +26.4
     - +13.6
   * - feedthrough rx
     - in
     - max
     - 431.9
     - SW ``ft_rx_credit[0]``
     - 580.0
     - 748.4
     - ``ft_rx_credit[2]``
     - +148.1
     - +168.4
   * - feedthrough rx
     - in
     - min
     - 57.9
     - NE ``ft_rx_credit[2]``
     - 35.0
     - -9.4
     - ``ft_rx_ready``
     - +22.9
     - +44.4
   * - feedthrough rx
     - out
     - max
     - 315.7
     - NE ``ft_rx_valid``
     - 565.0
     - 604.6
     - ``ft_rx_data[31]``
     - +249.3
     - +39.6
   * - feedthrough rx
     - out
     - min
     - -24.5
     - SE ``ft_rx_data[58]``
     - -45.0
     - -76.2
     - ``ft_rx_data[36]``
     - +20.5
     - +31.2
   * - feedthrough tx
     - out
     - max
     - 739.3
     - NE ``ft_tx_ready``
     - 640.0 to 772.0
     - 731.0
     - ``ft_tx_credit[0]``
     - +32.7
     - +8.3
   * - feedthrough tx
     - out
     - min
     - 21.1
     - SW ``ft_tx_ready``
     - 0.0
     - -24.3
     - ``ft_tx_ready``
     - +21.1
     - +24.3
   * - feedthrough tx
     - in
     - max
     - 437.0
     - SW ``ft_tx_data[9]``
     - 580.0
     - 693.3
     - ``ft_tx_valid``
     - +143.0
     - +113.3
   * - feedthrough tx
     - in
     - min
     - 46.0
     - SE ``ft_tx_data[38]``
     - 35.0
     - 16.0
     - ``ft_tx_data[21]``
     - +11.0
     - +19.0
   * - link rx
     - out
     - max
     - 421.8
     - SW ``link_rx_credit[0]``
     - 560.0
     - 715.7
     - ``link_rx_credit[2]``
     - +138.2
     - +155.7
   * - link rx
     - out
     - min
     - 4.9
     - SE ``link_rx_credit[1]``
     - -15.0
     - -43.1
     - ``link_rx_credit[1]``
     - +19.9
     - +28.1
   * - link rx
     - in
     - max
     - 462.7
     - SE ``link_rx_data[32]``
     - 560.0
     - 673.7
     - ``link_rx_data[41]``
     - +97.3
     - +113.7
   * - link rx
     - in
     - min
     - -6.1
     - NW ``link_rx_data[44]``
     - -15.0
     - -31.3
     - ``link_rx_data[13]``
     - +8.9
     - +16.3
   * - link tx
     - in
     - max
     - 438.8
     - SE ``link_tx_credit[2]``
     - 560.0
     - 660.7
     - ``link_tx_ready``
     - +121.2
     - +100.7
   * - link tx
     - in
     - min
     - -6.1
     - NW ``link_tx_ready``
     - -20.0
     - -42.2
     - ``link_tx_credit[2]``
     - +13.9
     - +22.2
   * - link tx
     - out
     - max
     - 423.0
     - SW ``link_tx_data[57]``
     - 560.0
     - 670.0
     - ``link_tx_data[46]``
     - +137.0
     - +110.0
   * - link tx
     - out
     - min
     - 4.6
     - SE ``link_tx_data[63]``
     - -15.0
     - -42.1
     - ``link_tx_data[27]``
     - +19.6
     - +27.1
   * - control
     - in
     - max
     - 438.4
     - NE ``core_reset``
     - 640.0
     - 766.5
     - ``core_reset``
     - +201.6
     - +126.5
   * - control
     - in
     - min
     - 66.5
     - NE ``clock_enable``
     - 35.0
     - 6.6
     - ``clock_enable``
     - +31.5
     - +28.4
   * - scan
     - in
     - max
     - 556.6
     - NE ``scan_in[5]``
     - 620.0
     - 632.9
     - ``scan_in[1]``
     - +63.4
     - +12.9
   * - scan
     - in
     - min
     - 1.3
     - SW ``scan_in[7]``
     - -10.0
     - -27.8
     - ``scan_in[7]``
     - +11.3
     - +17.8
   * - scan
     - out
     - max
     - 609.3
     - NE ``scan_out[4]``
     - 695.0
     - 713.5
     - ``scan_out[3]``
     - +85.7
     - +18.5
   * - scan
     - out
     - min
     - 6.6
     - SW ``scan_out[7]``
     - -20.0
     - -38.2
     - ``scan_out[7]``
     - +26.6
     - +18.2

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
     - 497.2
     - NW ``bcast_data[281]``
     - 640.0
     - 9754.3
     - ``bcast_valid[5]``
     - +142.8
     - +9114.3
   * - broadcast
     - in
     - min
     - 47.7
     - SE ``bcast_data[218]``
     - 35.0
     - 16.1
     - ``bcast_data[224]``
     - +12.7
     - +18.9
   * - write command
     - in
     - max
     - 339.3
     - SE ``write_valid``
     - 500.0
     - 9790.6
     - ``write_slot[2]``
     - +160.7
     - +9290.6
   * - write command
     - in
     - min
     - 42.9
     - SE ``write_slot[2]``
     - 35.0
     - 10.2
     - ``write_valid``
     - +7.9
     - +24.8
   * - read command
     - in
     - max
     - 342.0
     - SW ``read_slot[3]``
     - 500.0
     - 9796.4
     - ``read_slot[0]``
     - +158.0
     - +9296.4
   * - read command
     - in
     - min
     - 48.0
     - NE ``read_outputs[1]``
     - 35.0
     - 9.6
     - ``read_outputs[5]``
     - +13.0
     - +25.4
   * - sum command
     - in
     - max
     - 374.7
     - SW ``sum_valid``
     - 500.0
     - 9762.3
     - ``sum_lane[1]``
     - +125.3
     - +9262.3
   * - sum command
     - in
     - min
     - 47.6
     - NE ``sum_counter[6]``
     - 35.0
     - 8.2
     - ``sum_output[1]``
     - +12.6
     - +26.8
   * - notice answer
     - in
     - max
     - 364.1
     - SW ``notice_refuse``
     - 500.0
     - 9760.3
     - ``notice_refuse``
     - +135.9
     - +9260.3
   * - notice answer
     - in
     - min
     - 75.7
     - NE ``notice_refuse``
     - 35.0
     - -20.5
     - ``notice_accept``
     - +40.7
     - +55.5
   * - notice
     - out
     - max
     - 456.5
     - SW ``notice_valid``
     - 590.0
     - 9718.3
     - ``notice_counter[4]``
     - +133.5
     - +9128.3
   * - notice
     - out
     - min
     - -26.5
     - NW ``notice_counter[6]``
     - -45.0
     - -83.8
     - ``notice_counter[1]``
     - +18.5
     - +38.8
   * - return
     - out
     - max
     - 426.8
     - NE ``return_data[377]``
     - 590.0
     - 9735.9
     - ``return_data[108]``
     - +163.2
     - +9145.9
   * - return
     - out
     - min
     - -3.8
     - SW ``return_data[78]``
     - -30.0
     - -49.2
     - ``return_data[104]``
     - +26.2
     - +19.2
   * - free slot
     - out
     - max
     - 459.3
     - SW ``free_valid``
     - 565.0
     - 9690.5
     - ``free_slot[7]``
     - +105.7
     - +9125.5
   * - free slot
     - out
     - min
     - -27.2
     - NW ``free_slot[4]``
     - -50.0
     - -87.1
     - ``free_slot[3]``
     - +22.8
     - +37.1
   * - freed tag
     - out
     - max
     - 456.0
     - SW ``freed_valid``
     - 620.0
     - 9728.7
     - ``freed_tag[1]``
     - +164.0
     - +9108.7
   * - freed tag
     - out
     - min
     - -17.6
     - SE ``freed_tag[2]``
     - -40.0
     - -73.4
     - ``freed_tag[2]``
     - +22.4
     - +33.4
   * - lane done
     - out
     - max
     - 533.6
     - NW ``overrun``
     - 685.0
     - 9796.1
     - ``lane_done[0]``
     - +151.4
     - +9111.1
   * - lane done
     - out
     - min
     - 6.4
     - SE ``overrun``
     - -20.0
     - -33.6
     - ``lane_done[1]``
     - +26.4
     - +13.6
   * - feedthrough rx
     - in
     - max
     - 431.9
     - SW ``ft_rx_credit[0]``
     - 580.0
     - 9807.4
     - ``ft_rx_credit[2]``
     - +148.1
     - +9227.4
   * - feedthrough rx
     - in
     - min
     - 57.9
     - NE ``ft_rx_credit[2]``
     - 35.0
     - -9.4
     - ``ft_rx_ready``
     - +22.9
     - +44.4
   * - feedthrough rx
     - out
     - max
     - 315.7
     - NE ``ft_rx_valid``
     - 565.0
     - 9663.6
     - ``ft_rx_data[31]``
     - +249.3
     - +9098.6
   * - feedthrough rx
     - out
     - min
     - -24.5
     - SE ``ft_rx_data[58]``
     - -45.0
     - -76.2
     - ``ft_rx_data[36]``
     - +20.5
     - +31.2
   * - feedthrough tx
     - out
     - max
     - 739.3
     - NE ``ft_tx_ready``
     - 640.0 to 772.0
     - 9790.0
     - ``ft_tx_credit[0]``
     - +32.7
     - +9067.3
   * - feedthrough tx
     - out
     - min
     - 21.1
     - SW ``ft_tx_ready``
     - 0.0
     - -24.3
     - ``ft_tx_ready``
     - +21.1
     - +24.3
   * - feedthrough tx
     - in
     - max
     - 437.0
     - SW ``ft_tx_data[9]``
     - 580.0
     - 9752.3
     - ``ft_tx_valid``
     - +143.0
     - +9172.3
   * - feedthrough tx
     - in
     - min
     - 46.0
     - SE ``ft_tx_data[38]``
     - 35.0
     - 16.0
     - ``ft_tx_data[21]``
     - +11.0
     - +19.0
   * - link rx
     - out
     - max
     - 421.8
     - SW ``link_rx_credit[0]``
     - 560.0
     - 9774.7
     - ``link_rx_credit[2]``
     - +138.2
     - +9214.7
   * - link rx
     - out
     - min
     - 4.9
     - SE ``link_rx_credit[1]``
     - -15.0
     - -43.1
     - ``link_rx_credit[1]``
     - +19.9
     - +28.1
   * - link rx
     - in
     - max
     - 462.7
     - SE ``link_rx_data[32]``
     - 560.0
     - 9732.7
     - ``link_rx_data[41]``
     - +97.3
     - +9172.7
   * - link rx
     - in
     - min
     - -6.1
     - NW ``link_rx_data[44]``
     - -15.0
     - -31.3
     - ``link_rx_data[13]``
     - +8.9
     - +16.3
   * - link tx
     - in
     - max
     - 438.8
     - SE ``link_tx_credit[2]``
     - 560.0
     - 9719.7
     - ``link_tx_ready``
     - +121.2
     - +9159.7
   * - link tx
     - in
     - min
     - -6.1
     - NW ``link_tx_ready``
     - -20.0
     - -42.2
     - ``link_tx_credit[2]``
     - +13.9
     - +22.2
   * - link tx
     - out
     - max
     - 423.0
     - SW ``link_tx_data[57]``
     - 560.0
     - 9729.0
     - ``link_tx_data[46]``
     - +137.0
     - +9169.0
   * - link tx
     - out
     - min
     - 4.6
     - SE ``link_tx_data[63]``
     - -15.0
     - -42.1
     - ``link_tx_data[27]``
     - +19.6
     - +27.1
   * - control
     - in
     - max
     - 438.4
     - NE ``core_reset``
     - 640.0
     - 9825.5
     - ``core_reset``
     - +201.6
     - +9185.5
   * - control
     - in
     - min
     - 66.5
     - NE ``clock_enable``
     - 35.0
     - 6.6
     - ``clock_enable``
     - +31.5
     - +28.4
   * - scan
     - in
     - max
     - 4181.6
     - NE ``scan_in[5]``
     - 4300.0
     - 9691.9
     - ``scan_in[1]``
     - +118.4
     - +5391.9
   * - scan
     - in
     - min
     - 1.3
     - SW ``scan_in[7]``
     - -10.0
     - -27.8
     - ``scan_in[7]``
     - +11.3
     - +17.8
   * - scan
     - out
     - max
     - 4234.3
     - NE ``scan_out[4]``
     - 4350.0
     - 9772.5
     - ``scan_out[3]``
     - +115.7
     - +5422.5
   * - scan
     - out
     - min
     - 6.6
     - SW ``scan_out[7]``
     - -20.0
     - -38.2
     - ``scan_out[7]``
     - +26.6
     - +18.2

Every room is zero or more.

.. End of the table that scripts/budget_windows.py writes.
