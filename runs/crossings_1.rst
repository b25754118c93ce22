M6 crossings of the central channel by unit
===========================================

Every wire that joins a unit in the central channel to a pin channel or a macro column runs on
M6 over the macros beside the channel, so the M6 tracks at the channel's two edges
(x = 151.252 and 197.156 um) bound what the placement may send across. The data flow needs
1,584 wires at each edge: 1,024 read bits, 256 write bits in each tier's write band and about
48 control wires. This record counts what the placement-stage global route actually sends
across, per pin band and by the units at each end of every crossing net, on the placements of
release 2.0 and release 1.1, and draws the congestion of both.

Run cross-r20 is release 2.0's ``5_place.def`` (900 MHz constraints) and run cross-r11 is
release 1.1's (800 MHz constraints of that release), each taken through the current
``flow/groute.tcl`` once, at three threads, in a build folder of its own. The counts are taken
on the guides of the second global route, after repair. cross-r20 gives the same edge count,
slack and cell area as run grid-g1 (2,227 edges, -326.7 ps, 8,863.3 um2), and a second run of
it wrote byte-identical guides. The stage took 81 s (cross-r20) and 61 s (cross-r11) on three
cores, the count about 6 s and the maps about 10 s.

How it is counted
-----------------

``flow/bands.tcl`` lists every M6 guide that crosses either edge, once per net, edge and gcell
row, with the pin band that holds it, in ``reports/6_groute.m6_crossings.tsv``. It stops on a
missing or empty guide file, on a guide line it cannot read and on a band without a free
track. ``scripts/crossing_units.py`` then traces each crossing net through the placed netlist.
The driver side is named by the registers, macros and ports in the net's fan-in cone, the load
side by those in its fan-out cone, up to eight logic levels deep (buffers and inverters do not
count as levels), and each side takes the unit with the most registers. A net whose loads are
only scan pins or scan ports is scan, and a clock net or the output of a clock gate is clock.
A crossing that cannot be traced is counted as unattributed and fails the count. The units
follow the instance names:

=====================  =========================================================================
Unit                   Registers and macros
=====================  =========================================================================
slot                   ``u_page_buffer.g_slot[s]`` registers and clock gates (select and read)
page macro             the sixteen page-buffer macros
write data             ``u_page_buffer.g_tier[t]``
crossbar               ``u_crossbar``
engine                 ``u_comp_engine``
egress                 ``u_egress``
fifo/parser            ``u_ingress_fifo``, ``u_parser``
control                ``u_scoreboard``, ``u_tracker``, ``u_credit_link``, ``u_reset_ctrl``,
                       other ``u_page_buffer`` registers
=====================  =========================================================================

A read bit crosses before its slot register when that register sits beyond the edge, and after
it otherwise, so the pairs page macro to slot and slot to crossbar share the read need.
Control, clock, scan and tie crossings share the need of 48.

.. code-block:: text

   make crossings LAYOUT_DIR=<folder>           # bands again, then the count by unit
   make congestion-map LAYOUT_DIR=<folder>      # congestion_all.png, congestion_m6.png
   make crossings-fault LAYOUT_DIR=<folder>     # must fail three bad inputs

Results
-------

=============================================  ==================  ==================
Figure                                         cross-r11           cross-r20
=============================================  ==================  ==================
Gcell edges over adjusted capacity             1,779               2,227
of which horizontal                            1,053               1,954
Setup WNS core / hub, after repair             +33.3 / +199.7 ps   -326.7 / +240.6 ps
TNS                                            0                   -2,199.9 ps
Cell area                                      8,881.4 um2         8,863.3 um2
M6 crossings west / east                       1,836 / 1,825       1,912 / 2,085
Over the need of 1,584, west / east            +252 / +241         +328 / +501
=============================================  ==================  ==================

Release 1.1's placement-stage global route, measured here once, ends with 1,779 gcell
edges over their adjusted capacity, against 2,227 for release 2.0. Both pass only because the
stage lets congestion through.

Crossings per band at each edge, against release 2.0's free M6 tracks (``outside`` is the gcell
rows above and below the macros):

