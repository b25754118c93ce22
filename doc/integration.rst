Heulandite-PCR integration notes
================================

The controller carries two instances of ``heulandite``, each between the
write-cache hub and eight of the sixteen channel engines. The block is a hard
macro on ASAP7 with the stack cut to M7, 348.408 x 174.420 um, with every
signal port on its north edge and its supply pins on the M7 straps. Release
1.2 is release 1.1 with ECO 1, the offset table written in flight, made on
release 1.1's routed layout. For firmware the one change is the table rule
in What the hub must do. No port, pin, pin shape, pin order, outline or
grid shape changed: the LEF abstract and the pin order written from the
ECO's layout are byte for byte those of release 1.1, and a top built on
release 1.1's abstract takes release 1.2's views unchanged. In run
release-1.2 sign-off passed every check on the ECO's layout but one goal of
the ECO itself (the nets it rerouted), and one of our own checks fails on
both releases, the drop of a grid fed only at the strap ends (see Power
feed). The port behaviour is in Heulandite-PCR interface, and these notes
cover what we hand over and what the block expects of the top level.

Hand-off views
--------------

``make handoff`` writes every view from the final routed DEF into
``build/handoff``, and none is kept in the repository. The Liberty model and
the SPEF are written for each corner in a session of their own. The model is
written from the ``func`` constraints without their driving cell, because
the writer would otherwise count the driver into every arc.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Contents
   * - GDS
     - ``heulandite.gds``
     - The routed block on the reduced stack, no shape above M7. The page
       buffer, FIFO and tracker macros are the kit's empty abstract cells.
   * - LEF abstract
     - ``heulandite.lef``
     - Outline, the 577 signal ports on M5 at the north edge as placed,
       ``VDD`` and ``VSS`` as the M7 straps (54 and 55 of them), and
       obstructions over the whole outline on M1 to M6 and on M7 between
       the straps
   * - Timing model
     - ``heulandite_SS.lib``, ``_TT``, ``_FF``
     - Both modes at SS (0.63 V, 100 C), TT and FF, from the routed block
       with extracted parasitics
   * - Netlist
     - ``heulandite.v``
     - The routed netlist with the scan chains stitched, taps and fill left
       out
   * - Parasitics
     - ``heulandite_SS.spef``, ``_TT``, ``_FF``
     - One per corner. The kit has one set of extraction rules, so the three
       agree up to rounding and only the cell delays differ between corners.
   * - Constraints
     - ``heulandite.func.SS.sdc`` and so on, one per mode and corner
     - Clocks, port budgets and the bounds on the clock crossings, as
       sign-off reads them on the routed block at that corner. The reasons
       for the exceptions stay in the block's own constraints, since the
       writer keeps no comments.
   * - Stack reduction
     - ``reduce_stack.tcl``
     - Builds the reduced technology from the installed kit
   * - Port order
     - ``north_order.tsv``
     - Every port west to east along the north edge (see Ports)

The abstract blocks every layer over the whole outline, because a stack that
ends at M7 leaves the top no layer to cross the block on. On M7 the
obstruction is cut into strips that keep 0.1 um clear of each supply strap,
so that the top's own M7 straps can join the block's at the north and south
edges without a short. The top reaches the signal ports at the north edge on
M5 and the supply straps on M7. ``make check-handoff-lef`` holds the
abstract to the final DEF (outline, every port's name, direction, layer and
position, the supply straps, the obstructions, and no layer above M7).

``make check-abstract-top`` reads the reduced technology, the cell LEFs and
the abstract into a top-level session of its own: a die of 440.640 x 293.760
um with the block at (43.2, 43.2) um, a top pin on M5 north of the block for
every signal port in the pin order, and the top's M7 straps over the block's
width, 3.2 um apart, reaching 0.5 um into the outline at both edges. The
global and detailed router then join every top pin to its block pin on M2
to M7. On the views of run release-1.1 all 577 nets routed (86,880 um of
wire) with no router violation, and all 218 top straps joined a block strap
of their own net, every block strap end met. The abstract of release 1.0,
whose M7 obstruction covered its straps, gave 109 shorts there.

One timing model per corner serves both modes. It is written under the
``func`` constraints with ``scan_en`` left free of case analysis, so it
holds the functional arcs, the arcs of every ``scan_in`` and ``scan_out``
port, and the setup and hold of ``scan_en`` against both clocks. The clock
periods and uncertainties are not part of the arcs, so the top reads the
same model under its own ``func`` or ``shift`` constraints.

