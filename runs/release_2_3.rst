Sign-off of release 2.3
=======================

Release 2.3 mends the reset control and lays the base out again. It has two layouts, as release
2.2 had: the base, with spare cells on free sites of its routed block, and ECO 2 on it, made in
metal only.

The reset crossing
------------------

The locked bench's ``both_resets`` run gained a case: a core reset that falls 1 to 8 hub cycles
before the end of a hub reset's and of a core reset's initialization, with ``hub_credit_init``
checked at every hub edge from the third after the fall. On release 2.2's RTL it fails at both
grades (a Verilator build of that RTL with the new bench, ``+test=both_resets``)::

    period 1.25 ns:  BENCH FAIL at 44641.510 ns: hub_credit_init low 3 hub edges after core_rst_n fell while it was high
                     BENCH FAIL at 44643.510 ns: hub_credit_init low 5 hub edges after core_rst_n fell while it was high
    period 1.111 ns: BENCH FAIL at 38360.510 ns: hub_credit_init low 3 hub edges after core_rst_n fell while it was high

A core reset reached ``hub_credit_init`` only through the core domain (the core synchronizer, the
``core_rst`` register and the synchronizer into ``hub_clk``), and in the first core edges after
``core_rst_n`` fell the end of an earlier initialization could still cross ahead of it. The mend
samples ``core_rst_n`` with a two-flop ``hub_clk`` synchronizer of its own, whose inverted output
is one more term of the ``hub_credit_init`` register. With it sign-off's lock, design, bench (16
of 16 at 800 MHz and at 900 MHz), coverage (616 of 616 lines, 221 of 221 branches) and mutants
(28 of 30, 20 of 20 in control) pass. The surviving mutants are release 2.2's: ``'~core_flush'``
stuck at 1 in ``u_credit_link.step``, now numbered 9, and mutant 28 in the scoreboard's LP
search (``tb/README.rst``).

The mend adds two flops and one gate input, and a register cannot come from a spare without
staying out of the scan chains, so the base was laid out again from the synthesis of the mended
RTL with release 2.2's scripts and settings. ECO 2's edit named the two gates that it rewires by
their instance names in one synthesis; the new synthesis numbers its gates 64 higher, so the edit
now finds them by function and pin signal in each flag's fan-in.

The new layout (run release-2.3)
--------------------------------

The build folder started empty on this machine and ``make final eco2-final`` built every stage
from the checkout. After a comment change in the SDC files the whole flow ran again from
synthesis, and the synthesized netlist and the base's final DEF came out byte for byte the same.
Then ``make signoff SIGNOFF_ARGS=--record`` ran on that build (commit 08ad285 with the records of
this run not yet written), and ``signoff run ... --release`` ran on all four configurations, each
with an output folder of its own, two at a time.

==================  ===============  ===============  ===============
Stage (flow's own   Placement        Global route     Detailed route
reading, 900 MHz)                    after repair
==================  ===============  ===============  ===============
WNS core / hub      +115.6 / +186.7  -33.5 / +145.9   +49.2 / +162.2
Worst hold          +26.3            +14.0            +13.2
Cells               57,072           59,871           59,871
==================  ===============  ===============  ===============

The detailed route ended with 0 violations at the flow's three threads. The ECO round left
+49.1 ps and +13.2 ps, with 1,168 hold cells. The spare stage placed 98 groups and routed on its
second try, with 8 places barred after the router refused cells of groups g012, g049 and g087.

==============  ==================================================  ==================================
Run             Command (working build)                             Verdict
==============  ==================================================  ==================================
release-2.3     ``make signoff SIGNOFF_ARGS=--record``: base at     SIGNOFF PASS, 29 checks passed
                900 MHz, ``signoff/heulandite_f900.toml``
release-2.3     the same, base at 800 MHz                           SIGNOFF PASS, 29 checks passed
release-2.3     the same, ECO 2 at 900 MHz                          SIGNOFF PASS, 29 checks passed
release-2.3     the same, ECO 2 at 800 MHz                          SIGNOFF PASS, 29 checks passed
rel23-b900r     ``signoff/heulandite_f900.toml --release``          SIGNOFF PASS, 30 checks passed
rel23-b800r     ``signoff/heulandite.toml --release``               SIGNOFF PASS, 30 checks passed
rel23-e900r     ``signoff/heulandite_f900_eco2.toml --release``     SIGNOFF PASS, 30 checks passed
rel23-e800r     ``signoff/heulandite_eco2.toml --release``          SIGNOFF PASS, 30 checks passed
==============  ==================================================  ==================================

