Hold buffer recovery (P13 to P16, E19 to E22)
=============================================

The census of P12 and E18 counted 13,526 hold buffers in the engine, 6.6%
of its cells. Most of them paid for clock arrivals that the trees chose
and for padding that hold repair added where nothing missed. Five changes
took the count to 3,863 on P16 and E22, with the RTL and the testbench
unchanged. Each was judged at the clock tree stage and then routed, and
every figure below comes from ``make hold-census``, ``make flat-timing``,
``make memory-paths`` and ``make own-checks`` on the routed levels named in
each column.

Padding of ends that meet the margin
------------------------------------

The top's ECO on E18 found 38 ends below its 10 ps margin and added 1,623
buffers, and the census found that 1,408 of the 1,437 ends behind them kept
10 ps or more without any. The log shows the whole repair::

   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1623 hold buffers.

The router's hold repair also pads ends that meet the margin narrowly,
unless it is told to keep nothing in hand there. The same ECO on E18's
routed database with that setting added 24 buffers for the same 38 ends
and ended at +10.1 ps. The setting now stands with the router's settings
(``tools/layout_hook.tcl``) and applies to every hold repair of both levels.
On E22 the ECO added 64 buffers, and 63 of their ends lay below the margin
without them.

Memory clocks
-------------

The memories ask 50 ps of hold at every input. The trees fed each memory
from a leaf beside its nearest register, which left the memories 5 to 16 ps
after their registers at FF in P12 and 9 to 34 ps after them in E18, so
every memory input needed buffers (5,089 in the engine). The setup that the
input paths kept looked small at the top (37.1 ps at SS), but the worst of
them ran through three hold buffers worth 117 ps, so the room was over
150 ps once those were counted back.

Each level's clock stage now moves each memory's own clock buffer up the
tree, a level at a time, until the memory leads the mean of its registers
by 25 ps at FF (``memory_clock_lead``), stopping at a clock gate. At each
level the buffer stands beside the memory or beside the driver of the net
that it taps, whichever clocks the memory earlier. On E21 one queue
memory's buffer, left beside the memory with its long wire on the tree's
net, made its own registers 34 ps later and put a scan port register 77 ps
after the mean, which flat timing refused. A move may now put the
registers at most 2 ps later (``memory_clock_slack``), and E22 keeps one
queue memory where the tree put it, 11 ps after its registers.

A trial on P13's placement checked what the clock scripts had said, that
the tree builder would clock memories left on their nets well ahead of
their registers. It did not: they came within 3 ps of their registers at
FF, and the tree was 8 ps later. The comment now says so.

=============================================  ============  ============
memories, routed (``make memory-paths``)       P12, E18      P16, E22
=============================================  ============  ============
partition: lead on the registers' mean, FF     -16 to -4 ps  +16 to +25 ps
partition: worst input setup, SS               +174.5 ps     +134.5 ps
partition: worst output (read) setup, SS       +36.0 ps      +72.9 ps
top: lead on the registers' mean, FF           -34 to -9 ps  -11 to +20 ps
top: worst input setup, SS                     +37.1 ps      +65.9 ps
top: worst output (read) setup, SS             +187.6 ps     +275.6 ps
memory-input hold buffers, engine              5,089         77
=============================================  ============  ============

The spine's clock against the copies'
-------------------------------------

The top's tree builder balances the spine's registers against each copy's
clock pin plus the insertion that the partition's timing view gives. That
figure is the view's ``max_clock_tree_path``, the copy's latest register
(287.5 ps at SS and 160.9 ps at FF on P12), while the copies' registers see
the edge at their mean (249.4 and 142.5 ps), from which flat timing and the
port budgets count. At E18's clock tree stage the parts were:

================================================  ========  ========
cause of the spine's late clock                   SS (ps)   FF (ps)
================================================  ========  ========
latest register in place of the copies' mean      +38.1     +18.4
slower edge at the copies' pins at the top        -11.5     -6.3
derates during the build                          +4.5      +2.2
the builder's own residual                        -2.9      -0.3
total at the tree stage                           +28.2     +14.0
================================================  ========  ========

The builder's corner, the spine's clock gates and the trunk's taps added
nothing worth counting, and none of its options (no tree balance, no
skew on purpose, a tighter or looser skew limit, latencies on the copies'
pins) brought the two within 5 ps. The partition's views' sessions now
also write the mean register arrival after the clock pin, by the slew
there (``clock_insertion_SS.tsv`` and ``_FF.tsv``), and the top's clock
stage puts delay buffers before each copy's pin until that mean meets the
spine's. On E20 each copy got one buffer. On E22, whose tree takes larger
leaves, no buffer brought both corners nearer, so none was added.

==========================================  ==============  ==============  ==============
flat timing, spine's mean less the copies'  E18 on P12      E20 on P14      E22 on P16
==========================================  ==============  ==============  ==============
SS                                          +25.6 to +29.6  -2.9 to +0.5    +8.2 to +8.9
FF                                          +9.6 to +11.5   -4.2 to -1.3    +0.6 to +1.3
==========================================  ==============  ==============  ==============

