M6 and M7 per gcell row at global route
=======================================

The routed block is most crowded in the tier gap between the two macro tiers and along the
central channel's edges, where the slot reads leave the pin channels and turn toward the
engine. This record measures M6 and M7 there, gcell row by gcell row, on the global route of
signoff-2 (``7_groute.def`` and ``7_groute.guide`` of the clean build of commit 2be0940, with
the widened grid), and asks whether the fix of R13 in Heulandite-PCR design review, slot
registers spread over the channel height, is worth a second try.

How it is counted
-----------------

``scripts/gcell_use.py`` reads the DEF and the guides. A net uses an M6 gcell edge where one
of its M6 guides spans both gcells, and an M7 edge likewise in y. Each net counts once per
edge. Capacity is the number of tracks in the gcell (0.57 um, about nine M6 or M7 tracks) that
no grid strap takes, less the router's 10% adjustment on M6 and M7, rounded down. At each edge
of the central channel (x = 151.25 and 197.16 um) the script counts M6 wires crossing the
edge, and M7 wires crossing each row boundary within four gcells (2.3 um) of the edge, where
the reads turn.

.. code-block:: text

   python3 scripts/gcell_use.py --def build/layout/7_groute.def --guide build/layout/7_groute.guide \
       --rows build/layout/reports/7_groute.gcell_rows.txt

Channel edges by pin band
-------------------------

Use is the sum over the band's gcell rows at the busier edge, as a share of the adjusted
capacity. A row is over when its crossing count exceeds its adjusted capacity. The router
reported 84 such gcell edges over the die, every one with a free track.

============== ===== ======== ======== ======= ======= ======= ========= ==========
Band           Rows  M6 free  M6 cap.  M6 west M6 east M6 use  M6 rows   M7 worst
                                                               over      row
============== ===== ======== ======== ======= ======= ======= ========= ==========
South read     65    495      430      438     431     102%    9         93%
South write    69    531      462      460     456     100%    0         71%
South control  13    101      88       85      85      97%     0         64%
Tier gap       10    75       65       61      59      94%     0         77%
North read     64    486      422      349     317     83%     0         76%
North write    70    540      470      310     353     75%     0         44%
North control  13    101      88       82      82      93%     0         31%
============== ===== ======== ======== ======= ======= ======= ========= ==========

In the south tier every gcell row of the read band is at its adjusted capacity at both edges,
and every row of the write band at one edge or both. The read band is over it by one track in
nine rows. The north tier has room:
117 tracks in its write band at the east edge and 73 in its read band at the west edge. M7 at
the turns peaks at 93% of capacity in the south read band and is over in no row.

Tier gap
--------

The gap (84.29 to 90.14 um) has ten gcell rows. M6 runs along it at its adjusted capacity
somewhere in every row (six to eight tracks, two or three in the rows that the two straps
cross) and at 65 to 79% of capacity on average along the whole width. M7 crosses each row
boundary at 48 to 69% of capacity on average, with 24 to 164 of the 612 gcell columns at
capacity, the pin channel of slots 0 and 4 among them. No gcell edge in the gap is over.

======= ======== ======== ======== ========= ======
y (um)  M6 free  M6 cap.  M6 max   M6 mean   M7 max
======= ======== ======== ======== ========= ======
84.64   7        6        6        4.4       8
85.22   4        3        3        2.0       8
85.78   9        8        8        6.1       8
86.36   9        8        8        6.2       8
86.92   9        8        8        6.3       8
87.50   9        8        8        6.3       8
88.06   3        2        2        1.3       8
88.64   8        7        7        5.4       8
89.20   9        8        8        6.0       8
89.78   8        7        7        5.2       8
======= ======== ======== ======== ========= ======

R13 with the widened grid
-------------------------

The R13 remedy spreads each slot register over its own channel height, so that read bits leave
the pin channel in the write and control bands as well as the read band. That only helps where
those bands have M6 to spare. In the south tier, where the read band overflows, the write band
is at 100% and the control band at 97% of capacity. At the busier edge the read band is eight
tracks over, and the write band, control band and tier gap together have nine to spare. The
south reads therefore have no band of their own tier to move into, and spreading them would
push read bits onto tracks that the write bus and control already fill. The north tier has
spare write-band tracks, but its read band is at 83% and needs no remedy.

The grid is also wider than when R13 was tried. The M6 straps now take 13.9% of the tracks,
against 9.9% then, so the bands have fewer free tracks than in the run where the remedy
overflowed the north write band (96%) and the tier gap (115%) and cost about 90 ps of placed
slack. With less room and the same demand, a second try would do no better.

We therefore do not try R13 again. The south read band stays the tightest resource, and
detailed routing closed it with no violation in route-1, signoff-2 and hold-1. A remedy that
moved south reads up to the north tier's spare tracks would need vertical runs of more than
50 um through the pin channels and across the tier gap. That is a different floorplan change,
and it is not tried here.

Not checked
-----------

The counts come from the guides, which mark the gcells a net may use and not its detailed
wires, so they say nothing about track assignment inside a gcell. Global route was not run
again on the placed design, and no placement with spread slot registers was made for this
record. The same count on the global route of hold-1, which added 1,513 hold buffers there,
differs from the table above by at most three tracks per band.