Lines from the reports::

    base 900 MHz  slack  setup/func/SS 0.056382 ns, m_axis_tready to u_egress.g_entry[10].g_group[2].u_gate.u_icg/ENA
    base 900 MHz  slack  hold/func/FF  0.013322 ns, u_ingress_fifo.skid_data[113] to skid_data[126]/SI
    base 900 MHz  slack  setup/shift/SS 0.37544 ns, core_rst_n to u_reset_ctrl.u_core_rst_hub_sync.g_bit[0].stage1/D
    base 900 MHz  clocks slew/func/TT 24.94 ps (at most 60), u_tracker.forward/CLK; 0 of 11402 pins over
    base 900 MHz  clocks port_skew/func/SS/core_clk 0.014993 ns (at most 0.05555); hub_clk 0.0088912 ns
    base 900 MHz  ir     drop/VDD 1.2009 % (8.41 mV), drop/VSS 1.4913 % (10.4 mV), at most 3
    base 900 MHz  power  total 284.7 mW on test=workload at TT (estimate, macros typical-only)
    base both     frozen ports, pins, pin_order, outline, placement: 0 changes against 9_eco.def
    base both     figures cells_added 1710, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 730
    base 800 MHz  slack  setup/func/SS 0.17047 ns, s_axis_tvalid to u_ingress_fifo.u_input_gate.u_icg/ENA
    base 800 MHz  ir     drop/VDD 1.0727 % (7.51 mV), drop/VSS 1.3321 % (9.32 mV)
    base 800 MHz  power  total 254.6 mW
    all four      coverage lines 616 of 616, branches 221 of 221; mutants 28 of 30, control 20 of 20
    all four      routing 0 violations, 0 opens of 65511 nets; drc deck passes; lvs 7 of 7
    eco  both     frozen ports, pins, pin_order, outline, base_layers, layer/M5, M6, M7, V4, V5, V6: 0 changes
    eco  both     goals  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 4 (at most 4)
    eco  both     bench  16 of 16 (test=deadlock+noop among the 12 runs), wordline_cycles 2048, error_flag_cycles 79
    eco  both     slack, drops and power equal to the base's at each grade

The record runs wrote the four configurations' rows of ``runs/signoff.csv``; the ``--release``
runs judged their figures against them.

Against release 2.2's base (run release-2.2):

=====================================  ================  ================
Figure                                 Release 2.2 base  Release 2.3 base
=====================================  ================  ================
Setup at SS, 900 / 800 MHz (ps)        +38.6 / +173.5    +56.4 / +170.5
Hold at FF (ps)                        +10.38            +13.32
Clock slew at TT, worst register (ps)  25.9              24.9
Cell area (um2, sign-off)              9,412             9,352
Power at 900 / 800 MHz (mW)            284.9 / 254.8     284.7 / 254.6
Drop VDD / VSS at 900 MHz (%)          1.20 / 1.49       1.20 / 1.49
Spare groups, cells                    89, 1,629         98, 1,710
Global routes after the tree (edges)   2,261 / 4,128     679 / 619
Placement-stage global route (edges)   2,227             4,280
Input buffers of the ingress data      at most 31.3 um   up to 94.6 um
from their pins
=====================================  ================  ================

The worst setup paths are now port paths into clock-gate enables (``m_axis_tready`` at 900 MHz,
``s_axis_tvalid`` at 800 MHz); the crossbar path that bounded release 2.2 has more slack on this
placement.

Project's checks in ``make signoff``
------------------------------------

================================================  ===========================================
Check                                             Result
================================================  ===========================================
SLVT share: synthesis, base, ECO                  0.4%, 1.4%, 1.4% (at most 32%); bad input
                                                  fails
Floorplan                                         PASS: start 46.4%, placed 58.5%
Scan shift, base and ECO netlists                 PASS, 8 chains (77 spare flops outside them)
Grid tracks                                       PASS: 14.4% of M6, 22.0% of M7
Four-state reset, base and ECO                    PASS
GDS layers                                        PASS: 1,132,432 shapes on 40 layers, none
                                                  above M7
Edge-fed drop at 900 MHz power                    FAIL as listed: 58.7 / 62.0 mV against 21 mV
Feed rows at 58 and 116 um                        PASS: 16.8 / 18.1 mV; spacings up to 68 and
                                                  65 um
