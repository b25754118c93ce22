Stack reduction
===============

The product's stack ends at M7. ``flow/reduce_stack.tcl`` builds the reduced technology at make
time from the kit's own files into ``platform/`` of the layout folder, and ``flow/check_stack.tcl``
then refuses the LEF if any routing or cut layer lies above M7. Every layout stage, the GDS stream
and the sign-off configuration read the reduced files, so no tool in the flow can see M8 or M9.

The figures here are from run signoff-2, the whole run on a clean checkout of 2be0940. We compared
the kit's files with that run's ``build/layout/platform`` and ran the layer check on its
``build/layout/heulandite.gds``. A later whole run writes a new GDS, and its layer table then comes
from ``make check-gds-layers`` on that run.

What the script removes
-----------------------

The script drops whole definitions and the lines that name a removed layer. It never edits a line
that it keeps.

===============================  =======================================================  ===========
File                             Removed                                                  Lines
===============================  =======================================================  ===========
Technology LEF                   Layers V7, M8, V8, M9, V9 and Pad; vias VIA78, VIA89     861 to 738
(``asap7_tech_1x_201209.lef``)   and VIA9Pad; via rules M8_M7, M9_M8 and Pad_M9
KLayout technology               9 of 45 layer map entries (M8 and M9 with their label    135 to 127
(``asap7.lyt``)                  and pin datatypes, V7, V8, V9); the connections
                                 M7-V7-M8, M8-V8-M9 and M9-V9-Pad; the symbols of V7,
                                 M8, V8, M9 and V9
Layer properties                 19 of 108 entries, every datatype of GDS layers 75, 80,  3,060 to
(``asap7.lyp``)                  85, 90 and 95                                            2,737
RC settings (``setRC.tcl``)      The resistance of vias V7 and V8 (the kit gives no       20 to 18
                                 layer figures for M8 or M9)
Routing tracks                   The track lines of Pad, M9 and M8                        18 to 15
(``make_tracks.tcl``)
===============================  =======================================================  ===========

The build log of the run shows the same list::

    asap7_tech_1x_201209.lef: dropped LAYER V7, LAYER M8, LAYER V8, LAYER M9, LAYER V9, LAYER Pad,
      VIA VIA9Pad, VIA VIA89, VIA VIA78, VIARULE Pad_M9, VIARULE M9_M8, VIARULE M8_M7
    asap7.lyt: dropped GDS layers 75, 80, 85, 90, 95
    asap7.lyp: dropped 19 layer entries
    setRC.tcl: dropped 2 lines
    make_tracks.tcl: dropped 3 lines

What stays unchanged
--------------------

Everything else is the kit's, byte for byte. Taking the twelve definitions above out of the kit's
LEF gives the reduced LEF exactly, with its 24 layers (wells, implants, Gate, Active, V0 to V6 and
M1 to M7), six vias (VIA12 to VIA67) and eight via rules, including every width table, spacing
table, density rule and M7's own definition. A diff of the other four files shows only the removed
lines, with one exception: the ``.lyt`` names the reduced LEF by its absolute path in place of the
kit's relative one, because KLayout would otherwise look for the kit's LEF beside the DEF that it
streams.

We ran the script again from the kit into a folder of our own. The LEF, ``.lyp``, RC and track
files came out identical to the run's, and the ``.lyt`` differed only in that path. The stack check
passes the reduced LEF and fails the kit's::

    PASS: asap7_tech_1x_201209.lef ends at M7 (24 layers)

    FAIL: CUT layer V7 above M7
    FAIL: ROUTING layer M8 above M7
    FAIL: CUT layer V8 above M7
    FAIL: ROUTING layer M9 above M7
    FAIL: CUT layer V9 above M7
    FAIL: ROUTING layer Pad above M7

Layers of the final GDS
-----------------------