Our sign-off holds ``scan_en`` constant in each mode, so its timing is the
top's to close. With ``scan_en`` free, the flat block at FF gives its
paths -35.5 ps of hold against the 0 ps minimum input delay of the
constraints (-46.1 ps at SS, run release-1.1; -35.6 and -46.2 ps on the
ECO's layout of run release-1.2), and in ``func`` its setup
against the 800 MHz clock misses by far. The top must therefore change
``scan_en`` only with the clocks stopped, or hold it at least 47 ps past
the block's mean register clock arrival (the budgets' reference), and time
it under its own test constraints.

We don't write the model under the ``shift`` constraints, because OpenSTA
passes no rising edge through an ICG cell whose SE is held at 1. In such a
session every register behind a clock gate has no clock, and the model
would have no arc to or from it, including the first or last flop of some
chains. Sign-off times those registers, so the model must too. Leaving
``scan_en`` free adds only its own arcs. Written so from the layout of run
release-1, the model has every arc of release 1.0's ``func`` model with the
same values, and the four arcs of ``scan_en`` besides.

At the top, ``shift`` holds ``scan_en`` at 1, and the model then times
``scan_in`` to the first flop of each chain and the last flop of each chain
to ``scan_out``. ``scan_en`` itself is timed only where the top leaves it
free of case analysis, as our own flow does. Note that the top meets the
same clock-gate trap if it times the block flat in OpenSTA with
``scan_en`` at 1.

In the model, port timing counts from the block's clock ports, with the
clock tree inside the arcs. Give the model cell the same 5% derates as the
top's own cells, as our check did.

Accuracy of the model
~~~~~~~~~~~~~~~~~~~~~

An error of the model at a port passes one to one into the top's slack on
that port. The specification keeps 8 ps of hold uncertainty and 3% of the
period (30 ps at ``hub_clk``) of setup uncertainty for what timing does not
see, and the hold figure is the smaller. We therefore allow the model at most
8 ps of difference from the routed block in any port's setup or hold slack,
which the top's hold uncertainty covers.

``make check-handoff-timing`` measures it. For each corner and mode it
times the flat routed block with its SPEF in one OpenSTA session, and the
model in a one-instance wrapper in another, both under that mode's
constraints with ``scan_en`` free of case analysis. It compares every
port's worst setup and hold slack against each clock, and it fails where a
port of either mode is missing or untimed on one side. Our budgets count
from the block's mean register clock arrival, which the wrapper does not
have, so the model's slack is first moved by the clock arrival of the
register nearest that mean (late for setup, early for hold), taken for the
clock that launches an input and the clock that captures an output. The
flat session also checks that every SE pin that ``scan_en`` reaches, on
scan flops and clock gates, is timed for setup and hold. On the layout of
run release-1.1, both modes, 1,148 checks on 573 ports at each corner:

=======  =======================================  =======================================  ==========
Corner   Largest difference, ``func``             Largest difference, ``shift``            Mean
                                                                                           difference
=======  =======================================  =======================================  ==========
SS       +3.0 ps (``m_axis_tdata[182]`` setup)    +3.1 ps (``m_axis_tdata[182]`` setup)    1.0 ps
TT       +2.2 ps (``m_axis_tdata[49]`` setup)     +2.2 ps (``m_axis_tdata[49]`` setup)     0.9 ps
FF       +2.1 ps (``m_axis_tdata[76]`` setup)     +2.1 ps (``m_axis_tdata[76]`` setup)     1.0 ps
=======  =======================================  =======================================  ==========

On the ECO's layout of run release-1.2 the check gives the same largest
differences, 3.1, 2.2 and 2.1 ps at the same ports. Every ``scan_in`` and
``scan_out`` port and ``scan_en`` lies within 2.8 ps at every corner of
release 1.1. Run release-1 compared ``func`` alone, before the model held
``scan_en``, and its largest difference was 3.8 ps.

The reset inputs are not compared. They are bounded by ``set_max_delay
-ignore_clock_latency`` to 1,000 ps up to their first synchronizer stage, a
bound that no Liberty arc can hold, so the model gives them an ordinary setup
arc against the clock period, and their hold is cut on both sides. The top
must not read those two arcs as the bound. Flat, the bound is met with
526.0 ps to spare on ``core_rst_n`` and 739.8 ps on ``hub_rst_n`` at SS
(run release-1.1), and the synchronizers take a reset edge at any time.

SDC views
~~~~~~~~~

