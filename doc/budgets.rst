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

These tables were written by ``scripts/budgets.py`` from flat timing of E9 and P5 (top at 7_eco, extracted wires), run on 2026-12-24 and read at commit 2ad6a29 with uncommitted changes, against ``flow/constraints/partition_func.sdc`` and ``flow/constraints/partition_shift.sdc``. Times are in ps, max at SS and min at FF, and each row names the copy and the pin with the least margin.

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
     - 566.0
     - NE ``bcast_data[279]``
     - -189.6
     - 0.0
     - 44.4
     - SW ``bcast_data[251]``
     - +44.4
   * - write command
     - in
     - 376.4
     - 453.6
     - SW ``write_tag[1]``
     - -77.2
     - 0.0
     - 37.8
     - SW ``write_link[1]``
     - +37.8
   * - read command
     - in
     - 376.4
     - 491.6
     - SE ``read_slot[2]``
     - -115.2
     - 0.0
     - 33.0
     - SW ``read_outputs[5]``
     - +33.0
   * - sum command
     - in
     - 376.4
     - 488.1
     - SW ``sum_valid``
     - -111.7
     - 0.0
     - 31.8
     - SW ``sum_output[1]``
     - +31.8
   * - notice answer
     - in
     - 376.4
     - 486.1
     - SE ``notice_accept``
     - -109.7
     - 0.0
     - 55.2
     - NW ``notice_refuse``
     - +55.2
   * - notice
     - out
     - 564.6
     - 558.6
     - SE ``notice_valid``
     - +6.0
     - 0.0
     - -17.7
     - NW ``notice_counter[4]``
     - -17.7
   * - return
     - out
     - 564.6
     - 567.9
     - SW ``return_valid[2]``
     - -3.3
     - 0.0
     - 3.4
     - NW ``return_data[116]``
     - +3.4
   * - free slot
     - out
     - 564.6
     - 537.6
     - NE ``free_valid``
     - +27.0
     - 0.0
     - -14.0
     - NE ``free_slot[7]``
     - -14.0
   * - freed tag
     - out
     - 564.6
     - 603.6
     - NE ``freed_valid``
     - -39.0
     - 0.0
     - -8.9
     - NE ``freed_tag[2]``
     - -8.9
   * - lane done
     - out
     - 564.6
     - 583.1
     - SW ``overrun``
     - -18.5
     - 0.0
     - 51.0
     - NW ``overrun``
     - +51.0
   * - feedthrough rx
     - in
     - 376.4
     - 482.4
     - SW ``ft_rx_credit[1]``
     - -106.0
     - 0.0
     - 65.2
     - SW ``ft_rx_credit[2]``
     - +65.2
   * - feedthrough rx
     - out
     - 564.6
     - 435.1
     - SW ``ft_rx_valid``
     - +129.5
     - 0.0
     - -22.2
     - NW ``ft_rx_data[7]``
     - -22.2
   * - feedthrough tx
     - out
     - 564.6
     - 688.3
     - NE ``ft_tx_ready``
     - -123.7
     - 0.0
     - 53.9
     - SE ``ft_tx_ready``
     - +53.9
   * - feedthrough tx
     - in
     - 376.4
     - 499.4
     - NW ``ft_tx_data[7]``
     - -123.0
     - 0.0
     - 39.4
     - SW ``ft_tx_data[39]``
     - +39.4
   * - link rx
     - out
     - 405.0
     - 433.6
     - SW ``link_rx_ready``
     - -28.6
     - 0.0
     - 3.2
     - NE ``link_rx_credit[0]``
     - +3.2
   * - link rx
     - in
     - 405.0
     - 498.2
     - NW ``link_rx_vc[1]``
     - -93.2
     - 0.0
     - -6.2
     - SW ``link_rx_data[13]``
     - -6.2
   * - link tx
     - in
     - 405.0
     - 473.4
     - SW ``link_tx_credit[2]``
     - -68.4
     - 0.0
     - -6.1
     - SW ``link_tx_ready``
     - -6.1
   * - link tx
     - out
     - 405.0
     - 433.6
     - SW ``link_tx_valid``
     - -28.6
     - 0.0
     - 2.7
     - NE ``link_tx_data[23]``
     - +2.7
   * - control
     - in
     - 376.4
     - 517.1
     - NW ``core_reset``
     - -140.7
     - 0.0
     - 82.5
     - SE ``clock_enable``
     - +82.5
   * - scan
     - in
     - 376.4
     - 591.3
     - NW ``scan_in[7]``
     - -214.9
     - 0.0
     - 1.2
     - SW ``scan_in[6]``
     - +1.2
   * - scan
     - out
     - 564.6
     - 666.1
     - NE ``scan_out[7]``
     - -101.5
     - 0.0
     - 18.9
     - SE ``scan_out[6]``
     - +18.9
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
     - 566.0
     - NE ``bcast_data[279]``
     - -190.0
     - 0.0
     - 44.4
     - SW ``bcast_data[251]``
     - +44.4
   * - write command
     - in
     - 376.0
     - 453.6
     - SW ``write_tag[1]``
     - -77.6
     - 0.0
     - 37.8
     - SW ``write_link[1]``
     - +37.8
   * - read command
     - in
     - 376.0
     - 491.6
     - SE ``read_slot[2]``
     - -115.6
     - 0.0
     - 33.0
     - SW ``read_outputs[5]``
     - +33.0
   * - sum command
     - in
     - 376.0
     - 488.1
     - SW ``sum_valid``
     - -112.1
     - 0.0
     - 31.8
     - SW ``sum_output[1]``
     - +31.8
   * - notice answer
     - in
     - 376.0
     - 486.1
     - SE ``notice_accept``
     - -110.1
     - 0.0
     - 55.2
     - NW ``notice_refuse``
     - +55.2
   * - notice
     - out
     - 565.0
     - 558.6
     - SE ``notice_valid``
     - +6.4
     - 0.0
     - -17.7
     - NW ``notice_counter[4]``
     - -17.7
   * - return
     - out
     - 565.0
     - 567.9
     - SW ``return_valid[2]``
     - -2.9
     - 0.0
     - 3.4
     - NW ``return_data[116]``
     - +3.4
   * - free slot
     - out
     - 565.0
     - 537.6
     - NE ``free_valid``
     - +27.4
     - 0.0
     - -14.0
     - NE ``free_slot[7]``
     - -14.0
   * - freed tag
     - out
     - 565.0
     - 603.6
     - NE ``freed_valid``
     - -38.6
     - 0.0
     - -8.9
     - NE ``freed_tag[2]``
     - -8.9
   * - lane done
     - out
     - 565.0
     - 583.1
     - SW ``overrun``
     - -18.1
     - 0.0
     - 51.0
     - NW ``overrun``
     - +51.0
   * - feedthrough rx
     - in
     - 376.0
     - 482.4
     - SW ``ft_rx_credit[1]``
     - -106.4
     - 0.0
     - 65.2
     - SW ``ft_rx_credit[2]``
     - +65.2
   * - feedthrough rx
     - out
     - 565.0
     - 435.1
     - SW ``ft_rx_valid``
     - +129.9
     - 0.0
     - -22.2
     - NW ``ft_rx_data[7]``
     - -22.2
   * - feedthrough tx
     - out
     - 565.0
     - 688.3
     - NE ``ft_tx_ready``
     - -123.3
     - 0.0
     - 53.9
     - SE ``ft_tx_ready``
     - +53.9
   * - feedthrough tx
     - in
     - 376.0
     - 499.4
     - NW ``ft_tx_data[7]``
     - -123.4
     - 0.0
     - 39.4
     - SW ``ft_tx_data[39]``
     - +39.4
   * - link rx
     - out
     - 405.0
     - 433.6
     - SW ``link_rx_ready``
     - -28.6
     - 0.0
     - 3.2
     - NE ``link_rx_credit[0]``
     - +3.2
   * - link rx
     - in
     - 405.0
     - 498.2
     - NW ``link_rx_vc[1]``
     - -93.2
     - 0.0
     - -6.2
     - SW ``link_rx_data[13]``
     - -6.2
   * - link tx
     - in
     - 405.0
     - 473.4
     - SW ``link_tx_credit[2]``
     - -68.4
     - 0.0
     - -6.1
     - SW ``link_tx_ready``
     - -6.1
   * - link tx
     - out
     - 405.0
     - 433.6
     - SW ``link_tx_valid``
     - -28.6
     - 0.0
     - 2.7
     - NE ``link_tx_data[23]``
     - +2.7
   * - control
     - in
     - 376.0
     - 517.1
     - NW ``core_reset``
     - -141.1
     - 0.0
     - 82.5
     - SE ``clock_enable``
     - +82.5
   * - scan
     - in
     - 4000.0
     - 4216.3
     - NW ``scan_in[7]``
     - -216.3
     - 0.0
     - 1.2
     - SW ``scan_in[6]``
     - +1.2
   * - scan
     - out
     - 4000.0
     - 4291.1
     - NE ``scan_out[7]``
     - -291.1
     - 0.0
     - 18.9
     - SE ``scan_out[6]``
     - +18.9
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

48 of the 84 margins are negative.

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
