Spare cells routed with every other wire held
=============================================

The first spare edit (run spares-a, recorded in Spare cells in the base layout as spares-1 with
its trial routes spares-r1 and spares-r2) placed 86 groups with one tie cell each on free runs
and routed them with a plain incremental route. That route ended with 0 violations, but it
rewired 334 nets that were not on the list, so the base would no longer have been release 2.1's
wiring. This record follows the runs that made the spare stage route only its own nets, spares-b
to spares-f, all on release 2.1's routed block and at a reach of 15 um unless said.

The stage now runs in four steps. The ECO round (``flow/eco.tcl``) writes ``9_eco.def``,
``.odb`` and ``.v``, which are release 2.1's final layout byte for byte. A rerun of the ECO round
gave a ``9_eco.def`` identical to release 2.1's ``heulandite.def``. ``flow/spares.tcl`` places
the groups on filler sites with every existing cell locked and writes the list of nets to route.
``flow/held_route.tcl`` routes only those nets in a scratch session, where the wiring of every
other net is made fixed special wiring. ``scripts/splice_def.py`` takes the routed nets into the
edited DEF, and ``flow/held_finish.tcl`` checks the wiring and the routing rules, marks the
spares ``dont_touch`` and writes the DEF, database, netlist, SPEF and reports. The make rule
(``flow/route.mk``) bars the places of cells that the router refuses and places the spares
again, up to eight tries.

Attempts
--------

spares-b. The held route of the 169 listed nets (86 tie nets and 83 leaf nets) stopped with
DRT-0073 on 42 spare pins that had no access point. A filler site is free of cells, but existing
M2 wires ran over many of them and shut the spares' pins in.

spares-c. The placement then asked each tied pin for an M2 track over it, clear of other nets'
M2 by 32 nm along the track and 27 nm across. One pin was still without access. Adding other
nets' VIA12 and VIA23 enclosures to the check left one pin again, a ``TIELOx1`` output.

spares-d. With the retry that bars refused places, every pin had access, but the tie nets did
not route. A group's single tie net ran through up to five pieces, and the router ended its
rounds with 239 violations (177 M2 shorts, 34 end-of-line keep-outs and others) at about ten
spots. Placing whole groups again away from those spots did not clear them either, and that
variant ended at 158 violations.

