Power grid for the 900 MHz grade
================================

At 900 MHz every macro draws 9/8 of the specification's figure (11.25, 3.375 and 1.125 mW),
and release 1.2's grid left sign-off's drop at 3.005% on VDD at the FIFO's register files.
Those four macros and the two tracker macros sit in the central channel, where only the
narrow M5 pairs (0.12 um every 5.4 um) cross them. The west register files have one pair each,
so all of a register file's current reaches M6 through one 0.12 um strap and its single
V4 cuts. We added a grid of its own for the six channel macros: M5 pairs of 0.312 um every
2.88 um over each of them, joined to their M4 supply pins and to the M6 straps above. The pairs
end at the macros' edges, at least 8 um below the north edge, so the port band keeps its M5
tracks. M6 and M7 are unchanged.

Every figure below is from the layout run to the placement-stage global route in a build folder
of its own, on the synthesized netlist at 1.111 ns, three threads. Drops are the project's own
analysis (``make check-ir-edge``, ``make ir-feed-pitch``) at TT, with the timer's default
activity and wires estimated from placement. Run grid-base is release 1.2's grid, run grid-g1
the grid now in the flow. Each grid was run twice, and each pair of runs wrote byte-identical
global-route DEFs.

Where the drop came from
------------------------

With the straps fed along their length, as sign-off feeds them, the project's analysis puts the
worst pin at the west register file (155.92, 122.83) um on both rails. Making one part of the
grid near ideal at a time (a copy of the analysis with its breakdown fed along the straps, not
kept) gave these shares of the 10.8 mV on VDD:

==============================  ========  ========
Part made ideal                 VDD (mV)  VSS (mV)
==============================  ========  ========
M5 straps                       4.6       4.0
Vias V4 to V6                   3.2       1.2
M6 straps                       2.6       0.5
Macro pins (M4)                 1.9       0.2
M7 straps, rails                0.0       0.0
==============================  ========  ========

So the narrow M5 over the register file is the largest part, and wider M6 would help less.