``scripts/gds_layers.py`` reads every layer of the GDS, names it from the reduced ``.lyp`` and layer
map, and fails on any shape on a layer that the reduction removed or that the reduced stack does
not map. It now also prints the cells and a second count, in which each shape counts once for every
placement of the cell that holds it. On the GDS of run signoff-2 it passes::

    heulandite.gds: 191 cells, top heulandite
       layer  name                        shapes      placed
       1/0    well drawing                   162      211730
       1/251  well pin                       161      204657
       2/0    fin drawing                   1620     2117300
       3/251  P_SUB pin                      161      204657
       7/0    Gate drawing                  1680      928449
      10/0    GCut drawing                   672      721453
      11/0    Active drawing                 431      244030
      12/0    Nselect drawing                162      211730
      13/0    Pselect drawing                162      211730
      16/0    LIG drawing                   1144      842111
      17/0    LISD drawing                  2578      959707
      18/0    V0 drawing                    5496     2416896
      19/0    M1 drawing                    4809     1230838
      19/2    M1 label                         2           2
      19/251  M1 pin                        1041      673701
      20/0    M2 drawing                  319518      958503
      20/2    M2 label                         2           2
      20/251  M2 pin                          57       31263
      21/0    V1 drawing                   22083     1803708
      25/0    V2 drawing                      31      374385
      30/0    M3 drawing                  274407      737331
      35/0    V3 drawing                      22      190721
      40/0    M4 drawing                  138138      416141
      45/0    V4 drawing                      34      778472
      50/0    M5 drawing                  151792      356687
      50/2    M5 label                       577         577
      50/251  M5 pin                         577         577
      55/0    V5 drawing                      20      154886
      60/0    M6 drawing                   84082      249090
      60/2    M6 label                         2           2
      60/251  M6 pin                         108         108
      65/0    V6 drawing                       7      101747
      70/0    M7 drawing                   43690      130720
      70/2    M7 label                         2           2
      70/251  M7 pin                         109         109
      88/0    SDT drawing                   2648     1016254
      97/0    SLVT drawing                    33        1324
      98/0    LVT drawing                     48       22728
     100/0    BOUNDARY drawing               162      211730
     235/0    DIEAREA                          1           1
    GDS-LAYERS PASS: 1058431 shapes (18716059 placed) on 40 layers, none above the top metal

The highest metal is M7 (70), and nothing lies on V7, M8, V8, M9 or V9 (75 to 95). The layers above
them in number (SDT, the Vt layers, BOUNDARY and DIEAREA) are mapped marker layers of the cells and
the outline. The vias are stored once per via cell, so the first count of V2 to V6 is small and the
second gives the real number of cuts.

Not covered
-----------

The kit ships no GDS for the three memories, so the 22 macro instances are empty cells in this
GDS, and the check sees none of their contents. Their LEFs draw on M1 to M4 only. The top level
merges the memories' own layout, and a check of the merged GDS is left to it.

Release layout
--------------

The GDS of run release-1, the whole run of release 1.0 on a clean checkout of 21fd390, passes the
same check. Its metal and via layers, with the shapes also counted once per placement::

    build/layout/heulandite.gds: 191 cells, top heulandite
       layer  name                        shapes      placed
      19/0    M1 drawing                    4809     1235090
      19/2    M1 label                         2           2
      19/251  M1 pin                        1041      668673
      20/0    M2 drawing                  327426      980101
      20/2    M2 label                         2           2
      20/251  M2 pin                          57       31263
      21/0    V1 drawing                   22083     1809886
      25/0    V2 drawing                      31      381897
      30/0    M3 drawing                  279762      753302
      35/0    V3 drawing                      22      193825
      40/0    M4 drawing                  140408      422997
      45/0    V4 drawing                      34      779954
      50/0    M5 drawing                  154837      362768
      50/2    M5 label                       577         577
      50/251  M5 pin                         577         577
      55/0    V5 drawing                      20      156440
      60/0    M6 drawing                   86583      256243
      60/2    M6 label                         2           2
      60/251  M6 pin                         108         108
      65/0    V6 drawing                       7      104845
      70/0    M7 drawing                   45300      135428
      70/2    M7 label                         2           2
      70/251  M7 pin                         109         109
    GDS-LAYERS PASS: 1081120 shapes (18795604 placed) on 40 layers, none above the top metal

No layer above M7 (70) holds a shape, and the reduced layer map names every layer present.
