Read-path homes at the 900 MHz grade
====================================

The crossing count (``runs/crossings_1.rst``) shows that release 2.0's placement sends 1,912 and
2,085 M6 wires across the central channel's west and east edges, 328 and 501 over the 1,584 that
the data flow needs, and that the excess is the wide units' own wires: egress, engine and crossbar
cells on both sides of an edge, control units in the west pin channels, and slot registers of
columns 2 and 3 inside the central channel, where both macro halves' read data cross before the
select. The central channel holds about 4,300 um2 of cells in 6,510 um2 of rows, the same in
releases 1.1 and 2.0, and the units that want it come to about 7,600 um2. We tried seven ways of
giving the read path homes, each from the floorplan on with the same netlist, and judged each at
the placement-stage global route (``flow/groute.tcl``), three threads, in a build folder of its
own.

A home is an inclusive region with a group (``flow/regions.tcl``, plans chosen by
``LAYOUT_HOMES``). Its registers and clock gates are found by name, and the combinational cells in
their fan-in that no other home claims join them. The placer counts a home's rows as taken for
every other cell, so a home also decides where the rest cannot go.

Candidates
----------

========  =====================  ===========================================================
Run       ``LAYOUT_HOMES``       Homes
========  =====================  ===========================================================
place-a   slots slices_spread    slot registers over their read pins in their own pin channel
                                 and tier (8 x 377 um2 of rows); bit group 0 of the crossbar,
                                 engine and egress storage in the west pin channels above the
                                 slots and the west tier gap, group 3 east (1,994 um2 each)
place-b   slots                  slot registers alone
place-c   slots slices32         slots, and 32 bits of the crossbar and engine above them in
                                 each pin channel (groups 0 and 3), 597 um2 of rows each
place-d   columns                each pin channel and the tier gap beside it hold slots c and
                                 c+4 and the whole of bit group c (1,750 um2 each)
place-e   slots hub              slots, and the FIFO, parser and control units in the west
                                 half of the central channel around the FIFO and tracker macros
place-f   slots                  as place-b, on RTL with an egress buffer of 8 beats
place-g   (none)                 release 2.0's placement flow on RTL with an egress buffer of 8
========  =====================  ===========================================================

The egress buffer of 8 beats (place-f, place-g) was a trial of the plan's second relief, made in a
copy: 8 beats keep one beat a cycle with the egress always ready, because a beat holds its place
for seven cycles from issue to acceptance, and take 1,476 flops and about 510 um2 out of the
synthesized netlist. Its bench, coverage, mutants and models passed on that copy, and its starting
utilization fell to 42.96%. It is not part of this release (below).

Results
-------

Placement-stage global route, after the stage's repair. Edges count the gcells over their
adjusted capacity in the router's report (20,000 is the report's cap); the die share is the
router's own figure for gcells asking more than detailed routing can fill, before and after the
stage's repair.

==========  =======  ==========  =============  ==============  =========  ==========
Run         Edges    Die over    WNS (ps)       M6 crossings    TNS (ps)   Cell area
==========  =======  ==========  =============  ==============  =========  ==========
cross-r20   2,227    25% / 27%   -229 / -327    1,912 / 2,085   -2,200     8,863
place-a     20,000   61% / 67%   -1,044 / -85   3,458 / 3,116   -546       9,803
place-b     4,648    28% / 34%   -278 / +43     2,236 / 1,991   0          8,926
place-c     6,777    30% / 37%   -580 / +10     2,203 / 2,167   0          9,002
place-d     20,000   59% / 68%   -1,145 / -16   2,941 / 2,683   -16        9,811
place-e     18,840   33% / 41%   -615 / -303    2,475 / 2,394   -2,798     8,964
place-f     2,971    28% / 34%   -997 / +35     2,224 / 1,963   0          8,253
place-g     6,980    22% / 24%   -344 / -4      1,916 / 1,873   -11        8,393
cross-r11   1,779    n/a         n/a / +33      1,836 / 1,825   0          8,881
==========  =======  ==========  =============  ==============  =========  ==========

WNS is before and after the stage's repair, the die share before and after, and the M6 crossings
are west / east. cross-r11 is release 1.1's placement at its own 800 MHz constraints, for comparison.

Slot homes (place-b) gave the best timing of all: the slot-to-crossbar paths, the release's worst,
went from -327 to +43 ps after repair, because each select now sits between its two macro halves.
But the central channel then filled with crossbar and engine cells (3,065 um2, against 1,927 in
release 2.0), and the placer pushed the control units, part of the FIFO and parser, and 1,057 um2
of the egress out west and into the far pin channels::

   unit        central   gap  pin0N  pin0S  pin1N  pin1S  pin2N  pin2S  pin3N  pin3S
   engine         1700   171      0      0      3     72     10    104     20     42
   crossbar       1365   209     22     34     26     93     19    109     36     95
   egress          836   239     16    141     87     52    214      1    183    124
   control          22   168    124     87     42      1     12      3      7      2

The router's congestion moved to the west pin channel and the macro beside the central channel's
west edge. Taken through the clock tree and both routes (run route-b, the release's tree and route
scripts), its detailed route did not converge: 16,357 violations after the first rounds and 10,760
after twelve, where the router gives up::

   [WARNING DRT-9910] 10760 violations are left after 12 rounds; this call does not close the route.

Homes outside the central channel for the crossbar and engine (place-a, place-c, place-d) cost far
more crossings than their bits save. A bit slice placed west should add only one crossing a bit
(its engine output to the egress), but the slice's broadcast signals (port selects, loads, the
lane group's table copy) and the cells that two homes claim cross as well, the slice spreads over
strips 8 um wide and the tier gap, and the far slots' bits cross both edges. place-d, with a
whole group in each pin channel, doubled the crossings. Keeping the hub side in the central
channel (place-e) pushed the egress and engine out instead.

The shorter egress buffer lowered the cell area at the placement-stage route by 470 to 670 um2, and place-g has
the fewest crossings (+332 / +289) and the smallest die share over capacity (24%), but its route
has a hot spot at the foot of column 2's pin channel (273% of capacity near (239.4, 3.4) um) and
6,980 edges over.

Outcome
-------

No candidate came near the target of at most 50 edges over capacity at the placement-stage global
route, and none beat release 2.0's 2,227 edges. The edge count follows where the spill lands more
than how much crosses: place-g crosses least and has three times release 2.0's edges. Release 1.1's
own placement has 1,779, so release 1.1 never met the target at this stage either.

Release 2.1 therefore keeps release 2.0's RTL and placement flow (``LAYOUT_HOMES`` empty; the
floorplan's DEF is byte-identical to release 2.0's), which is the only placement of the 900 MHz
netlist that has been seen to route clean, and closes the clock slew and the scan port on it. The
RTL change was not taken, since it did not improve the routability that it was meant for, and it
would have moved the starting utilization from 46.4% to 43.0%. The routability targets stay in
``signoff/pending`` with these figures.

Not run: the candidates were judged at one thread count and one placement each; only place-b was
taken through detailed routing. The egress buffer of 8 beats was not run through equivalence,
gate-level simulation or the table mutants.
