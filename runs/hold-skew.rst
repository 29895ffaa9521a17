Hold buffers by clock skew (census of P12 and E18)
==================================================

The hold census now takes the clocks of the worst hold path through every
scan-link buffer at both levels and through every buffer on the top's own
register-to-register paths: the launch edge early and the capture edge
late at FF, as the hold check takes them, and the reconvergence credit
that the check gives back for the part of the tree that both ends share.
``make hold-census`` ran on the routed P12 and E18. The partition's rows
count one copy.

=======================================  =====  =========  =========  ===========  ========  ======  =================
buffers                                  count  skew (ps)  tree (ps)  credit (ps)  net (ps)  needed  needed, 5 ps less
=======================================  =====  =========  =========  ===========  ========  ======  =================
top, register to register                1,068  +35.8      +0.1       14.9         +20.9     190     7
top, scan links across gated branches    434    +36.4      +0.4       21.1         +15.3     64      17
top, scan links within one branch        99     +36.3      +1.1       23.7         +12.5     14      4
top, scan links from a scan input port   88     +32.3      -          0.0          +32.3     70      63
partition, scan links across branches    9      +23.1      +1.5       7.6          +15.6     4       2
partition, scan links within one branch  40     +21.8      +0.2       15.7         +6.1      39      8
=======================================  =====  =========  =========  ===========  ========  ======  =================

The tree's own skew is taken between the middles of each end's early and
late edge. Net is the skew less the credit. Needed counts the buffers that
the 10 ps margin needs without any hold buffer, by the census's estimate,
and with a net skew 5 ps smaller.

Cause
-----

The tree is balanced. No gated branch is built early or late against its
partners, since the tree's own skew of the top's register pairs averages
+0.1 ps and lies between -4.8 and +6.7 ps for every pair that carries 15
buffers or more. The skew that the check sees is the derates' spread on
the part of the tree that the two ends do not share. The spine's
registers are clocked about 265 ps after the clock port at FF (early
edge), and 1,018 of the 1,068 register-to-register buffers lie on pairs
whose clock paths part at the first two levels below the trunk:

==============================  ===================  ==============  ==========  ============  ==============
last shared clock pin           arrival, early (ps)  register paths  scan links  credit (ps)   net (ps)
==============================  ===================  ==============  ==========  ============  ==============
``clkbuf_1_0_0_clk_trunk_2/Y``  105.5                518             42          12.9          +22.2
``clkbuf_2_1_0_clk_trunk_2/Y``  134.8                500             135         16.5          +20.1
level 5 buffers of the tree     193.9 to 196.9       16              146         24.5 to 25.1  +11.7 to +12.2
==============================  ===================  ==============  ==========  ============  ==============

The broadcast registers of the six ingress units feeding the midline
station carry 760 of the register-to-register buffers, the egress units
feeding the Y stations 109, and the return station feeding egress 3 and
the scheduler 93. The ingress units' broadcast gates are reached at 209 to
215 ps, and the midline and return stations' gates at 178 and 179 ps with
about 85 ps of tree below them. That early gate is what the tree builder
reports as a clock gate 182 ps before its last register. It adds unshared
depth but no skew.

The chain order adds little. Links across gated branches have a net skew
only 2.8 ps above those within one branch, and the tree's own part of it
is +0.4 ps. Each chain already keeps every clock net's flops together, so
that 565 of the top's 12,151 links join two gated branches. Of the 99
within-branch buffers, 64 join flops on the ungated root, and 40 of these
part at ``clkbuf_2_1_0_clk_trunk_2``. The 88 buffers behind the scan input
ports share no tree with their launch, since the input delay counts from a
register's early clock. No chain order was tried, because an order chosen
at placement cannot share more of a tree that is built later.

What was not checked
--------------------

The needed counts rest on the census's estimate of each endpoint's slack
without its buffers. By that estimate 688 of the 1,068 register-to-register
buffers sit at endpoints that keep the margin without any buffer (502 of
them added by the ECO), so a smaller skew would take them out only where
the repair stops padding such endpoints. The census reads FF alone. A
session on the same database found every endpoint of these buffers at
10 ps or more at SS without them. No tree that shares more of the spine
was built, so the savings above are estimates.
