Release run of 2.1
==================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 242168f with the locked
limits beside it and the build folder started empty (run release-2.1). It synthesized, laid out
and routed the block from the checkout, then ran the sign-off command on both configurations and
the project's own checks. The synthesized netlist and the placement came out byte for byte those
of release 2.0, and the routed DEF that of run r4, apart from the renamed nets of the macro
branch's delay buffers. ``signoff run ... --release`` then ran on the same build for each
configuration, in folders of its own.

Verdicts
--------

==========================================================  ===================================
Run                                                         Verdict
==========================================================  ===================================
``signoff/heulandite.toml`` (800 MHz), ``--record``         SIGNOFF PASS, 28 checks passed
``signoff/heulandite_f900.toml`` (900 MHz), ``--record``    SIGNOFF PASS, 28 checks passed
``signoff/heulandite_f900.toml`` (900 MHz), ``--release``   SIGNOFF PASS, 29 checks passed
``signoff/heulandite.toml`` (800 MHz), ``--release``        SIGNOFF PASS, 29 checks passed
==========================================================  ===================================

The release runs judge the record as well (29 checks), and nothing is open in sign-off's own
pending items, so they pass where the recording runs passed. They took 33 and 38 minutes on the
same build, beside the project's checks.

Both ran in both modes at SS, TT and FF. Lines from the reports::

    800 MHz  slack  setup/func/SS   0.17795 ns, u_crossbar.g_port[4].g_group[1].select_q[2] to data_q[0]
    800 MHz  slack  hold/func/FF    0.01035 ns, hub reset synchronizer to hub_reset (shift the same)
    800 MHz  slack  hold/func/TT    0.020234 ns
    800 MHz  slack  hold/func/SS    0.030466 ns
    800 MHz  slack  setup/shift/SS  0.34818 ns
    800 MHz  clocks slew/func/TT    25.863 ps (at most 60), 0 of 11323 pins over (shift the same)
    800 MHz  clocks port_skew/func/SS/core_clk 0.019334 ns (at most 0.0625)
    800 MHz  electrical slew/func/SS 0 pins over; worst rebuffer5174/A 0.3103 ns (at most 0.32)
    800 MHz  ir     drop/VDD        1.0727 % (at most 3), 7.51 mV at u_tracker.u_order.u_macro
    800 MHz  ir     drop/VSS        1.3323 % (at most 3), 9.33 mV at u_tracker.u_extra.u_macro
    800 MHz  mutants all            28 of 30 caught; control 20 of 20
    800 MHz  coverage               616 of 616 lines, 221 of 221 branches
    800 MHz  power total            254.8 mW on test=workload at TT (estimate, macros typical-only)
    900 MHz  slack  setup/func/SS   0.04305 ns, the same path
    900 MHz  slack  output_setup/func/SS 0.15616 ns, to m_axis_tdata[123]
    900 MHz  ir     drop/VDD        1.2009 % (at most 3), 8.41 mV
    900 MHz  ir     drop/VSS        1.4914 % (at most 3), 10.4 mV
    900 MHz  power total            284.8 mW on test=workload at TT
    both     bench  wordline_cycles 2048, error_flag_cycles 79, lanes 256

The worst setup path at both grades is inside the crossbar, from a port's select copy to its
data register, bound by the period, so the 800 MHz slack is the 900 MHz slack plus about 135 ps.
Release 2.0's worst, slot register to crossbar port, is no longer the worst. Hold at FF keeps
0.35 ps over the 10 ps target, on a reset synchronizer's scan hop.

Against release 2.0 (run release-2.0) on the same placement:

===================================  ================  ================
Figure                               Release 2.0       Release 2.1
===================================  ================  ================
Setup at SS, 900 / 800 MHz           +70.6 / +205.5    +43.1 / +178.0
Hold at FF                           +12.0             +10.35
Clock slew at TT, worst register     66.5 (open)       25.9
Placed cells                         58,789            59,878
Cell area (um2)                      9,138             9,257
Hold cells at global route           1,017             603
Power at 900 MHz (mW)                283.6             284.8
===================================  ================  ================

Project's checks
----------------

Read from ``make signoff``'s log:

================================================  ===========================================
Check                                             Result
================================================  ===========================================
Floorplan and scan                                PASS: start 46.4%, placed 58.7%, 8 chains
                                                  (390, 1,561, six of 1,562 flops)
Scan shift on the final netlist                   PASS, 8 chains
Grid tracks                                       PASS
Four-state reset, RTL and netlist                 PASS
GDS layers                                        1,123,048 shapes on 40 layers, none above M7
SLVT share of the final netlist                   1.5% (at most 32%)
Grid tracks                                       M6 14.4%, M7 22.0% (20% and 25% allowed)
Edge-fed drop at 900 MHz power                    FAIL as listed: 58.7 / 63.8 mV against 21 mV
Feed rows at 58 and 116 um, 900 MHz power         PASS: 16.4 / 18.3 mV; spacings up to 65 um
Placement-stage global route                      FAIL as listed: 2,227 edges over, overflow
                                                  let through, 4 edges without a free track
Global routes after the tree                      FAIL as listed: 2,261 and 4,128 edges over,
                                                  overflow let through
M6 crossings per band                             FAIL as listed: south read band 460 and 468
                                                  against 443
Scan port buffers                                 PASS: 17 within 5 um, farthest 4.84 um
Pins of the floorplan against release 1.2's       PASS: order, shapes and places equal
Hand-off LEF against the final DEF                PASS
Pin order of the hand-off views                   PASS
Hand-off model against flat timing                PASS: largest difference 1.1 ps at SS
SDC views against the own constraints             PASS: every endpoint within 0.1 ps in func at
                                                  both grades and shift, at SS, TT and FF
Abstract in a top-level session                   PASS: every port routed, no router violation,
                                                  every supply strap joined
Hold census                                       924 cells (at most 1,500)
Deadlock-flag bench                               PASS
================================================  ===========================================

The census counts 258 delay cells on the hub stream inputs placed with the port buffers, 21 more
on input ports, 347 on register-to-register paths, 76 on scan hops inside a clock-gate branch, 88
on hops between branches, 24 at macro pins and 110 others, most of them on egress outputs
(``m_axis_tuser`` and ``m_axis_tdata``), where release 2.0 had none; the egress output hold at
FF is +56.7 ps at sign-off.

``make signoff`` ran 197 minutes and ended failing on exactly four of the project's checks,
``check-ir-edge``, ``check-groute-place``, ``check-m6-budget`` and ``check-groute-route``, the
items listed in ``signoff/pending``; every other check passed, and every fault target failed its
bad input as it must. The routability checks fail for the cause
given in ``runs/placement_f900_2.rst`` and stand in ``signoff/pending``.