spares-e. The plan's derived reach for a drive-2 driver is 12 um. At 12 um the 390 hub-side
registers (the ingress FIFO's ``hub_clk`` registers) found no group place that passed the access
checks, and the 12 um runs were stopped. The reach went back to 15 um, as in run spares-a.
A fix at that distance behind a drive-2 driver needs more than 20 ps of slack, so the ECO script
reads the slack before it takes a spare (ECO 2's spares lie 3.3 and 5.7 um from their gates).

spares-f, the final run. Each piece of a group takes its own tie cell at its end, and the piece
is given a free M2 run along its whole length, so the tie net never leaves its piece. The access
check is made pin by pin. The scan flop's own M2 (pins and obstructions) is kept 45 nm along and
18 nm across from routed M2, for the end-of-line rules. Pieces lie within 4 um of the group's
anchor, or 6 um where 4 um finds no room. At most a group is split into one cell a piece, 11
pieces with its flop. On the first try the router refused four cells for want of an access point::

    spare_g080_nor2_0
    spare_g080_tielo_4
    spare_g082_aoi21_0
    spare_g082_tielo_8

Their places were barred and the spares placed again. The second try routed all 739 nets (663
tie nets and 76 leaf nets), and the stage took about 8 minutes for both tries::

    held route: 739 nets to route on M2-M7
    held route: 64473 nets held as special wiring
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    splice: 739 routed nets taken from build/layout/10_spares_scratch.def

On the spliced layout the finishing step's wiring check found 0 faults and its rule check 0
violations (``reports/heulandite.drc.rpt`` is empty). The held route laid 702 um on M2, 461 um on M3, 204 um on M4, 33 um on M5 and 14 um on M6 for the
spares' nets. Every other wire is release 2.1's.

The spare check
---------------

``make check-spares`` on the final DEF::

    groups 89 (70 core_clk, 6 hub_clk, 13 without a flop)
    area_um2 155.32
    flops 11323, worst reach 14.77 um (u_egress.g_entry\[11\].g_group\[1\].data_q\[39\]$_DFF_P_), limit 15.0 um
    worst spare flop to its leaf's nearest sink 2.21 um (spare_g075_sdfh_0), limit 3.0 um
    worst tie load 25 pins (spare_g009_tielo_0), limit 25
    worst cell to group centre 7.94 um (spare_g030_tielo_7), limit 9.0 um
    SPARES PASS: 89 groups, 1629 cells, 155.3 um2, every flop within 14.77 um of a group

The cells are 89 of each gate (``INVx1``, ``INVx2``, ``NAND2x1``, ``NAND2x2``, ``NOR2x1``,
``NOR2x2``, ``XOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``), 76 ``SDFHx1`` and 663 ``TIELOx1``.
The check allows 9 um from a cell to its group's centre, since pieces spread to 6 um from their
anchor. With the groups near one west pin-channel register taken out, ``make
check-spares-fault`` fails as it must::

    SPARES FAIL: 184 flops beyond 15.0 um of a whole group, worst u_page_buffer.g_slot\[4\].g_group\[3\].data_q\[63\]$_DFF_P_ at inf um

Thirteen groups have no flop (g030, g032, g036, g040, g069, g080 and g083 to g089), because no
leaf of their domain has a sink within 3 um, or only one of the 16 leaves that capture a path
under 15 ps of hold slack. Those 13 groups, and 34 others, were placed one cell a piece. The
groups by region are in the plan (Release 2.2, Groups, regions and free sites).

Before and after
----------------

=============================== ============ ============ ============ ============
Figure                          spares-a     spares-b     spares-d     spares-f
=============================== ============ ============ ============ ============
Groups                          86           86           n/a          89
Tie cells                       86           86           one a group  663
Cells                           1,030        1,030        n/a          1,629
Nets routed                     169          169          n/a          739
Other nets rewired              334          held         held         0
Router's violations at the end  0            DRT-0073     239          0
Spare pins without access       n/a          42           0            0
=============================== ============ ============ ============ ============

The flow's own timing reading after the finishing step, at 900 MHz SS on the flow's extraction,
against the ECO round's output:

=============================== ============ ============
Figure                          9_eco        spares-f
=============================== ============ ============
``core_clk`` WNS (ps)           +30.3        +25.8
``hub_clk`` WNS (ps)            +221.9       +221.1
Worst hold (ps)                 +13.7        +13.7
Cell area (um2)                 9,244.1      9,370.5
Scan flops                      11,323       11,399
=============================== ============ ============

The worst ``core_clk`` path is the same in both, crossbar port 4's ``select_q[2]`` to
``data_q[0]``. Group g012's spare flop joined ``clknet_leaf_172_core_clk``, the leaf that launches
it, which went from 7 to 8 sinks (6.7 to 8.5 fF). Its slew rose from 25.1 to 30.8 ps, and the
leaf and the launching flop each got about 2 ps slower::

    <      7    6.7   25.1   30.9  434.4 ^ clkbuf_leaf_172_core_clk/Y (BUFx4f_ASAP7_75t_L)
    >      8    8.5   30.8   33.2  436.7 ^ clkbuf_leaf_172_core_clk/Y (BUFx4f_ASAP7_75t_L)

The stage keeps spare flops off the leaves that are tight for hold, but not off those that
launch or capture a tight setup path. The cell area is the flow's count, which leaves out the
tie cells.

Not run
-------

Sign-off has not run on the final base layout at either grade, neither whole nor in part, so its
setup, hold, clock slew, electrical, DRC, LVS, IR, power and record checks on the layout with
spares are open. The figures above are the flow's own. The scan shift, four-state reset and
floorplan checks that name the spare flops as outside the chains ran on the first spare edit
(84 spare flops), not on this layout with 76. The build keeps only the logs of the last try of
spares-f, so no log in it backs the figures of runs spares-b to spares-e. The first try's
refusals are kept in ``10_spares_refused.txt``.
