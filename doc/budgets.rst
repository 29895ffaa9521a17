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

The partition's SDC of each mode sets the budgets, on the buses that the
page *Bus plan* lists under *Buses*. The spine edge shares one cycle of
``clk`` between the top and the partition. An input may arrive up to 40% of
the period after the clock, and an output must leave 60% of the period to
the top. The outer edge takes the link budget of 375 ps plus 30 ps for the
top's port buffer and its 4 um strip, in both directions. The scan pins lie
on the spine edge and take its budget in functional mode. In shift mode they
get 4,000 ps to and from the tester, and the other pins keep their
functional budgets, rounded to whole picoseconds. The min delays are set
with the max ones, and the tables below give both.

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
   make budgets BUDGETS_RUN="E9 and P5"

The script rewrites the block between the two comments in the section
below and fails when a margin is negative. It stops without writing the
page when a figure or a budget is missing, a file is cut short, the figures
come from estimated wires or ideal clocks, or an SDC query matches no port.
``make budgets-bad`` runs it on figures in which one output has no
capture, which it must refuse.


Results
-------

.. Begin of the table that scripts/budgets.py writes. Edit the script, not the table.

These tables were written by ``scripts/budgets.py`` from flat timing of E11 and P6 (top at 7_eco, extracted wires), run on 2026-12-24 and read at commit 7732336 with uncommitted changes, against ``flow/constraints/partition_func.sdc`` and ``flow/constraints/partition_shift.sdc``. Times are in ps, max at SS and min at FF, and each row names the copy and the pin with the least margin.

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
     - 376.4
     - 599.8
     - NE ``bcast_data[367]``
     - -223.4
     - 20.0
     - 49.5
     - SW ``bcast_data[331]``
     - +29.5
   * - write command
     - in
     - 376.4
     - 372.2
     - SW ``write_valid``
     - +4.2
     - 20.0
     - 43.4
     - SE ``write_slot[2]``
     - +23.4
   * - read command
     - in
     - 376.4
     - 314.2
     - SW ``read_valid``
     - +62.2
     - 20.0
     - 47.0
     - SW ``read_slot[6]``
     - +27.0
   * - sum command
     - in
     - 376.4
     - 313.6
     - SE ``sum_valid``
     - +62.8
     - 20.0
     - 44.2
     - SE ``sum_lane[0]``
     - +24.2
   * - notice answer
     - in
     - 376.4
     - 334.4
     - SW ``notice_refuse``
     - +42.0
     - 20.0
     - 63.7
     - SW ``notice_accept``
     - +43.7
   * - notice
     - out
     - 564.6
     - 547.6
     - SW ``notice_valid``
     - +17.0
     - 0.0
     - -28.8
     - NW ``notice_output[1]``
     - -28.8
   * - return
     - out
     - 564.6
     - 537.6
     - NW ``return_valid[2]``
     - +27.0
     - 0.0
     - -11.8
     - NE ``return_data[33]``
     - -11.8
   * - free slot
     - out
     - 564.6
     - 394.5
     - SW ``free_valid``
     - +170.1
     - 0.0
     - -28.8
     - NW ``free_slot[7]``
     - -28.8
   * - freed tag
     - out
     - 564.6
     - 488.9
     - SW ``freed_valid``
     - +75.7
     - 0.0
     - -21.4
     - NW ``freed_tag[0]``
     - -21.4
   * - lane done
     - out
     - 564.6
     - 592.0
     - SW ``lane_done[1]``
     - -27.4
     - 0.0
     - 4.6
     - SE ``overrun``
     - +4.6
   * - feedthrough rx
     - in
     - 376.4
     - 461.0
     - SE ``ft_rx_ready``
     - -84.6
     - 20.0
     - 59.0
     - SW ``ft_rx_credit[2]``
     - +39.0
   * - feedthrough rx
     - out
     - 564.6
     - 438.7
     - SW ``ft_rx_valid``
     - +125.9
     - 0.0
     - -26.8
     - NW ``ft_rx_data[27]``
     - -26.8
   * - feedthrough tx
     - out
     - 564.6
     - 671.8
     - NW ``ft_tx_ready``
     - -107.2
     - 0.0
     - 36.7
     - SW ``ft_tx_credit[0]``
     - +36.7
   * - feedthrough tx
     - in
     - 376.4
     - 489.6
     - NW ``ft_tx_data[7]``
     - -113.2
     - 20.0
     - 45.4
     - SE ``ft_tx_data[54]``
     - +25.4
   * - link rx
     - out
     - 405.0
     - 424.5
     - SE ``link_rx_ready``
     - -19.5
     - 0.0
     - 3.0
     - NE ``link_rx_credit[2]``
     - +3.0
   * - link rx
     - in
     - 405.0
     - 493.7
     - NE ``link_rx_data[25]``
     - -88.7
     - 0.0
     - -4.0
     - SW ``link_rx_data[48]``
     - -4.0
   * - link tx
     - in
     - 405.0
     - 489.8
     - SE ``link_tx_credit[0]``
     - -84.8
     - 0.0
     - -2.1
     - NW ``link_tx_credit[1]``
     - -2.1
   * - link tx
     - out
     - 405.0
     - 425.0
     - SE ``link_tx_data[14]``
     - -20.0
     - 0.0
     - 2.9
     - NE ``link_tx_data[26]``
     - +2.9
   * - control
     - in
     - 376.4
     - 540.0
     - NW ``core_reset``
     - -163.6
     - 20.0
     - 76.3
     - SE ``clock_enable``
     - +56.3
   * - scan
     - in
     - 376.4
     - 594.3
     - NE ``scan_in[7]``
     - -217.9
     - 0.0
     - 1.4
     - SW ``scan_in[6]``
     - +1.4
   * - scan
     - out
     - 564.6
     - 655.8
     - NW ``scan_out[6]``
     - -91.2
     - 0.0
     - 13.8
     - SE ``scan_out[7]``
     - +13.8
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
     - 376.0
     - 599.8
     - NE ``bcast_data[367]``
     - -223.8
     - 20.0
     - 49.5
     - SW ``bcast_data[331]``
     - +29.5
   * - write command
     - in
     - 376.0
     - 372.2
     - SW ``write_valid``
     - +3.8
     - 20.0
     - 43.4
     - SE ``write_slot[2]``
     - +23.4
   * - read command
     - in
     - 376.0
     - 314.2
     - SW ``read_valid``
     - +61.8
     - 20.0
     - 47.0
     - SW ``read_slot[6]``
     - +27.0
   * - sum command
     - in
     - 376.0
     - 313.6
     - SE ``sum_valid``
     - +62.4
     - 20.0
     - 44.2
     - SE ``sum_lane[0]``
     - +24.2
   * - notice answer
     - in
     - 376.0
     - 334.4
     - SW ``notice_refuse``
     - +41.6
     - 20.0
     - 63.7
     - SW ``notice_accept``
     - +43.7
   * - notice
     - out
     - 565.0
     - 547.6
     - SW ``notice_valid``
     - +17.4
     - 0.0
     - -28.8
     - NW ``notice_output[1]``
     - -28.8
   * - return
     - out
     - 565.0
     - 537.6
     - NW ``return_valid[2]``
     - +27.4
     - 0.0
     - -11.8
     - NE ``return_data[33]``
     - -11.8
   * - free slot
     - out
     - 565.0
     - 394.5
     - SW ``free_valid``
     - +170.5
     - 0.0
     - -28.8
     - NW ``free_slot[7]``
     - -28.8
   * - freed tag
     - out
     - 565.0
     - 488.9
     - SW ``freed_valid``
     - +76.1
     - 0.0
     - -21.4
     - NW ``freed_tag[0]``
     - -21.4
   * - lane done
     - out
     - 565.0
     - 592.0
     - SW ``lane_done[1]``
     - -27.0
     - 0.0
     - 4.6
     - SE ``overrun``
     - +4.6
   * - feedthrough rx
     - in
     - 376.0
     - 461.0
     - SE ``ft_rx_ready``
     - -85.0
     - 20.0
     - 59.0
     - SW ``ft_rx_credit[2]``
     - +39.0
   * - feedthrough rx
     - out
     - 565.0
     - 438.7
     - SW ``ft_rx_valid``
     - +126.3
     - 0.0
     - -26.8
     - NW ``ft_rx_data[27]``
     - -26.8
   * - feedthrough tx
     - out
     - 565.0
     - 671.8
     - NW ``ft_tx_ready``
     - -106.8
     - 0.0
     - 36.7
     - SW ``ft_tx_credit[0]``
     - +36.7
   * - feedthrough tx
     - in
     - 376.0
     - 489.6
     - NW ``ft_tx_data[7]``
     - -113.6
     - 20.0
     - 45.4
     - SE ``ft_tx_data[54]``
     - +25.4
   * - link rx
     - out
     - 405.0
     - 424.5
     - SE ``link_rx_ready``
     - -19.5
     - 0.0
     - 3.0
     - NE ``link_rx_credit[2]``
     - +3.0
   * - link rx
     - in
     - 405.0
     - 493.7
     - NE ``link_rx_data[25]``
     - -88.7
     - 0.0
     - -4.0
     - SW ``link_rx_data[48]``
     - -4.0
   * - link tx
     - in
     - 405.0
     - 489.8
     - SE ``link_tx_credit[0]``
     - -84.8
     - 0.0
     - -2.1
     - NW ``link_tx_credit[1]``
     - -2.1
   * - link tx
     - out
     - 405.0
     - 425.0
     - SE ``link_tx_data[14]``
     - -20.0
     - 0.0
     - 2.9
     - NE ``link_tx_data[26]``
     - +2.9
   * - control
     - in
     - 376.0
     - 540.0
     - NW ``core_reset``
     - -164.0
     - 20.0
     - 76.3
     - SE ``clock_enable``
     - +56.3
   * - scan
     - in
     - 4000.0
     - 4219.3
     - NE ``scan_in[7]``
     - -219.3
     - 0.0
     - 1.4
     - SW ``scan_in[6]``
     - +1.4
   * - scan
     - out
     - 4000.0
     - 4280.8
     - NW ``scan_out[6]``
     - -280.8
     - 0.0
     - 13.8
     - SE ``scan_out[7]``
     - +13.8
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

38 of the 84 margins are negative.

.. End of the table that scripts/budgets.py writes.

In E9 and P5 the top keeps to few of the max budgets. The spine's inputs
reach the partition pins well after 40% of the period, since each comes from
a station or a spine register some distance along the spine, and so do the
link inputs, which pass the top's own port budget, its port buffer and the
strip. Outputs that the top feeds through logic before its register, such
as ``ft_tx_ready`` and the valids into the return station's clock gate,
exceed theirs too. Flat timing still meets on every bus (see *Bus plan*,
*Results*), because behind an input pin the partition holds little more than
a port buffer before its register, and so takes far less than its share of
the cycle. The min budgets fail by a few picoseconds on outputs into the
spine, whose registers see the clock later than the copies' registers, and
on the link inputs, whose own budget at the top counts from the early
arrival at the top's reference register. Until the budgets or the top
change, the partition's sign-off does not cover the top's use of its pins,
and the flat timing does.
