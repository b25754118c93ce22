Release run of 1.2
==================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit c3ae672, with the locked
limits beside it, as the run of release 1.2 (run release-1.2). It rebuilt release 1.1 from
synthesis to GDS, whose final DEF, netlist and GDS came out byte for byte those of run
release-1.1 (``make check-eco1-base``), and ran sign-off and the project's checks on it. It
then built ECO 1 on that layout (``make eco1-final``) and ran ``make eco1-signoff``: sign-off on
``heulandite_eco1`` and the project's checks on the ECO's layout. ``signoff run ...
--release`` ran on the same build for each configuration, in a folder of its own, while ``make
signoff`` went on; both shared the machine with the CI run of the same commit and with the
mutants of the ECO's lines, so their times are long. The ECO's final DEF is byte for
byte that of run eco1-g (``runs/eco1_1.rst``), built from the same patch and scripts.

Verdicts
--------

==========================================  =====================================================
Run                                         Verdict
==========================================  =====================================================
``signoff/heulandite.toml``                 SIGNOFF PASS, 28 checks passed
``signoff/heulandite.toml --release``       SIGNOFF PASS, 29 checks passed, nothing open
``signoff/heulandite_eco1.toml``            SIGNOFF OPEN, 28 checks passed, goals open
``signoff/heulandite_eco1.toml --release``  SIGNOFF FAIL, 29 checks passed, goals failed
==========================================  =====================================================

Release 1.1's configuration gave the figures of run release-1.1 to the last digit. The ECO's
configuration passed every check but one item of its goals, nets rerouted (1,196 against at
most 1,000), which stands in ``signoff/pending``; record was written by ``--record``. The
release run of the ECO, which allows nothing open, failed on that goal alone, with 29 checks
passed, record among them (17 figures within 2% of ``runs/signoff.csv`` as just written).

Lines from the ECO's report::

    slack     setup/func/SS      0.172345 ns
    slack     hold/func/FF       0.013059 ns (shift the same)
    slack     hold/func/TT       0.020611 ns
    slack     hold/func/SS       0.030443 ns
    slack     setup/shift/SS     0.368328 ns
    clocks    slew/func/TT       46.508 ps (at most 60), u_comp_engine.g_bank[1].bank_q[45]$_DFF_P_/CLK
    frozen    ports, pins, pin_order, outline: 0 changes
    frozen    cells_added 254, cells_removed 9, cells_resized 2, cells_moved 8, nets_rerouted 1196
    goals     nets_rerouted 1196 (at most 1000), open; the other eight goals pass
    equiv     6 of 6 items: the final netlist equal to the patched RTL synthesized
    power     252.8 mW on test=workload, mode func, corner TT (macros 235.1 mW)
    drc       0 violations, 162,576 markers in the rules that stock blocks break
    mutants   28 of 30 caught, control 20 of 20; coverage 100% of lines and branches
    bench     wordline_cycles 2048, error_flag_cycles 79

The project's own checks
------------------------

On release 1.1's layout every check gave the result of run release-1.1, and the edge-fed drop
failed as there (53.9 and 54.9 mV). On the ECO's layout:

==========================  =====================================================================
Check                       Result
==========================  =====================================================================
check-eco1-base             release 1.1's final DEF, netlist and GDS equal the digests of run
                            release-1.1; its bad input (one line changed) failed
check-slvt                  SLVT 1.1% of 58,188 cells (656)
check-floorplan             utilization 46.0% at start, 60.1% placed; 577 ports on the north edge
                            in order; 22 macros R0 or MY; 8 chains of 390, 1,561 and six of
                            1,562 flops, each in one domain
check-scan                  8 chains shift from scan_in to scan_out on the ECO's final netlist
check-grid-tracks           M6 13.9%, M7 22.0%, the grid of release 1.1 unchanged
check-reset-x               control outputs known after reset, patched RTL and its netlist
check-eco1-gds-layers       1,026,683 shapes on 40 layers, none above M7
check-ir-edge               FAIL: VDD 53.0 mV (7.57%), VSS 54.4 mV (7.76%) fed at the M7 ends
check-deadlock-flag         the flag rises three core edges after its condition, patched RTL
hold-census                 1,172 hold and delay cells classified; 178 scan hops between clock
                            branches (166 on release 1.1), 91 of them with a hold cell
handoff                     GDS, LEF, netlist, SDC per mode and corner, Liberty and SPEF at SS, TT
                            and FF, written from the ECO's layout into ``build/eco1/handoff``
check-handoff-lef           the abstract matches the ECO's final DEF, no layer above M7
check-handoff-pins          the ports lie in the order file's order
check-eco1-views            the ECO's LEF abstract and pin order equal release 1.1's byte for
                            byte; its bad input (a broken abstract) failed
check-handoff-timing        the model within 3.1, 2.2 and 2.1 ps of the routed block at SS, TT
                            and FF in both modes (8 ps allowed)
check-handoff-sdc           every endpoint's slack equal under the written views and the
                            constraints, both modes, three corners (0.1 ps allowed)
check-abstract-top          577 of 577 ports routed, 0 router violations, 218 supply straps joined
faults of each check        every bad input failed with its expected message
==========================  =====================================================================

Figures
-------

==============================  ==============  ==============
Figure                          release-1.1     release-1.2
==============================  ==============  ==============
Setup, func SS                  +173.1 ps       +172.3 ps
Hold, FF                        +14.2 ps        +13.1 ps
Setup, shift SS                 +381.3 ps       +368.3 ps
Clock slew at TT                33.3 ps         46.5 ps
Port skew                       17.9 ps         18.4 ps
Cells placed                    57,943          58,188
Cell area                       8,946 um2       9,009 um2
Wire length                     1,063,517 um    1,068,198 um
Cells' leakage, TT              19.5 uW         20.0 uW
Cells' dynamic power, TT        17.66 mW        17.68 mW
Power at TT                     252.8 mW        252.8 mW
IR drop fed along, VDD          2.67%           2.67%
Edge-fed drop, VDD / VSS        53.9 / 54.9 mV  53.0 / 54.4 mV
DRC deck markers (stock rules)  162,370         162,576
Cells added / removed           n/a             254 / 9
Cells resized / moved           n/a             2 / 8
Nets rerouted                   n/a             1,196
==============================  ==============  ==============

The cells' leakage and dynamic power are summed from sign-off's table of each instance's power
on the workload, macros left out.

Not run or not judged
---------------------

``make model`` ran outside this run (``make -j 8 model``, 3.6 minutes, every model and weakened
design as required). The mutants drawn in the ECO's lines (``make eco1-mutants``) ran outside
it, twice, on earlier states of the bench patch: 24 of 24 caught, none survived, from 197 points
with seed 1, in 91 minutes on three cores on the state without the model-case parts, and again
24 of 24 in 121 minutes on the state that differs from the released patch only in the mixed
part (28 wordlines against 41). Its bad input, the patched bench without ``+test=table``
(``make eco1-mutants-fault``), failed as it must, with three survivors named (M13, M15, M16).
Three drawn points were set aside by the script's own reasoning and not by a proof
(``newest_bank`` inverted or without its reset, which only renames the two banks); a probe of
all eight set-aside points outside the draw left each one surviving, as reasoned. The edge-fed check uses the timer's default activity, and current density
was not judged. The macros have typical-only views and no layout, so macro paths, the power and
both drops are estimates. ``LANES`` = 128 was not built for the ECO, and E3's extra half beat at
128 lanes was checked only by a one-off run of the pipeline model outside make (1,696,148 states,
no error).
