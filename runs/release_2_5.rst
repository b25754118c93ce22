Sign-off of release 2.5
=======================

Release 2.5 is release 2.4's layout with the grid fill: once the block is routed, the free M5
tracks of the channels carry ``VDD`` and ``VSS`` between the M6 straps of their net. ECO 2 is
made again on it in metal only. No cell moves and no signal wire changes.

Cause
-----

Release 2.4's edge-fed drop on ``VDD`` rose to 59.9 mV, over release 2.2's 58.8 mV, with the
same grid, straps and feed, so the difference came from where its placement draws current. The
drop peaks in the central channel, and the map of the worst drop per 14.5 um tile of release
2.4's final DEF shows why: at mid height the central channel reads 56 to 60 mV, the pin channels
beside it 44 to 48 mV and the rows over the page macros 36 to 40 mV. The channel draws most of
the cells' current, and there only M7 and the narrow M5 pairs (0.12 um every 5.4 um) run north
and south, where the macros have M5 pairs of 0.984 um every 2.88 um. So the channel's own
north-south path sets the peak, and a small shift of current into it moves the peak.

Fix
---

``scripts/grid_fill.py`` runs between the spare cells and the finishing step. It reads every M5
shape of the routed DEF (signal wires, via pads and patches, the grid's straps and vias, the
ports), and on each M5 track of the central channel and the four pin channels, below the 8 um
port band, finds the runs that keep the M5 spacing from every other shape (72 nm from a shape
wider than a wire, 48 nm along the track). A run that spans two or more M6 straps of the track's
net carries a wire of minimum width between the outermost of them, with a ``VIA56`` onto each.
Neighbouring tracks alternate between the nets.

Trial on release 2.4's routed block (copies of its final DEF, not kept):

==========================================  =========  =========  ==================================
Fill                                        VDD (mV)   VSS (mV)   Router's rule check
==========================================  =========  =========  ==================================
None (release 2.4)                          59.9       61.5       0 violations
Nets taken greedily, track by track         57.2       58.9       2,343 V5 cut spacing
Nets alternating by track                   57.4       59.2       1 M6 rect-only, at a short strap's
                                                                  end
The same, vias 250 nm inside strap ends     57.4       59.2       0 violations
==========================================  =========  =========  ==================================

The first version let two neighbouring tracks take one net, and their vias on the same strap
stood 24 nm apart against the 34 nm cut spacing. The second put one via's M6 pad past the end of
a short strap beside the tracker's macros. The step that landed adds 1,460 ``VDD`` and 1,510
``VSS`` wires, 36,270 um of M5, with 8,715 vias, on 1,703 candidate tracks. The netlist written
after it equals release 2.4's byte for byte. The finishing step now fails on any rule violation
that the router's check reports.

ECO 2's difference step
-----------------------

``make eco2-diff`` failed at random because the equivalence checker, once it has found a
difference, decides the remaining points in a pass that stops after about three seconds of wall
time and then marks its list truncated. Short of CPU it left 4,000 to 28,000 points undecided; no
key of the job lifts the cut (``tools/README.rst``). The step now runs the job again, up to six
times, until no point is undecided, and ``scripts/eco_points.py`` refuses any list with a point
undecided, also where the report does not mark it truncated.

==========================================================  =====  ==========================
Run of ``make eco2-diff`` on the same two netlists            Calls  Result
==========================================================  =====  ==========================
Beside two sign-off runs, load average 17                   13     13 passes, each after one
                                                                   repeated try
With ``SYNTH_CPUS=0`` (one CPU)                              1      six tries short, 10,677
                                                                   undecided, step fails
==========================================================  =====  ==========================

The release run
---------------

The sign-off command ran with ``--record`` on the four configurations, the base's pair side by
side and then ECO 2's, and the project's own checks ran by their make targets, as ``make signoff``
runs them, on the working build (run release-2.5). The base's runs started at commit 229135c and
ECO 2's at 6b5a840; the two commits between change only ECO 2's difference step. ECO 2 was made
again on the filled base by ``make eco2-final``: the same gate change on the same spares
(``spare_g003_nand2_0`` and ``spare_g002_ao22_0``), with the base's 900 MHz SS slack at those
gates 404.5 and 372.5 ps (release 2.4: 406.3 and 375.1 ps), and the same two nets routed on M2
to M4 with 0 violations. The own checks on the hand-off views and the hold census read copies of
the base's sign-off parasitics.

