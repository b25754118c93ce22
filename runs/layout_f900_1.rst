First layouts at 900 MHz
========================

The first run of the flow on the RTL of release 2.0, synthesized at 1.111 ns (run f900-a), stopped
at the global route after the clock tree:

.. code-block:: text

   [WARNING GRT-9012] 26% of the die asks for more than detailed routing can fill, up to 149% near
   (223.4, 35.3) um. With 15438 tracks over 115% and 2 gcell edges short of free tracks ...
   [WARNING GRT-1285] 1013 nets must cross the edge of the area from (229.7, 0.0) to (240.0, 20.5) um,
   but at these settings the router counts 932 tracks across it ...
   [ERROR GRT-0116] Global routing finished with congestion.

Release 1.1 routed through the same step with 17% of the die over 100% and no edge short of
tracks. The crowding sits in the south read band (the lowest 37 um of the south macros), over
slot 6 and in slot 6's pin channel, where the read bits of slots 6 and 7 and crossbar logic
spread over the east half meet the pins. The placement-stage global route gave the same picture
(95% of the adjusted M6 capacity in the south read band, against 92% for release 1.1).

Finding the cause
-----------------

Each run below went from the floorplan to the placement-stage global route with the flow's
scripts as committed then, in a build folder of its own:

============  ==========================================  ============  =============
Run           Netlist and constraints                     Die over      Placed wire
                                                          100%          (um)
============  ==========================================  ============  =============
exp11         release 1.1's netlist, 800 MHz SDC           16 / 17%     1,055,314
f900-a        release 2.0 at 1.111 ns, 900 MHz SDC         26 / 27%     1,128,018
exp800        release 2.0 at 1.111 ns, 800 MHz SDC         25 / 26%     1,124,496
exps800       release 2.0 at 1.25 ns, 800 MHz SDC          33 / 36%     1,209,047
============  ==========================================  ============  =============

So the placement constraints do not cause it, and the new netlist is about 4 to 7% longer in
wire wherever it is placed. The half-wire of every net, summed by the module of its register,
grew in every group (slot registers +3%, crossbar +19%, the rest +3%), not in the ECO 1 logic
alone. The registers of slots and crossbar ports spread over the whole die in both netlists
(slot 3 registers sit in slot 7's south pin channel, and crossbar port registers from x = 34 to
313 um), so a small change of the netlist moves a great deal of wire.

Tried at placement, with the reason for each:

- A second draw of the placer (seed 2), to see the spread: 27 / 28%.
- The placer's routability aim at 0.9 in place of 1.0, so that cells swell further in crowded
  places: 24 / 25% (seed 1) and 25 / 26% (seed 2), within the spread of the draws.
- Each slot's registers and the cells that its read pins drive held in its own pin channel over
  the whole macro height, which is what the pin channels were sized for: placed wire 1,353,460 um
  and 32 / 33%, because the register outputs then all run to the crossbar over the macros.
- Only the cells that the read pins drive held there: the placed wire stayed at 1,133,601 um,
  and the repair buffers that joined the fences could not be legalized (DPL-0036).
- Timing-driven placement off: 1,059,844 um of wire but 29% over, up to 189%, and the detailed
  route started from 150,000 violations.
- Register spreading off: no change at all (the same wire to the micron).

Routing through the overflow
----------------------------

With the global route allowed to end with overflow, the release 1.2 grid (run r1) routed to
55 violations in the detailed route, all in the pin channel of slot 6 between y = 0 and 25 um
(shorts and end-of-line keep-outs on M6, cut spacing on V5). They stayed at 55 through the ECO
round, and the router's own mending (finish_route) left 53. Raising the global router's M5 and M6
adjustment to 0.4 in every read band (1,071 violations) or closing the strip between the south
macros and the die edge to routing (5,450) made it worse.

The same flow on the grid of release 2.0 (run e8, M5 pairs over the FIFO's register files and the
tracker's macros; runs/grid_f900.rst) routed to 0 violations after 12 rounds at three threads:

.. code-block:: text

   Number of violations: 32401, 9612, 3203, 2426, 1719, 388, 108, 13, 59, 13, 1, 0

The grid change moved the placement, so this is one more draw of a placement that sits at the edge
of what the south read band can take, not a cure. The flow now lets the global route after the
tree keep its overflow, and runs every stage at a fixed thread count, so that make rebuilds this
layout exactly.

=============  ========  =========  ========  ======  =========
Run            Core WNS  Core TNS   Hold      DRC     Cell area
               (ps)      (ps)       (ps)              (um2)
=============  ========  =========  ========  ======  =========
r1, routed     +46.7     0          +4.1      55      9,066
r1, ECO round  +46.8     0          +15.1     55      9,076
e8, routed     -85.7     -465.7     +11.2     0       9,115
=============  ========  =========  ========  ======  =========

Slack is the flow's own reading at SS on extracted wires. e8's six failing ends all come from one
slot register (``u_page_buffer.g_slot[3].g_group[0].data_q[1]``), whose net runs through a
BUFx2 that drives 53 fF at 441 ps of slew. That is left to the ECO round's repair.

The ECO round and sign-off's view
---------------------------------

On e8's routed block the ECO round as it stood (one repair of setup, hold and limits with the
delay cells freed) ended at +23.0 ps setup and 0 violations, but sign-off's partial run
(``--only parasitics,slack,clocks,electrical,routing,placement`` at 900 MHz) failed 113 slew
pins at SS, the worst 0.84 ns. The long nets beside the south pin channels are routed 4 to 5
times their Manhattan length round the crowding (a 50 um hop took 190 um of wire), and
repair_design had taken HB1xp67 delay cells as slew buffers on some. The round now runs limits
and setup first with the delay cells barred, hold with them freed, and the limits again (run
e8c): 0 limit violations in the flow, 0 router violations, hold cells 1,488 down to 1,019.

Sign-off's partial run on e8c at 900 MHz passed placement, routing, parasitics, slack and
electrical, with setup +70.6 ps and hold +12.0 ps, and failed clocks:

.. code-block:: text

   fail slew/func/TT: 66.512 ps (at most 60), u_page_buffer.g_slot[3].g_group[2].data_q[11]$_DFF_P_/CLK;
   2 of 11323 pins over

That leaf (``clknet_leaf_2__015839_``, a BUFx12f with seven sinks) spans 52 um, because the
placement put some of slot 3's registers in the south tier beside slot 6's pin channel. It reads
74.0 ps at SS in the flow. Three repairs on the routed block were tried:

===========================================  ==========================================================
Repair                                       Result
===========================================  ==========================================================
the tool's tree repair at 50 ps              undid its core_clk round (setup -130 ps, hold -10.9 ps)
buffer at the far sinks of 15 leaves > 50 ps skew moved by up to 70 ps, 187 router violations (e8e)
the same for the 5 leaves > 64 ps            hold -67.9 ps after the edit, 213 violations (rel20-a)
===========================================  ==========================================================

Upsizing the leaf's driver to BUFx24 was only timed, not routed: 67.2 ps at SS, about 60.5 ps at
TT. The release goes on from e8c's ECO round, and the slew of those two pins stands in
``signoff/pending``.

Not checked here: whether the placement holds at other thread counts (the flow pins them), and
a clock tree built at the clock tree stage with a bound on the leaves' span, which would move
the whole placement again.
