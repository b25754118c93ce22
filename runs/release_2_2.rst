Sign-off of release 2.2
=======================

Release 2.2 has two layouts: the base, release 2.1's routed block with 89 spare groups on its
free sites, and ECO 2 on it, made in metal only. Both were built on the working build of this
session from the committed flow: the ECO round reproduced release 2.1's final DEF byte for byte
(``9_eco.def``), the spare stage and its held route made the base (run spares-f, in
``runs/spares_2.rst``), and ECO 2's stages made the ECO's layout on it (run eco2-a, in
``runs/eco2_1.rst``). The sign-off command then ran on the same build, one configuration per
run, in the runs below.

``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an empty build folder was **not
run** for this release: the layout stages take about two hours and four sign-off runs beside
each other about another two, which did not fit. The verdicts here therefore come from the
working build, not from a clean checkout.

Verdicts
--------

=========  ===============================================  ==========================================
Run        Command                                          Verdict
=========  ===============================================  ==========================================
base-900   ``signoff/heulandite_f900.toml --release``       SIGNOFF PASS, 30 checks passed
base-800   ``signoff/heulandite.toml --release``            SIGNOFF PASS, 30 checks passed
eco-900    ``signoff/heulandite_f900_eco2.toml --record``   SIGNOFF PASS, 29 checks passed
eco-800    ``signoff/heulandite_eco2.toml --record``        not finished when this was written:
                                                            no verdict is claimed
eco-900r   ``signoff/heulandite_f900_eco2.toml --release``  SIGNOFF PASS, 30 checks passed
=========  ===============================================  ==========================================

A first base-900 run stopped on the frozen check: the table listed the fill cells as an
exception, and sign-off does not count fill that leaves a site as a change, so it failed on an
exception that matched nothing. The exception was taken out and base-900 ran again. A first
record run of ECO 2 at 900 MHz was stopped because its bench was the locked one: the ECO's
design description had been written before the bench patch was joined. The base's runs judged
the record against release 2.1's figures, within 2%; the ECO's record runs wrote its rows into
``runs/signoff.csv``.

