Heulandite-PCR interface
========================

Heulandite-PCR takes TLC pages from the write-cache hub on one 256-bit stream,
holds them in eight page slots and sends each wordline to the channel engines
as its three data pages followed by a compensation page. What follows is
what can be seen at its ports, fully enough to verify the block from,
including the outcome wherever two requests meet on one resource. The block
has no register bus, so its software-visible state is the state that packets
set and that the ports report.

This document specifies release 2.2. It has two layouts. The base layout
behaves at its ports exactly as releases 2.0 and 2.1, and ECO 2 is a metal
respin of it that passes a one-beat packet of kind 3 over where the base
drops it with the rule error (No-op packets). Everything else is the same in
both. Each layout is sold in two speed grades that differ only in the
frequency of ``core_clk``, and every rule below holds at both. Release 1.1
parts take table writes under an older rule, which Earlier releases
describes.

Ports
-----

Every functional port is on the north edge. A transfer on either stream takes
place at a rising clock edge at which both valid and ready are high.

=====================  ====  =====  ======  ==============================================
Port                   Dir   Width  Clock   Function
=====================  ====  =====  ======  ==============================================
``core_clk``           in    1              Core clock, 800 or 900 MHz by speed grade
``hub_clk``            in    1              Hub clock, 1.0 GHz (1.0 ns), asynchronous to
                                            ``core_clk``
``core_rst_n``         in    1      async   Core reset, active low
``hub_rst_n``          in    1      async   Hub reset, active low
``s_axis_tvalid``      in    1      hub     Ingress beat valid
``s_axis_tready``      out   1      hub     Ingress ready, low while ``hub_credit_init`` is
                                            high or the FIFO is nearly full
``s_axis_tdata``       in    256    hub     Ingress beat, a header or 256 cells of a page
``s_axis_tlast``       in    1      hub     Last beat of a packet
``hub_credit_return``  out   1      hub     One slot credit returned in each hub cycle in
                                            which it is high
``hub_credit_init``    out   1      hub     Block in reset or initializing, the hub holds
                                            its credit count at zero
``m_axis_tvalid``      out   1      core    Egress beat valid
``m_axis_tready``      in    1      core    Egress ready from the channel engines
``m_axis_tdata``       out   256    core    256 cells of a data page or 256 compensation
                                            bits
``m_axis_tlast``       out   1      core    Beat 511 of each page
``m_axis_tdest``       out   3      core    Channel, ``die[5:3]``
``m_axis_tuser``       out   29     core    ``{wordline[23:0], kind[1:0], die[2:0]}``
``irq_error``          out   4      core    Sticky error flags
``scan_en``            in    1      either  Scan shift enable, 0 in functional mode
``scan_in``            in    8      either  Scan chain inputs
``scan_out``           out   8      either  Scan chain outputs
=====================  ====  =====  ======  ==============================================

In functional mode ``scan_en`` is held at 0 and both clocks run at speed. In
shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chain 0 holds the
flops clocked by ``hub_clk`` and chains 1 to 7 those clocked by ``core_clk``.
The chains are stitched in the layout, so in RTL simulation ``scan_in`` is
unread and ``scan_out`` is 0.

Speed grades
~~~~~~~~~~~~

``core_clk`` runs at a quarter of the NAND channels' transfer rate. The hub
clock and the shift clocks are the same in both grades.

=========  =================  ============  ==========  =========================
Grade      ``core_clk``       ``hub_clk``   ``shift``   Channel transfer rate
=========  =================  ============  ==========  =========================
800 MHz    800 MHz, 1.25 ns   1.0 GHz       100 MHz     3,200 MT/s
900 MHz    900 MHz, 1.111 ns  1.0 GHz       100 MHz     3,600 MT/s
=========  =================  ============  ==========  =========================

Every figure in this document that is counted in cycles holds at both
grades. Where a figure is also given in time, it is given for each grade.
Note that ``core_clk`` stays slower than ``hub_clk`` in both.

