Sign-off of release 2.2
=======================

Release 2.2 has two layouts: the base, release 2.1's routed block with 89 spare groups on its
free sites, and ECO 2 on it, made in metal only.

Release run on a clean checkout (run release-2.2)
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 398e3db with the locked
limits beside it and the build folder started empty. It synthesized the block, laid it out to
release 2.1's final database (the ECO round reproduces it as ``9_eco``), ran the spare stage
(placed and routed with 4 places barred by the retry loop), made ECO 2 on the base, and then
ran the sign-off command on the four configurations, two side by side at a time, and the
project's own checks. The synthesized netlists, the base's final DEF, netlist and GDS, and
ECO 2's DEF, netlist and GDS came out byte for byte those of the working build on which the
runs in the second part of this record ran.

The base's 800 MHz record run inside ``make signoff`` was stopped by the kernel's out-of-memory
killer (its sign-off process, 8.1 GB) while both base runs were at their timing checks: a third
sign-off run, the ECO's 800 MHz ``--record`` run on the working build, had been started on the
same machine beside ``make signoff``. That third run was stopped, and
``signoff run signoff/heulandite.toml --record`` ran again in the clone on the same build, with
``make`` held (stopped by signal) before ECO 2's pair and resumed once the run had ended. So
``make signoff`` lists "sign-off command, heulandite.toml" among its failures; the rerun is the
base's 800 MHz record. Then ``signoff run ... --release`` ran on all four configurations in the
clone, each with an output folder of its own, the base's pair beside the own checks and ECO 2's
pair after it.

==============  ==================================================  ==================================
Run             Command (in the clean clone)                        Verdict
==============  ==================================================  ==================================
release-2.2     ``make signoff SIGNOFF_ARGS=--record``: base at     SIGNOFF PASS, 29 checks passed
                900 MHz, ``signoff/heulandite_f900.toml``
release-2.2     the same, base at 800 MHz,                          killed (out of memory), no verdict
                ``signoff/heulandite.toml``
rel-b800        ``signoff run signoff/heulandite.toml --record``    SIGNOFF PASS, 29 checks passed
release-2.2     the same, ECO 2 at 800 MHz,                         SIGNOFF PASS, 29 checks passed
                ``signoff/heulandite_eco2.toml``
release-2.2     the same, ECO 2 at 900 MHz,                         SIGNOFF PASS, 29 checks passed
                ``signoff/heulandite_f900_eco2.toml``
rel-b900r       ``signoff/heulandite_f900.toml --release``          SIGNOFF PASS, 30 checks passed
rel-b800r       ``signoff/heulandite.toml --release``               SIGNOFF PASS, 30 checks passed
rel-e900r       ``signoff/heulandite_f900_eco2.toml --release``     SIGNOFF PASS, 30 checks passed
rel-e800r       ``signoff/heulandite_eco2.toml --release``          SIGNOFF PASS, 30 checks passed
==============  ==================================================  ==================================

The record runs wrote the four configurations' rows of ``runs/signoff.csv`` (17 figures each);
each ``--release`` run judged its figures against them, all within their bounds.

Lines from the reports of the clean clone's runs::

    base 900 MHz  slack  setup/func/SS  0.038635 ns; hold/func/FF 0.010383 ns
    base 900 MHz  clocks slew/func/TT   25.863 ps (at most 60), 0 of 11399 pins over, u_egress.g_entry[1].g_group[2].data_q[20]
    base 900 MHz  clocks port_skew/func/SS/core_clk 0.019392 ns; hub_clk 0.0054563 ns
    base 900 MHz  ir     drop/VDD 1.2009 % (8.41 mV), drop/VSS 1.4914 % (10.4 mV), at most 3
    base 900 MHz  power  284.85 mW (estimate, macros typical-only)
    base both     figures cells_added 1629, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 739
    base 800 MHz  slack  setup/func/SS  0.173535 ns; hold/func/FF 0.010383 ns
    base 800 MHz  ir     drop/VDD 1.0727 % (7.51 mV), drop/VSS 1.3323 % (9.33 mV)
    base 800 MHz  power  254.81 mW
    all four      coverage lines 616 of 616, branches 221 of 221; mutants 28 of 30, control 20 of 20
    all four      drc 0 violations (deck on 126 of 630 windows); lvs 7 of 7
    eco  both     frozen ports, pins, pin_order, outline, base_layers, layer/M5, M6, M7, V4, V5, V6: 0 changes
    eco  both     goals  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 4 (at most 4)
    eco  both     bench  16 of 16 (test=deadlock+noop among the 12 runs), wordline_cycles 2048, error_flag_cycles 79
    eco  900 MHz  slack  setup 0.038635 ns, hold 0.010383 ns; ir 1.2009 / 1.4914 %; power 284.85 mW
    eco  800 MHz  slack  setup 0.173535 ns, hold 0.010383 ns; ir 1.0727 / 1.3323 %; power 254.81 mW
    --release     record: every figure equal to its row (setup 0.038635 / 0.17353 ns, hold 0.010383 ns)

