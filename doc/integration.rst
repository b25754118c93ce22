Heulandite-PCR integration notes
================================

The controller carries two instances of ``heulandite``, each between the
write-cache hub and eight of the sixteen channel engines. The block is a hard
macro on ASAP7 with the stack cut to M7, 348.408 x 174.420 um, with every
signal port on its north edge and its supply pins on the M7 straps.

Release 2.5 is the layout that the top takes for tape-out, with ECO 2 as a
metal respin on it (Release 2.5). It is closed with ``core_clk`` at 900 MHz
and signed off at two speed grades, 800 MHz and 900 MHz, which differ only
in the frequency of ``core_clk``. At either grade it takes the place of any
earlier release in the top. The outline, the ports, the pin order, the pin
shapes and the positions and widths of the M7 straps are those of release
1.2, so the top keeps its floorplan, its routes to the ports and its M7
grid. What the top must take anew is the timing: the model and the SDC
views come from the new layout, and the 900 MHz grade has SDC views of its
own. The port behaviour is in Heulandite-PCR interface. Firmware written for
release 1.2 needs no change at either grade, and the base differs from
release 1.2 at its ports only in the reset timing of ``hub_credit_init``
(Release 2.3).

Sign-off on the final layouts gives SIGNOFF PASS at both grades for the base
and for ECO 2 (run release-2.5). The timing model lies within 8 ps of flat
timing at every port. Of our own checks, the drop of a grid fed only at the
strap ends fails as in every earlier release (see Power feed), and the
routability checks of the layout fail as the README lists; neither changes
what the top receives.

Release 2.5
-----------

Release 2.5 is release 2.4's layout with the grid fill. Once the block is
routed, every free M5 track of the channels carries ``VDD`` or ``VSS``
between the M6 straps of its net, which lowers the drop of a grid fed only
at the strap ends (Power feed). No cell moves and no signal wire changes,
and ECO 2 is made again on it in metal only with the same gate change. The
outline, ports, pin order, pin shapes, M7 straps, feed rows and LEF
abstract stay release 1.2's (``make check-pin-shapes`` and ``make
check-handoff-abstract-release`` on the final layout of run release-2.5).
The fill lies next to signal and clock wires on M5, so the top takes the
GDS, SPEF, timing model and SDC views anew, the base's for tape-out and
ECO 2's for the respin, and balances its clocks to the arrivals in Clocks,
which are up to 2 ps later than release 2.4's. The netlist is release
2.4's. The spare cells are release 2.4's: 93 groups, 1,563 cells and
155.8 um2, with every register within 15 um of a whole group (``make
check-spares``, run release-2.5).

Release 2.4
-----------

Release 2.4 lays the base out again from release 2.3's RTL, with the buffer
of every input port but the clocks, and of every scan output, fixed at its
pin before the timing-driven placement, and spare cells on free sites of its
routed block as in release 2.2. ECO 2 is made again on it in metal only.
Both replace release 2.3's layouts. The outline, ports, pin order, pin
shapes, M7 straps, feed rows and LEF abstract stay release 1.2's
(``make check-pin-shapes`` and ``make check-handoff-abstract-release`` on
the final layout of run release-2.4). The top takes the GDS, netlist, SPEF,
timing model and SDC views anew, the base's for tape-out and ECO 2's for
the respin, and balances its clocks to the new arrivals (Clocks). The base
holds 93 spare groups, 1,563 cells and 155.8 um2, and every register lies
within 15 um of a whole group (``make check-spares``, run release-2.4). Its
layouts are replaced by release 2.5's.

Release 2.3
-----------

Release 2.3 mends the reset control, so that ``hub_credit_init`` is high from
the third ``hub_clk`` edge after ``core_rst_n`` falls (the fourth when the
first sample resolves to the old level), also when an initialization is just
ending (Heulandite-PCR interface, Where requests meet). The mend adds two
registers, and its layout is replaced by release 2.4's.

Release 2.2
-----------

Release 2.2 came as two layouts. The base is release 2.1's layout with
spare cells added in free sites, and it is the layout that the top takes for
tape-out. ECO 2 is a metal respin of that base, which passes the hub's new
one-beat no-op packet over. A part built from the base masks can later be
made into an ECO 2 part by changing metal and via masks alone.