Ingress packets
---------------

Every packet starts with a header beat, and ``s_axis_tlast`` marks its last
beat. A page packet is the header and exactly 512 data beats, with
``s_axis_tlast`` on data beat 511 only. Bit ``i`` of data beat ``b`` is cell
``256*b + i``. A table write, a clear-errors packet and, in the ECO 2
layout, a no-op packet are the header beat alone, with ``s_axis_tlast`` on
it.

.. list-table:: Header beat (bits of ``s_axis_tdata`` not listed are ignored)
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - ``kind``
     - 0 page, 1 table write, 2 clear errors, 3 no-op in the ECO 2 layout
       and reserved in the base layout
   * - [7:2]
     - ``die``
     - Page only. ``die[5:3]`` is the channel, ``die[2:0]`` the die within it.
   * - [31:8]
     - ``wordline``
     - Page only. 24-bit wordline address.
   * - [33:32]
     - ``page``
     - Page only. 0 LP, 1 MP, 2 UP, 3 invalid.
   * - [34]
     - ``first``
     - Page only, read on the LP. The wordline has no victim below it in
       this run, so its pages are never read as an aggressor.
   * - [35]
     - ``last``
     - Page only. The wordline has no aggressor to wait for and is
       compensated against an erased aggressor (all page bits 1).
   * - [36]
     - ``aggressor_only``
     - Page only. The wordline is sent only to be read as the aggressor of
       the wordline below it. It never leaves the block.
   * - [127:64]
     - ``table``
     - Table write. Entry ``k`` of the offset table is bit ``64+k``.
   * - [66:64]
     - ``clear``
     - Clear errors. Bit ``64+j`` clears ``irq_error[j]``.

``last`` and ``aggressor_only`` are taken from the LP header. The MP and UP
headers of the same wordline must carry the same two values, and a header
with both set is an order error. ``first`` on an MP or UP header is ignored.
A wordline with ``first`` and ``aggressor_only`` both set is legal. Its pages
are freed as soon as its UP completes, and nothing of it leaves.

Per-die order
~~~~~~~~~~~~~

The block keeps for each of the 64 dies whether it is idle or open, the next
page that it expects, and its most recently completed page. A page completes
when its data beat 511 arrives with ``s_axis_tlast`` and every check has
passed. All dies are idle with no completed page after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Die state
     - Accepted next page
   * - Idle
     - An LP with ``first`` set, at any wordline
   * - Open, after a good LP of wordline ``w``
     - The MP of ``w`` with equal flags
   * - Open, after a good MP of ``w``
     - The UP of ``w`` with equal flags
   * - Open, after a good UP of ``w`` without ``last`` or
       ``aggressor_only``
     - The LP of ``w+1`` (modulo 2\ :sup:`24`) without ``first``

A good UP of a wordline marked ``last`` or ``aggressor_only`` returns its die
to idle.

A die opens when its first LP completes and closes when the UP of a wordline
marked ``last`` or ``aggressor_only`` completes. A page that is dropped or
discarded leaves its die's state as it was, so the hub can send the same page
again.

Die-switch rule
~~~~~~~~~~~~~~~

At most one die is open at a time. While a die is open, a page of any other
die is dropped with the rule error. The hub may therefore start another die
only after the UP of the open die's ``last`` or ``aggressor_only`` wordline.

A run that must end before the end of a flash block ends with an
aggressor-only wordline. For example, die 5 sends wordlines 10 (``first``),
11, 12 and 13, then wordline 14 with ``aggressor_only``. Wordline 13 leaves
compensated against the real wordline 14, and the die closes. When the hub
returns to die 5 it sends wordline 14 again, now with ``first``, and goes on
from there.

Header checks
~~~~~~~~~~~~~