Lines from the reports::

    base 900 MHz  slack  setup/func/SS  0.038635 ns, crossbar port 4 select_q[2] to data_q[0]
    base 900 MHz  slack  hold/func/FF   0.010383 ns, hub reset synchronizer to hub_reset (shift the same)
    base 900 MHz  slack  setup/shift/SS 0.34821 ns
    base 900 MHz  clocks slew/func/TT   25.863 ps (at most 60), 0 of 11399 pins over (76 spare flops among them)
    base 900 MHz  clocks tree/func      11421 clock pins
    base 900 MHz  clocks port_skew/func/SS/core_clk 0.019392 ns (at most 0.05555)
    base 900 MHz  ir     drop/VDD 1.2009 %, drop/VSS 1.4914 % (at most 3)
    base 900 MHz  power  total 284.9 mW on test=workload at TT (estimate, macros typical-only)
    base 900 MHz  frozen ports, pins, pin_order, outline, placement: 0 changes against release 2.1
    base 900 MHz  figures cells_added 1629, cells_removed 0, cells_moved 0, nets_rerouted 739
    base 800 MHz  slack  setup/func/SS  0.17353 ns, the same path
    base 800 MHz  ir     drop/VDD 1.0727 %, drop/VSS 1.3323 %
    base 800 MHz  power  total 254.8 mW
    base both     mutants 28 of 30, control 20 of 20; coverage 616 of 616 lines, 221 of 221 branches
    eco  900 MHz  slack  setup/func/SS  0.038635 ns, hold/func/FF 0.010383 ns (the base's)
    eco  900 MHz  frozen ports, pins, pin_order, outline, base_layers, layer/M5, M6, M7, V4, V5, V6: 0 changes
    eco  900 MHz  goals  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 4 (at most 4)
    eco  900 MHz  bench  16 of 16, wordline_cycles 2048, error_flag_cycles 79, lanes 256
    eco  900 MHz  equiv and rtl against the patched RTL and its synthesized netlist: pass

Against release 2.1 (run release-2.1):

===================================  ================  ================
Figure                               Release 2.1       Release 2.2 base
===================================  ================  ================
Setup at SS, 900 / 800 MHz (ps)      +43.1 / +178.0    +38.6 / +173.5
Hold at FF (ps)                      +10.35            +10.38
Clock slew at TT, worst register     25.9              25.9
Cell area (um2, sign-off)            9,257             9,412
Power at 900 / 800 MHz (mW)          284.8 / 254.8     284.9 / 254.8
Drop VDD / VSS at 900 MHz (%)        1.20 / 1.49       1.20 / 1.49
===================================  ================  ================

The 4.5 ps of setup lost at both grades are on release 2.1's worst path: spare group g012's
flop joined the leaf that launches it, which took that leaf from 7 to 8 sinks and its slew from
25.1 to 30.8 ps in the flow's reading (``runs/spares_2.rst``). The spare stage keeps spare flops
off leaves that capture a path with little hold slack, but not off leaves that launch a path
with little setup slack.

Project's checks
----------------

Run one by one on the same build (not through ``make signoff``):

================================================  ===========================================
Check                                             Result
================================================  ===========================================
Spare cells (``check-spares``) and its bad input  PASS: 89 groups, 1,629 cells, 155.3 um2,
                                                  every flop within 14.77 um; bad input FAILS
                                                  with 184 flops beyond 15 um
SLVT share, base and ECO                          1.5% and 1.5%
Floorplan                                         PASS
Scan shift, base and ECO netlists                 PASS, 8 chains, spare flops outside them
Four-state reset, base RTL and netlist, ECO RTL   PASS
and patched netlist
Grid tracks                                       PASS, 14.4% of M6, 22.0% of M7
GDS layers, base and ECO                          PASS, no shape above M7
Edge-fed drop                                     FAIL (pending): 58.8 mV VDD, 63.9 mV VSS
Feed rows                                         PASS: 16.4 mV VDD, 18.3 mV VSS
Scan port buffers and bad input                   PASS, within 4.84 um; bad input fails
Deadlock-flag bench, base and ECO RTL             PASS
Pin shapes (floorplan, final) and bad input       PASS
Routability (placement stage, after the tree)     FAIL (pending), release 2.1's figures:
                                                  2,227 edges at the placement stage
M6 band budget                                    FAIL (pending): south read band 460 and 468
                                                  against 443
Crossings count and congestion map                written, with the bad input failing
Own checks' bad inputs (``check-own-faults``)     each fails as it must
ECO 2 difference (``eco2-diff``) and bad input    only irq_error[0] and irq_error[2] differ, of
                                                  28,372 compare points; bad input fails
ECO 2 equivalence (``eco2-equivalence``)          EQUIVALENT at 28,372 compare points
Masks (``check-eco2-masks``) and bad input        M2, V1, V2, M3, V3, M4 differ; nothing below
                                                  M1; a poly shape added FAILS
ECO 2 mutants in the patch's lines                24 of 24 caught (seed 1, and seed 2 also 24
                                                  of 24); bad input names survivors
Hand-off views (base)                             written; LEF abstract, pins and pin order equal
                                                  to release 1.2's, with bad inputs failing;
                                                  abstract in a top-level session PASS; hold
                                                  census 924 cells; timing model within
                                                  1.2 ps of flat timing at every port (SS, TT,
                                                  FF, both grades, shift); SDC views within
                                                  0.1 ps
ECO 2's hand-off views                            not run (they read the 800 MHz ECO run's
                                                  parasitics)
================================================  ===========================================

Masks that differ between the base's GDS and the ECO's (``build/eco2/checks/masks.tsv``)::

    layer  name         differing_area_um2  polygons
    20/0   M2 drawing   0.0163              5
    21/0   V1 drawing   0.0006              2
    25/0   V2 drawing   0.0019              6
    30/0   M3 drawing   0.1256              7
    35/0   V3 drawing   0.0022              5
    40/0   M4 drawing   0.1186              2

Not run for this release: ``make signoff`` on a clean clone; a finished sign-off run of the ECO's 800 MHz configuration and its ``--release`` run; the own checks through ``make signoff`` (they were run one by one).