The constraints count the port budgets from the register nearest the mean
clock arrival, which differs between the corners, so ``make handoff`` writes
one SDC for each mode and corner, with sign-off's timer on sign-off's
parasitics of that corner. ``make check-handoff-sdc`` times the routed block
under each written SDC and under our own constraints, a session for each,
and compares every endpoint's setup and hold slack. On the layout of run
release-1.1 all 27,497 endpoints in ``func`` and 38,855 in ``shift`` agree
to 0.00 ps at SS, TT and FF (0.1 ps allowed). The same 30 endpoints have no
setup check under either SDC (four FIFO macros' ``wclk`` pins and 26 unused
read outputs of the tracker's second macro) and 57 no hold check (those and
the 27 first synchronizer stages whose hold the constraints cut). A single SS
view, as in release 1.0, was 4.4 to 4.6 ps looser than sign-off at TT and FF.

Ports
-----

Every port is driven in the constraints by ``BUFx4_ASAP7_75t_L`` and loaded
with 5 fF. A budget is the time left outside the block, counted from the
mean clock arrival at the block's registers (see Clocks). The minimum delay
is 0 on every timed port.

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
     - held at 0
     - 375 ps (core), 300 ps (hub)
   * - ``core_rst_n``, ``hub_rst_n``
     - in
     - own clock
     - at most 1,000 ps to the first synchronizer stage, no hold check
     - as in ``func``
   * - ``core_clk``, ``hub_clk``
     - in
     -
     - 1.25 ns and 1.0 ns
     - 10 ns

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

``core_clk`` (800 MHz) and ``hub_clk`` (1.0 GHz) are asynchronous to each
other, and the block needs no phase relation between them. The top should
balance each clock so that its own registers at the block's ports get the
clock when the block's registers do. The figures below are the clock's
arrival after the block's clock port, measured on the final DEF with its
SPEF in one session per corner (run release-1.1). Early and late are the
arrivals with the 5% derates. The reference register is the one nearest the
mean, from which the budgets count. The macros get their clock ahead of the
registers on a branch of their own.

.. list-table:: Clock arrival after the clock port in ps, early to late (run release-1.1)
   :header-rows: 1
   :widths: 10 12 24 20 20

   * - Corner
     - Clock
     - Registers, early / mean / late
     - Reference register
     - Macros
   * - SS
     - ``core_clk``
     - 274.5 / 322.8 / 379.0
     - 298.4 to 347.2
     - 224.1 to 268.0
   * - SS
     - ``hub_clk``
     - 149.1 / 165.2 / 184.4
     - 151.0 to 179.2
     - 84.7 to 98.3
   * - TT
     - ``core_clk``
     - 203.5 / 238.3 / 285.6
     - 220.6 to 256.0
     - 163.7 to 198.4
   * - TT
     - ``hub_clk``
     - 107.7 / 119.8 / 135.2
     - 111.4 to 128.1
     - 61.1 to 70.9
   * - FF
     - ``core_clk``
     - 162.4 / 190.8 / 234.3
     - 177.4 to 204.2
     - 129.8 to 159.2
   * - FF
     - ``hub_clk``
     - 84.1 / 93.9 / 107.2
     - 87.3 to 100.5
     - 47.6 to 55.1

The registers are the 10,801 flops on ``core_clk`` and the 390 on
``hub_clk``. The table is that of release 1.1. ECO 1 adds 133 flops on
``core_clk`` and removes one, under its two bank clock gates, the queue's
gates and the bare clock, and sign-off's mean clock arrival of ``core_clk`` moved by
0.9 ps at SS, 0.6 ps at TT and 0.5 ps at FF (run release-1.2), while
``hub_clk`` did not move. Two inputs also end at an element clocked earlier than any
register, which we take to be a clock-gate enable: on the layout of run
release-1 the worst setup path of ``s_axis_tvalid`` saw its clock at 84.5 ps
and that of ``m_axis_tready`` at 249.1 ps at SS. The model
holds all of this in its arcs, so a top that times the block by its model
needs these figures only to balance its own clock. For example, at SS a hub
register whose clock arrives 165.2 ps after that at the block's ``hub_clk``
port is aligned with the block's mean and has the 450 ps budget for setup.
Each picosecond by which it is clocked earlier adds to its setup slack and
takes from its hold slack.

Resets
------

The block synchronizes both reset inputs itself, so they may be asserted
and released at any time and in any order. Each reset input must stay low
for at least 16 rising edges of ``core_clk`` and 16 of ``hub_clk``, with both
clocks running, 20 ns at speed and 160 ns in ``shift``. Either reset raises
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
* Send runs of at least four wordlines. End a run before the end of a flash
  block with the next wordline's pages marked ``aggressor_only``, and send
  that wordline again with ``first`` when the die reopens. Use ``last`` only
  for the last wordline of a flash block.
* Spread successive runs over the eight channels. The block's full rate
  needs all eight channels draining.
