Link closes mended, idle power judged at SS (E23, S32 to S35)
=============================================================

Three faults lost packets when a link closed, each against the link rules of
the *Torus packet engine specification*, *Credits*. The testbench did not
see them, because its neighbours judged the link a cycle early and its
scoreboard allowed a cut packet and 3 more at every close. The run record
*Link close tests* gives the new tests and their failures before the mend.

Causes and fixes
----------------

**A close lost 4 packets of a streaming output.** The egress asks for a read
from its credit counts, which are cleared a cycle after the link closes, and
the scheduler's grant a cycle later popped the queue head and sent the read
command without looking at the link. When the far end's ready first fell at
the third or fourth beat of a packet, one read was granted in a closed cycle
and its packet was lost on top of the packet in progress and the two reads
in flight. Now a grant that meets a closed link starts nothing: the egress
pops nothing and takes no credit (``read_start``), and the scheduler leaves
that output out of ``command_read``, ``command_sum`` and
``command_read_outputs``, so no reference count is lowered and no row freed.
A slot read that open outputs share still starts for them.

**A whole packet was discarded when the far end's ready fell in the cycle
after its last beat.** The ingress took a beat into its register while the
link was open, and tested the link again a cycle later, when the beat went
into framing. The ingress now keeps the state that each beat arrived in
(``in_open``), takes every beat in its register, and frames and removes by
that state.

**A whole packet was discarded when the engine's own ``L_rx_ready`` fell 1
to 3 cycles after its last beat.** ``link_open`` takes the ready as it leaves
``ready_hold``, a cycle before it reaches the pin, while a beat reaches the
ingress a cycle after the pin. The ingress now judges a beat by the ready
delayed by two registers and the link's registered ``L_tx_ready``
(``beat_open``), which is the state of both readies at the pins in the
beat's cycle. This holds for all six links, since the X and Z links'
feedthroughs and the Y links' stations put one register on each side.

The write request no longer waits on the link in its last cycle, since the
last beat in the ingress register is always taken. That took the link's
ready off its longest path, into the scheduler's write plan. Its new paths
end in the descriptor queues' pops, and the top's use of ``ft_tx_ready``
went from 754.0 to 740.9 ps against its budget of 772.

**Idle power was judged at TT.** The target is set at SS, 0.63 V, 100 C.
The power sessions now take the corner by name, the idle check refuses
reports of another corner, and ``make idle-power`` judges the ratio at SS.
At SS the engine's standard cells draw 4.70 mW idle against 65.31 mW under
load, 7.20% (limit 15%). At TT the same activity gives 4.13 mW against
79.59 mW, 5.18%.

Layout
------

The partition's RTL did not change, and synthesis gave the same netlist, so
P16 stands. The top was laid out again from synthesis (E23). Its tree
builder gave the ``clk`` tree one more level than on E22 (15 against 14,
31,132 um of wire against 29,841), and the mean clock arrival at the spine's
registers went from 469.7 to 501.3 ps at SS. The top's clock stage then put
one delay buffer before each copy's clock pin, and the spine and the copies
now see the clock within 5 ps of each other at both corners. The cause of
the extra level was not looked into. The longer tree costs hold buffers on
the top's own register paths, which pay the 5% derate on the part of the
tree that their ends do not share (575 against 261).

.. list-table::
   :header-rows: 1

   * - figure
     - E22 and P16
     - E23 and P16
   * - top setup, hold (flow, SS and FF)
     - +19.8, +9.8 ps
     - +20.1, +9.8 ps
   * - flat setup at SS, hold at FF
     - +20.7, +4.8 ps
     - +20.1, +4.8 ps
   * - spine's registers against the copies', mean clock at SS
     - +8.2 to +8.9 ps
     - -5.0 to -0.7 ps
   * - hold buffers, engine (census)
     - 3,863 (top 979)
     - 4,252 (top 1,368)
   * - top memories' lead on their registers' mean, FF
     - -11 to +20 ps
     - -13.8 to +27.0 ps (``g_output[2]`` late)
   * - top memories' worst input setup, SS
     - +65.9 ps
     - +54.8 ps
   * - budgets, least margin min and max
     - +4.1, +18.0 ps
     - +4.9, +31.1 ps
   * - cells, top
     - 52,700
     - 52,770
   * - SLVT share of the engine
     - 5.24%
     - 5.11%
   * - idle power against full load
     - 4.93% (TT)
     - 7.20% (SS), 5.18% (TT)
   * - worst latency, sustained rate
     - 15 cycles, 1.387
     - 15 cycles, 1.387

Sign-off
--------

S32 ran the partition's whole sign-off with ``--record`` on P16 and S33
renewed the top's figures over the groups that give them, with the
partition's run of S32 for the copies' power. The release run then rebuilt
both levels in a clean clone of 0932ba9 to the same DEFs, netlists, SPEF,
held view and clock insertion tables as the working build (equal
checksums), and ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` ran
in one piece:

::

   PASS  bench        15 of 15 items passed, 178 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 1111 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift: PASS, 48 of 48 chains
   PASS idle_power 7.20 % of full load in the window idle at corner SS (at most 15 %)
   PASS ir_sum VDD 1.777 %, VSS 1.783 % (at most 3 % each)
   signoff: 0 steps failed

The top's figures in S35 are setup +30.1 ps, hold +9.4 ps at FF and
138.1 mW, against +29.0 ps, +7.6 ps and 137.7 mW on E22 (S31). The mutation
check caught 28 of 30 and 18 of 20 control mutants at the top, with the
four survivors that *Verification*, section *Surviving mutants*, already
gives. Coverage at the top is 99.9% of lines and 99.6% of branches, and the
one line left is the ingress's removal with three packets held, which only
the ingress's unit testbench takes.

Not covered
-----------

The close tests send no multicast, so a slot read that a closing output
shares with an open one is checked only in the scheduler's unit testbench.
They run at one node position and seed. The extra level of the top's clock
tree on E23, and the queue memory ``g_output[2]`` that is clocked 13.8 ps
after its registers at FF, were measured but not mended, since neither
misses a target. The DRC deck ran on 188 of the top's 936 windows and 36
of the partition's 170.
