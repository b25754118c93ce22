Sign-off of release 2.4
=======================

Release 2.4 lays out release 2.3's RTL again with every input's buffer, and every scan output's,
fixed at its pin before the timing-driven placement. It has two layouts, as release 2.3 had: the
base, with spare cells on free sites of its routed block, and ECO 2 on it, made in metal only.

Cause
-----

Release 2.3's base met sign-off but missed two of release 2.2's own targets. The hand-off model
was off flat timing by up to 22.9 ps on 15 ``s_axis_tdata`` inputs, and 63 ingress FIFO flops had
no whole spare group within 15 um. Its placement-stage global route left 4,280 gcell edges over
capacity. Reading that placement:

* ``buffer_ports`` adds the input buffers after the first placement, and the timing-driven
  placement then moved them with the input register. 87 of the 256 ingress data buffers lay over
  20 um from their pins, up to 94.6 um, and 36 input register flops lay outside the central
  channel, in the pin channels on either side. The model does not price a wire between a pin and
  its first cell as flat timing does.
* The FIFO's 4.32 um pin channel, between the two columns of register files, held 233 hold cells
  (release 2.2's base: 72) and no free run for a spare. 436 hold cells sat on the FIFO's read
  paths into the skid register: at SS the macros' ``core_clk`` branch led the skid register's
  gated branch by 178 ps (147 ps in release 2.2), and the register file's typical-only view gives
  196 ps from clock to data at every corner, so global route read 6.6 ps of hold against its
  14 ps aim (``u_ingress_fifo.skid_data[60]``). The core tree above the skid gate was one level
  deeper than release 2.2's.

Fix
---

``flow/place.tcl`` now fixes the buffer of every input but the clocks, and of every scan output,
on the free site nearest its pin after ``buffer_ports`` and before the timing-driven placement,
with the site search that the ECO round used for the scan port buffers, now a proc in
``flow/setup.tcl``. The input register is then drawn up into the 8.1 um ingress band between the
buffers and the FIFO's write pins, and the rest of the channel is placed around it.

Two trial builds in folders of their own, from the same netlist:

==========  ============================================  ==================================
Run         Change                                        Result
==========  ============================================  ==================================
r24-a       input buffers at their pins                   placement-stage route 34 edges,
                                                          no overflow; spares PASS at
                                                          14.99 um; scan buffers FAIL, 3
                                                          beyond 5 um (up to 5.82 um), the
                                                          rows at their pins taken
r24-b       the same and the scan outputs' buffers;       61 edges, no overflow; spares PASS
            a buffer keeps its site in the ECO round      at 14.96 um; scan buffers within
                                                          2.93 um
==========  ============================================  ==================================

The first ECO round of r24-b stopped on ``ODB-0359`` (a fixed buffer moved without being freed)
and then on ``no free site within 6 um of scan_in[3]``, because the rows had closed around the
fixed buffer's growth room. The proc now frees a buffer before it moves it, and lets a buffer
keep its own site without that room.

The release run
---------------

``make signoff SIGNOFF_ARGS=--record`` ran on the working build of commit f64c09b (run
release-2.4). The layout was built again from the floorplan in the release build folder, and its
final DEF equals r24-b's byte for byte.

==================  ===============  ===============  ===============
Stage (flow's own   Placement        Global route     Detailed route
reading, 900 MHz)                    after repair
==================  ===============  ===============  ===============
WNS core / hub      +119.8 / +242.0  -20.4 / +197.0   +46.9 / +196.5
Worst hold          +15.4            +14.0            +13.1
Hold cells          0                406              406
Cells               57,253           59,010           59,010
==================  ===============  ===============  ===============

The detailed route ended with 0 violations. The spare stage placed 93 groups on its third try,
after the router refused cells of groups g006, g086 and g089.

Lines from the reports::

    base 900 MHz  SIGNOFF PASS heulandite_f900: 29 passed
    base 900 MHz  setup/func/SS 0.053514 ns, m_axis_tready to u_egress.stored_q[3]$_DFF_P_/D
    base 900 MHz  hold/func/FF 0.013246 ns, u_parser.hold_data[158]$_DFF_P_/QN to u_parser.hold_data[150]$_DFF_P_/SI
    base 900 MHz  setup/shift/SS 0.36957 ns
    base 900 MHz  slew/func/TT 24.021 ps (at most 60); 0 of 11403 pins over
    base 900 MHz  port_skew/func/SS/core_clk 0.020399 ns; hub_clk 0.0050887 ns
    base 900 MHz  drop/VDD 1.2009 % (8.41 mV), drop/VSS 1.4913 % (10.4 mV)
    base 900 MHz  total 283.8 mW on the run test=workload, corner TT
    base 800 MHz  SIGNOFF PASS heulandite: 29 passed; setup/func/SS 0.18841 ns; 253.9 mW
    both          lines 616 of 616, branches 221 of 221; mutants 28 of 30, control 20 of 20
    eco  both     SIGNOFF PASS heulandite_eco2 and heulandite_f900_eco2: 29 passed
    eco  both     cells_added, removed, resized, moved 0 (at most 0); nets_rerouted 4 (at most 4)
    eco  both     base_layers, layer/M5, M6, M7, V4, V5, V6: 0 changes

Against the earlier bases:

=====================================  ============  ============  ============
Figure                                 Release 2.2   Release 2.3   Release 2.4
=====================================  ============  ============  ============
Setup at SS, 900 / 800 MHz (ps)        +38.6/+173.5  +56.4/+170.5  +53.5/+188.4
Hold at FF (ps)                        +10.38        +13.32        +13.25
Cell area (um2, sign-off)              9,412         9,352         9,262
Input buffers of the ingress data      31.3 um       94.6 um       3.7 um
from their pins, farthest
Hold census (cells)                    924           1,424         665
Spare reach, farthest flop             14.77 um      18.06 um      14.96 um
Model against flat timing, SS          1.2 ps        22.9 ps       1.2 ps
Placement-stage global route (edges)   2,227         4,280         61
Global routes after the tree (edges)   2,261/4,128   679/619       57/53
M6 south read band (west/east)         460/468       473/453       454/433
M6 north control band (west/east)      up to 99      100/98        98/91
M6 tier gap (west/east)                80            72            65/63
Edge-fed drop VDD / VSS (mV)           58.8/63.9     58.7/62.0     59.9/61.5
Feed rows at 58 and 116 um (mV)        n/a           16.8/18.1     15.5/18.0
=====================================  ============  ============  ============

``make signoff`` ended failing on the four listed items alone: ``check-ir-edge``,
``check-groute-place`` (61 edges against 50), ``check-m6-budget`` (south read band 454 against
443, north control band 98 against 92) and ``check-groute-route`` (57 and 53 against 50). The
spare check (93 groups, 1,563 cells, 155.8 um2, every flop within 14.96 um), the hand-off model
(within 1.2 ps at SS, 0.9 ps at TT, 0.8 ps at FF, base and ECO), the SDC views (within 0.1 ps),
the scan port buffers (within 2.93 um), the pins and LEF abstract against release 1.2's, the
abstract in a top-level session, the grid tracks (14.4% of M6, 22.0% of M7), the GDS layers
(1,034,412 shapes, none above M7), the scan shift (8 chains, 78 spare flops outside them), the
SLVT share (1.2%), ECO 2's equivalence, points and masks (M2, V1, V2, M3, V3, M4) and every bad
input passed as they must. The edge-fed drop on ``VDD`` is 1.1 mV worse than release 2.2's.

Not run for this release: ``signoff run ... --release`` on the four configurations, the Murphi
models, ``make eco2-mutants``, a second detailed route at another thread count, and ``make
signoff`` on a clean clone. The CI run (``.ci/run``) passed in 18 minutes on a clean clone of
commit 04df9aa with an empty home folder. The integration notes' clock arrival table and
the reset bound's margins were not read again on this layout.
