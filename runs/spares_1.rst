Spare cells in the base layout
==============================

``flow/spares.tcl`` ran on the ECO round's output, ``9_eco.def``. That file is byte for byte
release 2.1's final DEF, rebuilt from the checkout at four route threads (run spares-1). The
stage locks every existing cell. It finds the free runs (abutting filler cells in one row)
and covers every register with groups of twelve LVT cells, one region after another. Each
group is placed as one piece where a run is long enough, and otherwise in up to five pieces
on rows within 4 um. It connects the tie nets and the flops' clocks and writes
``10_spares_edit.def`` with the 169 nets that still need routing.

Groups by region
----------------

A register belongs to the hub side when it is on ``hub_clk``, wherever it sits. Otherwise it
belongs to the channel or the tier gap that holds its centre. Free sites are filler sites of
0.054 x 0.27 um, counted by the region that holds each free run. "Sitting" counts the groups
whose centre lies in the region, whichever region asked for them.

=============== ========= ====== ======= ================= ================
Region          Registers Groups Sitting Free sites before Free sites after
=============== ========= ====== ======= ================= ================
Hub side        390       6      n/a     n/a               n/a
Central channel 5,803     31     33      135,298           132,213
Pin channel 0   1,266     10     10      25,812            24,862
Pin channel 1   957       11     11      24,353            23,381
Pin channel 2   1,107     10     10      27,482            26,514
Pin channel 3   1,194     9      9       27,135            26,280
Tier gap        606       9      13      30,153            28,863
=============== ========= ====== ======= ================= ================

Every region had the room for its groups. Four groups sit in the tier gap although the central
channel (g021, g022), pin channel 0 (g043) and pin channel 1 (g054) asked for them, because the
place that reached the most uncovered registers lay there. The hub side's groups sit in the
central channel (4) and in pin channels 0 and 1 (1 each). Groups g028 and g033 sit in the
4.3 um column between the FIFO's register files, and they have no flop. No ``core_clk`` leaf
has a sink within 3 um of any place that reaches their registers. Only 3 groups found a
single free run. The others took 2 pieces (18 groups), 3 (12), 4 (32) or 5 (21), because the
pin channels and the rows beside the egress buffer seldom have a run of more than 1.8 um.

``make check-spares`` on the edited DEF::

    groups 86 (78 core_clk, 6 hub_clk, 2 without a flop)
    cells AO22 86, AOI21x1 86, INVx1 172, NAND2x1 172, NOR2x1 172, OAI21x1 86, SDFHx1 84, TIELOx1 86, XOR2x1 86, 1030 in all
    area_um2 118.39
    flops 11323, worst reach 14.96 um (u_crossbar.g_port\[3\].g_group\[3\].data_q\[31\]$_DFF_P_), limit 15.0 um
    worst spare flop to its leaf's nearest sink 2.92 um (spare_g014_sdfh_0), limit 3.0 um
    worst tie load 25 pins (spare_g001_tielo_0), limit 25
    SPARES PASS: 86 groups, 1030 cells, 118.4 um2, every flop within 14.96 um of a group

The SS LVT Liberty gives ``TIELOx1`` no ``max_fanout`` or ``max_capacitance``, and the limits
set no ``max_fanout``. Sign-off's electrical check notes that neither Liberty nor the SDC
limits fanout. One tie cell per group therefore takes all 25 tied pins.

Routing and the hold slack of hub_reset
---------------------------------------

The held route of the listed nets is not in the flow yet. To see timing, we routed a scratch
copy with a plain incremental route (global route started before the edit, then the detailed
route). It finished with 0 violations and ``check_wiring`` clean. It also rewired 334 nets
that were not on the list, besides the 83 leaves and 86 tie nets, so it cannot stand in for
the held route. Sign-off ran ``--only routing,parasitics,slack,clocks,electrical`` on it at
900 MHz (run spares-r1), and every item passed. Hold at FF came out at 9.96 ps, under the
release's 10 ps, on ``u_reset_ctrl.u_hub_rst_sync.g_bit[0].stage2`` to ``hub_reset/SI``.
Spare flop g004 had taken ``clknet_leaf_13_hub_clk``, the leaf of ``hub_reset``, and the extra
sink delayed that capture clock.

The stage now gives no spare flop to a leaf that captures a path under 15 ps of hold slack at
the ECO round's own reading (``9_eco.hold_ends.tsv``, 16 endpoints and 16 leaves). On release
2.1 that reading is 14.13 ps for ``hub_reset/SI``, against sign-off's 10.35 ps. The same groups
were placed with g004's flop on ``clknet_leaf_15__015735_``, and the same scratch route and
sign-off run gave (run spares-r2):

=============================== ============= ============ ============
Sign-off figure, 900 MHz        Release 2.1   spares-r1    spares-r2
=============================== ============= ============ ============
Setup slack at SS (ps)          +43.05        +43.03       +43.03
Hold slack at FF (ps)           +10.35        +9.96        +10.35
Clock pin slew at TT (ps)       25.863        25.865       25.865
Clock pins (func)               11,345        11,429       11,429
Wire length (um)                1,125,890     1,126,719    1,126,718
=============================== ============= ============ ============

The edited DEF (before any route) passed sign-off's ``structure`` and ``placement`` checks, and
the first edit also passed ``electrical`` and ``clocks``. Structure lists no unread input,
constant output or undriven net for the spares, so they need no allowance. The scan shift
check and the netlist reset check passed on the edited netlist. The floorplan check's chain
rule passed on the edited DEF. Each names the 84 spare flops as outside the chains.

Not run: the held route and the final DEF that it writes, the 800 MHz configuration, and the
DRC, LVS, IR, power, frozen and record checks on any layout with spares.