The parser checks each header in the order below and acts on the first
check that fails. A packet rejected at its header is consumed through its
``s_axis_tlast`` whatever its length, and only that check's flag is set.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - Step
     - Check
     - Outcome when it fails
   * - 1
     - A page header has no ``s_axis_tlast``, and a table-write or
       clear-errors header has it. In the ECO 2 layout a no-op header
       must have it too.
     - Dropped, length error
   * - 2
     - Base layout only: ``kind`` is not 3 (reserved)
     - Dropped, rule error
   * - 3
     - Page: not equal to its die's most recently completed page (die,
       wordline and page)
     - Discarded silently, no flag
   * - 4
     - Page: no other die is open
     - Dropped, rule error
   * - 5
     - Page: ``page`` is not 3, ``last`` and ``aggressor_only`` are not both
       set, the page is the one its die accepts next (Per-die order), and its
       flags equal those of its wordline's LP
     - Dropped, order error

A table write or clear-errors packet that passes steps 1 and 2 is accepted
whatever the block holds. The ECO 2 layout has no step 2, and a no-op that
passes step 1 is accepted in the same way. Steps 3 to 5 are made only for a
header of kind 0.

A page that passes its header checks is given a slot. If no slot is free, it
waits at the parser with its first data beat, and the FIFO fills behind it.
The length is then checked on the data beats. A page whose ``s_axis_tlast``
comes before data beat 511 (short) or is missing on data beat 511 (long) is
dropped with the length error. A long page is consumed through its
``s_axis_tlast``.

Every page packet that arrives returns exactly one credit: when its wordline
has left and its slot is freed, or when it is dropped or discarded. A dropped
page frees its slot and leaves its die's state as it was. Its credit is
returned once the drop is decided, which can be before its last beat is
accepted: at the header for a page rejected there, and at data beat 511 for
a long page.

No-op packets
~~~~~~~~~~~~~

The hub marks points in its stream with one-beat packets of kind 3, and
every block on the stream must pass them over. In the ECO 2 layout a kind-3
packet is a configuration packet with no effect. A kind-3 header with
``s_axis_tlast`` is accepted whatever the block holds, in one core cycle at
the parser, and it changes no state, flag, credit or table. It needs no
credit and never waits for a slot. Bits [255:2] of its header are ignored,
whatever their values, so a no-op that names a die, a wordline, a page, the
flags or table bits is still a no-op. A kind-3 header without
``s_axis_tlast`` is dropped with the length error and consumed through its
``s_axis_tlast``, as a table write or clear-errors packet of more than one
beat is.

The base layout keeps kind 3 reserved. It drops every kind-3 packet at its
header with the rule error and consumes it through its ``s_axis_tlast``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Kind-3 packet
     - Base layout
     - ECO 2 layout
   * - One beat, ``s_axis_tlast`` on the header
     - Dropped, ``irq_error[2]`` (rule) set
     - Accepted, nothing changes
   * - Two or more beats
     - Dropped at the header, ``irq_error[2]`` set, consumed through
       ``s_axis_tlast``
     - Dropped at the header, ``irq_error[0]`` (length) set, consumed
       through ``s_axis_tlast``
   * - Credit
     - None taken, none returned
     - None taken, none returned
   * - Die states, open die, held pages, tables
     - Unchanged
     - Unchanged

In both layouts the flag is set from the header, at the same beat and in
the same cycle, so the error-flag bound holds for a kind-3 packet in both.
Beats after a kind-3 header are never decoded as headers, whatever they
hold.

The hub may send kind 3 only to parts of the ECO 2 layout. A part of the
base layout, or of any earlier release, flags every kind 3 as a rule error,
which firmware cannot tell from a die-switch breach. No register shows which
layout a part carries, so the firmware takes it from the controller's own
revision. Where it must ask the block, it can send one one-beat kind 3 while
``irq_error[2]`` is clear and fewer than seven slots hold a page, and read
``irq_error[2]`` once the 80-cycle bound has passed. Set means the base
layout, and a clear-errors packet with bit 66 then clears the flag.

