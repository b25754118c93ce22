Register trees built to the slew limit
======================================

Release 2.0 left two register clock pins of one leaf at 74.0 ps at SS and 66.2 ps at TT (66.5 ps
by sign-off) against the 60 ps limit. The leaf drove slot 3's registers of one clock gate across
52 um of the south tier, and 48 tree-buffer pins read over 60 ps at SS on the routed block. The
tree stage now builds every clock pin to 48 ps at SS (``flow/cts.tcl``): each clock gate moves
to the centroid of its sinks before the tree is built, a leaf takes at most 16 sinks within
20 um, and the tree builder works to ``set_max_transition 48 -clock_path``. The span bound is
derived in the specification's section on release 2.1.

The trees were tried on release 2.0's placement (runs t1 to t6, three threads, one build folder,
each through the tree stage; t4 and t5 through both routes as well):

====  ===============================================  ============================================
Run   Settings                                         Result
====  ===============================================  ============================================
t1    16 sinks within 20 um                            inner nets still at 65 ps at SS
t2    t1 and 50 um between buffers                     16 levels, 410 ps insertion, same inner nets
t4    t1, gates centred, aim 54 ps                     routed: 19 buffer pins over 60 ps at SS
t5    t1, gates centred, aim 48 ps                     routed: registers 42.4 / 30.3 ps at SS / TT
t6    t5 without centring the gates                    17 levels, +33 ps insertion, hold -46.2 ps
====  ===============================================  ============================================

Run t5 against release 2.0's tree, on the same placement:

==========================================  ====================  ====================
Figure                                      Release 2.0           t5
==========================================  ====================  ====================
Leaves, sinks per leaf                      885, 12.8             1,453, 7.8
Leaf span, median / 90% / largest           13.4 / 36.3 / 84.7    9.2 / 16.2 / 29.5 um
Worst register pin routed, SS / TT          73.4 / 65.7 ps        42.4 / 30.3 ps
Worst buffer pin routed, SS (pins over 60)  107.3 (64)            74.7 (5)
Register latency at SS, mean                350 ps                407 ps (tree stage)
core_clk macro lead at FF, least / mean     31.3 / 50.1 ps        67.8 / 81.7 ps
Detailed route violations                   0                     1
==========================================  ====================  ====================

The deeper tree moved the registers about 30 ps later at FF while the macros' own branch, which
starts at the register tree's root, stayed where it was. Taken through the ECO round's input
(run r1, release 2.0's placement and the t5 tree), global route's hold repair then added 2,823
hold cells against release 2.0's 1,017, 1,612 of them at slot registers and 538 at the FIFO's
read registers, all on reads from the macros::

   7_groute  wns_core_clk_ps -15.4  worst_hold_ps 14.2  hold_cells 2823  cell_area_um2 9315.3

That is over the census cap of 1,500. The tree stage now measures the core_clk macro lead at FF
after both trees are built and puts BUFx4f stages ahead of the macro branch's root until the mean
lead is within 5 ps of release 2.0's 50 ps. On release 2.0's placement each stage takes about
9.4 ps::

   cts: core_clk macro lead at FF 81.7 ps with 0 delay buffers
   cts: core_clk macro lead at FF 72.2 ps with 1 delay buffers
   cts: core_clk macro lead at FF 62.9 ps with 2 delay buffers
   cts: core_clk macro lead at FF 53.5 ps with 3 delay buffers

Run r2 took release 2.0's placement through the whole flow with this stage (tree, both routes,
the ECO round). Detailed routing ended with 0 violations, and the flow's final report reads
+38.5 ps of setup and +13.7 ps of hold with 603 hold cells. Its clock report on the final DEF::

   core_clk  SS     buffer                 2376     11     72.0  clkbuf_2_3__f__015853_/A
   core_clk  SS     register              10933      0     39.0  u_egress.g_entry[1].g_group[2].data_q[20]$_DFF_P_/CLK
   core_clk  TT     buffer                 2376      4     66.5  clkbuf_2_3__f__015853_/A
   core_clk  TT     register              10933      0     27.1  u_egress.g_entry[1].g_group[2].data_q[20]$_DFF_P_/CLK
   core_clk  FF     macro lead                      23.9     48.0
   leaves 1453, 0 over 60 ps at SS

Every register and gate clock pin is within 60 ps, with 21 ps to spare at SS, but eleven inputs
of inner tree buffers are over 60 ps at SS and four at TT. They sit on gated-clock nets whose
sinks the placement spread over two pin channels, so the net from the gate's first buffer to the
next level crosses a macro (slot 7's gate of group 0: ``clknet_0__015853_`` runs from its
BUFx24 at x = 237.2 um to a buffer at x = 310.8 um).
The least lead at FF, 23.9 ps, is under the 30 ps that the plan derived; hold at FF is met by
the repairs.

The global route of r4, byte-identical to the release run's, was routed again at four threads
instead of the flow's three (run route-4t, 7 min 13 s): 0 violations, and the DEF came out byte
for byte that of three threads.

Not run on these trees: sign-off of t5. The five buffer
pins over 60 ps in t5 sit on inner nets that cross a macro or run in the tier gap. Sign-off's
clocks check judges the register clock pins, and the flow's clock report lists every pin.
