ECO 2 in metal only on the spare base
=====================================

ECO 2 makes a one-beat kind-3 packet a no-op (the plan's section "Release 2.2: spare cells, and
ECO 2 made in metal only"). Run eco2-a made it on the base's final layout, release 2.1 with its
spares as run spares-f left it, using two spare cells and no other change to any cell.

The gate change
---------------

``make eco2-diff`` compared the base's final netlist, spares included, with the patched
synthesized netlist, the registers paired one to one, over every compare point and not only the
error flags, in 5.6 s::

    verdict NOT-EQUIVALENT, 28372 compare points compared
    differs: u_parser.irq_error[0]$_DFF_P_:data
    differs: u_parser.irq_error[2]$_DFF_P_:data
    ECO-POINTS PASS: only u_parser.irq_error[0]$_DFF_P_:data, u_parser.irq_error[2]$_DFF_P_:data differ

Only the length flag (``irq_error[0]``) and the rule flag (``irq_error[2]``) differ, so no page
check, slot request, tracker write or credit changed. Both pins that change sit on kind bit 1
of the header (``u_ingress_fifo.fifo_data[1]``), one inverted and one true. In the length flag, OA211 ``_049488_`` takes
``A1 | A2`` from the kind registers' inverted outputs, which is kind != 3, and its B and C
inputs carry accept, not last and kind != 0. Taking A1 to 1 leaves a configuration kind of 1, 2
or 3. In the rule flag, the B term of AO332 ``_049665_`` is accept and kind[0] and kind[1], the
reserved-kind decode. Taking B2 to 0 removes it. ``flow/eco2_edit.tcl`` checks that each pin is
on the signal that the change assumes, reads the base's slack at 900 MHz SS on the base's own
extraction, and takes the nearest free spare whose tied inputs give the constant
(``reports/10_eco2_edit.txt``):

============ ==== ============ ===== ========== ===================== ======== ==================
Gate         Pin  Old net      Value Slack (ps) Spare                 Distance New net
                                                                      (um)
============ ==== ============ ===== ========== ===================== ======== ==================
``_049488_`` A1   ``_000006_`` 1     468.6      ``spare_g027_inv_0``  3.3      ``eco2_049488_A1``
``_049665_`` B2   ``_017543_`` 0     407.1      ``spare_g028_ao22_0`` 5.7      ``eco2_049665_B2``
============ ==== ============ ===== ========== ===================== ======== ==================

The ``INVx1`` with its input tied low gives 1, and the ``AO22x1`` with its inputs tied low gives
0. No cell was added, removed, moved or resized. No gate went dead either, since ``_000006_``
and ``_017543_`` still drive other loads.

Routing
-------

Four nets changed: the two new nets from the spares, and the two old nets, each of which lost
one pin. The splice step cuts each lost pin's branch off the old net's base route::

    splice: _000006_ keeps 58 of 63 routing statements, 5 cut with the pins it lost
    splice: _017543_ keeps 31 of 38 routing statements, 7 cut with the pins it lost

The cut branches lay on M1 to M3, so both old nets keep their M5 and M6 parts as they were. The
two new nets were then routed on M2 to M4 in a scratch session with every other net held as
fixed wiring, and spliced in::

    held route: 2 nets to route on M2-M4
    held route: 65212 nets held as special wiring
    [INFO DRT-0199]   Number of violations = 0.
    splice: 2 routed nets taken from build/eco2/layout/10_eco2_scratch.def

They took 3 um of M3, 4 um of M4 and 12 vias. On the spliced layout the finishing step's wiring
check found 0 faults and its rule check 0 violations.

The splice step needed two fixes before this run, both found on a test base. Its first cut left
a dead end where a wire ran past the junction, so a cut now trims such a wire back to its last
contact. The trim then left an M3 piece under the layer's minimum area, so where a trim would do
that the step puts a minimum-area patch instead, as the router draws one.

Equivalence and figures
-----------------------

``make eco2-equivalence`` compared the ECO's final netlist with the patched synthesized netlist,
registers paired one to one::

    verdict EQUIVALENT, 28372 compare points compared
    ECO-POINTS PASS: equal at every compare point

======================================= ============== ==============
Figure                                  Base           eco2-a
======================================= ============== ==============
Compare points differing from patch     2              0
Cells added, removed, moved, resized    n/a            0
Nets rerouted                           n/a            4
``core_clk`` WNS, flow reading (ps)     +25.8          +25.8
``hub_clk`` WNS, flow reading (ps)      +221.1         +221.1
Worst hold, flow reading (ps)           +13.7          +13.7
Cell area (um2)                         9,370.5        9,370.5
Router's rule check                     0              0
======================================= ============== ==============

The flow reads 900 MHz at SS on its own extraction. The nets-rerouted goal of both ECO
configurations is 4, set before the first run on the real ECO. Sign-off's frozen check ran on a
test base with two spares, not on this layout, and there found 0 changes to ports, pins, pin
order, outline, base layers, M5, M6, M7, V4, V5 and V6, no cell added, removed, resized or
moved, and 4 nets rerouted.

Not run
-------

Neither ECO configuration has run in sign-off on this layout, so setup and hold at both grades,
the frozen table on the real base, the goals, DRC, LVS and the rest are open. The ECO bench,
its error-flag bound run, coverage and mutants have no run in this record. The build holds
no mask comparison between the base's GDS and the ECO's, so the masks that differ are not yet
listed. The equivalence above is between two netlists. The patched synthesized netlist against
the patched RTL is sign-off's equivalence check, which has not run on the ECO configurations.
``make eco2-diff-fault``, the bad input of the difference check, has no output in this record
either.
