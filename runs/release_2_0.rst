Release run of 2.0
==================

``make signoff SIGNOFF_ARGS=--record`` ran on a clone of this repository with the locked limits
beside it (run release-2.0). The clone was made at commit 4be3b35 and built from synthesis to
the routed block there; it was then brought to commit d39fea3, which changes the ECO round
script back to that of run e8c and adds a pending row, and make rebuilt from the ECO round on
(an interim run at commit 9c4d3c8, rel20-a, stopped at the ECO round, ``runs/layout_f900_1.rst``).
The synthesized netlist, the placement and the routed DEF before the ECO round came out byte
for byte those of runs e8 and e9, and the final DEF that of run e8c. The hand-off views, the
hold census and the feed-row analysis also ran beside it on the same build, in folders of their
own, so that their figures were ready before ``make signoff`` reached them.

Verdicts
--------

===========================================  =====================================================
Run                                          Verdict
===========================================  =====================================================
``signoff/heulandite.toml`` (800 MHz)        SIGNOFF OPEN, 27 checks passed, clocks open
``signoff/heulandite_f900.toml`` (900 MHz)   SIGNOFF OPEN, 27 checks passed, clocks open
===========================================  =====================================================

The one item open at both grades is the clock slew of two register pins of one leaf, 66.5 ps
at TT against 60 ps, which stands in ``signoff/pending`` after three repairs that failed
(``runs/layout_f900_1.rst``). A run with ``--release`` allows nothing open, so the release runs fail on it (below).

Lines from the reports::

    800 MHz  slack  setup/func/SS   0.20554 ns, slot 3 register to crossbar port 4
    800 MHz  slack  hold/func/FF    0.011988 ns (shift the same)
    800 MHz  slack  hold/func/TT    0.021432 ns
    800 MHz  slack  hold/func/SS    0.032238 ns
    800 MHz  slack  setup/shift/SS  0.40857 ns
    800 MHz  ir     drop/VDD        1.0727 % (at most 3), 7.51 mV at u_tracker.u_order.u_macro
    800 MHz  ir     drop/VSS        1.3323 % (at most 3), 9.33 mV at u_tracker.u_extra.u_macro
    800 MHz  clocks slew/func/TT    66.512 ps (at most 60), 2 of 11323 pins over [open]
    800 MHz  clocks port_skew/func/SS/core_clk 0.019499 ns (at most 0.0625)
    800 MHz  mutants all            28 of 30 caught; control 20 of 20
    800 MHz  coverage               616 of 616 lines, 221 of 221 branches
    800 MHz  power total            253.7 mW on test=workload at TT (estimate, macros typical-only)
    900 MHz  slack  setup/func/SS   0.070644 ns, the same path
    900 MHz  slack  output_setup/func/SS 0.17275 ns, to m_axis_tdata[100]
    900 MHz  slack  hold/func/FF    0.011988 ns (hold does not depend on the period)
    900 MHz  ir     drop/VDD        1.2009 % (at most 3), 8.41 mV at u_tracker.u_order.u_macro
    900 MHz  ir     drop/VSS        1.4914 % (at most 3), 10.4 mV at u_tracker.u_extra.u_macro
    900 MHz  power total            283.6 mW on test=workload at TT
    both     bench  wordline_cycles 2048, error_flag_cycles 79, lanes 256

The worst setup path at both grades runs from a slot register to a crossbar port register,
bound by the period, so the 800 MHz slack is the 900 MHz slack plus about 135 ps, as the plan
derives.

Project's checks
----------------

Read from ``make signoff``'s log and from the runs beside it on the same build:

================================================  ===========================================
Check                                             Result
================================================  ===========================================
SLVT share of the final netlist                   1.7% (at most 32%)
Floorplan and scan                                PASS: start 46.4%, placed 58.7%, 8 chains
                                                  (390, 1,561, six of 1,562 flops)
