Partition views without wires (E5)
==================================

Flat timing of E4 missed setup by 74.5 ps at SS (151 endpoints), while the
top's own report and its sign-off, both of which time the partition copies by
their Liberty views, passed with +21 ps and +30 ps. Every miss started in a
partition copy and ended in the spine.

Cause
-----

The view script extracted the routed partition, but the router keeps an
extraction away from the timer until it is written and read back, and its log
says so. Every view was therefore written from a partition without wires.
For the same path the top read the copy's output 200 ps earlier than flat
timing did::

    view, top report    189.80 ^ u_part_se/clk
                        540.65 v u_part_se/notice_valid
    flat                187.75 ^ clkbuf_leaf_0_clk/Y (top leaf into u_part_se)
                        497.56 ^ u_part_se/u_notice_arbiter.notice_valid$_SDFFE_PP0P_/CLK
                        741.67 v u_part_se/output4258/Y

The clock-tree path in the view was short for the same reason, and the
top's tree balances each partition's clock pin against it. The copies'
registers saw the clock 48 ps after the spine's (mean 455.5 against 407.3 ps
at SS), and the top's repair did not see the paths that needed it.

Fix
---

The views now read the routed partition's hand-off SPEF, read it again after
the constraints (which set the output loads), and stop if any loaded net
lacks wires. ``make partition-views-bad`` shows the refusal on a SPEF that
holds only the clock net. The top was then rebuilt by make from synthesis
(which reads the views) to the ECO and GDS, with no other change.

================================================  ==============  ==============
figure (SS unless named)                          E4, old views   E5, new views
================================================  ==============  ==============
view arc clk to notice_valid, no slew or load     277.2 ps        463.7 ps
view clock-tree path, max, no slew                209.1 ps        279.6 ps
top, mean clk arrival at its registers            407.3 ps        503.1 ps
top report after ECO, setup / hold (FF)           +21.2 / +12.7   +15.7 / +12.8
flat timing, setup / hold (FF)                    -74.5 / -0.6    +15.7 / +9.9
top cells, area (um2)                             65,247, 9,357   67,368, 9,583
================================================  ==============  ==============

The top's report and flat timing now agree on setup to 0.1 ps. Flat hold at
FF is 2.9 ps worse than the top's report, within the few picoseconds that
timing inside a block loses when it is read flat.

Hold buffers
------------

The top holds 15,153 hold buffers. 9,678 of them lie on paths that end only
at a scan-in pin and 3,169 on paths to a data pin, so most of the cost is
hold on the shift path between neighbours of a chain that sit on different
gated clock branches. Chains are stitched by location, not by clock branch.
Stitching them within each gate's branch is expected to remove most of these buffers;
it changes the partition too and was not done.

Derates and the timing models (P11)
-----------------------------------

The hand-off notes and the manifest said that the models carried the 5%
derate of the session that wrote them. Two scratch sessions on the routed
partition of P11 (its 6_final database and SPEF, the views' constraints
without driving cells, at SS) wrote the model again after setting every
early and late cell and net derate to 1.0, and then to 1.5. The late and
early clock-to-output tables of ``overrun`` were the same in both, and the
same as in the view that the flow wrote (384.42, 392.45, 400.5 ps late and
366.27, 374.3, 382.36 ps early at the first loads): the model writer leaves
derates out. At the top, a session on E16's placed database read
``u_part_nw/overrun`` at 465.18 ps after the clock pin with the late cell
derate at 1.0 and at 488.44 ps with the top's own 1.05: the top derates the
partition's arcs once, as flat timing derates each cell. The notes and the
manifest were corrected; the sessions are not part of the build.