Offset table and compensation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset table has 64 one-bit entries, and a table write replaces all 64.
Compensation bit ``i`` of beat ``b`` is ``table[k]`` with
``k = {V_LP, V_MP, V_UP, A_LP, A_MP, A_UP}``, where ``V_x`` is bit ``i`` of
beat ``b`` of the victim's page and ``A_x`` that of its aggressor, the next
wordline of the same die, and ``table`` is the table that the victim's
wordline takes. ``V_LP`` is bit 5 of ``k``. For a ``last`` wordline every
``A_x`` is 1. For example, a cell with victim bits 1, 0, 1 and erased
aggressor bits 1, 1, 1 has ``k`` = 47 and takes bit 111 of the header of the
table write that its wordline takes.

A table write is accepted whatever the block holds. It is never dropped
because pages are held, it needs no credit, and it never waits for the
compensation of the wordlines already held. The only table write that is
dropped is one whose header lacks ``s_axis_tlast`` (Header checks, step 1).
A write is taken when the parser accepts its header.

Each wordline that leaves takes the table of the last table write that
precedes its UP header on the stream, or the all-zero table if no write has
been accepted since the core reset. The UP meant here is the one that
completes. A UP that is dropped fixes no table, and a duplicate discarded
after a hub reset leaves the table that the first copy fixed. A wordline's
table does not change after its UP completes, so a wordline whose UP came
before a write keeps the older table, even when its compensation page starts
after that write, for example while it waits for its aggressor. All 512
beats of a compensation page use one table. Aggressor-only wordlines have no
compensation page and take no table. A ``last`` wordline takes its table in
the same way and is compensated against an erased aggressor.

The table of a wordline therefore depends only on the order of the packets
on the stream, never on when they arrive, on back-pressure at the egress or
on when its compensation page starts. For example, die 2 sends table write
``T1``, wordline 20 with ``first``, the LP and MP of wordline 21, table write
``T2``, the UP of 21, table write ``T3``, the LP of 22, table write ``T4``,
the MP and UP of 22 and then wordline 23 with ``last``. Wordline 20 leaves
with ``T1``, 21 with ``T2`` (the write between its MP and UP precedes its UP
header), and 22 and 23 with ``T4``. ``T3`` is taken by no wordline. The
compensation page of 21 starts only once the UP of 22 has completed, after
``T3`` and ``T4``, and it still uses ``T2``.

Credits
-------

The block grants one credit for each free slot and one more for a page that
waits at the parser, so nine when it holds no page. The hub sends a page only
when it holds a credit and subtracts one for each page. Configuration
packets, no-op packets among them, need no credit. ``hub_credit_return``
high for one hub cycle returns one credit. The block returns a credit for every page packet that arrives, as
listed under Header checks, and never returns one while ``hub_credit_init``
is high.

While ``hub_credit_init`` is high the hub holds its count at zero and sends
nothing (``s_axis_tready`` is low). When it falls, the block returns the
credits that it then has, one for each free slot plus one, and from then on
one for each page that leaves, is dropped or is discarded. Credits freed in
one cycle (six when a wordline and its aggressor-only neighbour leave
together) are returned in following hub cycles, at most one a cycle. The
delay from a slot's release to its pulse is not specified. With the hub idle
and the egress drained, the hub's count equals nine minus the number of pages
held in the block, nine when it is empty.

Egress
------

A wordline leaves as four pages, LP, MP, UP and compensation, 512 beats each,
with no other page between them. ``m_axis_tlast`` is high on beat 511 of
every page. ``m_axis_tdest`` and ``m_axis_tuser`` are the same on every beat
of a page.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value
   * - ``m_axis_tdest[2:0]``
     - ``die[5:3]``, the channel
   * - ``m_axis_tuser[28:5]``
     - ``wordline``
   * - ``m_axis_tuser[4:3]``
     - Page kind: 0 LP, 1 MP, 2 UP, 3 compensation
   * - ``m_axis_tuser[2:0]``
     - ``die[2:0]``, the die within the channel