=============  =====  =================  ===================  ===================
Band           Free   cross-r11 W / E    cross-r20 W / E      cross-r20 worst
=============  =====  =================  ===================  ===================
South read     493    462 / 475          460 / 468            95%
South write    534    473 / 454          478 / 468            90%
South control  103    89 / 88            93 / 92              90%
Tier gap       78     68 / 61            80 / 70              103%
North read     477    322 / 289          381 / 436            91%
North write    536    316 / 353          313 / 443            83%
North control  103    97 / 96            97 / 99              96%
Outside        n/a    9 / 9              10 / 9               n/a
=============  =====  =================  ===================  ===================

Release 1.1's grid leaves 491 free tracks in the north read band, 14 more than release 2.0's.

Read and write bits by band on cross-r20. The south read band carries 449 and 438 read bits and
is at 95% of its free tracks. Another 212 and 182 read bits cross in the south write band, where
other wires take 78 and 129 tracks beside the write data:

==============  =============  =============  =============
Band            Read W / E     Write W / E    Other W / E
==============  =============  =============  =============
South read      449 / 438      1 / 2          10 / 28
South write     212 / 182      188 / 157      78 / 129
South control   37 / 47        25 / 31        31 / 14
Tier gap        49 / 31        9 / 10         22 / 29
North read      250 / 300      32 / 47        99 / 89
North write     9 / 57         246 / 256      58 / 130
North control   3 / 2          22 / 14        72 / 83
Outside         10 / 8         0 / 0          0 / 1
==============  =============  =============  =============

By unit pair, against the need (pairs outside the groups have no need, so all of them is
excess):

==================================  ===============  ===============  ======
Pair, driver > load                 cross-r11 W / E  cross-r20 W / E  Need
==================================  ===============  ===============  ======
Read: page macro > slot             68 / 111         178 / 366
Read: slot > crossbar               970 / 900        841 / 699
Read, both                          1,038 / 1,011    1,019 / 1,065    1,024
Write: write data > page macro      513 / 513        523 / 517        512
Control, clock, scan, tie           99 / 158         193 / 111        48
Egress > egress                     82 / 76          70 / 143         0
Engine > engine                     35 / 24          57 / 127         0
Crossbar > crossbar                 1 / 5            5 / 76           0
Engine > egress                     14 / 0           0 / 31           0
FIFO/parser > FIFO/parser           22 / 7           34 / 0           0
Egress > crossbar                   17 / 12          10 / 0           0
FIFO/parser > engine                13 / 16          0 / 0            0
Crossbar > engine                   0 / 1            0 / 13           0
Egress > engine                     1 / 2            1 / 2            0
==================================  ===============  ===============  ======

The read and write data cross about as often as the data flow needs, in both releases. The
excess is the wide units' own wires (egress, engine and crossbar nets whose two ends are both
in the unit) and, at release 2.0's west edge, FIFO and parser wires into the control units
(48). Release 2.0's increase is almost all at the east edge (+260): the engine's own nets
(+103), the crossbar's (+71), the egress's (+67), engine to egress (+31) and read bits (+54).
In release 2.0, 544 read bits cross before their slot register, against 179.

Lines from the report of cross-r20::

    congested gcells (violations in the congestion report): 2227
    crossings west / east: 1912 / 2085, need 1584 per edge
    unattributed crossings west / east: 0 / 0 (cones traced through 8 logic levels, repeaters free)
    read (page macro > slot, slot > crossbar)    1019   1065   1024      -5     +41
    write (write data > page macro)               523    517    512     +11      +5
    control, clock, scan, tie                     193    111     48    +145     +63
    total                                        1912   2085   1584    +328    +501

Why release 2.0 crosses more
----------------------------

The crossbar is the same logic in both releases. Its RTL did not change, and in the two
synthesized netlists the fan-in cones of its 1,536 port data registers hold 6,456 and 6,464
cells (AO/OA 4,611 and 4,658, AND/OR 1,771 and 1,726, inverters 74 and 73, buffers 0 and 7),
six to seven levels deep, fed by the same 72 select registers. What changed between the
releases is the engine, which gained two table banks (128 registers, 662 registers in all
against 532), and the period of 1.111 ns that synthesis and the timing-driven placement work
to.