* Release 1.2: send a table write whenever the table should change. It
  applies to every wordline whose UP follows it on the stream, and a held
  wordline keeps the table it already has, so the channels need not drain
  and no credit is waited for. After a core reset, rewrite the newest table
  before any page.
* Release 1.1: send a table write only while holding all nine credits, and
  rewrite the table after every core reset. A table write sent while pages
  are held is dropped with the rule error.
* After a hub reset alone, resend from the last page that it had sent
  completely, configuration packets included. The block discards that page
  if it had already arrived.
* After a core reset, the block holds nothing. Restart every die that still
  had wordlines to send at its oldest wordline that did not leave the block
  completely, with ``first`` on its LP. Which wordlines left is known from
  the channel engines.

What the channel engines must do
--------------------------------

The egress is one stream for the eight channel engines of the block, routed
by ``m_axis_tdest`` (``die[5:3]``). ``m_axis_tready`` is the ready of the
engine that ``m_axis_tdest`` selects. Each wordline arrives as LP, MP, UP and
compensation, 512 beats each with ``m_axis_tlast`` on beat 511, with no other
page between them. ``m_axis_tuser`` carries the wordline, the page kind and
the die within the channel on every beat.

At full rate the block sends a wordline (64 KiB) in 2,048 core cycles, eight
times what one channel drains at 32 bits a cycle. During a run of ``k``
wordlines a channel engine must therefore buffer ``56k`` KiB, 224 KiB for a
run of four, to keep the block at full rate. An engine with less only holds
back the egress, which slows the block and loses nothing. After a core reset
the engine discards the wordline that was cut off.

Reduced stack
-------------

The block is built on a copy of the kit's technology with M8, M9 and the
vias and pad layer above M7 removed, and nothing else changed. The top must
use the same reduced stack. ``make layout-platform`` builds it into
``build/layout/platform`` from the installed kit, and the hand-off copy of
the script does the same on its own::

    tclsh reduce_stack.tcl $FLOW_HOME/platforms/asap7 OUT_DIR

It copies the technology LEF, the KLayout technology and layer files, the RC
settings and the track definitions, and drops only whole layers, the vias and via rules that touch
them and the lines that name them. ``make check-gds-layers`` finds no shape
above M7 in the routed GDS (run release-1.1, 1,015,032 shapes on 40 layers).

Power feed
----------

``VDD`` and ``VSS`` enter the block only on its M7 straps, 0.544 um wide,
which run from 0.261 um above the south edge to 0.261 um below the north
edge. ``VDD`` and ``VSS`` alternate every 3.2 um, so each rail has a strap
every 6.4 um, at the x positions of the LEF abstract. The limit is 3% of
0.70 V, 21 mV, per rail.

=========================================  ====================  ====================  ==========
Feed                                       VDD                   VSS                   Run
=========================================  ====================  ====================  ==========
Along the full length of every strap       18.7 mV, 2.67%        15.0 mV, 2.14%        release-1.1
(sign-off)
Only at the north and south strap ends     53.9 mV, 7.70%        54.9 mV, 7.85%        release-1.1
(``make check-ir-edge``)
=========================================  ====================  ====================  ==========

Sign-off feeds every strap along its whole length, and then the block meets
its limit. A chip whose stack ends at M7 can only join the straps where they
reach the north and south edges, and fed that way the block drops more than
twice its limit, because the current of the central channel's register files
and cells must run north to south along M7 and M5 (worst pin at the FIFO's
register file, 51 um below the north edge). Release 1.0 dropped 51.2 and
52.6 mV on the same grid. Runs before ir-edge-1 priced the cells without
their wire load, and gave about 3 mV less.

The block stays within 3% when every ``VDD`` strap is fed at points at most
61 um apart and every ``VSS`` strap at points at most 58 um apart, the two
ends included (``make ir-feed-pitch`` on the layout of run release-1.1; 61
and 59 um on release 1.0). With the edges that means two rows of feed points
between them, at 58 um and 116 um from the south edge, which gives 20.3 mV
on ``VDD`` and 20.6 mV on ``VSS``. One row at mid height (87 um) leaves
28.5 mV and 29.7 mV. The top must
therefore feed the straps at that spacing or budget the larger drop. The
block's 3% is counted from its feed points, and the chip's own drop up to
them adds to it.

Estimates
---------

The kit's SRAM and register file views are typical only, and the same view
stands at SS, TT and FF, with twice the cells' derate. Every figure that
rests on them is an estimate: the slack of paths into and out of the
macros, in the flat timing and in the timing model, the block's power
(252.8 mW on the workload at TT, of which 235.1 mW in the macros, run
release-1.1) and both drops above. The macros have no layout in the kit, so the
GDS holds them as empty cells.