Wordlines leave in the order in which their three pages completed, whatever
the die. A wordline starts as soon as its own pages are complete, and its
compensation page starts once its aggressor's three pages are complete (at
once for a ``last`` wordline), so ``m_axis_tvalid`` can be low between the UP
and the compensation page. Aggressor-only wordlines never leave. The data
pages carry the cells exactly as they arrived.

While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the beat and its
sideband stay unchanged. Only a core reset takes ``m_axis_tvalid`` low
without a transfer. With ``m_axis_tready`` always high and ``LANES`` = 256,
a wordline takes 2,048 core cycles (2.56 us at 800 MHz, 2.276 us at 900 MHz)
and wordlines of one run follow back to back. After a run that ends with an
aggressor-only wordline, the first wordline of the next die starts at most
520 core cycles late with the hub sending at full rate (Heulandite-PCR
specification, Throughput and channel buffering). At ``LANES`` = 128 the compensation page takes 1,024 cycles and
``m_axis_tvalid`` may be low between its beats. ``LANES`` is a parameter of
the top, set to 256 from the synthesis.

Error flags
-----------

Each bit of ``irq_error`` is sticky. ``irq_error`` shows the flag after at
most 80 rising edges of ``core_clk`` (100 ns at 800 MHz, 88.9 ns at 900 MHz)
that follow the ``hub_clk`` edge at which the beat that shows the error is
accepted, provided that fewer than seven slots hold a page, complete or still
arriving, when the header of that packet is accepted on the ingress. With
more held, a page ahead of it can wait at the parser for a slot, and the flag
follows soon after the parser takes the beat. The beat that
shows an error is the header for every error found at the header, the beat
with ``s_axis_tlast`` for a short page and data beat 511 for a long page.

The worst case for the bound is a beat that enters a full FIFO whose last
entries are eight pages of three beats, the most that the credits allow
behind a held page. The parser takes one FIFO entry a core cycle, and each of
these pages stops it for one more cycle at the tracker answer and one at the
slot grant, so they add 16 cycles to the time that the FIFO's depth takes to
drain. That time is counted in core cycles at either grade, since the hub
side only decides when the beat enters the full FIFO. The errors run of the
testbench (``+test=errors``) builds this case behind a good LP, with a
reserved packet kind as the offending beat, at eight phases of the hub clock
against the core clock. With ``core_clk`` at 1.25 ns it measures the rule
flag 77 to 79 core cycles after that header is accepted, one cycle inside
the bound. At 1.111 ns it measures 79 core cycles
at its worst (run release-2.0). In the ECO 2 layout a one-beat kind 3 sets
no flag, so the ECO's bench builds the same case around a two-beat kind-3
packet, whose length flag is set at its header, behind a clear of that
flag. It measures 79 core cycles at its worst at both 1.25 and 1.111 ns
(77 to 79 and 76 to 79 over the eight clock phases), one cycle inside the
bound.

.. list-table::
   :header-rows: 1
   :widths: 6 12 52 30

   * - Bit
     - Class
     - Set by
     - Cleared by
   * - 0
     - length
     - A short or long page, a page header with ``s_axis_tlast``, a
       configuration packet of more than one beat (in the ECO 2 layout a
       kind-3 packet too)
     - Clear-errors bit 64, core reset
   * - 1
     - order
     - A page out of its die's order, page code 3, flags that differ from the
       LP's or that set both ``last`` and ``aggressor_only``
     - Clear-errors bit 65, core reset
   * - 2
     - rule
     - A page of another die while a die is open, and in the base layout
       a kind-3 packet
     - Clear-errors bit 66, core reset
   * - 3
     - deadlock
     - No held wordline can ever leave, every slot is allocated and a page
       waits at the parser for a slot
     - Core reset only