With the spine no longer late, the spine's inputs reach the copies sooner
after their mean and the copies' outputs need holding for less time. The
min budgets were set again from flat timing of a trial of the top on P12
with the balance in place, each about 10 ps from what the top used. On E20
and P14 the feedthrough's ready and credit inputs came 31.5 ps after the
mean against their 35 ps, so they were lowered to 20 ps as well (P15).

==================================  ===========  ===========
min budget (ps)                     up to P13    from P15
==================================  ===========  ===========
broadcast, commands, ``ft_tx`` in   35           20
``ft_rx`` ready and credit in       35           20
control in                          35           35
notice out                          -45          -25
return out                          -30          -5
free slot out                       -50          -25
freed tag out                       -40          -15
lane done out                       -20          0
feedthrough rx out                  -45          -20
==================================  ===========  ===========

On E22 and P16 all 84 margins hold (see *Partition port budgets*). The
partition's register-to-output buffers fell from 710 a copy (P12) to none,
and its spine-edge inputs rose from 405 (P13) to 505 a copy.

Leaves of the top's tree
------------------------

E20's top tree had 1,155 buffers against E18's 900, with 7 to 11 registers
a leaf in place of 12 to 17, and the top drew 0.08 mW more at full load
than E18 although it had 2,000 fewer cells. The builder bounds a leaf's
span itself, and with fewer cells on the same placement the bound held the
leaves smaller. A trial that aimed the leaves at E18's slew of 45 ps gave
1,224 buffers; one that let a leaf span 60 um gave 905, with E18's spread
of leaf sizes. The top's clock stage now sets that span
(``clock_cluster_diameter``). It cost 380 hold buffers at the top, on its
own register paths and behind its link inputs (E21 against E20), and saved
0.43 mW there at full load.

The top's register paths and scan links
---------------------------------------

The census now counts the buffers on the top's register paths and on the
scan links by the skew between launch and capture (see the run record
*Hold buffers by clock skew* for P12 and E18). On E22 the tree's own skew of
the top's repaired register pairs averages -0.3 ps, and the skew that the
hold check sees (+34.3 ps on average at FF) is the 5% derate on the part of
the tree that the two ends do not share, less the 14.0 ps that the check
gives back for the shared part. 253 of the 261 buffers lie on paths from
the ingresses' broadcast gates to the midline station's gate, which part
at the first levels below the trunk. The scan links across gated branches
have a tree skew of +0.7 ps, so the chain order adds nothing to fix. A
line of the spine's own sinks past the partitions' pins, which would share
more of the tree, was not tried.

Results
-------

======================================  ========  ========  ========  ========  ========
hold buffers by cause, engine           E18, P12  E19, P13  E20, P14  E21, P15  E22, P16
======================================  ========  ========  ========  ========  ========
spine-edge inputs                       2,112     1,620     2,020     2,020     2,020
link inputs                             904       824       792       792       792
memory inputs                           5,089     8         8         8         77
scan links                              817       273       255       263       223
top's own register paths                1,068     321       102       287       261
link and AXI inputs to top registers    694       475       497       683       486
register to output port                 2,842     1,374     2         3         3
partition to top register               0         3         0         0         1
all                                     13,526    4,898     3,676     4,056     3,863
======================================  ========  ========  ========  ========  ========

=======================================  ===============  ===============
figure                                   P12, E18         P16, E22
=======================================  ===============  ===============
partition setup, hold (flow, SS and FF)  +5.5, +6.5 ps    +4.5, +1.0 ps
top setup, hold (flow, SS and FF)        +26.3, +9.8 ps   +19.8, +9.8 ps
flat setup at SS, hold at FF             +21.4, +6.5 ps   +20.7, +4.8 ps
cells, partition and top                 37,503, 54,687   35,772, 52,700
cells, engine                            204,699          195,788
SLVT share, partition and top            4.72%, 11.76%    3.80%, 9.14%
SLVT share, engine                       6.60%            5.24%
power at full load (TT), engine          80.85 mW         79.34 mW
power at full load, partition and top    12.05, 33.09 mW  11.75, 32.74 mW
idle power (TT), engine                  4.02 mW          3.91 mW
idle power, partition and top            0.169, 3.343 mW  0.163, 3.261 mW
=======================================  ===============  ===============

The power figures are the standard cells' at TT under the locked
testbench's activity, from ``make own-checks`` (the partition's is its
first copy). E19 and P13 had raised the engine's idle power to 4.13 mW
through the top's larger tree (see *Leaves of the top's tree*), and E20
still drew 0.08 mW more than E18 at full load in the top alone.

What stays open
---------------

* The partition's hold slack in its own flow is +1.0 ps at FF, since its
  repair now stops at the 5 ps margin and routing takes about 4 ps of it.
  Its sign-off read +2.4 ps (S28) and flat timing +4.8 ps.
* The spine's registers see the clock 8 to 9 ps after the copies' at SS on
  E22, against under 2 ps at FF, because one stage of delay before a copy's
  pin moves the two corners by different amounts and the stage keeps the
  better of both.
* One queue memory (``g_output[3]``) is clocked 11 ps after its registers,
  since every move up its tree made them more than 2 ps later, and its
  inputs took 69 hold buffers.
* The spine-edge inputs are now the largest cause (2,020), under the 20 ps
  min budget. The link inputs (792 in the partitions and 411 at the top)
  follow from the interface's min delay of 0, which stays.
