Release run
===========

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 21fd390, with the locked
limits beside it, as the run of release 1.0. Against run signoff-3 the checkout adds the hold
repair aims of run hold-1 (15 ps at global route, 10 ps in the ECO round), the bench's handle
fixes and error-flag case, and the hand-off views with their checks, which ``make signoff`` now
runs after the sign-off command together with the deadlock-flag bench. The layout was rebuilt
from synthesis to GDS. ``signoff run signoff/heulandite.toml --release`` then ran on the same
build, with its own output folder.

Verdict of the sign-off command: SIGNOFF PASS, 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record (written by ``--record``) had nothing to judge. The release run
gave SIGNOFF PASS with 29 checks passed, the record check among them (its 19 figures within 2% of
``runs/signoff.csv`` as just written), nothing listed as open, and the same figures.
``make signoff`` failed only on the project's edge-fed IR check.

Lines from the report::

    slack     setup/func/SS      0.16734 ns   m_axis_tready to u_egress.stored_q[3]/D
    slack     hold/func/FF       0.012099 ns  u_page_buffer.g_slot[1].g_group[2].data_q[8] to u_page_buffer.g_slot[5].g_group[2].data_q[8]/SI
    slack     hold/func/TT       0.022742 ns
    slack     hold/func/SS       0.032861 ns
    slack     setup/shift/SS     0.52053 ns
    clocks    slew/func/TT       46.231 ps (at most 60), 0 of 11191 pins over
    clocks    port_skew/func/SS  core_clk 26.6 ps (at most 62.5), hub_clk 4.7 ps (at most 50)
    ir        drop/VDD           2.6676 % (at most 3), 18.7 mV at u_ingress_fifo.g_bank[2].u_regfile.u_macro
    ir        drop/VSS           2.14 % (at most 3), 15 mV
    power     total              253.4 mW on test=workload, mode func, corner TT (macros 235.1 mW)
    routing   0 violations, 0 shorts, 0 opens, 0 nets above M7; lvs and drc pass
    mutants   28 of 30 caught, control 20 of 20; coverage 598 of 598 lines, 213 of 213 branches
    goals     die_area_um2 60769 (60760 to 60780); wordline_cycles_excess 0

The project's own checks on the final design:

==========================  =====================================================================
Check                       Result
==========================  =====================================================================
check-slvt                  SLVT 0.7% of 66,137 cells (476)
check-floorplan             utilization 46.0% at start, 57.4% placed; 577 ports on the north edge
                            in order; 22 macros R0 or MY; 8 chains in one domain each
check-scan                  8 chains shift from scan_in to scan_out
check-grid-tracks           M6 13.9% (378 of 2,725 tracks), M7 22.0% (1,199 of 5,444)
check-reset-x               control outputs known after reset, RTL and synthesized netlist
check-gds-layers            1,081,120 shapes on 40 layers, none above M7
check-ir-edge               FAIL: VDD 51.2 mV (7.32%), VSS 52.6 mV (7.51%) fed at the M7 ends
handoff                     GDS, LEF, netlist, SDC per mode, Liberty and SPEF at SS, TT, FF
check-handoff-lef           the abstract matches the final DEF, no layer above M7
check-handoff-pins          the ports lie in the order file's order
check-handoff-timing        the model within 3.7, 3.8 and 3.6 ps of the routed block at SS, TT
                            and FF (8 ps allowed)
check-deadlock-flag         the flag rises three core edges after its condition
faults of each check        every bad input failed with its expected message
==========================  =====================================================================

==========================  ===========  ===========
Figure                      signoff-3    release-1
==========================  ===========  ===========
Setup, func SS              +166.0 ps    +167.3 ps
Hold, FF                    +2.4 ps      +12.1 ps
Clock slew at TT            57.2 ps      46.2 ps
Cells placed                63,035       66,137
Cell area                   9,303 um2    9,558 um2
IR drop fed along, VDD      2.67%        2.67%
Edge-fed drop, VDD / VSS    51.1 / 52.4  51.2 / 52.6 mV
Power at TT                 253.2 mW     253.4 mW
==========================  ===========  ===========

The edge-fed figures of signoff-3 are those of run ir-edge-1 on the same layout, with the
check's wire-load fix. ``make ir-feed-pitch`` on the release layout gives the same feed spacing
as run ir-edge-1: every strap of VDD fed at points at most 61 um apart and every strap of VSS at
most 59 um apart keeps the block within 21 mV per rail (20.2 and 20.4 mV at 58 um, 28.1 and 29.3
mV with a single row at mid height)::

    FEED-PITCH VDD: within 21.0 mV for every P up to 61.0 um
    FEED-PITCH VSS: within 21.0 mV for every P up to 59.0 um

The layout carries only the reduced stack. The final DEF names no layer or via above M7, its 19
generated vias come from the reduced LEF's rules ``M2_M1``, ``M6_M5widePWR1p152`` and ``M7_M6``,
and sign-off built its database from that DEF and the reduced LEF alone. The GDS layer check
above covers the streamed layout.

Not run here: the Murphi models (``make model``), which no build input of this run changed, and
the equivalence job on mutant 8, which ended without an answer (``tools/mutants.rst``). Paths
through the macros, the power and both drops rest on the macros' typical-only views.