Scan shift on the final netlist                   PASS, 8 chains
Grid tracks                                       M6 14.4%, M7 22.0% (20% and 25% allowed)
Four-state reset, RTL and netlist                 PASS
GDS layers                                        1,116,991 shapes on 40 layers, none above M7
Edge-fed drop at 900 MHz power                    FAIL as listed: 58.7 / 63.2 mV against 21 mV
Feed rows at 58 and 116 um, 900 MHz power         PASS: 17.2 / 18.2 mV; spacings up to 65 um
Pins of the final DEF against release 1.2's       PASS: order, shapes and places equal
LEF abstract against release 1.2's                equal in size, pins and obstructions
Hold census                                       1,283 cells (at most 1,500)
================================================  ===========================================

Hold cells and clocks
---------------------

The census (``make hold-census``) counts 1,283 hold and delay cells, against 1,760 on run e8's
layout and the target of at most 1,500: 258 delay cells on the hub stream inputs placed with
the port buffers, 35 more on input ports, 778 on register-to-register paths, 116 on scan hops
inside a clock-gate branch and 96 on hops between branches, all but 2 from the repair at global
route. None sits on an output port: the egress sideband outputs that carried 69 delay cells in
release 1.1 have none, and their worst hold at FF reads +40.9 ps at sign-off
(``m_axis_tuser[20]``). The ECO round added 2 cells, because its hold pass now comes after the
limits and setup repair with the delay cells barred, and the limits pass after it adds none.

The flow's clock report of the final layout gives the core clock's macro lead at FF as 34.7 ps
at the least and 55.2 ps on average (macros 148.9 to 170.2 ps, registers that feed them 204.8
to 228.9 ps), above the 30 ps that the plan derives; release 1.1 had 24.7 ps. The register
tree came out longer at this placement (mean 216.1 ps at FF), while the macros hang on the same
short branch. At SS the lead is 68.7 ps at the least.

Not run or not finished
-----------------------

The hand-off views were written from the final layout (``make handoff``), and the timing
model was compared with flat timing at both grades and in shift (``make check-handoff-timing``,
beside ``make signoff`` on the same build). Every port is within 4.1 ps at SS, TT and FF
(``scan_out[0]`` the worst) but one, ``scan_in[7]``, which misses the 8 ps allowed:

.. code-block:: text

   HANDOFF-TIMING FAIL: func SS scan_in[7] hold (core_clk): flat slack 73.5 ps, model 82.8 ps, off by -9.4 ps
   HANDOFF-TIMING FAIL: func SS scan_in[7] setup (core_clk): flat slack 594.1 ps, model 582.2 ps, off by +11.9 ps
   HANDOFF-TIMING FAIL: func_f900 SS scan_in[7] setup (core_clk): flat slack 459.2 ps, model 447.3 ps, off by +11.9 ps
   HANDOFF-TIMING FAIL: func TT scan_in[7] setup (core_clk): flat slack 662.7 ps, model 653.9 ps, off by +8.8 ps

Its pin stays where release 1.2 put it, at x = 308.6 um, while chain 7 now begins in the central
channel, so the port buffer sits 115 um from the pin on a 142 um wire, which the model, written
without the driving cell, prices differently from flat timing. It stands in ``signoff/pending``
(``handoff_timing``); moving the chain's start or the buffer would change the layout. The check
of the SDC views, the abstract in a top-level session and the deadlock-flag bench had not
finished in ``make signoff`` when this was written, so no figure of theirs is claimed; they
passed on release 1.2's layout with the same scripts. The bench ran at 1.111 ns only through
sign-off's bench and gatesim checks in the 900 MHz configuration; the table mutants ran at
1.25 ns.

``signoff run ... --release`` ran on the same build for the 900 MHz configuration and then the
800 MHz one, each in a folder of its own. The 900 MHz run gave SIGNOFF FAIL with 28 checks
passed, record among them, and clocks failed on the same two pins, which ``--release`` does not
let stand open. The 800 MHz run had not ended when this was written.