What differs is where the placement puts things. Both placements fill the central channel to
the same cell area (4,300 and 4,298 um2), but release 2.0 gives more of it to slot, select and
table registers and pushes wide data out to the east. Its worst path at global route runs from
slot 4's register to the crossbar's port registers (-326.7 ps).

================================================  ============  ============
Placement                                         cross-r11     cross-r20
================================================  ============  ============
Slot registers inside the channel                 145           517
Crossbar select registers inside                  57%           82%
Engine table and bank registers inside            79%           98%
Egress entry data registers east of the channel   768           1,124
Crossbar port data registers east of it           384           435
Crossbar port data registers, x at 5% / 95%       34.6 / 312.3  36.3 / 312.6
Crossbar cone cells inside the channel            39.9%         39.8%
================================================  ============  ============

So the select lines, the engine's table lines and the egress data now leave the channel
eastward to the registers they feed, which matches the excess at the east edge, and read bits
reach slot registers that sit in the channel instead of in their pin channel. The crossbar
port registers spread over nearly the whole die in both releases. We did not separate the
engine's new registers from the shorter period by a run of its own.

Summed half-perimeter of the crossbar's nets on the two placements: the mux tree and its
buffers fell from 310,781 to 281,415 um (-9%), the slot register outputs into it rose from
37,474 to 40,404 um (+8%) and the port register outputs from 20,324 to 26,192 um (+29%),
349,529 um in all against 369,782 (-5%). The +19% for the crossbar between runs exp11 and
f900-a summed every net by the module of its register, on both netlists placed by the same
scripts. The grouping and the placements differ from these, so the two figures do not compare.

Congestion maps
---------------

``scripts/congestion_map.py`` reads the global route's DEF, guides and congestion report and
writes two PNGs in about 10 s. A net uses a gcell edge where one of its guides on a layer spans
both gcells, and each net counts once per edge. Capacity is the layer's tracks in the gcell
less those that an M5, M6 or M7 strap takes, less the router's adjustment from
``flow/route_settings.tcl``, rounded down, with M2 to M4 closed over the macros. The colour is
use over capacity: dark blue near zero, green 0.8, yellow 0.95, orange at capacity, red above
it and pink at 1.5, with ticks at 0.5, 1.0 and 1.5 on the strip below the map. The all-layer
map takes the worse of the horizontal and vertical layers in each gcell and marks the router's
congested gcells in cyan (horizontal) and black (vertical). Macro outlines are white. The
all-layer capacity knows the pins and cells on M2 to M4 only through the router's adjustment,
so the map may read lower than the router there. It counts 2,941 gcells over on cross-r20 and
2,423 on cross-r11, against the router's 2,227 and 1,779.

The pictures below were drawn by ``make congestion-map`` in each run's folder and copied here.

.. image:: crossings_r20_all.png

.. image:: crossings_r20_m6.png

.. image:: crossings_r11_all.png

.. image:: crossings_r11_m6.png

On release 2.0, M6 is at capacity over the column 2 west macro from top to bottom and above it
over that macro's south tier, where the router's horizontal congestion sits. Over the column 1
east macro it is at capacity in the south tier and the lower third of the north tier. On
release 1.1 both macros are at capacity in the south tier only, with room above them in most of
the north tier, and the router's congestion lies at the south ends of the two macros and at the
foot of the pin channels of columns 1 and 2. The map counts 1,678 M6 gcell edges over their
adjusted capacity on release 2.0 and 921 on release 1.1.

What was not run or checked
---------------------------

Neither placement was routed at another thread count or from another placer draw, so the
spread between draws is not known here. The attribution names a side by the unit with the most
registers in its cone, so a net that feeds two units is charged to one. The need groups hold
clock, scan and tie crossings within the 48 control wires, which the data flow does not
itemize. The plan's figure of about
2,180 crossings per edge for run grid-g1 is not reproduced: this count and the flow's own band
report give 1,912 and 2,085 on a global route with grid-g1's figures. The maps were not
compared with the Routing heat map, which did not finish.
