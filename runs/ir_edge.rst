Edge-fed IR drop
================

The block's supply enters on its M7 straps, 109 straps of 0.544 um every 3.2 um that run from the
north to the south edge and are the block's supply pins. Sign-off feeds those pins along their
whole length and passes (run signoff-2: 2.67% on VDD, 2.14% on VSS). The chip's grid also ends at
M7, so it can join the straps only where they meet the north and south edges. Our own check,
``make check-ir-edge``, feeds them there and fails.

Every figure here comes from the final DEF of run signoff-2, the whole run on a clean checkout of
2be0940, at TT, with the macros at the specification's 10, 3 and 1 mW (174 mW in all) and the cells
at the timer's default activity. The limit is 3% of 0.70 V, 21 mV per rail. The analyses are run
ir-edge-1 in the table of runs.

The check's cell power
----------------------

The check extracted the routed wires but never read them back, so its power report priced the
cells without their wire load, 27.1 mW in place of 38.9 mW. It now writes the extraction to a SPEF
and reads it in. That raises the final DEF's drop by about 3 mV. The figures of the earlier
records (48.2 mV with this grid, 88.7 mV with the first one) were made without the wire load.

===================================  =============  =============
Final DEF of signoff-2               VDD            VSS
===================================  =============  =============
Without wire load (as recorded)      48.2 mV        49.3 mV
With extracted wires                 51.1 mV, 7.3%  52.4 mV, 7.5%
Fed along the straps (own check)     9.6 mV         7.9 mV
===================================  =============  =============

Lines from the report::

    cells      38.9 mW at TT, activity the timer's default, no workload dump, wires extracted
    VDD   M7 ends at north and south        51.1    7.29  u_ingress_fifo.g_bank\[2\].u_regfile.u_macro (155.9200, 122.8320)
    VDD   M7 along its length                9.6    1.37  u_ingress_fifo.g_bank\[2\].u_regfile.u_macro (155.9200, 122.8320)
    VSS   M7 ends at north and south        52.4    7.49  u_ingress_fifo.g_bank\[2\].u_regfile.u_macro (155.9200, 122.8320)
    VSS   M7 along its length                7.9    1.12  u_ingress_fifo.g_bank\[0\].u_regfile.u_macro (155.9200, 151.9680)

The worst pin on both rails is the FIFO's register file at (155.9, 122.8) um, in the central
channel, 51 um from the north edge.

Feed spacing for the top level
------------------------------

``make ir-feed-pitch`` feeds every M7 strap of both nets at its two ends and at points every P um
along it, for P from 1 um up to the strap length in steps of 1 um. Each P is solved twice, with
the points counted from the south end and from the north end, and the worse is kept, since the
points then fall differently on the load. The figure is the largest P for which that P and every
smaller one stay within 21 mV.

==========  ============  ============
P (um)      VDD (mV)      VSS (mV)
==========  ============  ============
40          15.3          15.2
50          18.2          17.8
55          19.3          19.7
58          20.1          20.4
59          20.2          20.9
60          20.2          21.3
61          20.7          21.5
62          21.2          21.6
70          23.4          23.8
87 (half)   28.1          29.3
174.4       51.1          52.4
==========  ============  ============

The block stays within 3% when every M7 strap of VDD is fed at points at most 61 um apart and every
strap of VSS at most 59 um apart, the two ends included. For both rails that means two rows of feed
points between the edges, for example at about 58 and 116 um from the south edge (P = 58 um gives
20.1 mV and 20.4 mV). A single row at mid height leaves 28.1 mV and 29.3 mV.

Lines from the report::

    FEED-PITCH VDD: within 21.0 mV for every P up to 61.0 um
    FEED-PITCH VSS: within 21.0 mV for every P up to 59.0 um

The chip's M6 straps could also join the block's M6 straps at the east and west edges, where the
block already has M6 supply pins at both ends of every strap. Fed there as well as at the M7 ends,
the drop falls only to 50.2 mV on VDD and 51.6 mV on VSS, because the worst pin lies 156 um from the
west edge and 192 um from the east edge along straps of 0.288 um.

Not checked
-----------

The cell activity is the timer's default and not the workload's, which sign-off uses. Current
density was not judged. The sign-off command was not run with its feed points at the strap ends.