Project's checks in ``make signoff`` (read from its log):

================================================  ===========================================
Check                                             Result
================================================  ===========================================
SLVT share: synthesis, base, ECO                  0.4%, 1.5%, 1.5% (at most 32%); bad input fails
Floorplan                                         PASS
Scan shift, base and ECO netlists                 PASS, 8 chains (spare flops outside them)
Grid tracks                                       PASS
Four-state reset, base and ECO (RTL and netlist)  PASS
GDS layers, base and ECO                          PASS: 1,126,315 and 1,126,321 shapes on 40
                                                  layers, none above M7
Edge-fed drop at 900 MHz power                    FAIL as listed: 58.8 / 63.9 mV against 21 mV
Feed rows at 58 and 116 um                        PASS: 16.4 / 18.3 mV; spacings up to 69 and
                                                  65 um
Placement-stage global route                      FAIL as listed: 2,227 edges over, overflow
                                                  let through, 4 edges without a free track
Global routes after the tree                      FAIL as listed: 2,261 and 4,128 edges over
M6 crossings per band                             FAIL as listed: south read band 460 and 468
                                                  against 443
Scan port buffers                                 PASS: 17 within 5 um, farthest 4.84 um
Spare cells                                       PASS: 89 groups, 1,629 cells, 155.3 um2,
                                                  every flop within 14.77 um of a group
Pins, floorplan and final, against release 1.2's  PASS: order, shapes and places equal
Hand-off LEF against the final DEF, pin order     PASS (base and ECO)
Hand-off model against flat timing                PASS (base and ECO): largest difference
                                                  1.2 ps (TT), 1.1 ps (SS), 1.0 ps (FF)
SDC views against the own constraints             PASS (base and ECO): within 0.1 ps in func at
                                                  both grades and shift, at SS, TT and FF
Abstract in a top-level session                   PASS: every port routed, no router violation,
                                                  every supply strap joined
Hold census                                       924 cells (at most 1,500)
Deadlock-flag bench, base and ECO RTL             PASS
Crossings count and congestion map                written
ECO 2 difference (``eco2-diff``)                  only irq_error[0] and irq_error[2] differ, of
                                                  28,372 compare points
ECO 2 equivalence (``eco2-equivalence``)          EQUIVALENT at 28,372 compare points
Masks (``check-eco2-masks``)                      M2, V1, V2, M3, V3, M4 differ, as on the
                                                  working build; nothing below M1
ECO's LEF abstract and pin order against the      PASS: equal
base's (``check-eco2-views``)
Each check's bad input                            fails as it must (SLVT, pins, LEF, abstract,
                                                  pin order, model, SDC views, abstract-top,
                                                  hold census, routability, M6 budget,
                                                  crossings, scan buffers, spares, deadlock
                                                  flag, ECO points, masks, ECO views)
================================================  ===========================================

``make signoff`` ended failing, with this list: "sign-off command, heulandite.toml" (the killed
run; its rerun rel-b800 passed), ``check-ir-edge``, ``check-groute-place``, ``check-m6-budget``
and ``check-groute-route``. The last four are the items listed in ``signoff/pending``; every
other check passed, and every bad input failed as it must.

Runs on the working build
-------------------------

Before the release run, both layouts were built on the working build of the session that
made them, from the same flow (commit 3e9ab71, whose flow and configurations are those of
398e3db): the ECO round reproduced release 2.1's final DEF byte for byte (``9_eco.def``), the
spare stage and its held route made the base (run spares-f, in ``runs/spares_2.rst``), and ECO
2's stages made the ECO's layout on it (run eco2-a, in ``runs/eco2_1.rst``). The sign-off
command then ran on the same build, one configuration per run, in the runs below. The ECO's
800 MHz record run there did not end before that session closed; a second attempt on the
working build is the run stopped above.

Verdicts on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===============================================  ==========================================
Run        Command                                          Verdict
=========  ===============================================  ==========================================
base-900   ``signoff/heulandite_f900.toml --release``       SIGNOFF PASS, 30 checks passed
base-800   ``signoff/heulandite.toml --release``            SIGNOFF PASS, 30 checks passed
eco-900    ``signoff/heulandite_f900_eco2.toml --record``   SIGNOFF PASS, 29 checks passed
eco-800    ``signoff/heulandite_eco2.toml --record``        not finished before the session
                                                            closed: no verdict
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

Project's checks on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The ECO's hand-off views and their checks were not run on the working build; they ran in the release run above.