The base keeps release 2.1's function at its ports. Its pins, pin order, pin
shapes, M7 straps and LEF abstract are release 2.1's, because the spares
stand on free sites inside the outline, under the abstract's obstructions,
and take only tie nets and short clock branches, routed with every other
wire of release 2.1 held. The spares are named ``spare_g<group>_<cell>``
and are ``dont_touch``. A group holds two inverters, two NAND2, two NOR2,
an XOR2, an AOI21, an OAI21 and an AO22, a tie-low cell for each piece of
the group, and in 76 of the 89 groups a scan flop. Each spare flop is
clocked from the nearest leaf of its domain and kept outside the scan
chains, and the chains and scan ports are unchanged. The timing model is
written again from the base. No spare lies on a port path, so its arcs are
expected to stay release 2.1's.
The model was not compared arc by arc with release 2.1's; the hand-off timing check holds it to flat timing of the base at every port (Hand-off views). The base's netlist
holds 89 spare groups, 1,629 cells and 155.3 um2 more than release 2.1's
(the spare check on the base's final layout, run spares-f).

ECO 2 changes no pin, no abstract and no timing arc at the ports. It keeps
every cell of the base where it is and rewires spares and gate inputs in
metal, with every shape on M5 to M7 and on V4 to V6 held, so the M7 straps
and the top's grid meet it as before. Its GDS, netlist, SPEF and timing
model are written from its own layout, and the LEF abstract and pin order
are the base's. The masks that differ between the base's GDS and ECO 2's
are listed below per layer, and none lies below M1.

.. list-table:: Masks of the ECO 2 respin
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Area of the XOR of base and ECO 2, and its polygons
   * - M2 (20/0)
     - 0.0246 um2, 7
   * - V1 (21/0)
     - 0.0013 um2, 4
   * - V2 (25/0)
     - 0.0026 um2, 8
   * - M3 (30/0)
     - 0.1052 um2, 9
   * - V3 (35/0)
     - 0.0026 um2, 6
   * - M4 (40/0)
     - 0.1636 um2, 3

The list is release 2.5's, ECO 2 against its base (run release-2.5), and
equals release 2.4's.
It comes from ``make check-eco2-masks``, which compares the two GDS
layer by layer on the flattened top and fails if any layer outside the metal
and via stack from M1 up differs. M1 and every layer below it are equal, so
the respin needs these six metal and via masks.

At its ports ECO 2 differs from the base in one rule. A kind-3 packet of one
beat is accepted with no effect, and one of more beats is dropped with the
length error, where the base drops every kind-3 packet with the rule error
(Heulandite-PCR interface, No-op packets). The hub's firmware must therefore
send kind 3 only to parts of ECO 2 (What the hub must do).

Hand-off views
--------------

``make handoff`` writes every view from the final routed DEF into
``build/handoff``, and none is kept in the repository. The Liberty model and
the SPEF are written for each corner in a session of their own. The model is
written from the 800 MHz ``func`` constraints without their driving cell,
because the writer would otherwise count the driver into every arc.

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

   * - View
     - File
     - Grade
     - Contents
   * - GDS
     - ``heulandite.gds``
     - both
     - The routed block on the reduced stack, no shape above M7. The page
       buffer, FIFO and tracker macros are the kit's empty abstract cells.
   * - LEF abstract
     - ``heulandite.lef``
     - both
     - Outline, the 577 signal ports on M5 at the north edge as placed,
       ``VDD`` and ``VSS`` as the M7 straps (54 and 55 of them), and
       obstructions over the whole outline on M1 to M6 and on M7 between
       the straps
   * - Timing model
     - ``heulandite_SS.lib``, ``_TT``, ``_FF``
     - both
     - Both modes at SS (0.63 V, 100 C), TT and FF, from the routed block
       with extracted parasitics
   * - Netlist
     - ``heulandite.v``
     - both
     - The routed netlist with the scan chains stitched, taps and fill left
       out
   * - Parasitics
     - ``heulandite_SS.spef``, ``_TT``, ``_FF``
     - both
     - One per corner. The kit has one set of extraction rules, so the three
       agree up to rounding and only the cell delays differ between corners.
   * - Constraints, ``func``
     - ``heulandite.func.SS.sdc``, ``.TT``, ``.FF``
     - 800 MHz
     - Clocks, port budgets and the bounds on the clock crossings, as
       sign-off reads them on the routed block at that corner
   * - Constraints, ``func``
     - ``heulandite_f900.func.SS.sdc``, ``.TT``, ``.FF``
     - 900 MHz
     - The same with ``core_clk`` at 1.111 ns and its setup uncertainty
   * - Constraints, ``shift``
     - ``heulandite.shift.SS.sdc``, ``.TT``, ``.FF``
     - both
     - Both clocks at 10 ns, ``scan_en`` at 1 and the ``shift`` budgets
   * - Stack reduction
     - ``reduce_stack.tcl``
     - both
     - Builds the reduced technology from the installed kit
   * - Port order
     - ``north_order.tsv``
     - both
     - Every port west to east along the north edge (see Ports)

The SDC views keep no comments, so the reasons for the exceptions stay in
the block's own constraints. Both grades are judged on one layout, so the
900 MHz views are written on the same sign-off parasitics as the 800 MHz
ones.

Differences from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The file names are those of release 1.2, with the
``heulandite_f900.func.*`` views added. Every view that carries timing or
the cells is new, because the layout is new.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Against release 1.2
     - Checked by
   * - Ports, pin order and pin shapes
     - Kept. The check fails on any port whose name, direction, layer,
       rectangle or placement differs from release 1.2's.
     - ``make check-pin-shapes`` on the floorplan, before anything is
       routed, and again on the final layout
   * - LEF abstract
     - Compared statement by statement, each difference printed. The
       differences are listed below this table.
     - ``make check-handoff-abstract-release``
   * - GDS, netlist, SPEF
     - New cells, clock trees and routes on the same outline, pins and M7
       straps
     - Sign-off of both grades
   * - Timing model
     - Written as before, with new arc values
     - ``make check-handoff-timing`` at both grades
   * - SDC views, 800 MHz ``func`` and ``shift``
     - Same names, new reference registers
     - ``make check-handoff-sdc``
   * - SDC views, 900 MHz ``func``
     - New
     - ``make check-handoff-sdc``
   * - ``reduce_stack.tcl``, ``north_order.tsv``
     - Unchanged
     - ``make check-gds-layers`` on the routed GDS, ``make
       check-handoff-pins``

Differences of the LEF abstract from release 1.2's:

* none: the abstract written from the final layout of run release-2.5
  equals release 1.2's in its size, every pin shape and every obstruction
  (``make check-handoff-abstract-release``)

The grid change of release 2.0 lies inside the block, under the abstract's
obstructions on M1 to M6 (see Power feed). The budgets of the SDC views
count from the register nearest the mean clock arrival, and that register
is another one on each new layout. The top must therefore take the model and
the SDC views of release 2.5 together and read none of an earlier release's
with them.

Changes for the top since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps release 2.0's netlist, placement and scan chains, and
builds the clock trees, the routes and the final repairs again. The ports,
the pin order, the pin shapes, the LEF abstract and the M7 straps, and with
them the feed rows, are unchanged. On the final layout of run release-2.1
every pin equals release 1.2's in order, shape and place, on the floorplan
and on the final DEF (``make check-pin-shapes``), the ports lie in the order
of ``north_order.tsv`` (``make check-handoff-pins``), and the abstract
equals release 1.2's and is byte for byte release 2.0's. The pin order file
and ``reduce_stack.tcl`` are release 2.0's files.

The register trees are now built to keep every clock pin within the slew
limit, with at most 16 sinks under a leaf buffer, so the ``core_clk`` tree
is deeper and its registers get their clock about 46 ps later at SS. The
macros' branch of ``core_clk`` has delay stages ahead of it to keep its
lead over the registers that feed the macros. The ``hub_clk`` registers get
their clock about 53 ps earlier than on release 2.0. The table gives the
mean arrival after the clock port from the flow's clock report of each
final layout.

.. list-table:: Mean clock arrival after the clock port in ps
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Clock
     - Corner
     - Registers, release 2.0
     - Registers, release 2.1
     - Macros, release 2.0
     - Macros, release 2.1
   * - ``core_clk``
     - SS
     - 365.1
     - 411.4
     - 265.6
     - 337.1
   * - ``core_clk``
     - FF
     - 216.1
     - 247.5
     - 156.8
     - 199.9
   * - ``hub_clk``
     - SS
     - 222.9
     - 169.9
     - 111.9
     - 90.8
   * - ``hub_clk``
     - FF
     - 132.0
     - 98.5
     - 61.3
     - 51.4

A top that balanced its clocks to release 2.0 must move them by these
figures (see Clocks). The reference registers of the budgets are other
ones, at SS ``u_egress.g_entry[9].g_group[0].data_q[10]`` on ``core_clk``
and ``u_ingress_fifo.in_data[239]`` on ``hub_clk``. With the later
``core_clk`` tree, ``scan_en`` must be held 125 ps past the mean arrival
instead of 81 ps (-80.3 ps of hold at SS on release 2.0, run release-2.0).

The first cell behind every scan port, and a new buffer on ``scan_en``, now
sits 0.38 to 4.89 um from its pin (the ECO round's log of run release-2.1),
where release 2.0 had the buffer of ``scan_in[7]`` 115 um away. The model
therefore sees a short port wire on every scan port. Its input capacitance
is 0.46 to 1.40 fF on ``scan_in`` (up to 30.9 fF on release 2.0) and 1.02 fF
on ``scan_en`` (0.765 fF), and ``scan_in[7]``, 11.9 ps off flat timing on
release 2.0, now lies within 0.2 ps at every corner.

The other views change as a new layout does. The netlist holds 59,900
cells against 59,094, among them 2,427 clock-tree buffers against 1,182 and
603 hold buffers against 1,019. The Liberty models have the same 853 arcs
at each corner with new values, and the SDC views differ from release 2.0's
only in their reference registers (compared on the 800 MHz ``func`` view
at SS).

The abstract in a top-level session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract blocks every layer over the whole outline, because a stack that
ends at M7 leaves the top no layer to cross the block on. On M7 the
obstruction is cut into strips that keep 0.1 um clear of each supply strap,
so that the top's own M7 straps can join the block's at the north and south
edges without a short. The top reaches the signal ports at the north edge on
M5 and the supply straps on M7. ``make check-handoff-lef`` holds the
abstract to the final DEF (outline, every port's name, direction, layer and
position, the supply straps, the obstructions, and no layer above M7).

``make check-abstract-top`` reads the reduced technology, the cell LEFs and
the abstract into a top-level session of its own. It builds a die of
440.640 x 293.760 um with the block at (43.2, 43.2) um, a top pin on M5 north
of the block for every signal port in the pin order, and the top's M7 straps
over the block's width, 3.2 um apart, reaching 0.5 um into the outline at
both edges. The global and detailed router then join every top pin to its
block pin on M2 to M7. On the views of run release-1.1, which release 1.2
kept, all 577 nets routed (86,880 um of wire) with no router violation, and
all 218 top straps joined a block strap of their own net. The abstract of
release 2.1 is byte for byte that of release 2.0, and on it the session
gives the same result: 577 of 577 nets routed (86,880 um of wire), no
router violation after global or detailed routing, and 218 of 218 top
straps joined to a block strap of their own net, every block strap end
met.

Timing model
~~~~~~~~~~~~

One timing model per corner serves both modes and both grades. The clock
periods and uncertainties are not part of the arcs, so the top reads the same
model under the ``func`` constraints of its grade or under ``shift``. The
model is written under ``func`` with ``scan_en`` left free of case analysis,
so it holds the functional arcs, the arcs of every ``scan_in`` and
``scan_out`` port, and the setup and hold of ``scan_en`` against both
clocks.

Our sign-off holds ``scan_en`` constant in each mode, so its timing is the
top's to close. With ``scan_en`` free, the flat block of release 2.5 gives
its paths -58.2 ps of hold at FF against the 0 ps minimum input delay of the
constraints, and -54.7 ps at SS. Its setup in ``func`` misses by far
(-1,536.9 ps at SS at 800 MHz, -1,682.8 ps at 900 MHz), as the hand-off
timing check's report gives them. The top must therefore change ``scan_en`` only with the
clocks stopped, or hold it at least 125 ps past the block's mean register
clock arrival (the budgets' reference), and time it under its own test
constraints.

We don't write the model under the ``shift`` constraints, because OpenSTA
passes no rising edge through an ICG cell whose SE is held at 1. In such a
session every register behind a clock gate has no clock, and the model
would have no arc to or from it, including the first or last flop of some
chains. Sign-off times those registers, so the model must too. Leaving
``scan_en`` free adds only its own arcs. Written so from the layout of run
release-1, the model had every arc of release 1.0's ``func`` model with the
same values, and the four arcs of ``scan_en`` besides.

At the top, ``shift`` holds ``scan_en`` at 1, and the model then times
``scan_in`` to the first flop of each chain and the last flop of each chain
to ``scan_out``. ``scan_en`` itself is timed only where the top leaves it
free of case analysis, as our own flow does. Note that the top meets the
same clock-gate trap if it times the block flat in OpenSTA with
``scan_en`` at 1.

In the model, port timing counts from the block's clock ports, with the
clock tree inside the arcs. Give the model cell the same 5% derates as the
top's own cells, as our check does.

Accuracy of the model
~~~~~~~~~~~~~~~~~~~~~

An error of the model at a port passes one to one into the top's slack on
that port. The specification keeps 8 ps of hold uncertainty and 3% of the
period (30 ps at ``hub_clk``) of setup uncertainty for what timing does not
see, and the hold figure is the smaller. We therefore allow the model at most
8 ps of difference from the routed block in any port's setup or hold slack,
which the top's hold uncertainty covers.

``make check-handoff-timing`` measures it. For each corner it times the
flat routed block with its SPEF in one OpenSTA session, and the model in a
one-instance wrapper in another, under the 800 MHz ``func``, the 900 MHz
``func`` and the ``shift`` constraints, each with ``scan_en`` free of case
analysis. It compares every port's worst setup and hold slack against each
clock, and it fails where a port is missing or untimed on one side. Our
budgets count from the block's mean register clock arrival, which the
wrapper does not have, so the model's slack is first moved by the clock
arrival of the register nearest that mean (late for setup, early for hold),
taken for the clock that launches an input and the clock that captures an
output. The flat session also checks that every SE pin that ``scan_en``
reaches, on scan flops and clock gates, is timed for setup and hold (11,494
pins on release 2.5, 169 of them on clock gates). On the final
layout of run release-2.5, 1,148 checks on 573 ports in each mode and grade
at each corner:

=======  ====================================================  ===============
Corner   Largest difference, any mode and grade                Mean difference
=======  ====================================================  ===============
SS       +1.2 ps (``m_axis_tdata[114]`` hold, ``core_clk``)    0.2 ps
TT       +0.8 ps (``m_axis_tdata[116]`` setup, ``core_clk``)   0.2 ps
FF       +0.8 ps (``scan_out[3]`` setup, ``core_clk``)         0.2 ps
=======  ====================================================  ===============

The three modes and grades give the same figures at each corner, within
0.1 ps, and ECO 2's model gives the same. Every input's first cell sits
within 3.7 um of its pin, so no long wire lies between a pin and its first
cell, which the model does not price as flat timing does. On the layout of
run release-1.2, with the 800 MHz grade alone, the largest differences were
3.1, 2.2 and 2.1 ps at SS, TT and FF, all on ``m_axis_tdata`` setup.

The reset inputs are not compared. They are bounded by ``set_max_delay
-ignore_clock_latency`` to 1,000 ps up to their first synchronizer stage, a
bound that no Liberty arc can hold, so the model gives them an ordinary setup
arc against the clock period, and their hold is cut on both sides. The top
must not read those two arcs as the bound. Flat, the bound is met with
452.0 ps to spare on ``core_rst_n`` and 656.3 ps on ``hub_rst_n`` at SS on
release 2.5, and the synchronizers take a reset edge at any time.

SDC views
~~~~~~~~~

The constraints count the port budgets from the register nearest the mean
clock arrival, which differs between the corners, so ``make handoff`` writes
one SDC for each grade, mode and corner, with sign-off's timer on sign-off's
parasitics of that corner. ``make check-handoff-sdc`` times the routed block
under each written SDC and under our own constraints, a session for each,
and compares every endpoint's setup and hold slack with 0.1 ps allowed. The
four FIFO macros' ``wclk`` pins and the unused read outputs of the tracker's
second macro have no setup check under either SDC, and they and the first
synchronizer stages, whose hold the constraints cut, have no hold check. On
the layout of run release-1.1 every endpoint agreed to 0.00 ps in both modes
at SS, TT and FF. On the final layout of run release-2.1 the check passes
at SS: every endpoint agrees to 0.00 ps under the 800 MHz and 900 MHz
``func`` views (27,763 endpoints each) and the ``shift`` view (39,255), with
30 endpoints untimed for setup and 57 for hold under either SDC. ``make
signoff`` of run release-2.1 ran it at SS, TT and FF, and every endpoint lies
within 0.1 ps in both grades and modes.

Ports
-----

Every port is driven in the constraints by ``BUFx4_ASAP7_75t_L`` and loaded
with 5 fF. A budget is the time left outside the block, counted from the
mean clock arrival at the block's registers (see Clocks). The minimum delay
is 0 on every timed port. The budgets are the same in ns at both grades.

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 22 22

   * - Ports
     - Dir
     - Clock
     - Budget in ``func``
     - Budget in ``shift``
   * - ``s_axis_tvalid``, ``s_axis_tdata[255:0]``, ``s_axis_tlast``
     - in
     - ``hub_clk``
     - 450 ps
     - 3,000 ps
   * - ``s_axis_tready``, ``hub_credit_return``, ``hub_credit_init``
     - out
     - ``hub_clk``
     - 450 ps
     - 3,000 ps
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - 550 ps
     - 3,000 ps
   * - ``m_axis_tvalid``, ``m_axis_tdata[255:0]``, ``m_axis_tlast``,
       ``m_axis_tdest[2:0]``, ``m_axis_tuser[28:0]``, ``irq_error[3:0]``
     - out
     - ``core_clk``
     - 550 ps
     - 3,000 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - ``hub_clk``
     - 300 ps
     - 3,000 ps
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - in, out
     - ``core_clk``
     - 375 ps
     - 3,000 ps
   * - ``scan_en``
     - in
     - both
     - held at 0 in sign-off; 375 ps (core), 300 ps (hub) where left free
     - held at 1
   * - ``core_rst_n``, ``hub_rst_n``
     - in
     - own clock
     - at most 1,000 ps to the first synchronizer stage, no hold check
     - as in ``func``
   * - ``core_clk``
     - in
     -
     - 1.25 ns at 800 MHz, 1.111 ns at 900 MHz
     - 10 ns
   * - ``hub_clk``
     - in
     -
     - 1.0 ns
     - 10 ns

The budgets stand for the top's wires and the registers of the hub and the
channel engines, which do not get faster with our clock. At 900 MHz an
egress path therefore keeps 561 ps of the core period inside the block,
against 700 ps at 800 MHz.

The ports lie on M5 along the north edge in the order of
``north_order.tsv``, which the floorplan reads and which ships with the
views. It lists every port once, west to east, one row per bit, with its
position, name, group, zone of the edge, clock and direction. Buses run from
bit 0 at the west end in the bit order of the hub and the channel engines.
The ingress stream, credits, ``hub_clk`` and ``hub_rst_n`` lie over the west
half of the central channel, the egress stream, error flags, ``core_clk`` and
``core_rst_n`` over the east half, and the scan ports from the pin channels
to the central channel. ``make check-handoff-pins`` holds the placed ports of
the final DEF to the file. A change to the order is agreed with the top
first.

Clocks
------

``core_clk`` (800 or 900 MHz by grade) and ``hub_clk`` (1.0 GHz) are
asynchronous to each other, and the block needs no phase relation between
them. Inside the block the clock crossings are bounded to 1.0 ns at both
grades, which is one hub period and less than either core period.

The top should balance each clock so that its own registers at the block's
ports get the clock when the block's registers do. The figures below are the
clock's arrival after the block's clock port, measured on the final DEF with
its SPEF in one session per corner. They do not depend on the period, so
they serve both grades. Early and late are the arrivals with the 5% derates.
The reference register is the one nearest the mean, from which the budgets
count. The macros get their clock ahead of the registers on a branch of
their own.

.. list-table:: Clock arrival after the clock port in ps, early to late
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - Corner
     - Clock
     - Registers, early / mean / late
     - Reference register
     - Macros
   * - SS
     - ``core_clk``
     - 372.2 / 423.4 / 483.2
     - 392.2 to 454.6
     - 314.5 to 373.6
   * - SS
     - ``hub_clk``
     - 212.2 / 235.0 / 255.5
     - 216.2 to 253.8
     - 79.6 to 96.0
   * - TT
     - ``core_clk``
     - 277.6 / 316.1 / 362.2
     - 293.4 to 338.7
     - 233.1 to 275.1
   * - TT
     - ``hub_clk``
     - 156.2 / 172.8 / 187.1
     - 159.6 to 185.9
     - 57.4 to 70.0
   * - FF
     - ``core_clk``
     - 223.6 / 254.9 / 295.5
     - 236.8 to 272.9
     - 183.2 to 219.0
   * - FF
     - ``hub_clk``
     - 124.5 / 137.6 / 149.3
     - 127.5 to 147.7
     - 45.4 to 55.9

The figures come from the flat session of ``make check-handoff-timing`` at
each corner on the final layout of run release-2.5. The flow's clock report
gives the same register means at SS and FF, but it takes each pin at the
midpoint between early and late, so its spread is narrower.

The registers are the flops on each clock. ``s_axis_tvalid`` also ends at an
element clocked earlier than any register, which we take to be a clock-gate
enable: at SS its worst setup path sees its clock at 129.6 ps. The worst
setup path of ``m_axis_tready`` sees its clock at 389.3 ps, among the
registers' own arrivals (release 2.5). The model holds
all of this in its arcs, so a top that times the block by its model needs
these figures only to balance its own clock. For example, a hub register that gets its clock as long after
the block's ``hub_clk`` port as the SS mean in the table is aligned with the
block's mean and has the 450 ps budget for setup at SS. Each picosecond by
which it is clocked earlier adds to its setup slack and takes from its hold
slack.

Resets
------

The block synchronizes both reset inputs itself, so they may be asserted
and released at any time and in any order. Each reset input must stay low
for at least 16 rising edges of ``core_clk`` and 16 of ``hub_clk``, with both
clocks running. At speed that is 20 ns at 800 MHz and 17.8 ns at 900 MHz,
so a reset of 20 ns serves both grades. In ``shift`` it is 160 ns. Drive
each reset from a register, free of glitches, because every low pulse must
meet that minimum. A shorter pulse on ``core_rst_n`` can reach the hub-side
synchronizer alone and leave the hub's credit count at zero. Either
reset raises
``hub_credit_init`` within 12 hub cycles of its input falling, and
``hub_credit_init`` falls no later than 128 core cycles after the later of
the two inputs rises. A core reset cuts off an egress wordline within five
``core_clk`` edges, and a hub reset alone leaves the egress running.

In ``shift`` both clocks run at 100 MHz with ``scan_en`` at 1. There are
eight chains, chain 0 on ``hub_clk`` and chains 1 to 7 on ``core_clk``, and
``scan_en`` is 0 in functional mode. ``irq_error`` is sticky and in the
``core_clk`` domain.

What the hub must do
--------------------

* Keep a credit count, held at zero while ``hub_credit_init`` is high,
  raised by each ``hub_credit_return`` pulse and lowered by each page sent.
  Send a page only with a credit. Configuration packets need none.
* Send each page as a header and 512 data beats with ``s_axis_tlast`` on the
  last, and each configuration packet as one beat with ``s_axis_tlast``.
* Keep one die open at a time. Start another die only after the UP of the
  open die's ``last`` or ``aggressor_only`` wordline has been sent.
* Send runs of at least four wordlines to keep the block at full rate.
  Shorter runs are legal. End a run before the end of a flash
  block with the next wordline's pages marked ``aggressor_only``, and send
  that wordline again with ``first`` when the die reopens. Use ``last`` only
  for the last wordline of a flash block.
* Spread successive runs over the eight channels. The block's full rate
  needs all eight channels draining.
* Send a table write whenever the table should change. It applies to every
  wordline whose UP follows it on the stream, and a held wordline keeps the
  table it already has, so the channels need not drain and no credit is
  waited for. After a core reset, rewrite the newest table before any page.
* After a hub reset alone, resend from the last page that it had sent
  completely, configuration packets included. The block discards that page
  if it had already arrived.
* After a core reset, the block holds nothing. Restart every die that still
  had wordlines to send at its oldest wordline that did not leave the block
  completely, with ``first`` on its LP. Which wordlines left is known from
  the channel engines.

Firmware that sends no-op packets (kind 3) must know which layout each
part carries. It may send them only to parts of the ECO 2 layout, which take
a one-beat kind 3 with no effect and need no credit for it. Every other part,
the base layout of release 2.2 and all earlier releases, drops kind 3 with
the rule error on ``irq_error[2]``, which firmware cannot tell from a
die-switch breach. No register of the block names its layout, so the
firmware takes it from the controller's revision, or asks the block with a
single kind 3 as Heulandite-PCR interface, No-op packets describes.

Firmware that must also drive release 1.1 parts sends a table write there
only while it holds all nine credits, and rewrites the table after every
core reset. Release 1.1 drops a table write that arrives while pages are
held and raises the rule error (Heulandite-PCR interface, Earlier releases).

What the channel engines must do
--------------------------------

The egress is one stream for the eight channel engines of the block, routed
by ``m_axis_tdest`` (``die[5:3]``). ``m_axis_tready`` is the ready of the
engine that ``m_axis_tdest`` selects. Each wordline arrives as LP, MP, UP and
compensation, 512 beats each with ``m_axis_tlast`` on beat 511, with no other
page between them. ``m_axis_tuser`` carries the wordline, the page kind and
the die within the channel on every beat.

At full rate the block sends a wordline (64 KiB) in 2,048 core cycles, eight
times what one channel drains at 32 bits a core cycle. The ratio is the same
at both grades, because ``core_clk`` is a quarter of the channel transfer
rate in both. During a run of ``k`` wordlines a channel engine must
therefore buffer ``56k`` KiB, 224 KiB for a run of four, to keep the block
at full rate. An engine with less only holds back the egress, which slows
the block and loses nothing. After a core reset the engine discards the
wordline that was cut off.

Reduced stack
-------------

The block is built on a copy of the kit's technology with M8, M9 and the
vias and pad layer above M7 removed, and nothing else changed. The top must
use the same reduced stack. ``make layout-platform`` builds it into
``build/layout/platform`` from the installed kit, and the hand-off copy of
the script does the same on its own::

    tclsh reduce_stack.tcl $FLOW_HOME/platforms/asap7 OUT_DIR

It copies the technology LEF, the KLayout technology and layer files, the RC
settings and the track definitions, and drops only whole layers, the vias
and via rules that touch them and the lines that name them.
``make check-gds-layers`` finds no shape above M7 in the routed GDS. On the
final layout of release 2.5 it reads 1,037,382 shapes on 40 layers, none above M7
(run release-2.5).

Power feed
----------

``VDD`` and ``VSS`` enter the block only on its M7 straps, 0.544 um wide,
which run from 0.261 um above the south edge to 0.261 um below the north
edge. ``VDD`` and ``VSS`` alternate every 3.2 um, so each rail has a strap
every 6.4 um, at the x positions of the LEF abstract. These straps are the
same as in release 1.2, so the top's M7 grid meets the block as before. The
limit is 3% of 0.70 V, 21 mV, per rail.

The load rises with the core clock. At 900 MHz each macro is counted at 9/8
of its 800 MHz power, 11.25 mW for a page macro, 3.375 mW for a FIFO
register file and 1.125 mW for a tracker macro.

To carry that load, release 2.0 adds M5 pairs of 0.312 um every 2.88 um over
the FIFO's four register files and the tracker's two macros, joined to their
M4 supply pins and to the M6 straps above. The pairs end at the macros'
edges, at least 8 um below the north edge, so the port band keeps its M5
tracks. The M6 straps keep their positions and widths, and the grid adds two
short M6 straps of about 20 um beside the tracker's macros (run grid-g1).
Release 2.5 adds the grid fill: once the block is routed, every free M5
track of the central channel and the pin channels, below the port band,
carries a minimum-width wire of ``VDD`` or ``VSS`` between the M6 straps of
its net, with a via onto each (36,270 um of M5 in 2,970 wires). The fill lies
under the abstract's obstructions and changes no pin.

.. list-table:: Static drop per rail at 900 MHz power
   :header-rows: 1
   :widths: 40 20 20 20

   * - Feed
     - ``VDD``
     - ``VSS``
     - Run
   * - Along the full length of every strap (sign-off)
     - 7.71 mV (1.10%)
     - 9.45 mV (1.35%)
     - release-2.5
   * - At the strap ends and rows at 58 and 116 um from the south edge
       (``make ir-feed-pitch``), final layout
     - 14.5 mV
     - 16.3 mV
     - release-2.5
   * - The same, at global route
     - 19.5 mV
     - 18.1 mV
     - grid-g1
   * - Only at the north and south strap ends (``make check-ir-edge``),
       final layout
     - 57.4 mV
     - 59.2 mV
     - release-2.5
   * - The same, at global route
     - 53.5 mV
     - 61.4 mV
     - grid-g1

The global-route figures are our own analysis at TT with the timer's default
activity and wires estimated from placement. Sign-off at 800 MHz judges the
same layout at 800 MHz power and gives 6.89 mV (0.98%) on
``VDD`` and 8.45 mV (1.21%) on ``VSS``.

Sign-off feeds every strap along its whole length, and then the block meets
its limit. A chip whose stack ends at M7 can only join the straps where they
reach the north and south edges, and fed that way the block drops more than
twice its limit, because the current of the central channel's register
files and cells must run north to south along M7 and M5. This stays listed
as failing, as in release 1.2.

The feed rows at 58 and 116 um from the south edge, with the strap ends,
remain the drop-in feed. A top built to release 1.2's notes already feeds
the block there and needs no change for release 2.5. At global route every
feed spacing up to 68 um on ``VDD`` and 65 um on ``VSS`` keeps the block
within 21 mV at 900 MHz power (run grid-g1). On the final layout the largest
such spacing is 74 um on ``VDD`` and 71 um on ``VSS`` (run release-2.5). A top that feeds the straps
farther apart must budget the larger drop. The block's 3% is counted from
its feed points, and the chip's own drop up to them adds to it.

Estimates
---------

The kit's SRAM and register file views are typical only, and the same view
stands at SS, TT and FF, with twice the cells' derate. Every figure that
rests on them is an estimate: the slack of paths into and out of the
macros, in the flat timing and in the timing model, the block's power on the
workload at TT (254.0 mW at 800 MHz and
283.9 mW at 900 MHz, run release-2.5) and every drop above. The macros
have no layout in the kit, so the GDS holds them as empty cells.