Flags are set and cleared in the order of the packets on the stream. A clear
clears every error shown by a packet before it and none shown by a packet
after it. A hub reset clears none. The deadlock flag rises three core cycles
after its condition first holds and never without it. Back-pressure on the
egress never raises it, because a wordline that waits only for
``m_axis_tready`` can still leave. Because the block drops every page that
breaks the die-switch rule, no input stream can bring the condition about,
whatever the hub does with its credits, so the flag is not expected to be
seen. Once it is set, the block waits for a core reset. The flag is kept
because a fault in the slot or release state would otherwise stop the block
with no sign at its ports, and the deadlock-flag bench raises it by forcing
the scoreboard to check its timing.

Resets
------

Both clocks must run while a reset input is low. Each figure below is
counted in cycles of the clock that it names, which fixes its time at each
grade.

.. list-table::
   :header-rows: 1
   :widths: 46 24 15 15

   * - Figure
     - Cycles
     - 800 MHz
     - 900 MHz
   * - Each reset input low, at least
     - 16 rising edges of ``core_clk`` and 16 of ``hub_clk``
     - 20 ns
     - 17.8 ns
   * - The same in ``shift``
     - 16 rising edges of each clock
     - 160 ns
     - 160 ns
   * - ``hub_credit_init`` high after either reset input falls, at most
     - 12 of ``hub_clk``
     - 12 ns
     - 12 ns
   * - Egress beats can still be transferred after ``core_rst_n`` falls
     - At the first 5 edges of ``core_clk``
     - 6.25 ns
     - 5.56 ns
   * - Tracker sweep after a core reset, inside the next row
     - 64 of ``core_clk``
     - 80 ns
     - 71.1 ns
   * - ``hub_credit_init`` low after the later reset input rises, at most
     - 128 of ``core_clk``
     - 160 ns
     - 142.2 ns

A reset input held low for 20 ns with both clocks at speed therefore serves
both grades. ``s_axis_tready`` is low while ``hub_credit_init`` is high, and a
beat accepted on the ingress after a reset input has fallen and before
``hub_credit_init`` rises may be lost. After the first five ``core_clk``
edges that follow the fall of ``core_rst_n``, ``m_axis_tvalid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Effect on
     - Hub reset alone
     - Core reset alone
     - Both together
   * - Packet at the parser
     - Aborted: slot freed, die state as it was, a configuration packet not
       yet applied is lost
     - Discarded
     - Discarded
   * - Complete pages held
     - Kept
     - Discarded
     - Discarded
   * - Ingress FIFO
     - Flushed on both sides
     - Flushed on both sides
     - Flushed on both sides
   * - Egress wordline in progress
     - Continues
     - Cut off within five ``core_clk`` edges
     - Cut off
   * - Credits
     - Both counts restart. The block returns free slots plus one.
     - Nine returned after the sweep
     - Nine returned after the sweep
   * - Die states, offset tables
     - Kept, with every table write that the parser accepted and the table
       of every held wordline
     - All dies idle (64-cycle sweep), every table all zero
     - As core reset
   * - ``irq_error``
     - Kept
     - All clear after the first five ``core_clk`` edges that follow the
       fall of ``core_rst_n``
     - As core reset

After a hub reset alone the hub resends from its last completed page onward,
configuration packets included, because that page may have been lost in the
FIFO. If it did reach the block, the copy equals its die's most recently
completed page and is discarded silently under check 3, and its credit is
returned. A table write that the block accepted before the reset is kept,
and its resend writes the same contents, so each wordline takes the same
table whether or not the first copy arrived.