Sign-off's drop is about twice the project's figure at the same pin (18.7 against 9.6 mV on
release 1.1), because sign-off adds each macro's Liberty power on the workload to the figure
of the specification (7.99 mW in place of 3 mW per register file at 800 MHz, read from the
release 1.2 sign-off run's IR script). We therefore also ran our analysis with the macros at
13.82, 8.98 and 3.69 mW (the specification's 9/8 figure plus 9/8 of that Liberty power), as
an estimate of what sign-off will see. It overstates sign-off by about a quarter on grid-base
(28.6 against 21.04 mV), because the cells' default activity (47 mW) is above the workload's.

Results
-------

==========================================  ====================  ====================
Figure at 900 MHz power                     grid-base             grid-g1
==========================================  ====================  ====================
Fed along the M7 straps, VDD / VSS          10.8 / 8.9 mV         11.1 / 11.1 mV
Register files alone, same feed             10.8 / 8.9 mV         2.9 / 3.5 mV
Feed rows at 58 and 116 um and the ends     22.5 / 22.8 mV, FAIL  19.5 / 18.1 mV, PASS
Fed at the strap ends only                  57.8 / 59.3 mV        53.5 / 61.4 mV
Along the straps, sign-off's macro load     28.6 / 23.5 mV        11.9 / 11.1 mV
M6 / M7 track share                         13.9% / 22.0%         14.4% / 22.0%
Global-route edges over capacity            2,755                 2,227
Setup WNS at placement, core / hub          +3.3 / +211.6 ps      +127.6 / +268.6 ps
Setup WNS at global route, core / hub       -88.8 / +188.9 ps     -326.7 / +240.6 ps
TNS at global route                         -864.3 ps             -2,199.9 ps
Cell area                                   8,876.8 um2           8,863.3 um2
==========================================  ====================  ====================

The whole ``make ir-feed-pitch`` on grid-g1 (1 um steps, about 8 minutes on three cores)
passes and finds every feed spacing within 21 mV up to 68 um on VDD and 65 um on VSS, against
61 and 58 um that release 1.1 gave at the specification's power::

    FEED-PITCH VDD: within 21.0 mV for every P up to 68.0 um
    FEED-PITCH VSS: within 21.0 mV for every P up to 65.0 um

``make check-ir-edge-fault`` fails all three bad inputs on grid-g1, the new one being the feed
rows under twice the 900 MHz macro load (27.5 mV on VDD, 32.0 mV on VSS, FEED-ROWS FAIL).

At 800 MHz power grid-g1 drops 10.0 / 10.1 mV fed along the straps and 17.5 / 16.5 mV with
the feed rows.

On grid-g1 the register files are no longer the worst place. The worst pins fed along the
straps are now cells in the rows just above the west register files (152.17, 166.32) um and
beside the tracker macros (151.85, 98.55) um. The channel macros' grid replaces the channel
pairs over each macro and its halo, so these rows lose the stretch of narrow strap that ran
past them. Their drop rose from below the register files' to 11.1 mV. That is still 1.6%,
and it is a cell figure, which sign-off prices at a lower activity than our analysis does.

Lines from the report of grid-g1::

    VDD   M7 ends and rows at 58, 116       19.5    2.78  remap17489 (152.1720, 166.3200)
    VSS   M7 ends and rows at 58, 116       18.1    2.58  PHY_EDGE_ROW_363_5_Left_1226 (151.8480, 98.5500)
    FEED-ROWS PASS: VDD drops 19.5 mV fed at the M7 ends and at 58 and 116 um, within 21.0 mV
    FEED-ROWS PASS: VSS drops 18.1 mV fed at the M7 ends and at 58 and 116 um, within 21.0 mV

and of ``make check-grid-tracks`` (grid-base gives 378 tracks, 13.9%, on M6 and the same
M7)::

    M6     horizontal    0.064     56   2725    392   14.4%     20%  pass
    M7     vertical      0.064    109   5444   1199   22.0%     25%  pass

M6 gains two short straps of 0.288 um (y = 97.36 and 106.90 um, about 20 um long) that pdngen
adds beside the tracker macros once they have a grid of their own. They take 14 tracks, and
they lie in the north read band, whose free M6 tracks at the channel's edges fell from 491 to
477. M6 use per band at the central channel's edges, worse edge:

=============  =========  =======
Band           grid-base  grid-g1
=============  =========  =======
South read     95%        95%
South write    89%        90%
South control  93%        90%
Tier gap       101%       103%
North read     88%        91%
North write    83%        83%
North control  95%        96%
=============  =========  =======

Pins
----

The PINS section of grid-g1's ``3_pins.def`` equals that of ``build/layout/3_pins.def`` for
all 579 pins (names, layers, rectangles and placement), and the pin script's table of placed
ports is the same file. It found 268 ports on 432 free tracks in the central channel's west
half and 301 on 430 in its east half, as before.

What failed or was not checked
------------------------------

Sign-off's ir check cannot judge a placed DEF: on grid-base's global-route DEF it failed after
338 s with "extraction found no routed net". No sign-off drop was measured for either grid,
so the 2.7% aim and the 3% limit at each grade are judged on the estimate above (grid-g1
11.9 mV, 1.7%, against 28.6 mV on grid-base), not on sign-off.

The global route overflows on both grids (2,755 and 2,227 gcell edges over their adjusted
capacity, the worst near (239, 18) um in the south tier, away from the grid change), so the
target of zero overflow is missed by the placement, not by the grid. The slack at global route
differs by more between the two runs than the grid change explains (the worst path of grid-g1
runs from slot 4's register in the west pin channel to the crossbar), and its cause was not
traced. The global-route congestion picture was not drawn: the Routing heat map of
``make layout-pictures`` ran for an hour on both folders without finishing and was stopped.
Only grid-g1's placement and RUDY pictures were drawn, and the RUDY map shows no hot spot at
the channel macros' new straps or above the register files.

Widening M6 over the north half (F2) and widening the central channel's M5 pairs below the port
band (F1) were not tried, because the first grid met the feed-row target. Neither grid was
routed, so DRC, the M5 density rule over the channel macros and the routed timing are unknown.
The edge-fed drop stays over its limit, as before. The cell power is the timer's default
activity, not the workload's.