Lines from the reports::

    base 900 MHz  SIGNOFF PASS heulandite_f900: 29 passed
    base 900 MHz  setup/func/SS 0.055681 ns, m_axis_tready to u_egress.stored_q[3]$_DFF_P_/D
    base 900 MHz  hold/func/FF 0.01347 ns, u_ingress_fifo.u_core_flush_to_hub.g_bit[0].stage2$_DFF_P_/QN
                  to u_credit_link.count_bin_at_hub[4]$_DFF_P_/SI
    base 900 MHz  slew/func/TT 24.273 ps (at most 60); 0 of 11403 pins over
    base 900 MHz  port_skew/func/SS/core_clk 0.018944 ns; hub_clk 0.0052371 ns
    base 900 MHz  drop/VDD 1.1017 % (7.71 mV), drop/VSS 1.3503 % (9.45 mV)
    base 800 MHz  SIGNOFF PASS heulandite: 29 passed; setup/func/SS 0.19058 ns; 254.0 mW
    both          drc: 0 violations; 168671 markers in 14 rules that stock blocks break too
    eco  both     SIGNOFF PASS heulandite_eco2 and heulandite_f900_eco2: 29 passed
    eco  both     cells_added, removed, resized, moved 0 (at most 0); nets_rerouted 4 (at most 4)
    own           IR-EDGE FAIL: VDD drops 57.4 mV (8.19%), VSS 59.2 mV (8.46%), over 21.0 mV
    own           FEED-ROWS PASS: VDD 14.5 mV, VSS 16.3 mV at 58 and 116 um, within 21.0 mV
    own           FEED-PITCH VDD up to 74.0 um, VSS up to 71.0 um
    own           HANDOFF-TIMING PASS: within 8.0 ps in func, func_f900, shift at SS, TT, FF

Against the earlier bases:

=====================================  ============  ============  ============
Figure                                 Release 2.2   Release 2.4   Release 2.5
=====================================  ============  ============  ============
Setup at SS, 900 / 800 MHz (ps)        +38.6/+173.5  +53.5/+188.4  +55.7/+190.6
Hold at FF (ps)                        +10.38        +13.25        +13.47
Cell area (um2, sign-off)              9,412         9,262         9,262
Sign-off drop VDD / VSS, 900 MHz (%)   n/a           1.20/1.49     1.10/1.35
Mean core_clk register arrival, SS     n/a           421.8         423.4
(ps, flat session)
Spare reach, farthest flop             14.77 um      14.96 um      14.96 um
Model against flat timing, SS          1.2 ps        1.2 ps        1.2 ps
Placement-stage global route (edges)   2,227         61            61
Global routes after the tree (edges)   2,261/4,128   57/53         57/53
M6 south read band (west/east)         460/468       454/433       454/433
M6 north control band (west/east)      up to 99      98/91         98/91
M6 tier gap (west/east)                80            65/63         65/63
Edge-fed drop VDD / VSS (mV)           58.8/63.9     59.9/61.5     57.4/59.2
Feed rows at 58 and 116 um (mV)        n/a           15.5/18.0     14.5/16.3
=====================================  ============  ============  ============

The own checks failed on the four listed items alone: ``check-ir-edge``, ``check-groute-place``,
``check-m6-budget`` and ``check-groute-route``, each within release 2.2's figure. The spare check (every flop within 14.96 um), the hand-off model
(within 1.2 ps at SS and 0.8 ps at TT and FF, base and ECO), the SDC views, the pins and LEF
abstract against release 1.2's, the abstract in a top-level session, the grid tracks (14.4% of M6,
22.0% of M7), the GDS layers (1,037,382 shapes, none above M7), the scan shift, the SLVT share,
ECO 2's difference list, equivalence (28,376 points) and masks (M2, V1, V2, M3, V3, M4), the ECO's
views against the base's and every bad input passed as they must.

Not run for this release: ``signoff run ... --release`` on the four configurations (the four
``--record`` runs took the session's time), ``make signoff`` as one call on a clean clone, the
Murphi models, ``make eco2-mutants`` and a second detailed route at another thread count. The
placement-stage figures were not measured again, since the fill comes after every route: the
checks read the same placement and global-route reports as release 2.4's. Sign-off's DRC deck
reports 3,726 more markers in the rules that stock blocks break (164,945 on release 2.4), which
it does not judge; which rules grew was not read. The CI run (``.ci/run``) passed in 12 minutes
on a clean clone of commit 6b5a840 with an empty home folder; the commits after it change only
documents and records.