After a core reset the block holds nothing and every table is all zero. The
hub then rewrites its newest table before any page, because every held
wordline was discarded and is sent again. It restarts every die that still
had wordlines to send at its oldest wordline that did not leave completely,
with ``first`` on its LP. A wordline sent again takes the table of the
last write before its new UP, which can be newer than the one that it held
before the reset. The channel engines discard the wordline that
was cut off.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Release and allocation of one slot in one cycle
     - Allowed. A slot is freed in the core cycle after the last beat of the
       wordline that frees it is accepted, and it can be allocated in that
       cycle to the page waiting at the parser, whose first beat is written
       on the next cycle. No read of the old page is issued after its
       release.
   * - Two pages of one die back to back
     - The second header is checked against the die state that the first
       page left, as if the first had completed long before.
   * - Table write while wordlines are held
     - Accepted with no flag, also in the cycle in which the last held slots
       are freed. Every held wordline keeps its table to the last beat of
       its compensation page, and the write applies only to wordlines whose
       UP header follows it. No compensation page mixes two tables.
   * - Table write queued straight behind a UP
     - With the FIFO full, the write's header is accepted in the core cycle
       after the UP's data beat 511. It applies to later wordlines and never
       to the wordline of that UP.
   * - Table write between the pages of one wordline
     - A write after the LP or MP of a wordline and before its UP header
       applies to that wordline.
   * - Table writes in bursts
     - Any number of table writes may follow one another, one beat each,
       whatever the block holds. Each is accepted in one core cycle, and
       none waits or is dropped. Of the writes between two UP headers only
       the last is taken by a wordline, and the earlier ones have no effect
       at the ports.
   * - UP dropped after a table write
     - The dropped UP fixes no table. Its wordline takes the table of the
       last write before the UP that completes, so a write between the
       dropped UP and its resend applies to it.
   * - Table write in flight at a hub reset
     - Order free. The write either was accepted before the reset or is
       lost with the FIFO, and the hub's resend writes the same contents,
       so every wordline takes the same table in both cases.
   * - Drop against a credit
     - Each dropped or discarded page returns exactly one credit, also when
       slots are freed by a leaving wordline in the same cycle. The order of
       the pulses is free.
   * - Page while every slot is allocated
     - The page waits at the parser until a slot frees. Packets behind it
       wait in the FIFO. A page rejected at its header needs no slot and is
       consumed at once.
   * - Reset against a transfer in flight
     - Ingress: see Resets, the hub restarts at a packet boundary after
       ``hub_credit_init`` falls. Egress: a hub reset does not touch it, and
       after a core reset the channel engine discards the partial wordline.
   * - Hub reset in the cycle in which a page completes
     - Order free. The page either completes or is aborted, and the resend
       gives the same end state in both cases.
   * - Clear errors against a new error in the same cycle
     - Stream order decides. For one bit, a set and a clear in the same
       cycle leave the bit set.
   * - Duplicate page after a hub reset
     - Discarded silently with its credit returned, also while another die
       is open and also when all slots are allocated. A page equal to any
       older page of its die is checked as usual and is an order error.
   * - Aggressor-only copy and reopened copy of one wordline
     - After a run ends with wordline ``w`` as aggressor-only, the die may
       reopen at ``w`` with ``first`` while the old copy is still held. The
       wordline ``w - 1`` reads the aggressor-only copy as its aggressor, and
       the reopened ``w`` leaves with its own pages.
   * - A reset while ``hub_credit_init`` is still high
     - The initialization starts again. From the third ``hub_clk`` edge
       after the reset input falls, ``hub_credit_init`` is high, or from the
       fourth when the first edge samples the fall as metastable and it
       resolves to the old level. Before that it can still fall, because
       the reset has not yet passed its synchronizer.

