Feedthrough registers between the edges (P12x, E18x)
====================================================

The specification put the link feedthrough's registers at the partition's
outer edge. In P12 the placer put them between the edges instead, level
with the link pins. ``make feedthrough-places`` measures each register's
centre on the routed partition (distances in um, least / median / most):

===================  =========  ==================  ==================  ==================  ==================
group                registers  from outer edge     from spine edge     to link pin         to spine pin
===================  =========  ==================  ==================  ==================  ==================
rx beat              67         41.5 / 45.2 / 63.0  30.8 / 48.6 / 52.2  41.5 / 45.4 / 63.2  30.9 / 48.8 / 52.6
rx credit and ready  4          42.4 / 44.7 / 44.7  49.0 / 49.1 / 51.3  42.8 / 44.7 / 45.6  49.0 / 49.5 / 51.7
tx beat              67         31.9 / 41.5 / 48.8  45.0 / 52.2 / 61.9  32.1 / 41.8 / 50.5  46.3 / 53.1 / 64.4
tx credit and ready  4          40.7 / 41.2 / 54.6  39.1 / 52.5 / 53.0  40.8 / 41.3 / 54.8  39.3 / 52.7 / 53.0
===================  =========  ==================  ==================  ==================  ==================

Run P12x tried the specification's placement. Its floorplan held the 142
registers and two clock gates of ``u_feedthrough`` in a region of the 4 um
strip between lane 1's counter memories and the outer edge, 40 um high
and centred on the link pins (89.744 to 93.744 um across, 108.892 to
148.892 um up). The rest of the flow was that of P12. The registers then lay
0.8 to 3.2 um from the outer edge and 90.5 to 93.0 um from the spine edge,
and the partition routed with no overflow and no DRC fault. E18x is the top
built on P12x's views, with its ECO.

With the register at the outer edge, the whole 93.7 um run to the spine
edge falls into the cycle after it. For ``ft_tx_ready``, which the top takes
through about 770 ps of the bank scheduler's logic, that cycle has no room
for it, and repair left the path 20.8 ps short of its budget:

.. code-block:: text

   u_feedthrough.ft_tx_ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)  53.66  343.69
   rebuffer3357/Y (BUFx6f_ASAP7_75t_SL)                           25.35  369.04
   rebuffer3380/Y (INVx8_ASAP7_75t_SL)                            21.83  390.87
   output5178/Y (BUFx6f_ASAP7_75t_SL)                             23.50  414.38
   output external delay                                        -772.00  393.87
   slack (VIOLATED)                                                      -20.75

In P12 the same path reaches its pin at 386.9 ps and meets by 5.5 ps. The
beats fared better on one side and worse on the other. At the spine edge
``ft_rx_data`` gained 26 ps and ``ft_tx_data`` lost 58 ps, and at the link
pins ``link_rx_data`` lost 46 ps, all with more than 60 ps left. The hold
buffers moved with the wires. The short runs from the link pins needed 325
hold buffers on ``link_rx_data`` against 205, for the link inputs' min
budget of -15 ps. The long runs to the spine edge gave ``ft_rx_data`` its
hold past the clock with 8 buffers against 175.

The registers stay where the placer puts them, and the specification
(section "Partition boundary") now says so and gives the reason. The region
is not kept. ``make partition-check`` holds every feedthrough register within
65 um of both edges. P12 passes with 63.0 um at most, and P12x fails on all
142 registers, which lie up to 93.0 um from the spine edge.

Results
-------

Own slack is the worst slack behind the ports at SS in the partition's
timing session under its budgets. Flat figures are from ``make flat-timing``.

=================================================  ==============  ===============
figure                                             P12, E18        P12x, E18x
=================================================  ==============  ===============
partition cells                                    37,503          37,317
partition setup, hold (flow, ps)                   +5.5, +6.5      -20.8, +6.9
own slack ``ft_tx_ready`` (ps)                     +9.4            -20.8
own slack ``ft_tx_credit`` (ps)                    +92.1           +56.8
own slack ``ft_rx_data``, ``ft_tx_data`` (ps)      +40.6, +196.1   +66.7, +138.3
own slack ``link_rx_data``, ``link_tx_data`` (ps)  +124.8, +111.0  +78.7, +88.8
partition hold buffers                             2,473           2,439
on the feedthrough's paths                         441             401
for link inputs, for outputs (census b, f)         226, 710        355, 460
engine hold buffers                                13,526          13,099
top cells, setup (flow, ps)                        54,687, +26.3   54,745, +14.9
flat setup of the feedthrough tx bus, SS (ps)      +45.8           +15.3
flat setup of the feedthrough rx bus, SS (ps)      +334.9          +272.5
flat setup of the link rx, tx buses, SS (ps)       +242.1, +235.7  +185.0, +196.8
flat setup, SS, and hold, FF (ps)                  +21.4, +6.5     +7.4, +6.9
=================================================  ==============  ===============

The hold census of P12x and E18x was run with ``make hold-census
HOLD_RUNS="partition=P12x engine=E18x"``. The engine's 427 fewer hold
buffers come mostly from the top (3,634 against 3,343), whose own paths
changed with the partition's views. They are not a result of the placement.

What was not run
----------------

No sign-off was run on P12x or E18x. The top's hold, DRC and overflow
figures of E18x were not kept, and neither layout was kept. The flat worst
setup of E18x (+7.4 ps) lies on a path that this record does not name.
Placements between the edges other than the placer's own, such as the
credit and ready registers near the spine edge, were not tried.