Placement-stage global route                      FAIL as listed: 4,280 edges over, overflow
                                                  let through
Global routes after the tree                      FAIL as listed: 679 and 619 edges over
M6 crossings per band                             FAIL as listed: south read band 473 and 453
                                                  against 443
Scan port buffers                                 PASS: 17 within 5 um, farthest 3.62 um
Spare cells                                       FAIL, now listed: 98 groups, 1,710 cells,
                                                  165.2 um2; 63 flops beyond 15 um, worst
                                                  18.06 um
Pins, floorplan and final, against release 1.2's  PASS: order, shapes and places equal
LEF abstract against release 1.2's                EQUAL
Hand-off LEF against the final DEF, pin order     PASS
Hand-off model against flat timing                FAIL, now listed: up to 22.9 ps (SS), 15.3
                                                  (TT), 11.1 (FF) on 15 ``s_axis_tdata``
                                                  inputs; every other port within 8 ps
SDC views against the own constraints             PASS: within 0.1 ps in func at both grades
                                                  and shift, at SS, TT and FF
Abstract in a top-level session                   PASS: every port routed, no router violation,
                                                  every supply strap joined
Hold census                                       1,424 cells (at most 1,500; release 2.2's
                                                  base 924)
Deadlock-flag bench                               PASS
Crossings count and congestion map                written
ECO 2 difference (``eco2-diff``)                  only irq_error[0] and irq_error[2] differ, of
                                                  28,376 compare points
ECO 2 equivalence (``eco2-equivalence``)          EQUIVALENT at 28,376 compare points
Masks (``check-eco2-masks``)                      M2, V1, V2, M3, V3, M4 differ; nothing below
                                                  M1
ECO's GDS layers, SLVT, scan shift, four-state    PASS: 1,132,464 shapes none above M7; 1.4%;
reset, deadlock-flag bench                        8 chains; PASS; PASS
ECO's hand-off views                              written; LEF and pin order PASS; model
                                                  FAIL as the base's (same 15 ports, up to
                                                  22.9 ps at SS); SDC views within 0.1 ps at
                                                  SS, TT and FF; abstract and pin order equal
                                                  to the base's; bad inputs fail
Each check's bad input                            fails as it must
================================================  ===========================================

``make signoff`` ended failing, with this list: ``check-ir-edge``, ``check-groute-place``,
``check-m6-budget``, ``check-groute-route``, ``check-spares``, ``check-handoff-timing`` and "own
checks of ECO 2". The first four were already listed in ``signoff/pending``, and the spare reach
and the hand-off model are listed now. The ECO's own checks stopped before they ran: the bench
notes had been edited during the run (the surviving mutant renumbered), and one hunk of ECO 2's
bench patch no longer applied, so the patched copy of the sources could not be made. With the
patch's context mended (commit d204d82), ``make eco2-checks`` ran alone on the same build, and
its results are in the table. It ended failing on ``check-handoff-timing`` alone, the ECO's
model missing on the base's 15 ports. The mend touches only the patched bench notes, so the ECO's
sign-off runs, whose bench and RTL were made before it, are unaffected.

Spare reach. The new placement packs the ingress FIFO's skid, data and input registers beside
the FIFO macros and under the ingress pins, and once the block is routed no free site with a
reachable M2 track lies within 15 um of 63 of them (``spares: no free sites within reach`` for
38 seed flops in the stage's log). A scratch run of the spare stage with pieces spread up to
8 um, which the check allows up to 9 um, had found no place for 28 seed flops there when it was
stopped, so a wider spread alone does not mend it.

Hand-off model. The 15 ports beyond 8 ps are ingress data inputs whose input buffers the
placement put 50 to 95 um from their pins, with routes that run down into the central channel;
on release 2.2's base the farthest such buffer lay 31.3 um away and every port was within 1.2 ps.
The model does not follow a long port wire's delay as the flat block does, the same case as
release 2.0's ``scan_in[7]``. The mend is to place the ingress buffers at their pins, as the
scan port buffers are, which needs another layout run.

Not run for this release: the Murphi models (``make model``), ECO 2's mutants in the patch's
lines (``make eco2-mutants``), the die-switch gap at ``LANES`` = 128, a second detailed route at
another thread count, and a ``make signoff`` on a clean clone.