The rows below hold for the ECO 2 layout. In the base layout each kind-3
packet in them is dropped at its header with the rule error instead, and
everything else happens as stated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - One-beat kind 3 while every slot is allocated
     - Accepted in one core cycle, without waiting and without a flag. For
       example, with wordlines ``n`` and ``n+1`` and the LP and MP of
       ``n+2`` of one die in the eight slots, a kind 3 and then the UP of
       ``n+2``: the kind 3 is consumed at once, the UP waits at the parser
       on the ninth credit and is given one of the slots of ``n`` in the
       cycle in which they are freed, and the hub's credits add up to nine
       throughout.
   * - Kind 3 behind a page that waits for a slot
     - The waiting page holds the parser with its first data beat, so the
       kind 3 waits in the FIFO behind it, as any packet does, and is
       taken once the page has its slot and its beats have gone in.
   * - Kind 3 straight after a UP
     - With the FIFO full, the kind-3 header is accepted in the core cycle
       after the UP's data beat 511. The UP's wordline keeps its table, and
       a table write behind the kind 3 applies only to later wordlines, as
       it would with no kind 3 between.
   * - Kind 3 first after a reset
     - A one-beat kind 3 sent as the hub's first beat after
       ``hub_credit_init`` falls, after a hub reset, a core reset or both,
       is accepted with no effect. The hub may send it with no credit.
   * - Kind 3 while a die is open
     - No rule error, whatever its die field. The open die stays open and
       still expects the same page, and a kind 3 between the pages of one
       wordline changes neither that wordline's flags nor its table.
   * - Kind 3 of more than one beat
     - Dropped at the header with the length error, in the same cycle in
       which a reserved kind set the rule error in the base layout. Its
       other beats are consumed through ``s_axis_tlast`` and never decoded
       as headers. It returns no credit.
   * - Kind 3 in flight at a hub reset
     - Order free. It is either taken before the reset or lost with the
       FIFO, with no effect either way, so the hub need not resend it.

Software-visible state
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - State
     - After core reset
     - Changed by
   * - Newest table, 64 bits
     - All 0
     - Every accepted table write
   * - Table of each held wordline that has not left
     - None held
     - Fixed to the newest table when its UP completes, dropped when the
       wordline leaves
   * - ``irq_error[3:0]``
     - All 0
     - Errors, clear-errors packets (bits 2:0)
   * - Per die: idle or open, next page, most recently completed page
     - Idle, none
     - Completed pages
   * - Open die
     - None
     - First completed LP of an idle die, completed closing UP
   * - Held pages and their credits
     - None, nine credits
     - Pages, leaving wordlines, drops, discards

A one-beat no-op changes none of this state in the ECO 2 layout, and a
longer one only sets ``irq_error[0]``. In the base layout every kind-3
packet sets ``irq_error[2]`` and changes nothing else.

No table can be read. Neither the table in force at the compensation
engine nor the two banks that hold the tables of held wordlines are visible
at any port, and nothing shows in which bank a table is held or when it is
copied. The hub knows each wordline's table from its own stream. It is the
last table write that the hub sent before that wordline's UP, or all zero
since the last core reset. A table write that the hub sent is lost only
when its header lacked ``s_axis_tlast``, which sets the length flag, or when
a reset took it from the FIFO, which the hub's resend after a hub reset and
its rewrite after a core reset make good. The compensation bits at the
egress are the only trace of a table.

Earlier releases
----------------

Releases 2.0 and 2.1 behave at their ports exactly as the base layout of
release 2.2, and release 1.2 as they do at the 800 MHz grade. Release 1.2
was not built for 900 MHz.

Firmware that must also drive release 1.1 parts needs one more rule. In
release 1.1 a table write is applied only while the block holds no page,
which the hub sees as holding all nine credits. A table write that arrives
while a page is held is dropped with the rule error (``irq_error[2]``), and
the old table stays. Every compensation page then uses the table of the last
write applied before it, and a core reset sets the table to all zero. A
write parsed in the cycle in which the last held slots are freed may be
applied or dropped (order free). After every core reset the hub rewrites
the table before any page. The rest of this document, its rules for table
writes and tables aside, holds for release 1.1 at 800 MHz.
