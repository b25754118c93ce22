Heulandite-PCR specification
============================

Heulandite-PCR is the wordline program reorderer with coupling
precompensation of our enterprise SSD controller. It sits between the
write-cache hub and eight NAND channel engines, and the controller carries two
of them. The hub sends TLC pages, and the block holds them in eight page slots
until the wordline above (the aggressor) has also arrived. Each wordline then
leaves as its LP, MP and UP pages followed by a compensation page with one bit
per cell, which tells the channel engine which cells get a verify-step offset.

The block is one flat level, ``heulandite``, on ASAP7 with the stack cut to
M7. Signals route on M2 to M7, and the power grid shares M6 and M7 with them.
The port-level behaviour, fully enough to verify from, is in Heulandite-PCR
interface. This document explains the design behind it and derives its sizes
and margins. Release 2.0 is one layout closed at a 900 MHz core clock and
signed off at both speed grades, 800 and 900 MHz. Its RTL holds the offset
table written in flight, which release 1.2 added to release 1.1's layout as
an ECO. Release 2.0 and the 900 MHz grade derives what the faster grade
changes, and release 2.1 closes that layout again at its causes. Release 2.2
adds spare cells to it and makes ECO 2, the no-op packet, in metal only.
Release 2.3 holds the core reset at the hub side, and release 2.4 lays the
base out again with its port buffers at their pins.

Data flow
---------

====================  =====  ======================================================
Unit                  Clock  Contents
====================  =====  ======================================================
Ingress FIFO          both   Input register, four ``fakeregfile_64x64`` as 64-bit
                             slices of 64 entries, ``tlast`` in flops, Gray
                             pointers, ``s_axis_tready`` from a registered
                             almost-full
Credit link           both   Owed-credit count, a Gray count that crosses to
                             ``hub_clk``, return pulses
Packet parser         core   Header decode, checks, table writes and the
                             newest-bank pointer, page beats to the page buffer
Dependency tracker    core   Two ``fakeram7_64x28`` indexed by die: the order
                             word (expected wordline and page, ``last``,
                             ``aggressor_only``) in one, and in the other
                             whether the die was ever opened and the ``first``
                             flag of its wordline. Writes wait in a one-entry
                             buffer that header reads are forwarded from.
Release scoreboard    core   Eight slot entries in flops, searched associatively,
                             and a two-entry victim queue with a table tag per
                             entry. Allocates, releases, presents the next
                             victim, starts table copies, returns credits,
                             detects deadlock.
Page buffer           core   Sixteen ``fakeram7_256x256``, two per slot. Beat
                             ``b`` goes to macro ``b[8]`` at row ``b[7:0]``.
                             Write-data register per tier, row register,
                             2:1 select and slot register per slot.
Read crossbar         core   Eight slots to six registered 256-bit ports: victim
                             LP, MP, UP and aggressor LP, MP, UP
Compensation engine   core   Two 64-bit table banks, and ``LANES`` lookups a
                             cycle into copies of the 64-entry table
Egress                core   Read sequencer, 13-beat egress buffer whose head
                             is the output register
====================  =====  ======================================================

A page enters at 1.0 GHz, crosses to the core clock in the FIFO and is
written into a free slot one beat a cycle. When a wordline's three pages are
complete the sequencer reads them out one after the other through the
crossbar. Its compensation page reads all six pages of the victim and its
aggressor at once, and each of the ``LANES`` engine lanes looks up one cell's
bit in the table. Slots are freed once both wordlines that read them have
gone out, and each freed slot returns a credit to the hub.

Memories
~~~~~~~~

Every macro sits behind a wrapper of ours, and simulation uses our own
behavioral models of the three macros and of the clock gate, with the pin
names of the kit's LEF and Liberty.

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 50

   * - Macro
     - Count
     - Use
     - Behaviour of the model
   * - ``fakeram7_256x256``
     - 16
     - Page slots, two per slot
     - Single port, read data registered on ``clk``. A write replaces the
       whole word and also reads, so ``rd_out`` then shows the word as it
       was before the write. With ``ce_in`` low ``rd_out`` holds. Never
       reset.
   * - ``fakeram7_64x28``
     - 2
     - Dependency tracker
     - As ``fakeram7_256x256``
   * - ``fakeregfile_64x64``
     - 4
     - Ingress FIFO, written on ``hub_clk``, read on ``core_clk``
     - Write through a bit mask, which the wrapper holds at all ones.
       ``rdata_out`` changes after an ``rclk`` edge with ``ren_in`` high and
       holds otherwise. Never reset.

The page-buffer wrapper takes separate read and write requests and asserts
that they never come in one cycle, since the single port would return the
row being written. The FIFO uses the register file's held output as one of
its read stages. The kit's macro timing views are typical only, so the
timing of every path through a macro is an estimate, and the constraints
derate the macros twice as much as the cells.

Clocks, modes and constraints
-----------------------------

============  ===================  ===========================================
Name          Frequency            Notes
============  ===================  ===========================================
``core_clk``  800 MHz, 1.25 ns or  Everything but the hub side. A quarter of
              900 MHz, 1.111 ns    the channel transfer rate, so a byte-wide
                                   channel moves 32 bits a cycle.
``hub_clk``   1.0 GHz, 1.0 ns      Ingress stream, FIFO write side, credit
                                   outputs, asynchronous to ``core_clk``
``func``      both at speed        ``scan_en`` held at 0
``shift``     both at 100 MHz      ``scan_en`` held at 1
============  ===================  ===========================================

Each speed grade has its own ``func`` constraints, and they differ only in
the core period and its setup uncertainty (Release 2.0 and the 900 MHz
grade). Timing is closed at SS (0.63 V, 100 C) for setup and at SS and FF
for hold, with 3% of the period as setup uncertainty, 8 ps for hold and 5%
OCV. The port budgets are 450 ps on the hub side (stream input, ready and credit
outputs) and 550 ps on the egress and error outputs, with every port driven
by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. The paths between the clocks
are the FIFO's Gray pointers, the credit Gray count, the reset, flush and
busy bits that each side carries into the other, and the FIFO's ``tlast``
flops. The core side reads a ``tlast`` flop only once the synchronized write
pointer has passed it, at least two core cycles after it was written, so it
is stable while read. Every other crossing ends in a two-flop synchronizer.
All of them are constrained with a maximum delay of one hub period (1.0 ns)
and are otherwise asynchronous.

Packets and protocol
--------------------

Every packet starts with a header beat and ends with ``s_axis_tlast``.

=========  ===================  ==================================================
Bits       Field                Meaning
=========  ===================  ==================================================
[1:0]      ``kind``             0 page, 1 table write, 2 clear errors, 3 reserved
                                (a no-op in ECO 2)
[7:2]      ``die``              Channel ``die[5:3]``, die in the channel
                                ``die[2:0]``
[31:8]     ``wordline``         24-bit wordline address
[33:32]    ``page``             0 LP, 1 MP, 2 UP, 3 invalid
[34]       ``first``            No victim below in this run, read on the LP only
[35]       ``last``             No aggressor to wait for, compensated against an
                                erased aggressor
[36]       ``aggressor_only``   Sent only as the aggressor of the wordline below,
                                never leaves
[127:64]   ``table``            Table write, entry ``k`` is bit ``64+k``
[66:64]    ``clear``            Clear errors, bit ``64+j`` clears ``irq_error[j]``
=========  ===================  ==================================================

A page packet is the header and 512 data beats of 256 cells. A table write
and a clear-errors packet are one beat. ``last`` and ``aggressor_only`` come
from the LP header and must repeat on the MP and UP headers.

Per-die order and the die-switch rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per die, pages arrive in wordline order, and LP, MP, UP within a wordline.
An idle die opens with an LP marked ``first``, and it closes when the UP of a
wordline marked ``last`` or ``aggressor_only`` completes. At most one die is
open at a time, and a page of another die is dropped with the rule error.

The rule is what keeps the slots from deadlocking. Eight slots hold at most
two complete wordlines and two more pages, so the oldest resident wordline
must always be able to finish. With one die open, the slots hold wordlines
``n``, ``n+1`` and two pages of ``n+2`` of that die, and older wordlines of
closed dies, all of which can finish. The third page of ``n+2`` waits at the
parser on the ninth credit. When ``n`` goes out that page enters a freed slot
on the next cycle, completes about 515 cycles later and is ready about 1,000
cycles before the compensation page of ``n+1`` needs it. If another die
could open as soon as a ``last`` wordline had started, the slots could fill
with two dies that each wait for the other. The message model finds exactly
that with the rule of the first plan: die A sends wordline 0 and the LP and
MP of wordline 1 marked ``last``, die B sends its wordline 0 and the LP of
its wordline 1, and the ninth page waits while neither wordline 0 can get
its aggressor.

The cost of the rule is that a run of wordlines goes to one die and so to
one channel. Ending a run with a ``last`` wordline gives that wordline the
wrong compensation when the wordline above is programmed later. A run
therefore ends with the next wordline's pages marked ``aggressor_only``. They
are read as the aggressor of the run's last victim, freed when it goes out,
and sent again with ``first`` when the die reopens. For example, die 5 sends
10 (``first``), 11, 12, 13 and then 14 (``aggressor_only``), and later 14
(``first``), 15 and so on. Only the last wordline of a flash block is sent as
``last``.

The reopened wordline can arrive while its aggressor-only copy is still
held, because the die closes when the copy completes, not when it is freed.
Both copies then hold the same die, wordline and page, and the models showed
that a slot search on those fields alone finds both. Two rules keep them
apart:

* A victim never searches for its own slots. The scoreboard records them
  from the parser as the wordline's pages complete, and an aggressor-only
  wordline never enters the victim queue.
* The aggressor search matches the victim's die, its wordline plus one and
  a complete page, and leaves out the slots of a wordline marked ``first``,
  which no victim reads as its aggressor.

The wordline below therefore reads the aggressor-only copy, and the reopened
wordline leaves with its own pages. Eight slots cover this case: 13, the
copy of 14 and two pages of the new 14 fill them, and 13 can finish.

Header checks, drops and duplicates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser checks each header in a fixed order, and the first check that
fails decides:

#. Length at the header. A page header must not carry ``tlast``, and a
   table-write or clear-errors header must.
#. Reserved kind. ECO 2 removes this step (Release 2.2).
#. For a page, whether it repeats its die's most recently completed page.
#. For a page, whether another die is open.
#. For a page, the per-die order and the flags.

A packet rejected at its header is consumed through ``tlast`` without a
length check, and only the flag of the failing check is set. A good page is
checked for length on its data beats. The models and the RTL share this
order, so a duplicate is discarded silently even while another die is open,
and a page of another die with page code 3 is a rule error, not an order
error.

The tracker is read in the cycle in which a page header is accepted, and
the checks are made on its answer in the next cycle. A completed page's new
word reaches the tracker a cycle after the page's last beat and waits in a
one-entry buffer for a cycle in which the macros have no read. A header of the same
die reads the buffer instead of the macro. Without this forwarding a header
that follows its die's previous page in the next cycle sees a page out of
order, which the pipeline model showed.

A page is given a slot only after it has passed its header checks. A page
dropped later frees its slot, and every dropped page leaves its die's state
as it was, so the hub can resend it. The credit of a dropped page is
returned when the drop is decided, not at its ``tlast``: at the header check
for a page rejected there, at the beat with ``tlast`` for a short page, and
at data beat 511 for a long page, whose remaining beats are consumed
afterwards. The compensation page of a victim starts only once its
aggressor's three pages are complete and length-checked, so a page that is
dropped late can never have been read.

A page equal to its die's most recently completed page (die, wordline and
page) is discarded with no flag and its credit returned. This is for the
resend after a hub reset. The hub cannot know whether its last complete page
reached the parser before the FIFO was flushed, so it sends it again, and the
copy is discarded if the first one arrived. A legal stream never repeats
that page, so the check fires only on resends. The last completed page is
not stored, because the order word implies it: for an open die it is the
page before the expected one, and an idle die keeps the wordline of its
closing UP with page code 3. A die that was never opened since the core
reset has no completed page, which the bit in the second macro records.
Without it, a swept word of zero would read as a die that expects the LP of
wordline 0.

Offset table
~~~~~~~~~~~~

The table has 64 one-bit entries indexed by ``{V_LP, V_MP, V_UP, A_LP, A_MP,
A_UP}`` (victim bits first, ``V_LP`` the MSB), so the level coding lives in
the table contents. A ``last`` victim uses all-ones aggressor bits. Every
table is all zero after a core reset.

The controller's firmware retunes the table as the NAND's temperature
drifts, and it must not have to drain the block to do so. A table write is
therefore accepted whatever the block holds, and each wordline takes the
table of the last write before its UP header (Heulandite-PCR interface,
Offset table and compensation). The table cannot simply take effect when it
is parsed, because that is one or two wordlines ahead of the egress. It
would split a compensation page or reach wordlines that were sent before it.
The block therefore keeps each held wordline's table until its compensation
page is done, in the three tables that Offset table banks describes.

Slots, release and allocation
-----------------------------

The scoreboard keeps its state in flops:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Register
     - Count
     - Contents
   * - Slot entry
     - 8
     - Die, wordline, page and ``first`` of the page held, allocated and
       complete bits, victim-done and aggressor-done marks
   * - Victim queue entry
     - 2, and a head register
     - Die, wordline, wordline plus one, ``last``, and the slots of its LP,
       MP and UP, with a table tag beside it (Offset table banks)
   * - Wordline being received
     - 1
     - Slots of its LP and MP
   * - Wordline in the egress
     - 1
     - Taken bit, its own three slots and its aggressor's three slots
   * - Release registers
     - 1
     - ``rel_valid``, ``rel_aggr_ready`` and the aggressor's three slots

A slot entry has no fill count, since the parser counts the beats of the
page that it writes. ``last`` and ``aggressor_only`` are not kept per slot
either. The parser's header registers hold them for the page being
received, and the victim queue keeps ``last`` for each waiting victim.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Meaning
     - Leaves when
   * - Free
     - Holds nothing
     - A page that passed its header checks and holds its first data beat
       is allocated to it
   * - Filling
     - Receives the page at the parser
     - Data beat 511 arrives with ``tlast`` (to Held), or the page is
       dropped or aborted by a reset (to Free)
   * - Held
     - Complete page, with its two marks
     - Both marks are set (to Free)

Marks are set as follows. Aggressor-done is set at allocation for the pages
of a ``first`` wordline, which no victim reads. The MP and UP take ``first``
from the tracker's second macro, where their LP left it. Victim-done is set
on all three slots of an ``aggressor_only`` wordline in the cycle after its
UP completes, because it never leaves. A wordline marked both ``first`` and
``aggressor_only`` is therefore freed in the cycle after its UP completes,
and nothing of it is read. Otherwise the sequencer raises ``wl_done`` one
cycle after the last compensation beat of a wordline is accepted at the
port. In that cycle the wordline's own three slots get victim-done and its
aggressor's three slots get aggressor-done. A ``last`` wordline has no
aggressor slots to mark.

Release and allocation happen in one cycle. In the cycle of ``wl_done`` the
scoreboard frees every slot with both marks (up to six, when the aggressor
was aggressor-only) and can allocate one of them to the page waiting at the
parser, whose first beat is written on the next cycle. The parser holds that
first beat in a register while it waits. Because the block grants one credit
more than it has free slots, such a page is normally waiting, and the freed
slot does not sit idle for the round trip to the hub (about 12 core cycles
at 800 MHz, and a little more at 900 MHz, whose hub side takes as long in
ns).
The freed slots are registered and counted a cycle later, off the release
path, and their credits reach the credit link in the cycle after that.

A wordline joins the victim queue when its UP completes, unless it is
aggressor-only. Each victim holds three slots, so no more than two wait. The
head of the queue is presented to the sequencer in the release registers,
and both entries' aggressors are searched every cycle, so a take only moves
the head register. The sequencer takes the wordline (``rel_take``) in the
cycle that issues the last read of its compensation page (at ``LANES`` =
128 the cycle after, which carries the upper half of that beat), and the
scoreboard presents the next one from the following cycle. Wordlines therefore leave in
the order in which their UP completed, and those of a run leave back to
back.

==========================================================  ===========
Event                                                       Core cycle
==========================================================  ===========
Parser accepts the last beat of a victim's UP               ``t``
``rel_valid`` rises, the queue being empty                  ``t+2``
Parser accepts the last beat of the aggressor's UP          ``a``
``rel_aggr_ready`` rises                                    ``a+3``
Last compensation beat of a wordline accepted at the port   ``e``
``wl_done``, slots released, waiting page granted           ``e+1``
First beat of the granted page on the parser's write port   ``e+2``
Credits of the released slots on ``credit_add``             ``e+3``
Drop of a page decided by the parser                        ``d``
Its credit on ``credit_add``                                ``d+3``
==========================================================  ===========

Credits
-------

The block grants one credit per free slot and one for the page waiting at
the parser, nine after a core reset. Each page packet returns exactly one
credit, whether it leaves with its wordline, is dropped or is discarded. The
core side counts owed credits and steps a 5-bit binary count at most once
per core cycle. Its Gray copy crosses to ``hub_clk``, so it changes by one
bit at a time even when a wordline frees six slots at once, and the hub side
pulses ``hub_credit_return`` once for each step. Because the hub side runs
faster, it keeps up with one step per core cycle.

``hub_credit_init`` is high while either domain is in reset or the core side
is initializing (the tracker sweep after a core reset and the credit recount
after any reset). Meanwhile ``s_axis_tready`` is low, the hub holds its
count at zero, and no credit is returned. A return pulse already registered
when ``hub_credit_init`` rises is dropped, because the recount covers it.

Both counts restart on either reset. Once the flush has ended and, after a
core reset, the tracker sweep is done, the scoreboard recounts: it hands the
credit link one credit per free slot plus one. Credits freed before the
recount are not counted again, because the recount already counts their
slots as free. The message model makes the same choice, and its check that
the credits add up to nine holds with it. Credits freed after the recount
wait in the owed count until ``hub_credit_init`` falls. ``core_ready`` rises in the cycle after the
recount reaches the credit link, and ``hub_credit_init`` falls once that has
crossed to ``hub_clk``.

Read pipeline and egress
------------------------

A read issued by the sequencer in cycle ``t`` is on the egress port in cycle
``t+6``, against the limit of seven.

======  ==================================================================
Cycle   Stage
======  ==================================================================
t       Sequencer issues, the slot's address register loads at the end
t+1     SRAM samples the address, data out 218 ps after the edge
t+2     2:1 select between the slot's two macros into the slot register
t+3     Crossbar register, 8 slots to 6 ports
t+4     Engine register, a lookup for the compensation page and a plain
        copy for data pages
t+5     Output register, the head of the egress buffer
t+6     Beat on the port
======  ==================================================================

The seventh cycle is kept for a repeater stage if placement needs one. The
pipeline never stalls. The egress buffer holds 13 beats, the output register
and 12 stored entries of 289 bits (data, ``tlast``, ``tdest``, ``tuser``).
The sequencer issues a read only while fewer than 13 beats are issued and
not yet accepted at the port, so the buffer cannot overflow and
``m_axis_tready`` reaches only the buffer and the issue counter. The
pipeline holds five beats between issue and the output register, which
leaves eight for back-pressure before the sequencer waits. When the buffer
is empty the output register loads straight from the engine register, so the
buffer adds no cycle. A slot is never read in a cycle in which it is
written, which its single port could not do, because a wordline starts only
when its own pages are complete and its compensation page only when its
aggressor's pages are.

A wordline leaves as LP, MP, UP and compensation, 512 beats each. At
``LANES`` = 256 that is 2,048 cycles. At 128 each compensation read is
followed by a cycle that issues no read and carries the upper half of the
cells through the engine, so the compensation page takes 1,024 cycles and
the wordline 2,560. The upper half of a beat then reaches the port seven
cycles after its read, which is still within the limit. ``LANES`` is set
from the synthesis of both values, as near as possible to the planned
50,000 instances. That run gave 36,616 instances at 128 and 43,395 at 256,
so ``LANES`` is 256.

Throughput and channel buffering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2,048-cycle rate is the block's rate with the egress always ready, and
it holds wordline after wordline within a run. That is 2.56 us a wordline
at 800 MHz and 2.276 us at 900 MHz. The ingress is limited by the parser,
which takes one beat a core cycle and pauses twice at each page (the
tracker answer and the slot grant), so a wordline's three pages take 1,545
core cycles there, three quarters of the egress time.

Because one die is open at a time, a run goes to one channel, which drains
32 bits a cycle, an eighth of the egress rate. A wordline is 64 KiB on the
egress (four pages of 16 KiB). In a run of ``k`` wordlines at full rate the
channel engine receives ``64k`` KiB in ``2,048k`` cycles and drains ``8k``
KiB in that time, so it must buffer ``56k`` KiB. The eight channels together
drain exactly the egress rate, so the block keeps running at full rate only
if the hub spreads its runs over all eight channels and each channel engine
can take a whole run.

==========  ===========================  ==============================
Run length  Channel-engine buffer        Egress time lost at the switch
==========  ===========================  ==============================
4           224 KiB                      6%
8           448 KiB                      3%
16          896 KiB                      1.6%
==========  ===========================  ==============================

At the die switch after an aggressor-only wordline, the copy holds three
slots until the run's last victim has gone out, so the next die's first UP
can only enter then, and the egress waits one page time for it: the slot
grant, 512 data beats and the read pipeline. The RTL gives 519 idle cycles
at both grades with the hub at full rate, and the interface bounds them at
520. Each run also sends one extra wordline of pages, so a run of ``k`` needs
``1,545 (k+1)`` core cycles of ingress while the egress spends
``2,048 k + 519``. A run of two would need more ingress time than that
(4,635 against 4,615), a run of three uses 93% of it and loses 8% of the
egress time at the switch, and a run of four uses 89% and loses 6%. Runs of
at least four wordlines are therefore assumed. A run that ends with ``last``
has no such gap. A channel engine with less buffer than a run needs only
back-pressures the egress, which slows the block and raises no flag.

Offset table banks
------------------

A wordline's table is fixed when its UP completes, but at full rate its
compensation page starts about 1,500 cycles later, and later still when it
waits for its aggressor. The hub may write again meanwhile, so the block
keeps three tables:

* The engine's copies, one per group of 64 lanes (four at ``LANES`` = 256,
  two at 128). They are the table in force, hold the table of the wordline
  at the egress and are read only during compensation pages.
* Two 64-bit banks, B0 and B1, in the engine. They hold the tables of held
  wordlines that have not been copied yet and the newest table.

Tags
~~~~

The parser keeps a pointer to the newest bank and a bit that says whether a
victim's UP has completed since the newest write. A victim's UP takes the
pointer as its tag in the cycle in which its data beat 511 is accepted, and
it sets the bit. A table write goes into the newest bank while the bit is
clear, since no held wordline has taken that bank's contents yet. Otherwise
it goes into the other bank, which becomes the newest, and the bit is
cleared. The other bank is free by then. A bank is free once it has been
copied for the last held wordline tagged with it, because from then on that
wordline reads the copies. Aggressor-only wordlines never join the victim
queue and take no tag.

The tag is taken at beat 511 and not when the victim queue loads its entry
a cycle later, because a table write queued straight behind the UP is
accepted in that next cycle. It would find the bit still clear and
overwrite the newest bank in place, and the UP's wordline would leave with
the later table (E2 in Heulandite-PCR design review). The tag is a register
of its own beside each victim queue entry, on that entry's clock gate.

The copy
~~~~~~~~

The tagged bank is copied into the engine's copies in the cycle after the
previous wordline's release (``wl_done``), or in the cycle in which a
wordline becomes the head of the victim queue with no wordline in the
egress. The copy always takes the bank that the tag names, even when it
names the bank copied last, because that bank may have been freed and
written since. For example, a ``first`` and ``last`` wordline takes T0 from
B0 and is copied, B0 is freed, T1 is written into B0 and the next wordline
is tagged B0 as well. Skipping its copy would send it out with T0 (E4). The
copy takes one cycle.

The copy must wait for ``wl_done``. The engine looks a beat up four cycles
after its read is issued, so the last beats of the previous compensation
page are still being looked up when the sequencer issues the first read of
the next wordline. A copy at that issue would give beats 509 to 511 (768
cells) the next table, and at ``LANES`` = 128 half a beat more (E3). A
wordline that becomes head with the egress idle has no ``wl_done`` before
it, which is why the second case exists.

The lookups of a compensation page end four cycles after its last read is
issued (five at ``LANES`` = 128), and ``wl_done`` comes at least seven
cycles after that read, so the copy never reaches the previous page. The
sequencer keeps at most 13 beats in flight, so at most 12 reads of the next
wordline are issued before the previous one's last beat is accepted, and
the copy comes at least 1,524 reads ahead of the wordline's first
compensation read.

Why three tables suffice
~~~~~~~~~~~~~~~~~~~~~~~~

Eight slots hold at most two complete wordlines that still await their
compensation page. A third UP needs a slot that only the release of the
oldest of them frees, and that release comes after the last beat of its
compensation page. The next wordline is copied in the cycle after the
release, about 510 cycles before the third UP can complete. So when a write
arrives, at most one held wordline has not been copied, and only its bank
and the newest bank can be taken. They are either one bank, and the other is
free, or the bit is clear and the write goes into the newest bank. No write
waits and none is dropped, so the deadlock of R3, where a write had to wait
between a victim's aggressor pages, cannot arise.

The worst case is a write right behind each of three UPs in a row (E1). The
table below works it for one die at full rate with the egress always ready
and ``LANES`` = 256. Cycle 0 is the cycle in which the first read of
wordline 11 is issued, so wordline ``w`` issues its reads from
``2,048 (w - 11)`` on, its compensation page in the last 512 cycles. The
other times follow from the event table under Slots, release and
allocation. A compensation read issued in cycle ``t`` is looked up in
``t+4`` and leaves in ``t+6``, ``wl_done`` comes a cycle later, and the UP
waiting at the parser is granted a freed slot in that cycle and has its
beat 511 accepted 511 cycles later. Wordline 9 went out with T0, copied from
B1 at -4,089, and T1 was written into B0 after the UP of 9.

=================  ======================================  ========  ========  ======
Cycle              Event                                   B0        B1        Copies
=================  ======================================  ========  ========  ======
before -3,579      T1 newest, bit clear                    T1        free      T0
-3,579             UP of 10 completes, tagged B0           T1 (10)   free      T0
-3,578             T2 accepted, into the free bank         T1 (10)   T2        T0
-2,042             ``wl_done`` of 9                        T1 (10)   T2        T0
-2,041             Copy for 10                             free      T2        T1
-1,531             UP of 11 completes, tagged B1           free      T2 (11)   T1
-1,530             T3 accepted                             T3        T2 (11)   T1
-508 to 3          Compensation of 10 looked up            T3        T2 (11)   T1
6                  ``wl_done`` of 10                       T3        T2 (11)   T1
7                  Copy for 11                             T3        free      T2
517                UP of 12 completes, tagged B0           T3 (12)   free      T2
518                T4 accepted                             T3 (12)   T4        T2
1,540 to 2,051     Compensation of 11 looked up            T3 (12)   T4        T2
2,054              ``wl_done`` of 11                       T3 (12)   T4        T2
2,055              Copy for 12                             free      T4        T3
=================  ======================================  ========  ========  ======

Each wordline leaves with the last write before its UP: 10 with T1, 11 with
T2 and 12 with T3. At cycle 518 the three tables hold T2 for the wordline at
the egress, T3 for the held wordline 12 and T4 as the newest. The copy for
11 at cycle 7 comes four cycles after the last lookup of 10 (three at
``LANES`` = 128, where the upper half of the last beat is looked up a cycle
later), 1,529 cycles before the first compensation read of 11 and 510
cycles before the UP of 12 completes. Had a bank stayed taken until its
wordline's compensation page ended, as first planned, B1 would have been
held by 11 until cycle 2,054, and T4 would have waited 1,536 cycles with the
FIFO filling behind it. The copies take no cycle from the egress, so a
wordline still takes 2,048 cycles (2,560 at ``LANES`` = 128).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 8 48

   * - Register
     - Unit
     - Flops
     - Clock and reset
   * - Banks B0 and B1 (``g_bank[0..1].bank_q``)
     - Engine
     - 128
     - A clock gate per bank (``u_bank_gate``), enabled by a write into
       that bank or a core reset. Cleared by a core reset.
   * - Newest-bank pointer (``newest_bank``) and UP-since-write bit
       (``newest_taken``)
     - Parser
     - 2
     - ``core_clk`` ungated. Cleared by a core reset.
   * - Tag of each victim queue entry (``g_queue[0..1].bank_q``)
     - Scoreboard
     - 2
     - The clock gate of its queue entry. No reset, since it is written
       with the entry before it is read.
   * - Copy done for the queue head (``head_copied``)
     - Scoreboard
     - 1
     - ``core_clk`` ungated. Cleared by a core reset.

The banks load from the parser's table register a cycle after the header,
so a write accepted in cycle ``c`` is in its bank from ``c+2``. The
scoreboard raises the copy while the head of the queue has not had its copy
and no wordline is in the egress, which is the cycle after ``wl_done`` or,
with the egress idle, the cycle in which ``rel_valid`` rises. It sends the
head's tag with it, and the engine's copies hold the new table from the
next cycle. The copies' clock gate is enabled by the copy.

No logic decides which bank is free. A write goes into the newest bank
while the bit is clear and into the other bank once it is set, and by the
argument above the wordline waiting for its copy, if there is one, always
holds the bank that the write does not go to. B1 is tagged only after a
write has gone into it, so its reset cannot be seen at the ports, but it is
cleared as well, because a core reset clears every table. Aggressor-only
UPs neither take a tag nor set the bit, and a page that is dropped or
discarded never completes, so it takes no tag either. The assertions
``one_bank_waiting`` and ``copy_before_take`` (Verification) hold the
argument in simulation.

The banks, tags and copy control are 133 flops and two clock gates next to
the parser, the scoreboard and the engine in the central channel, and every
one of those flops is scanned.

Error flags
-----------

``irq_error`` holds one sticky bit per class, set in stream order.

===  ========  ==============================================  ===================
Bit  Class     Set by                                          Cleared by
===  ========  ==============================================  ===================
0    length    Short or long page, page header with tlast,     Clear-errors packet,
               multi-beat configuration packet                 core reset
1    order     Page out of its die's order, page code 3,       Clear-errors packet,
               inconsistent flags                              core reset
2    rule      Die-switch breach, reserved kind                Clear-errors packet,
                                                               core reset
3    deadlock  No resident wordline can finish and the page    Core reset only
               at the parser has no slot
===  ========  ==============================================  ===================

A set and a clear of one bit in the same cycle leave it set. Heulandite-PCR
interface bounds the time from the beat that shows an error to its flag at
80 core cycles. The bound covers a FIFO that is full ahead of that beat and
the parser's pauses at the page headers ahead of it (a cycle for the tracker
answer and one for the slot grant), of which the credits allow at most
nine. It cannot cover a page ahead that waits for a slot, so it is stated
only while fewer than seven pages are held.

The deadlock condition is met when a page waits at the parser with every
slot allocated, no wordline is in the egress, and the head of the victim
queue lacks its aggressor (or the queue is empty). The scoreboard registers
it twice, so ``irq_error[3]`` rises three core cycles after the condition
first holds. A wordline that waits only for ``m_axis_tready`` counts as able
to finish, so back-pressure never raises the flag. Once it is set, the block
waits for a core reset.

No input stream can meet the condition while the parser enforces the
die-switch rule. The slots then hold complete wordlines of closed dies,
which can always leave, and the wordlines of the one open die. Once every
slot is allocated, the oldest wordline of the open die has its aggressor
complete (with ``n``, ``n+1`` and two pages of ``n+2`` held, for example). A
page sent without a credit only waits in the FIFO and changes nothing that
is held. The message and pipeline models check that the condition never
holds, and the testbench can only check that the flag stays low. The flag is
kept as a safety net.

Resets
------

Each reset port is synchronized in its own domain by two flops and a
register, then carried into the other domain through another synchronizer,
because the FIFO and the credit link must be cleared on both sides whenever
either side is reset. No register has an asynchronous reset, since ASAP7 has
no scan flop with one. ``core_rst_n`` is also sampled by a synchronizer of its
own in the hub domain, whose output holds ``hub_credit_init`` high directly.
Through the core domain the core reset reaches the hub a few hub cycles late,
and an initialization that ended in between would let ``hub_credit_init``
fall during the reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Effect on
     - Hub reset alone
     - Core reset alone
     - Both together
   * - Packet at the parser
     - Aborted: slot freed, tracker entry as it was, a configuration packet
       not yet applied lost
     - Discarded
     - Discarded
   * - Complete pages
     - Kept
     - Discarded
     - Discarded
   * - FIFO
     - Flushed on both sides
     - Flushed on both sides
     - Flushed on both sides
   * - Egress wordline in progress
     - Continues
     - Cut off, ``m_axis_tvalid`` low within five core cycles
     - Cut off
   * - Credits
     - Both counts restart, then free slots plus one are returned
     - Nine returned after the sweep
     - Nine returned after the sweep
   * - Tracker, tables
     - Kept
     - Swept to idle in 64 cycles, banks and copies zero
     - As core reset
   * - Error flags
     - Kept
     - Cleared
     - Cleared

The hub restarts at a packet boundary once ``hub_credit_init`` falls. After
a hub reset alone it resends from its last completed page onward,
configuration packets included, and the duplicate check discards the copy if
it is not needed. After a core reset the block has forgotten every die, so
the hub rewrites its newest table and restarts each unfinished die at its
oldest wordline that did not leave completely, with ``first``. Resending
from the last completed page would only give order errors there.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be low for at least 16 cycles of ``core_clk`` and 16 cycles
of ``hub_clk``. In ``func`` the core clock is the slower one, so that is
20 ns at 800 MHz and 17.8 ns at 900 MHz, and the 20 ns given to the top
covers both grades. In ``shift`` it is 160 ns. The testbench resets at 16
cycles of the slower clock of the grade that it runs. The design needs less.

Each side clears its FIFO pointer and its credit count only once it sees
the other side in flush, and the core side must see the hub's cleared write
pointer before its own flush ends, or it would read entries that were never
written. A reset input passes two synchronizer flops and a register on the
way in and on the way out, so each flush lasts as long as the reset input,
one cycle less when the first sample is lost to metastability. The chains
below must finish within it. Each crossing counts as three cycles of the
receiving clock (phase, a metastable sample and the second flop).

A time on the other clock is rounded up to whole hub cycles in the first
table, since the hub side acts only on its own edges.

=============================================================  ============  ============
Hub reset alone, in hub cycles                                 800 MHz       900 MHz
=============================================================  ============  ============
``hub_reset`` into the core domain, then the ``core_flush``    5 (5.0 ns)    5 (4.4 ns)
register (4 core cycles)
``core_flush`` back into the hub domain                        3             3
Hub side clears its write pointer                              1             1
Cleared pointer into the core domain (3 core cycles), less     2 (1.25 ns)   2 (1.11 ns)
the 2 core cycles by which ``core_flush`` outlasts
``hub_flush``
First sample of ``hub_rst_n`` lost                             1             1
Total                                                          12            12
=============================================================  ============  ============

=============================================================  ============  ============
Core reset alone, in core cycles                               800 MHz       900 MHz
=============================================================  ============  ============
``core_rst`` into the hub domain, then the ``hub_flush``       3.2           3.6
register (4 hub cycles)
Hub side clears its write pointer (1 hub cycle)                0.8           0.9
Cleared pointer into the core domain                           3             3
First sample of ``core_rst_n`` lost                            1             1
Total                                                          8             8.5
=============================================================  ============  ============

Meanwhile ``hub_flush`` reaches the core side, which clears its read pointer
and credit count by the same edge. The 16 cycles of the specification
therefore leave four hub cycles of margin on a hub reset at either grade,
and on a core reset eight core cycles at 800 MHz and 7.5 at 900 MHz. At
900 MHz the core-cycle steps of a hub reset take less time, and the
hub-cycle steps of a core reset count for more core cycles. A reset may be
longer, and the two may overlap in any way. The tracker sweep and the
credit recount run after the reset with ``hub_credit_init`` held high, so
they do not add to the minimum length.

Size and outline
----------------

The planned size is 50,000 instances. The estimate made before the RTL, at
``LANES`` = 256:

=======================================  =====  ================  ============
Unit                                     Flops  Other cells       Area (um2)
=======================================  =====  ================  ============
Slot registers and selects (8 x 256)     2,048  2,048             1,020
Write-data registers (one per slot)      2,048  300               780
Crossbar (6 x 256)                       1,536  6,000             1,340
Compensation engine                      256    10,000 to 16,000  1,400 to 2,200
Egress buffer (8 x 289)                  2,312  1,200             960
FIFO, parser, tracker, scoreboard        1,400  3,500             860
Clock tree, gates, repeaters                    4,000             400
Total                                    9,600  27,000 to 33,000  6,760 to 7,560
=======================================  =====  ================  ============

A scan flop (``SDFHx1``, 0.365 um2) is counted for every flop. The
synthesized netlist still has plain flops, which are swapped for scan flops
after the pins are placed, so the synthesis measures about 700 um2 less than
the table, and the swap later adds about 5 points to the placed utilization.
With taps, fill and decaps the instance count was expected at about 50,000.

The RTL as built differs from the estimate in two places. The egress buffer
holds 13 beats (3,757 flops), and the write data is registered once per tier
of macros (512 flops) instead of once per slot. The synthesis and placement
runs give:

=============================================  ============  ======  =========  ===========
Run                                            Instances     Flops   Cell area  Utilization
                                                                     (um2)
=============================================  ============  ======  =========  ===========
Estimate                                       about 50,000  9,600   7,000      46%
Synthesis of release 1.0 at 1.25 ns            43,395        11,191  6,888      46.0%
Placement of release 1.0                       56,477 cells  11,191  8,609      57.5%
Synthesis of release 2.0 at 1.111 ns           43,625        11,323  6,942      46.37%
=============================================  ============  ======  =========  ===========

The placed figures include the scan flops, taps and the cells that the
repair added. Release 2.0 has the 133 flops of the table banks and tags and
lacks ``slots_empty`` (Offset table banks).

Starting utilization is the synthesized cell area over the core area outside
the macros, 46%. It is counted this way because the 22 macros take 45,800
um2 and fill most of the outline. Counting them as cells would double the
die and leave no narrow channel anywhere. The core area is

``A = 45,800 + S / 0.46``

which for S = 7,000 is 61,017 um2. At a width to height ratio of 2.0 that is
349.3 x 174.7 um, and snapped to the placement grid (0.054 x 0.27 um) the
outline is 349.272 x 174.690 um (6,468 sites by 647 rows, ratio 1.999,
utilization 46.0%). The ratio may go from 1.9 to 2.1, which moves the
height between 170 and 179 um. The height must stay above 169 um so that the
two 84 um tiers and the tier gap fit. The outline is made from the
synthesis with the same formula and its measured S of 6,887.7 um2, which
gives 348.408 x 174.420 um (ratio 1.998). The rows stop one row (0.27 um)
short of the north and south edges, so that the outer rails and straps stay
inside the block.

RTL freeze and fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was first frozen at commit 146d112 for release 1.0. From there on an
RTL change needed a reason from a report, a review finding or a failing
test, named in its commit message. The outline was fixed at the same point,
a die of 348.408 x 174.420 um (60,769 um2), and it has not changed since.
The specification's limits hold it as a goal on the die area of 60,760 to
60,780 um2 at both grades, which the sign-off run checks. Release 2.0 froze
its RTL again and starts at 46.4% on the same outline (Release 2.0 and the
900 MHz grade).

Floorplan
---------

The sixteen page-buffer macros form two tiers of eight, one along the north
edge and one along the south edge, each on an M4 track within a track of
the core's edge. Column ``c`` holds slot ``c`` in the north tier and slot
``c + 4`` in the south tier. The two macros of a slot face each other across
a vertical pin channel. Half 0 is mirrored (``MY``) with its pins to the
east and half 1 (``R0``) faces it from the other side, so pin ``i`` of both
lies at one height and the 2:1 select and the slot register sit between
them. No macro is turned or flipped about the x axis, which keeps their M4
pins horizontal and on track. The central channel, between the second and
third column, holds the FIFO and tracker macros, the parser, scoreboard,
crossbar, engine and egress.

The fix of R17 in Heulandite-PCR design review flips the north tier (``MX``,
and ``R180`` for the half whose pins face east), so that every macro's
supply pins, which lie along its own south edge, sit on a fed edge of the
block. The layout through placement leaves both tiers unflipped, so the
north tier's supply pins lie at mid height, and the edge-fed estimate under
Power grid and IR drop shows what that costs.

=========================================  ========  ========
Columns from west to east (um)             x from    x to
=========================================  ========  ========
Slots 0 and 4, pin channel at 33.25        0         75.63
Slots 1 and 5, pin channel at 108.88       75.63     151.25
Central channel                            151.25    197.16
Slots 2 and 6, pin channel at 230.41       197.16    272.78
Slots 3 and 7, pin channel at 306.03       272.78    348.41
=========================================  ========  ========

==========================================  ================  ================
Pin band (y in um)                          South tier        North tier
==========================================  ================  ================
Read pins ``rd_out``                        0.34 to 37.08     90.19 to 126.93
Write pins ``wd_in``                        40.03 to 76.78    129.88 to 166.63
Address, ``we_in``, ``ce_in``, ``clk``      79.73 to 84.03    169.58 to 173.88
==========================================  ================  ================

The tier gap between 84.29 and 90.14 um holds rows of cells. Every macro has
a keep-out of 0.54 um at its sides and 0.27 um above and below.

Channel widths
~~~~~~~~~~~~~~

Track pitches from the technology LEF: M4 and M5 0.048 um, M6 and M7 0.064
um. Over the macros, which block M1 to M4, only M6 runs east to west and M5
and M7 run north to south. At 174.42 um there are 2,725 M6 tracks, and the
grid takes 270 of them, which leaves 2,455.

Each side of the central channel carries four slots' read data (1,024 bits),
one write bus (256 bits) and about 48 address and control wires over its
inner macros, 1,328 wires or 54% of the free M6 tracks. The read pins of a
tier lie in 36.7 um, about 517 free tracks. If every read wire left the pin
channels in the read bands, the two tiers' 1,024 bits would need 99% of the
free tracks in both read bands, so the read data must be able to turn north
or south in the pin channels first.

A pin channel is therefore sized for all 256 read bits of a slot to run
vertically. M5 beside its narrow straps (90% free) and M7 (85% free) give 32
vertical tracks per um, so the bits need 8.0 um, and with the keep-out on
each side the channel is 9.126 um. The central channel takes the rest,
45.904 um. The slot registers are left to the placer. Holding each 64-bit
group of a slot register to its own quarter of the channel's height moved
the upper groups' read bits onto the M6 tracks of the write band and cost
placed slack, so that was dropped. The write data of a tier runs west and
east on M6 at the same pin heights in all eight of its macros, and its
register is held to a region in the central channel beside the tier's write
pin band.

The global route stage counts the M6 wires that cross each edge of the
central channel per pin band. The last global route run gave:

=============  ===========  ==================
Band           Free tracks  Use, worse edge
=============  ===========  ==================
South read     517          95%
South write    558          87%
South control  108          89%
Tier gap       89           100%
North read     515          57%
North write    561          56%
North control  104          89%
=============  ===========  ==================

The south read band and the tier gap had no room left at global route,
and detailed routing closed them with no violation (runs route-1,
signoff-3 and release-1.1). Counted per gcell row on the global route of signoff-2 (run
r13-map), the south tier's read band stands at 102% of the router's
adjusted M6 capacity at the busier channel edge, its write band at 100%
and the tier gap at 94%, while the north tier's bands stand at 75 to 93%.
Spreading the south slot registers over the channel height would move
read bits onto full tracks, so the remedy of R13 was not tried again.

Taps are inserted every 25 um with an endcap at every row end, also in the
short row segments of the pin channels.

Central channel and ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The four FIFO macros sit in two rows of two in the west half of the central
channel, the two columns facing each other across a 4.32 um pin channel. The
ingress input register sits in an 8.1 um band above them, under the ingress
ports. Before the timing-driven placement, the buffer of every input port
but the clocks, and of every scan output, is fixed on the free site nearest
its pin, because the timing model does not follow a wire between a pin and
its first cell as flat timing does. The input register is then drawn up into
the band, between those buffers and the FIFO's write pins. The two tracker
macros sit below the FIFO near mid height, with their pins to the east
toward the parser. The egress ports are over the east half. The parser,
scoreboard, crossbar, engine and egress are left to the placer in the rest
of the channel.

The west half of the central channel's north edge carries 268 ports
(ingress, credits, ``hub_clk``, ``hub_rst_n`` and five scan ports) and the
east half 301 (egress, error flags, ``core_clk``, ``core_rst_n`` and four
scan ports). The other eight scan ports sit over the pin channels. Every
port is on M5, spread evenly over the M5 tracks that keep their spacing
from the grid straps, 432 in the west half and 430 in the east half. The
order of each group follows its neighbour and is kept in the layout's
north-edge port order file, which the floorplan reads.

Power grid and IR drop
----------------------

The reduced technology is made at build time by removing M8, M9 and the vias
and pad layer above M7 from a copy of the kit's files. The grid of release
1.2, which release 2.0 strengthens for the 900 MHz load (Release 2.0 and the
900 MHz grade):

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Layer
     - Straps
     - Share
   * - M1, M2
     - Rails on the rows, 0.018 um
     -
   * - M5, channels
     - Pairs of 0.12 um every 5.4 um, bridging the rails to M6
     -
   * - M5, macros
     - Pairs of 0.984 um every 2.88 um over every macro column (68% of M5
       there), unbroken from the north to the south edge across the tier
       gap, joined to the macros' M4 supply pins
     -
   * - M6
     - Pairs of 0.288 um every 6.4 um (100 tracks)
     - 378 of 2,725 tracks, 13.9%
   * - M7
     - Pairs of 0.544 um every 6.4 um (100 tracks), the supply pins
     - 1,199 of 5,444 tracks, 22.0%

A track counts as taken where a minimum-width wire on it would come within
the wide-metal spacing of a strap. The shares are those that the grid stage
measures on its own output. The requirement caps the grid at 20% of M6 and
25% of M7. Our own check (``make check-grid-tracks``) measures the share
from the supply nets of a DEF, the placed one until a routed one exists. The
first layout narrowed the straps (0.16 um on M6, 0.288 um on M7, 0.6 um
pairs every 4.8 um on M5), because M6 is the only layer that carries the
slot buses across the macros. Routed that way, sign-off's drop was 3.84% on
VDD at the FIFO's register files, which reach M6 and M7 only through the
central channel's narrow M5 pairs, and the edge-fed drop was 90 mV. The
grid above widens the M6 and M7 straps and the M5 over the macros. Routing
stayed clean and timing met, and sign-off's drop fell to 2.67%.

The static drop is judged per rail against 3% of 0.70 V, 21 mV. At 800 MHz
the load is 174 mW in the macros (16 x 10, 4 x 3 and 2 x 1 mW), 249 mA, and
about 20 to 30 mW in the cells (mainly the clock of about 11,000 flops and the 256-bit
buses), which we take as 30 mW, 43 mA. The cell figure is an estimate until
the workload's power is measured on the layout. Sheet resistances from the
kit's RC figures: M5 0.46, M6 0.38 and M7 0.40 ohm/sq.

Two cases are derived. Sign-off feeds the M7 supply pins along their whole
length. Then current goes straight down from M7, and the drop is local:
through the V4 arrays into each macro's M4 supply pin (about 2 mV at 14 mA)
and along the rails and narrow straps to the cells (about 1.5 mV). We
expected about 3 mV, 0.5%. Sign-off measured 18.7 mV (2.67%) on VDD at the
FIFO's register files (run signoff-2), because those macros reach M6 and M7
only through the central channel's narrow M5 pairs.

The chip, however, has no layer above M7, so its grid can only join the
block's M7 straps where they meet at the north and south edges. Fed only at
the strap ends, the drop is set by the grid's north-south resistance. As a
first check, a uniform load ``I`` on a sheet of width ``W`` and height ``H``
fed on both ends drops ``I Rs H / (8 W)`` in the middle. With M7 alone at
12.5% of its area per rail (0.40 / 0.125 = 3.2 ohm/sq), H / W = 0.5 and the
macros' 249 mA, that is 50 mV, 7%. The real load is not uniform. We solved
the grid as an anisotropic resistive sheet on a 1 um mesh, with each strap
layer's share per rail, every macro's current at its supply pins and the
cells' current spread over the channels (71% in the central channel).
``doc/ir_sheet.py`` makes the estimate on the planned outline and prints the
table below in about ten seconds. Every figure in it is an estimate.

====================================================================  ======  =====
Grid and floorplan, fed only at the north and south ends              Drop    Share
====================================================================  ======  =====
M7 at 12.5% per rail alone, north tier not flipped                    64 mV   9.1%
Planned grid, north tier not flipped, FIFO in 2 x 2                   48 mV   6.8%
Straps of 0.288 um every 6.4 um on M6 and M7, M5 pairs of 0.6 um      31 mV   4.4%
every 4.8 um, planned floorplan
Planned grid and floorplan, 20 mW in the cells                        13 mV   1.9%
Planned grid and floorplan, 30 mW in the cells                        17 mV   2.4%
Planned grid and floorplan, 40 mW in the cells                        22 mV   3.2%
Grid and floorplan as placed (M6 straps of 0.16 um, north tier not    106 mV  15.2%
flipped, FIFO in 2 x 2), 30 mW in the cells
====================================================================  ======  =====

With the north tier not flipped, the eight north macros draw 114 mA at mid
height, the worst point of an edge-fed grid. Flipped, the page macros draw
their current at the fed edges and add almost nothing. What remains is the
cells of the central channel, where only M7 and narrow M5 run north to
south. The lateral path through M6 into the wide M5 over the neighbouring
macros carries part of it. Adding the local 1.5 mV, the planned design was
expected at about 19 mV (2.6%) with 30 mW in the cells.

The routed layout of run signoff-2 was measured by our own analysis fed
only at the M7 strap ends (``make check-ir-edge``, the timer's default
activity at TT, extracted wires, the macros at the figures above, run
ir-edge-1). It drops 51.1 mV (7.3%) on VDD and 52.4 mV (7.5%) on VSS, down
from 94.8 mV with the first grid, and fails the limit. Almost all of the
excess over the 9.6 mV fed along the straps comes from carrying the current
north to south through M7 and M5 to the FIFO's register files in the
central channel. Flipping the north tier changes nothing in that analysis,
because the macros' M4 supply pins run over their whole height and draw
current all along it, which the sheet estimate above did not assume. The
best grid inside the 20% and 25% track budgets, rebuilt on the same
placement but not routed, gives 41.6 mV, and every strap at its widest
gives 30.6 mV. Meeting 3% therefore needs the chip to feed the M7 straps
over the block. Fed at points along every strap at most 61 um apart on VDD
and 59 um apart on VSS, ends included, the block stays within 21 mV per
rail (``make ir-feed-pitch``, run ir-edge-1). On the layout of release 1.1
(run release-1.1), with the grid unchanged, the drop fed at the ends is
53.9 mV on VDD and 54.9 mV on VSS, and the feed spacing that meets 21 mV is
61 um on VDD and 58 um on VSS. The item stays open.

Grid fill
~~~~~~~~~

The edge-fed drop peaks in the central channel, where most cells draw their
current and only M7 and the narrow M5 pairs run north to south. Once every
signal is routed, the free M5 tracks of the channels are taken into the grid
(``scripts/grid_fill.py``, the step between the spare cells and the
finishing step). A track in the central channel or a pin channel, below the
8 um port band, that keeps the M5 spacing from every other shape between two
M6 straps of one net carries a minimum-width wire of that net between them,
with a ``VIA56`` onto each strap of the net that it crosses. Neighbouring
tracks take VDD and VSS in turn, so that no two vias of one net sit on one
strap closer than the V5 cut spacing. A wire ends only where no corner of
another shape on the next track lies within 60 nm, for the end-of-line
keep-out. The wires take no track that a signal uses, and M5 has no track
budget. The finishing step's rule check must then find no violation.

On release 2.4's routed block the fill adds 1,460 VDD and 1,510 VSS wires,
36,270 um of M5 in all, and the edge-fed drop falls from 59.9 to 57.4 mV on
VDD and from 61.5 to 59.2 mV on VSS (release 2.5).

Clocks, gating and scan
-----------------------

Every macro pin needs 50 ps of hold. The registers that drive the macros
(address, write-data, ``ce_in``, ``we_in`` and the FIFO's write side) have a
clock-to-output of at least 28 ps at FF. With 8 ps of uncertainty, the
macro's clock must arrive at least 30 ps ahead of theirs. The macros' clock
pins are therefore driven by a separate branch taken off the root before the
register tree, which arrives 50 to 150 ps ahead of the registers that feed
the macros, at least 50 ps at FF and at most 150 ps at SS. A write path then
keeps about 1,000 ps of its 1,250 ps at 800 MHz and about 900 ps of 1,111 ps
at 900 MHz, and a read path gains the difference. As placed, the south
tier's clock pins lie along the tier gap and the north tier's along the
north edge, so the macro branch runs east and west along both, and the
register branches continue from it into the pin channels. The FIFO's
``wclk`` pins take the same kind of early branch of ``hub_clk``, and its
``rclk`` pins one of ``core_clk``.

As built, the macro clock pins are taken off before the register trees are
built and then get their own branch. The ``core_clk`` branch starts behind
the register tree's root buffer and the ``hub_clk`` branch at the port,
because a ``core_clk`` branch from the port led the registers by about
160 ps. On the routed layout of release 1.0 (run release-1) the macros led
the registers by at least 90.1 ps on ``core_clk`` at SS and 49.5 ps at FF.
In release 1.1 (run release-1.1) the ``core_clk`` register tree came out
about 47 ps shorter at SS (mean arrival 323 against 370 ps), with the macro
branch nearly unchanged, so the macros lead by at least 48.6 ps at SS and
24.7 ps at FF on ``core_clk``, and by 71.3 ps and 39.9 ps on ``hub_clk``.
The ``core_clk`` lead at FF is under the 30 ps derived above, and hold
repair gave one macro input a delay cell (``ce_in`` of the slot 0 macro
``g_half[0]``). The worst macro input keeps 22.4 ps of hold in the flow's
reading at FF, and sign-off passes every macro pin. Why the register tree
came out shorter was not traced. The worst hold paths of the block are bare
scan hops inside one clock-gate branch.

Every register bank with an enable sits behind a clock-gate wrapper around
``ICGx1_ASAP7_75t_L``, whose ``SE`` pin takes ``scan_en``. LVT is the base
Vt for flops and clock buffers. SLVT is held to 32% of cells and is expected
on the crossbar and the hub-side paths. RVT may be used for leakage.

Every flop is scanned. The flops of the netlist are swapped for scan flops
after the pins are placed, and the chains are stitched after a first global
placement. There are eight chains. Chain 0 holds the 392 ``hub_clk``
flops, and chains 1 to 7 hold the 10,933 ``core_clk`` flops, 1,561 or 1,562
each (1,543 each in release 1.1, before the table banks), so no chain
crosses between the clocks.

The stitch order follows the clock gates. A scan hop is a flop's ``QN``
wired to the next flop's ``SI``, so its hold margin is the launching flop's
clock-to-output less the skew between the two flops. Inside one gate's
branch the tree's leaves mostly arrive within a few ps of each other and a
bare hop keeps about 13 to 15 ps at FF, while a hop between branches can
carry 10 to 30 ps of skew and then needs a delay cell. The rule is
therefore:

* the ``core_clk`` flops are grouped by the net on their clock pin (a clock
  gate's output, or ``core_clk`` itself for the ungated flops), the groups
  are sorted west to east by their centroids and dealt out to chains 1 to 7
  in that order, and a group is split only where a chain is full;
* inside a chain, the groups follow one another by nearest centroid,
  starting in the north-west, and each group is visited in 6 um vertical
  strips, north to south and back, entered from the end nearer to the
  previous flop;
* chain 0 is ordered the same way, and no chain ends on the first stage of a
  synchronizer.

On the layout of release 1.1 this leaves 166 hops between branches in the
eight chains, and hold repair gave 87 of them one or two delay cells (113
cells in all, run release-1.1). In ``shift`` both clocks run at 100 MHz
and ``scan_en`` is 1. The layout times both modes with the constraints'
case analysis on ``scan_en``. For slew and capacitance repair alone it frees
the pin and cuts its paths, because the timer computes no slew on a net that
a constant reaches, and the net then gets a buffer tree.

Verification
------------

The specification and a Python reference model came first, then the RTL.
The self-checking testbench is written from Heulandite-PCR interface. Its
hub model sends packets under the credit rule, a reference of the
interface's rules predicts the egress, the flags and the credits, and after
every step of a run the bench checks the flags against the reference and the
hub's credits against the pages held. Every run checks each egress beat and
its sideband, and that every flag is set within the interface's bound.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+test=workload``
     - A table write, then a run of twelve wordlines of one die at full
       rate with the egress always ready. Prints ``FIGURE wordline_cycles``
       (cycles between wordline completions in steady state, which must be
       1,536 + 131,072 / ``LANES`` exactly) and ``FIGURE lanes``. The
       activity for power comes from this run.
   * - ``+test=channels``
     - Three runs of four wordlines on three channels, each ended by an
       aggressor-only wordline, into eight channel models that drain 32 bits
       a cycle each. Prints the rate for information.
   * - ``+test=hub_reset``
     - Hub reset alone in mid-traffic, cut at a header, at data beats 1 and
       511 and between packets, with and without a pause, at the minimum
       length and longer. A configuration packet first after each reset, an
       access in the first cycle after it ends, and the resent page
       discarded as a duplicate.
   * - ``+test=core_reset``
     - Core reset alone with the same cuts and checks, and the die restarted
       with ``first`` afterwards
   * - ``+test=both_resets``
     - Both resets together at the minimum length, each reset kind started
       at every 0.75 ns through a credit's round trip between the clocks,
       and a reset while ``hub_credit_init`` is still high
   * - ``+test=errors``
     - Every protocol error and drop: short and long victim and aggressor
       pages, a header-only page, out-of-order pages, page code 3, flag
       mismatches, reserved kinds, multi-beat configuration packets,
       selective clears, and duplicates with and without another die open
   * - ``+test=die_switch``
     - A legal switch, a breach, the case of R1 (another die before the UP
       of the ``last`` wordline), runs ended by aggressor-only wordlines, a
       reopen while the copy is held, and a ``first`` and
       ``aggressor_only`` wordline
   * - ``+test=table``
     - Table writes when empty and with pages held (accepted, each wordline
       checked against the last write before its UP), between pages and in
       bursts, one-entry tables, and the directed cases of the banks: a
       write behind every UP at full rate, a write straight behind a UP with
       the FIFO full, complementary tables on consecutive wordlines, starts
       with the egress idle, die switches with writes between
       single-wordline runs, writes beside ``last``, aggressor-only and
       reopened wordlines, a dropped UP, hub and core resets with both banks
       in use, and each model counterexample. Each case prints its name as
       ``table: NAME``.
   * - ``+test=backpressure``
     - Full-rate start from idle, random and bursty egress back-pressure,
       and the hub pausing inside the aggressor's UP page while the victim
       waits for it
   * - ``+test=deadlock``
     - Eight slots full and the ninth page waiting at the parser with the
       egress held. The flag stays low and traffic completes.
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 180 packets of legal traffic mixed with protocol errors, duplicates,
       table writes and resets of either or both domains, with random egress
       back-pressure

The errors run also sends the error-flag bound's worst case (a full FIFO
ending in eight three-beat pages, then a reserved kind, at eight clock
phases) and prints ``FIGURE error_flag_cycles``, 79 core cycles at 1.25 ns
against the bound of 80. A second bench, ``tb/hl_deadlock_tb.sv`` (``make
check-deadlock-flag``), forces the scoreboard into the deadlock condition,
which no legal stream reaches, and checks that ``irq_error[3]`` rises three
core cycles after it and holds until a core reset.

Sign-off runs the bench in each configuration, at 1.25 ns for ``heulandite``
and at 1.111 ns for ``heulandite_f900``. At 1.25 ns it passed all twelve
runs with ``wordline_cycles`` 2,048 and ``lanes`` 256 in runs signoff-3,
release-1.1 and release-1.2, and again on the RTL freeze of release 2.0
(commit d2ac019) with ``error_flag_cycles`` 79. At 1.111 ns it gives
``wordline_cycles`` 2,048 and ``error_flag_cycles``
79 (run release-2.0). Sign-off's mutant check caught 28 of 30
mutants against 85% needed and 20 of 20 in control logic in runs release-1.1
and release-1.2. The two survivors, the credit link's step enable in the
first cycle of a core flush and the scoreboard's page match of slot 7 in
queue entry 0, change state that no legal input lets reach an output. The
testbench notes give the argument for each. An equivalence job for the first
(``make mutant-proof-credit-step``) proves the mutant's netlist equal to the
mutated RTL but ends without an answer when comparing it with the RTL, so
neither survivor is proved unobservable.

Sign-off draws its 30 mutants from the whole RTL, so the table logic gets a
check of its own. ``make table-mutants`` draws 24 mutants from the RTL lines
that changed since release 1.1 (commit 6246923), builds each and runs it
against the bench with the table run first, and fails on any survivor or any
run that it cannot judge. Its bad input is the bench without its table run,
which must leave a named survivor (``make table-mutants-fault``).

``make model`` runs the two Murphi models (not in CI). Their results and
what each leaves out are in the model directory's notes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - Message model
     - Hub, FIFO, parser, slots, victim queue, sequencer and credit link as
       message-driven machines at two dies, three wordlines and eight slots,
       with one faulty packet and one hub reset, table writes, the two
       banks, the newest-bank pointer, the UP-since-write bit and the tags.
       Checks that a slot holds one page and is freed only after its victim
       and aggressor have left, the data that each read finds, per-die
       order, that every wordline leaves, the credit sum of nine, that a
       clean stream raises no flag, that the deadlock condition never
       holds, that no bank is overwritten while a held wordline uses it,
       that every compensation uses the last write before its UP, and that
       no write waits.
   * - Message model, weakened rule
     - The die-switch rule of the first plan. Must fail on the deadlock
       invariant (R1).
   * - Pipeline model
     - The parser, both tracker macros with the write buffer, the slots,
       the victim queue, the release registers, the sequencer and the Gray
       count, one core cycle per rule, with the tag taken at UP beat 511,
       the copy after ``wl_done`` or at an idle head, and the lookup four
       cycles after issue. Adds that no slot is read while written, that a
       waiting page never meets a free slot at a cycle boundary, that the
       Gray count changes one bit at a time, and the three table checks
       cycle by cycle.

The models also carry five switches that weaken the banks in the ways that
E1 to E4 of Heulandite-PCR design review describe (``WEAK_BANK_FREE``,
``WEAK_COPY_SKIP``, ``WEAK_TAG_LATE``, ``WEAK_COPY_AT_TAKE`` and
``WEAK_COPY_EARLY``). ``make model`` builds a copy of the model with each
switch set and requires it to fail on the invariant that its case breaks.

The Python model's directed cases run with ``python3 -m pytest model/``.

The RTL carries these assertions:

=============================  =======================  ==================================================
Assertion                      Module                   Holds
=============================  =======================  ==================================================
``read_write_exclusive``       ``hl_sram_256x256``      No macro is read and written in one cycle (R5)
``first_beat_follows_grant``   ``hl_parser``            The first beat is written in the cycle after the
                                                        grant (R8)
``release_then_allocate``      ``hl_scoreboard``        A waiting page is granted in every cycle that
                                                        releases a slot (R8)
``take_when_ready``            ``hl_scoreboard``        ``rel_take`` only with ``rel_valid``,
                                                        ``rel_aggr_ready`` and the previous wordline done
``done_after_take``            ``hl_scoreboard``        ``wl_done`` only for a taken wordline
``queue_room``                 ``hl_scoreboard``        A victim joins the queue only when it has room
``write_not_lost``             ``hl_tracker``           A second tracker write waits for the first
                                                        unless both go to one die
``credit_gray_step``           ``hl_credit_link``       The credit Gray count changes at most one bit a
                                                        core cycle (R10)
``read_stages_in_range``       ``hl_ingress_fifo``      At most three beats in the FIFO's read stages
``issue_to_port``              ``hl_egress``            A beat issued in cycle ``t`` is on the port in
                                                        ``t+6`` when nothing is queued ahead (R11)
``storage_bound``              ``hl_egress``            The egress buffer is never written when full
``one_bank_waiting``           ``hl_scoreboard``        With both queue entries valid the head has had its
                                                        copy, so at most one held wordline waits for its
                                                        bank
``copy_before_take``           ``hl_scoreboard``        ``rel_take`` only for a head that has had its copy
=============================  =======================  ==================================================

CI runs the testbench through the sign-off command in both configurations,
with coverage and mutants in the 800 MHz one, then synthesis and its checks,
the layout through global placement under the 900 MHz constraints,
equivalence of the placed netlist to the RTL, the early sign-off of both
configurations and the floorplan check. Our own checks cover what the
sign-off command does not measure: scan shift through every chain of the
stitched netlist (``make check-scan``), a four-state reset simulation of the
RTL and the synthesized netlist (``make check-reset-x``), starting
utilization (``make check-utilization``) and the SLVT share, the grid's
share of M6 and M7 tracks (``make check-grid-tracks``), the floorplan and
scan targets (``make check-floorplan``), the pin order and pin shapes
against release 1.2's on the floorplan (``make check-pin-shapes``), the
absence of shapes above M7 (``make check-gds-layers``, which waits for the
routed GDS), the drop fed only at the M7 strap ends (``make check-ir-edge``),
and the hand-off views. The LEF abstract and the pin order are checked
against the final DEF, the abstract against release 1.2's, and the timing
model against the routed block (``make check-handoff-lef``,
``check-handoff-pins``, ``check-handoff-abstract-release`` and
``check-handoff-timing``). Each of these checks is seen to fail on a bad
input kept in ``tests/cases``. ``make ir-feed-pitch`` is a report on the
same analysis as the edge-fed check and gives the widest spacing of feed
points along the M7 straps that keeps each rail within 21 mV. The
constraints set no slew limit on clock paths, so none is measured.

Release 2.0 and the 900 MHz grade
---------------------------------

The controller's next product drives its channels at 3,600 MT/s. The core
clock stays a quarter of the transfer rate, so ``core_clk`` must run at
900 MHz, and we close it at 1.111 ns. The hub clock stays at 1.0 GHz,
because the hub still has to deliver only three quarters of the egress
rate. The 800 MHz product uses the same block, so release 2.0 is one layout,
closed at 900 MHz and signed off at both grades, and one die is sold in two
speed bins. It must drop into the top's floorplan in place of release 1.2,
with the same outline, pins, pin order and M7 strap positions.

RTL freeze
~~~~~~~~~~

Commit d2ac019 is the RTL freeze of release 2.0. It applies the RTL, bench
and model changes of ECO 1 with ``patch -p1``, so the bench is exactly the
one that release 1.2 was signed off with, and it removes
``u_scoreboard.slots_empty``, whose only reader was the old table rule.
From there on an RTL change needs a reason from a report, such as a path
that placement cannot close at 900 MHz, named in its commit message.

Configurations
~~~~~~~~~~~~~~

Both grades judge the same synthesized netlist, final DEF and GDS. Each
sign-off configuration includes those files (``signoff/layout.toml``) and
the common part (``signoff/common.toml``, with the platform, the macros,
scan and the crossings), and
``shift`` reads ``constraints/shift.sdc`` in both.

.. list-table::
   :header-rows: 1
   :widths: 10 32 24 18 16

   * - Grade
     - Configuration
     - Design description
     - ``func`` constraints
     - Limits
   * - 800 MHz
     - ``signoff/heulandite.toml`` (``heulandite``)
     - ``design.json``
     - ``constraints/func.sdc``
     - ``heulandite.limits.toml``
   * - 900 MHz
     - ``signoff/heulandite_f900.toml`` (``heulandite_f900``)
     - ``designs/heulandite_f900.json``
     - ``constraints/func_f900.sdc``
     - ``heulandite_f900.limits.toml``

The 900 MHz design description differs from ``design.json`` only in the
core clock's period and target (1.111 ns) and in its constraints, so the
bench runs at 1.111 ns there. ``constraints/func_f900.sdc`` sets the core
period and its setup uncertainty and then reads ``constraints/func.sdc``, so
the two grades cannot drift apart in anything else. The 900 MHz limits
differ in the core clock and the macro power. Synthesis and every layout
stage read the 900 MHz constraints, so the one layout is closed at the
faster grade.

Constraints at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~

=======================================  =====================  =====================
Constraint                               800 MHz                900 MHz
=======================================  =====================  =====================
``core_clk`` period                      1.25 ns                1.111 ns
``core_clk`` setup uncertainty           37.5 ps                33.4 ps
``hub_clk`` period, setup uncertainty    1.0 ns, 30 ps          1.0 ns, 30 ps
Hold uncertainty                         8 ps                   8 ps
Hub-side port budgets                    450 ps                 450 ps
Egress and error port budgets            550 ps                 550 ps
Scan port budgets in ``func``            300 ps hub, 375 ps     300 ps hub, 375 ps
                                         core                   core
Bound on the crossings                   1.0 ns                 1.0 ns
Both clocks in ``shift``                 10 ns                  10 ns
=======================================  =====================  =====================

The setup uncertainty is 3% of the period. At 1.111 ns that is 33.3 ps,
which we round up to 33.4 ps. Hold uncertainty, OCV and the corners do not
change.

The port budgets stay in ns, because they stand for the top's wires and the
registers of the hub and the channel engines, which do not get faster with
our clock. The egress side therefore loses the whole 139 ps. An egress
output or ``m_axis_tready`` keeps 561 ps of the period inside the block,
against 700 ps at 800 MHz. The synthesis at 1.111 ns has its worst path
there, -95 ps from ``m_axis_tready`` into the egress buffer, read with ideal
clocks and fan-out wires before any repair. The scan ports keep the budgets
of the 800 MHz grade, which are more than the 30% of 1.111 ns (333 ps) that
the limits ask as the least.

The crossings keep their bound of 1.0 ns. A Gray count crossing between the
clocks must arrive within one step of the clock that steps it, so that its
bits never disagree by more than one step. The FIFO's write pointer steps on
``hub_clk``, and 1.0 ns is one hub period. The read pointer and the credit
count step at most once per core cycle, and 1.0 ns is still less than the
core period of 1.111 ns. The reset and flush bits are single bits into
synchronizers and need only a bound.

Timing budget
~~~~~~~~~~~~~

Release 1.2's worst ``func`` path is +172.3 ps at SS (run release-1.2),
from a crossbar select register to the crossbar data register. At 1.111 ns
the same path has 139.0 ps less period and 4.1 ps less uncertainty, so it
reads about +37 ps before the layout is closed at the new clock. Paths
through the macros rest on typical-only views (the page macro's data
218 ps after the edge), so their figures are estimates. The read pipeline
keeps six cycles from issue to port, with the seventh still reserved for a
repeater stage, and the scoreboard's one-cycle release and allocation
stays.

The setup target at 900 MHz is at least +15 ps at SS after uncertainty and
OCV. The reason is the 800 MHz grade, which is to keep about +150 ps on the
same layout, as release 1.2 did. For a path bound by the core period, the
slack at 800 MHz is the slack at 900 MHz plus 134.9 ps (139.0 ps more
period, less 4.1 ps more uncertainty), so +15 ps at 900 MHz gives +149.9 ps
at 800 MHz. A layout closed at +10 ps would read only +144.9 ps there (F4
in Heulandite-PCR design review). Paths on ``hub_clk`` and the bounded
crossings have the same slack at both grades.

The flow repairs setup against the 900 MHz constraints with a margin in its
own reading. On release 1.1 the flow read the worst path 32.8 ps lower than
sign-off (140.3 against 173.1 ps). If that offset held, a flow closed at
+10 ps in its own reading would give sign-off about +43 ps. The offset is
measured again at the new period, and at 1.111 ns it is
+39.7 ps (the ECO round's own reading +30.9 ps, sign-off +70.6 ps, run release-2.0). Hold does not depend on the period, so the
hold target (at least +10 ps at FF in both modes, with at most 1,500 hold
and delay cells against release 1.1's 1,162) and the flow's hold aims
(14 ps at global route, 12 ps in the ECO round) stand as derived for
release 1.1.

Clock crossings, FIFO and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core stays slower than the hub (1.111 against 1.0 ns). The credit Gray
count steps at most once per core cycle, and the hub side samples it every
hub cycle and returns at most one credit per hub cycle, so it still keeps up
with the count. Credits freed together still leave one a hub cycle.

The FIFO was sized for the 800 MHz drain, and at 900 MHz it drains faster
than that. The hub sends a wordline's three pages (1,539 beats) in 1,539 ns.
The parser takes them in 1,545 core cycles, 1,931 ns at 800 MHz and 1,716 ns
at 900 MHz, and the egress sends the wordline in 2,048 cycles, 2,560 ns and
2,276 ns. The hub is still the faster side, so the FIFO still fills while
the parser pauses or waits for a slot, and ``s_axis_tready`` still does the
back-pressure. Its registered almost-full covers the beats that the hub
sends before it sees the FIFO full, which depend on the hub side alone, and
a read pointer that arrives late only makes the FIFO look fuller than it
is. A faster drain therefore needs no change to the FIFO. The ingress still
takes three quarters of the egress time, as at 800 MHz.

The minimum reset length of 16 cycles of each clock is 17.8 ns of
``core_clk`` at 900 MHz, so the 20 ns given to the top covers both grades,
and the chains that a reset must clear still fit inside it (Minimum reset
length).

Power and IR drop
~~~~~~~~~~~~~~~~~

A macro's power follows its data rate, and the data rate follows the core
clock, so the analysis at 900 MHz takes each macro at 9/8 of the figures
given for 800 MHz. The cells' power rises by the same factor on the
workload.

=================================  ====================  ====================
Load                               800 MHz               900 MHz
=================================  ====================  ====================
``fakeram7_256x256``, each         10 mW                 11.25 mW
``fakeregfile_64x64``, each        3 mW                  3.375 mW
``fakeram7_64x28``, each           1 mW                  1.125 mW
All 22 macros                      174 mW, 249 mA        195.75 mW, 280 mA
Cells, estimate                    30 mW, 43 mA          33.75 mW, 48 mA
=================================  ====================  ====================

On one grid the drop scales with the load. On the grid of releases 1.1 and
1.2 the figures become:

=============================================  ===================  =====================  ==========
Drop                                           800 MHz, measured    900 MHz, scaled        Limit
=============================================  ===================  =====================  ==========
Sign-off, fed along the M7 straps, ``VDD`` at  18.7 mV, 2.67%       21.04 mV, 3.005%       21 mV, aim
the FIFO's register files                      (run release-1.2)                           18.9 mV
Fed at rows 58 and 116 um from the south       20.3 mV              22.8 mV                21 mV
edge, ``VDD``                                  (run release-1.1)
The same, ``VSS``                              20.6 mV              23.2 mV                21 mV
Fed only at the strap ends, ``VDD`` and        53.0 and 54.4 mV     about 60 and 61 mV     21 mV,
``VSS``                                        (run release-1.2)                           listed as
                                                                                           failing
=============================================  ===================  =====================  ==========

The sign-off drop at 900 MHz would be 3.005%, just over the limit, so the
grid must be strengthened, and we aim at 2.7% (18.9 mV) or less on each
rail. That takes at least 10.2% off the drop at the FIFO's register files.
The top was told that two rows of feed points at 58 and 116 um keep the
block within 21 mV at 800 MHz power, and with them the strengthened grid
must take at least 8.1% off the drop on ``VDD`` and 9.4% on ``VSS``. That is
a target of release 2.0, measured by ``make ir-feed-pitch`` with the macros
at 900 MHz power. If three well-founded grids miss it, the integration notes
give the top the new feed spacing, and the README says that the feed rows
are not a drop-in. The drop fed only at the strap ends stays listed as
failing, with its new figure.

The grid is strengthened where the current flows and where routing has
room. In the central channel the M5 pairs, through which the FIFO's register
files reach M6 and M7, can be widened or added. Every new or wider strap
there stops short of the north port band, so that the pin placement finds
the same free M5 tracks and the ports keep their shapes (F1). The M6 straps
can be widened over the north half, where the FIFO's worst pin is and the
read and write bands use 56 to 75% of their M6 capacity. Over the south tier
and the tier gap they stay at 0.288 um. The south read and write bands
already use 102% and 100% of the router's M6 capacity, and straps at the 20%
budget would take them to about 110% and 108%, and the tier gap from 94% to
102% (F2). The M7 straps keep their positions and
widths, so the abstract's M7 and the top's grid still meet. The grids tried
at global route, with their congestion maps and per-band M6 use, are
compared in run grid_f900. On the final layout the sign-off drop at 900 MHz
is 1.20% on VDD and 1.49% on VSS, the drop with the feed rows is
17.2 and 18.2 mV, and the grid takes
14.4% of the M6 tracks and
22.0% of the M7 tracks (run release-2.0).

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline stays as fixed at the first RTL freeze, 348.408 x 174.420 um,
because the block must drop into the top in place of release 1.2. Its core
area outside the 45,799.9 um2 of macros is 14,969.4 um2. The synthesis at
1.111 ns gives 6,942.0 um2 of cells, so release 2.0 starts at 46.37%
instead of 46.0%. Almost all of the difference is the table banks. The same
RTL synthesized at 1.25 ns took 52,039 um2 in all (run eco1-g), and at
1.111 ns it takes 52,040 um2, so the faster clock cost almost no area in
synthesis. The floorplan check and the utilization check therefore hold the
starting utilization to 46.4% +/- 0.5 points, in place of the 46% set at
the first RTL freeze, since a 46% start would need a larger outline and
break the drop-in.

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Target
     - Value
     - Checked by
   * - Sign-off
     - SIGNOFF PASS for ``heulandite`` and ``heulandite_f900`` on the one
       layout, both modes, every corner
     - ``make signoff``
   * - Setup at SS
     - At least +15 ps at 900 MHz after uncertainty and OCV, which gives
       about +150 ps at 800 MHz
     - Sign-off of both configurations
   * - Hold at FF
     - At least +10 ps in both modes, at most 1,500 hold and delay cells
     - Sign-off, ``make hold-census``
   * - Throughput
     - 2,048 core cycles a wordline at ``LANES`` = 256
     - Bench's workload run in both configurations
   * - Static drop, fed along the straps
     - At most 3% at each grade's macro power, aim 2.7% at 900 MHz
     - Sign-off's ir check
   * - Static drop, feed rows at 58 and 116 um
     - At most 21 mV per rail at 900 MHz power
     - ``make ir-feed-pitch``
   * - Grid
     - At most 20% of M6 and 25% of M7 tracks
     - ``make check-grid-tracks``
   * - Pins
     - Order and shapes equal to release 1.2's, checked on the floorplan
       before routing
     - ``make check-pin-shapes``
   * - LEF abstract
     - Equal to release 1.2's, or each difference explained to the top
     - ``make check-handoff-abstract-release``
   * - Starting utilization
     - 46.4% +/- 0.5 points on the fixed outline
     - ``make check-utilization``, ``make check-floorplan``
   * - Hand-off views
     - One timing model per corner for both grades, since the block's arcs
       do not depend on the period, and SDC views per grade, mode and
       corner
     - ``make handoff`` and its checks

Release 2.1: the read path and the clock tree
---------------------------------------------

Release 2.0 was not signed off. Two register clock pins of one leaf read
66.5 ps at TT against 60 ps, the scan port model missed flat timing at
``scan_in[7]``, and its routing rested on one draw: the placement-stage
global route left 2,227 gcell edges over their adjusted capacity, and the
route after the tree let its overflow through. Release 2.1 keeps release
2.0's function, RTL, outline, pins, pin shapes, M7 straps and feed rows.

Crossings of the central channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wire between the central channel and a pin channel runs on M6 over
the macros beside the channel. The data flow needs 1,584 of them at each
edge: 1,024 read bits (four slots of 256), the write data of both tiers
(registered once per tier, so 256 bits in each tier's write band) and
about 48 control, clock and scan wires. The router keeps 90% of the free
M6 tracks (an adjustment of 0.1), which gives each band the budget below.
The read bands cannot carry their 512 bits, so about 70 to 80 read bits a
tier must cross in the write band.

===============  ===========  ======  =====  =====  =======  =====
Band             Free tracks  Budget  Read   Write  Control  Total
===============  ===========  ======  =====  =====  =======  =====
South read       493          443     443                    443
South write      534          480     69     256             325
South control    103          92                    24       24
Tier gap         78           70
North read       477          429     429                    429
North write      536          482     83     256             339
North control    103          92                    24       24
Total            2,324        2,088   1,024  512    48       1,584
===============  ===========  ======  =====  =====  =======  =====

``make crossings`` counts what the placement-stage global route sends
across each edge, band by band, and names the units at both ends of every
crossing net by tracing buffers and logic to registers, macros and ports
(``runs/crossings_1.rst``). On release 2.0's placement it counts 1,912
crossings west and 2,085 east. The read and write bits are at their need.
The excess (328 and 501) is the wide units' own wires: egress, engine and
crossbar cells on both sides of an edge (213, 184 and 81 crossings), and
the control units, which the placer put in the west pin channel (193
control wires west against 48). Release 1.1's placement crosses 1,836 and
1,825. Its crossbar netlist is the same (6,456 against 6,464 cells in the
port registers' fan-in), so the difference is placement: release 2.0 has
more slot, select and table registers inside the central channel and
more of the egress and engine east of it. ``make check-m6-budget`` holds
each band to its budget.

Area of the central channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The central channel has 6,510 um2 of rows after the FIFO and tracker
macros, and both releases place about 4,300 um2 of cells there (66%). The
units that the data flow puts there come to about 7,600 um2 at placement:
crossbar 2,000, engine 2,150, egress 1,870, FIFO, parser and write data
1,040, control 450 and ports 120, the slot registers and selects (1,200)
living in the pin channels. So about 3,300 um2 must live outside the
channel whatever the placement does. The pin channels have 5,600 um2 of
rows and the tier gap outside the central channel about 1,600.

We tried seven placements that give the read path homes (regions and
groups found by name, ``flow/regions.tcl``), and an egress buffer of 8
beats instead of 13 (``runs/placement_f900_2.rst``). Slot registers held
over their own read pins gave the best timing (+43 ps after repair at the
placement-stage route, against -327 ps), but pushed the control units and
a third of the egress into the far pin channels, and that placement did
not route (10,760 violations left). Crossbar and engine slices in the pin
channels doubled the crossings, since a slice's selects, loads and table
copy cross with it and the strips are 8 um wide. The shorter egress buffer
took 470 to 670 um2 out and crossed least (1,916 and 1,873), but its route
had three times release 2.0's congested edges. None came near 50 edges, and
none beat release 2.0's 2,227, so release 2.1 keeps release 2.0's RTL and
placement flow, the only placement of the 900 MHz netlist seen to route
clean, and the routability targets stay open with these figures.

Clock tree
~~~~~~~~~~

The register trees are built to the slew limit at the tree stage, so no
repair on the routed block is needed for it. Each clock gate is moved to
the centroid of its sinks before the tree is built, and the tree builder
clusters at most 16 sinks within 20 um under each leaf buffer and aims at
48 ps on every clock pin at SS.

The span follows from the leaf buffer and the wire at SS. A BUFx12f with
a 40 ps input drives 16 sinks (0.448 fF each) and 40 um of wire in 21.8 ps.
With the platform's wire values (M2 46.2 ohm/um and 0.185 fF/um, M3 36.3
and 0.154, M5 19.3 and 0.172) and every sink lumped at the far end, the far
sink of a 16-sink leaf reaches 54 ps, 6 ps under the limit for routing,
after 43 um of M2, 54 um of M3 or 82 um of M5. A span of 20 um leaves room
for a route twice as long as the span. The whole tree aims at 48 ps, since
routing added up to 18 ps to the inner nets of a tree built to 54 ps where
they cross the crowded bands. Routed leaves read about 0.7 of their SS
slew at TT.

On release 2.0's placement the tree has 1,453 leaves of 7.8 sinks on
average and spans of at most 29.5 um (9.2 um median), against 885 leaves
and up to 84.7 um. Routed, the worst register clock pin reads 39.0 ps at
SS and 27.1 ps at TT in the flow's clock report, against 74.0 and 66.2 ps,
and sign-off reads 25.9 ps at TT. The tree is deeper and costs about 46 ps
more insertion delay at SS.

The macro branch starts at the register tree's root, so the deeper tree
would make the macros lead the registers that feed them by 82 ps at FF,
and global route's hold repair then added 2,823 cells, most of them on the
macros' read data into the slot and FIFO registers. The tree stage
therefore measures the mean lead at FF after both trees are built and puts
BUFx4f stages ahead of the macro branch's root until it is within 5 ps of
release 2.0's 50 ps. Each stage takes about 9.4 ps at FF, and three are
needed on this placement. The routed lead is then 23.9 ps at the least and
48.0 ps on average at FF (35.4 and 74.0 ps at SS), against 31.3 and 50.1 ps
on release 2.0, and global route adds 603 hold cells against 1,017. The
least lead is under the 30 ps derived for release 1.0, and hold is met by
the repairs (+10.35 ps at FF at sign-off).

Scan ports
~~~~~~~~~~

The timing model of a port is written without the cell that drives it, so
it prices a long wire between a port and its first cell differently from
flat timing: on release 2.0 the buffer of ``scan_in[7]`` sat 115 um from its
pin and the model missed by 11.9 ps. The placement fixes the first cell of
every scan input and output at its pin with the other input buffers
(Central channel and ports), and the ECO round gives ``scan_en`` a buffer at
its pin and moves any scan port buffer that a nearer free site has opened
for, on the routed block, routing their nets again so that no other cell
moves. ``make check-scan-buffers`` allows 5 um. The chains keep
release 2.0's dealing and order. Taking each chain's ends near its ports at
placement gave 1 to 40 um between them, against up to 301 um, and 5 more hops
between branches, but it rerolled the placement, and that placement did not
route (``runs/scan_ports_1.rst``).

Release 2.2: spare cells, and ECO 2 made in metal only
------------------------------------------------------

Release 2.1 is signed off at both grades, and the top holds its GDS. A fix
found after tape-out would today need new base masks, because the layout
has no spare cells. Release 2.2 gives release 2.1's layout spare cells, so
that a later change can reuse every base mask, and makes the first such
change, ECO 2, in metal only. Like release 1.2 it is one release with two
layouts: the base (release 2.1 with its spares), which the top takes for
tape-out, and the ECO on it, which is the metal respin.

ECO 2, the no-op packet
~~~~~~~~~~~~~~~~~~~~~~~

The hub's next firmware marks points in its stream with a one-beat packet
of kind 3, and every block on the stream must pass it over. Kind 3 is
reserved today, and the parser drops it with the rule error. In ECO 2 a
kind-3 packet is a configuration packet with no effect. A kind-3 header
with ``tlast`` is accepted whatever the block holds, like a table write, and
changes no state, flag, credit or table, whatever its other fields hold. A
kind-3 header without ``tlast`` is dropped with the length error and
consumed through its ``tlast``, as a table write or clear-errors packet of
more than one beat is today. Step 2 of the header checks (Header checks,
drops and duplicates) goes away, and the rule error keeps only the page of
another die while a die is open. Heulandite-PCR interface, No-op packets
gives the rule at the ports, the base layout's behaviour beside it, and
where a kind 3 meets other requests.

The RTL change is two terms of the parser's error logic, and the kind is
renamed ``KIND_NOOP``:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Flag
     - Base
     - ECO 2
   * - ``error_set[ERR_RULE]``
     - Page of another die at the lookup, or any kind-3 header
     - Page of another die at the lookup
   * - ``error_set[ERR_LENGTH]``, header term
     - Header without ``tlast`` of kind 1 or 2
     - Header without ``tlast`` of any kind but 0

Nothing else needs to change, because every page-only check and action is
already decoded from kind 0 alone: the tracker read, the move to the lookup
state and with it the duplicate, die-switch and order checks, the slot
request and the credit of a page dropped at its header. A kind-3 header
therefore never reaches them, and a multi-beat one goes to the drain state
as a multi-beat table write does. Decoding "page" as "not kind 1 or 2" in
any of these would be the fault to look for. A kind 3 with die 5 while
die 2 is open would then set the rule error, or be dropped as a page and
return a credit that the hub never spent. The model, the bench and the
equivalence run below each look for it.

The flag of a two-beat kind 3 is set at its header, the same beat and cycle
at which the base sets the rule flag for a reserved kind, so the error-flag
bound keeps its worst case.

The reference model and both Murphi models carry packet kinds, so all
three take the patch. The Python model's header decode loses the reserved
kind, and its directed cases add a one-beat kind 3 after every packet of a
stream with table writes, a dropped page and both resets (the whole model
state compared before and after), 206 kind-3 headers with chosen and random
fields while a die is open, kind 3 of two and of 513 beats whose data beats
look like headers, a kind 3 with every slot allocated and then the UP that
takes a freed slot, a kind 3 naming another die while a die is open, and a
kind 3 first after each reset. The two Murphi models get a one-beat no-op
that the hub may send between any two packets, without a credit, and a
parser that takes it in one step (one cycle in the pipeline model). The
message model also carries a switch that decodes every header that is not a
table write as a page, and it must fail. The results are in the model
directory's notes and under Verification of ECO 2 below.

Spare cells
~~~~~~~~~~~

A spare group is twelve LVT cells, placed side by side in one row where a
free run is long enough:

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 26 14

   * - Cell
     - Count
     - Width (um)
     - Inputs tied low
     - Input load (fF)
   * - ``INVx1_ASAP7_75t_L``
     - 1
     - 0.162
     - A
     - 0.60
   * - ``INVx2_ASAP7_75t_L``
     - 1
     - 0.216
     - A
     - 1.15
   * - ``NAND2x1_ASAP7_75t_L``
     - 1
     - 0.324
     - A, B
     - 1.91
   * - ``NAND2x2_ASAP7_75t_L``
     - 1
     - 0.540
     - A, B
     - 3.83
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 0.324
     - A, B
     - 1.96
   * - ``NOR2x2_ASAP7_75t_L``
     - 1
     - 0.540
     - A, B
     - 3.86
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 0.648
     - A, B
     - 2.94
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 0.432
     - A1, A2, B
     - 3.10
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 0.432
     - A1, A2, B
     - 3.20
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 0.486
     - A1, A2, B1, B2
     - 1.55
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 1.350
     - D, SI, SE (CLK on the tree)
     - 2.15
   * - ``TIELOx1_ASAP7_75t_L``
     - 1 a piece
     - 0.162
     -
     -
   * - Group in one piece
     - 12
     - 5.616
     - 25 pins
     - 26.24

Widths are the cells' sizes in the kit's LVT LEF (rows 0.27 um high), and
input loads are the pin capacitances of the SS LVT Liberty. A group in one
piece takes 5.616 um of row and 1.516 um2. A group split into pieces takes
one tie cell for each piece (see Tie-off), so every further piece adds
0.162 um of row. Every cell must be one that the layout flow
may place, so none may match the flow's dont-use list (``*x1p*``, ``*xp*``,
``ICG*``, ``DFFHQx4*``). That bars the small ``xp33``, ``xp5`` and ``xp67``
forms of the inverter, NAND, NOR and AOI and OAI cells, and the ``x1p5``
forms, so the group takes the x1 and x2 forms, which exist in the LVT LEF
and in every LVT Liberty corner. ``SDFHx1`` is the scan flop that scan
insertion itself places for a drive-1 register. (Synthesis bars ``SDF*``
only because scan flops come in at scan insertion.) The inverter, NAND and
NOR come at drive 1 and drive 2 because the reach below depends on the
driver that a spare stands behind. The other gates come at drive 1. The
x2 XOR is narrower than the x1 (0.594 um), but its worst arc is about 10 ps
slower at 2 fF, so we keep the x1.

Reach of a spare
~~~~~~~~~~~~~~~~

Rewiring a spare into an existing path adds a round trip. A wire runs out
from the existing net to the spare's input, the spare drives a wire back to
the load, and the existing driver carries both the new wire and the spare's
input pin. For a spare at distance ``r`` that stands in for a gate of the
old logic (which stays, unloaded), the added delay at SS is about

``dt = kD (c r + CG) + R r (c r / 2 + CG) + kG c r + R r (c r / 2 + CL)``

where ``R`` and ``c`` are the wire's resistance and capacitance per um, ``CG``
the spare's input pin, ``CL`` the load (1 fF), and ``kD`` and ``kG`` the
delay per fF of the existing driver and of the spare, read from the SS LVT
Liberty tables at a 20 ps input slew between 2 and 6 fF. We take M2 for the
branches (46.2 ohm/um and 0.185 fF/um in the platform's RC values, the
highest resistance of M2 to M4). The slopes are 5.1 ps/fF at drive 1
(``INVx1``, ``NAND2x1``), 2.6 to 2.7 ps/fF at drive 2 and 1.55 ps/fF for an
``INVx4``. The wire's own RC is small. The cost is in the driver and the
spare charging the new wire and pin.

For example, an ``NAND2x2`` driver and the group's ``NAND2x2`` at
``r`` = 12 um: ``c r`` = 2.21 fF, the driver's share is 2.59 x (2.21 + 1.86)
= 10.5 ps, the spare's is 2.59 x 2.21 = 5.7 ps, and the two wires take 1.6
and 1.2 ps, 19.1 ps in all. Solving the same sum with the Liberty tables
themselves gives the reach for 20 ps:

.. list-table:: Reach for 20 ps at SS, in um
   :header-rows: 1
   :widths: 40 30 30

   * - Existing driver
     - Spare ``NAND2x1``
     - Spare ``NAND2x2``
   * - Drive 1 (``NAND2x1``)
     - 7.4
     - 6.5
   * - Drive 2 (``NAND2x2``)
     - 10.9
     - 12.7
   * - Drive 4 (``INVx4``)
     - 12.9
     - 16.7

The inverters reach about 0.5 to 1 um further than the NANDs. A drive-2
driver into a drive-2 spare reaches 12.7 um for 20 ps, and of the drivers
in the table only drive 4 reaches past 15 um (16.7 um). We first planned
the groups at 12 um. At that reach the hub-side registers (the ingress FIFO's 390 ``hub_clk``
registers) found no group place that passed the pin access checks of the
placement (run spares-e), so the groups are planned, placed and checked at a
reach of 15 um. A fix at the edge of that reach behind a drive-2 or weaker
driver therefore needs more than 20 ps of slack on its path, and one behind
a drive-1 driver has 20 ps only within about 7 um. A spare that adds a
logic stage rather than standing in for one costs its own delay on top
(18 ps for a ``NAND2x1`` into 1 fF at SS), which only a path with that much
more slack can take. At 900 MHz the base guarantees +15 ps at SS, so no
control path is known to have 20 ps to spare, and the ECO script reads the
base's 900 MHz SS slack on every path it touches before it picks a spare.
ECO 2's two spares lie 3.3 and 5.7 um from their gates.

Groups, regions and free sites
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop must lie within the reach of a group, measured as the routed
length, ``|dx| + |dy|``, from the flop to the group's centre. Groups are counted
region by region, because the rows between macros are strips and the
central channel is wide: the central channel (parser, scoreboard, tracker,
FIFO control, egress, engine and crossbar), each pin channel beside its
slot selects, the tier gap and the hub-side rows.

* In a strip of width ``w`` no wider than ``r``, groups on the strip's centre
  line cover a flop at up to ``w / 2`` to the side if they lie within
  ``r - w / 2`` along the strip. The pitch is ``2 r - w``, and a strip of
  length ``L`` takes ``ceil(L / (2 r - w))`` groups. A 9.6 um pin channel
  84 um long in one tier takes ``ceil(84 / 20.4)`` = 5 groups at
  ``r`` = 15 um.
* In a wide region each group covers a square turned 45 degrees with an
  area of ``2 r^2`` (450 um2 at 15 um), and the groups are laid on that
  lattice over the rows that hold flops. The count is the number of
  lattice points needed to cover every flop of the region.

The spare stage lays the groups out by these rules on the routed base. It
reads the flops' places, puts each group where it reaches the most registers
not yet covered, and places it on free sites by the rules under Names and
placement in the flow. A region without enough free sites would give its group
to the nearest region. A register belongs to the hub side when it is on
``hub_clk``, wherever it sits, and otherwise to the region that holds its
centre. Free sites are filler sites of 0.054 x 0.27 um. The table gives the
final layout (run spares-f, the stage's region report).

.. list-table:: Spare groups by region (run spares-f)
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - Region
     - Registers
     - Groups for it
     - Groups sitting there
     - Free sites before
     - Free sites after
   * - Central channel
     - 5,803
     - 35
     - 39
     - 135,298
     - 130,670
   * - Pin channel 0 (west)
     - 1,266
     - 9
     - 10
     - 25,812
     - 24,571
   * - Pin channel 1
     - 957
     - 10
     - 11
     - 24,353
     - 22,939
   * - Pin channel 2
     - 1,107
     - 9
     - 9
     - 27,482
     - 26,406
   * - Pin channel 3
     - 1,194
     - 9
     - 9
     - 27,135
     - 26,083
   * - Tier gap
     - 606
     - 11
     - 11
     - 30,153
     - 28,911
   * - Hub side
     - 390
     - 6
     - 0
     -
     -
   * - Total
     - 11,323
     - 89
     - 89
     - 270,233
     - 259,580

No region ran short of free sites, and no region gave a group away for want
of room. The hub side is a set of registers rather than an area, so it has
no free sites of its own, and its six groups sit where they reach the most
``hub_clk`` registers: four in the central channel and
one each in pin channels 0 and 1. The spares take 10,653 sites, 575.3 um of
row. The 89 groups hold 1,629 cells: 89 of each gate, 76 scan flops and 663
tie cells, 155.3 um2 in all. Every flop lies within 14.77 um of a whole
group (``u_egress.g_entry[11].g_group[1].data_q[39]``), against the 15 um
reach (``make check-spares`` on the final layout).

Only three groups found one free run long enough for the whole group. The
others are split into pieces, because the pin channels and the rows beside
the egress buffer seldom have a run of more than 1.8 um, and beside the
scoreboard's queue the free sites that the router can still reach come one
cell at a time.

.. list-table:: Pieces per group (run spares-f)
   :header-rows: 1
   :widths: 50 50

   * - Pieces
     - Groups
   * - 1
     - 3
   * - 2
     - 2
   * - 3
     - 8
   * - 4
     - 17
   * - 5
     - 12
   * - 10 (one cell a piece, no flop)
     - 13
   * - 11 (one cell a piece)
     - 34

Thirteen groups have no flop, because no leaf of their domain has a sink
within 3 um of the group, or only leaves that must not take one (see Spare
flops and the clock tree): g030, g032, g036 and g040 in the central channel,
g069 in pin channel 2, and g080 and g083 to g089 in the tier gap. The other
76 groups each added one sink to a leaf.

Tie-off
~~~~~~~

Every spare gate input is tied low, and gate outputs stay open. The tie-low
cell, ``TIELOx1``, has no ``max_capacitance``, no ``max_fanout`` and no
timing arc on its output in the Liberty, and the library sets no default for
either (only a ``default_fanout_load`` of 1). The limits set no
``max_fanout`` at either grade and our constraints none, so sign-off's
electrical check bounds a tie net by nothing. We therefore hold each tie net to the
``max_capacitance`` that the library gives its other drive-1 outputs,
46.08 fF. At the group's average of 1.05 fF a pin, one tie cell may drive
about 40 pins. A group has 25 tied pins, 26.24 fF with about 1 fF of wire
along its 5.6 um, so by load one ``TIELOx1`` a group would be enough, at 59%
of the bound, and the spare check holds every tie net to 25 pins.

Each piece of a group has its own tie cell, at the piece's end. A group
placed as one piece therefore has one tie cell, and a group in pieces has
one for each piece. The tie net then stays inside its piece, under the free
M2 run that the piece is given. One tie net for a whole group spread over
up to five pieces could not be routed among the held wires of the base
(run spares-d), so a group no longer shares one tie cell. The
final layout has 663 tie cells, and the largest tie net carries 25 pins. A
later fix cuts one pin's branch off its tie net and leaves the rest tied.

Spare flops and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop with its clock pin tied could not be brought into use in
metal: joining it later to a leaf that already spans up to 20 um would add
up to a reach of wire and push the leaf's far pins over the slew limit.
Each group's flop is therefore clocked in the base as a sink of the nearest
leaf of its own domain, within 3 um of a sink of that leaf, so the tree is
built and signed off with it. The flop adds 0.46 fF of clock pin and a few
um of wire to a leaf of at most 16 sinks of 0.45 fF. Its D, SI and SE pins
are tied low, its output stays open, and it is outside the scan chains. A
later fix that needs a register joins only data wires. Where the leaf's
clock gate does not suit the fix, the group's AO22 makes a hold mux in
front of D. A group with no leaf of its domain near has no flop, and the
spare stage and the spare check list it. In the final layout the worst
spare flop lies 2.21 um from its leaf's nearest sink.

A spare flop never goes on a leaf that captures a path with less than
15 ps of hold slack at the ECO round's own reading. There are 16 such
leaves. On a trial route a spare flop on the leaf of
``u_reset_ctrl.hub_reset`` delayed that capture clock, and sign-off's worst
hold at FF fell from +10.35 to +9.96 ps, under the release's 10 ps
(trial routes spares-r1 and spares-r2 of run spares-a).

The chains, the scan shift check and the four-state reset check name the
spare flops as outside the chains, because their data is tied and their
output reaches nothing.

Names and placement in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spares are named ``spare_g<group>_<cell>``, with the group's three-digit
number and the cell's role and index: ``inv_0`` and ``inv_1`` for the x1 and
x2 inverters, ``nand2_0``, ``nand2_1``, ``nor2_0`` and ``nor2_1`` likewise,
then ``xor2_0``, ``aoi21_0``, ``oai21_0``, ``ao22_0``, ``sdfh_0``, and
``tielo_<piece>`` for the tie cell of each piece (for example
``spare_g027_inv_0``). They are ``dont_touch``.

Release 2.1's placement is the only placement of the 900 MHz netlist seen
to route clean, so no existing cell moves. The ECO round writes release
2.1's final layout again, byte for byte, and the spare stage places the
groups on it with every existing cell locked. Fill is taken out only where
a spare goes. Only the tie nets and the spare flops' clock connections are
routed, in a session of their own in which the wiring of every other net is
fixed, and the routed nets are then spliced into the edited layout. The
finishing step checks the wiring and the routing rules of the spliced
layout and marks the spares ``dont_touch`` again, since DEF does not carry
the mark.

With every wire held, a site that is free of cells is not always one that
the router can reach. The stage therefore places by these rules:

* Free sites are filler sites.
* A tied pin needs an M2 track over it that is clear of other nets' M2
  wires (by 32 nm along the track and 27 nm across) and of their VIA12 and
  VIA23 enclosures.
* A piece needs a free M2 run along its whole length, which carries its
  tie net.
* The scan flop's own M2 (pins and obstructions) must lie 45 nm along and
  18 nm across from routed M2, for the end-of-line rules.
* The pieces of a group lie within 4 um of the group's anchor, or within
  6 um where 4 um finds no room. The spare check allows 9 um from any cell
  to its group's centre.
* A spare flop goes on the nearest leaf of its domain with a sink within
  3 um, never on one of the 16 leaves that capture a path under 15 ps of
  hold slack.

The router can still refuse a cell, with no access point or with a
violation on a spare's net or instance. The make rule then bars the places
that were refused and places the spares again, up to eight tries. In the
final run the router refused four cells on the first try and routed all 739
listed nets with 0 violations on the second (run spares-f). Runs spares-b
to spares-f give the attempts that led to these rules.

ECO flow
~~~~~~~~

The base's RTL and scripts stay as they are, so that make rebuilds its
database. ECO 2's RTL, bench and model changes are patches in
``eco/eco2/`` that make applies to a copy (``make eco2-src``), and the
patched RTL is synthesized with the release's script and settings
(``make eco2-synth``).

The gate change is found by an equivalence run between the base's final
netlist and the patched synthesized netlist over every compare point, not
only the error flops, so that a difference outside the two expected cones
is seen. A short script then makes the change on the base's routed
database. It reads the base's 900 MHz SS slack on every path that it
touches, finds the nearest free spares of the needed functions by query,
and rewires them and the affected gate inputs. No cell is added, removed,
moved or resized, and the dead gates of the old logic stay where they are
with their outputs unloaded. Only the nets whose pins changed are routed
again. A net that loses a pin keeps its base route less the branch to that
pin, and new nets and branches are routed on M2 to M4. M5,
M6 and M7 and their vias V4 to V6 keep every shape, so the grid's straps
and the long read-path runs are the base's. Where the router would move
other wires, the changed nets are routed with every other net held as
fixed wiring and spliced into the patched database. The ECO writes its own
GDS and views, and the LEF abstract and pins stay the base's.

``signoff/heulandite_eco2.toml`` (800 MHz) and
``signoff/heulandite_f900_eco2.toml`` (900 MHz) include the locked limits
of their grade and judge the ECO's layout with the patched design
description. Their ``[frozen]`` table starts from the base's final DEF and
keeps the ports, pins, pin order, outline and base layers and every shape
on M5 to M7 and V4 to V6. Their goals hold cells added, removed, resized
and moved at zero and the nets rerouted at the patch's count.
The equivalence run between the base's final netlist, spares included, and
the patched synthesized netlist pairs the registers one to one and compares
28,372 points. Only the next state of ``u_parser.irq_error[0]`` (length) and
``u_parser.irq_error[2]`` (rule) differ (``make eco2-diff``, run eco2-a).
Each difference is made by taking one gate input to a constant from a
spare whose inputs are tied low:

.. list-table:: ECO 2 gate change (run eco2-a)
   :header-rows: 1
   :widths: 14 16 34 18 9 9

   * - Flag
     - Gate
     - Change
     - Spare
     - Distance (um)
     - Base slack (ps)
   * - Length
     - OA211 ``_049488_``
     - A1 leaves ``_000006_`` (kind bit 1, inverted) for logic 1. A1 or
       A2 was kind != 3, so the gate keeps accept, not last and kind != 0.
     - ``spare_g027_inv_0`` (``INVx1``)
     - 3.3
     - 468.6
   * - Rule
     - AO332 ``_049665_``
     - B2 leaves ``_017543_`` (kind bit 1) for logic 0, which removes the
       reserved-kind term accept and kind[0] and kind[1].
     - ``spare_g028_ao22_0`` (``AO22x1``)
     - 5.7
     - 407.1

The slack is read at 900 MHz SS on the base's own extraction, at each
gate's output. No cell is added, removed, moved or resized, and no gate
goes dead, because both nets that lost a pin still drive other loads. Four
nets are rerouted. The new nets ``eco2_049488_A1`` and ``eco2_049665_B2``
are routed on M2 to M4 with every other wire held, and the two old nets
keep their base routes less the cut branches (``_000006_`` keeps 58 of its
63 routing statements, ``_017543_`` 31 of 38). The cut branches lay on M1
to M3 only, so both old nets keep their M5 and M6 parts. The splice step
cuts a lost pin's branch back to its first junction, trims a wire that ran
past the junction to its last contact, and puts a minimum-area patch, as
the router draws one, where the trim leaves less than the layer's minimum
area. The nets-rerouted goal of both ECO configurations is 4, set before
the first run on the real ECO.

Verification of ECO 2
~~~~~~~~~~~~~~~~~~~~~

The locked bench runs unchanged on the base at both grades. ECO 2's bench is
the locked bench with a patch written from the specification by someone
other than the RTL patch's author. It changes the one expectation that the
rule changes (kind 3 no longer flags the rule error) and adds a one-beat
kind 3 in mid-traffic, kind-3 headers with random die, wordline, page and
flag fields with the hub's credit count checked, all eight slots allocated
then a one-beat kind 3 then the UP of the next wordline (the kind 3 is
consumed without waiting or flag, the UP takes the slot freed on the cycle
after the release, and the hub's credits stay at nine), a kind 3 queued
behind a page that waits at the parser for a slot, kind-3 packets of two
and of 513 beats, and a kind 3 in the first cycle after each reset ends.
The error-flag bound run is rebuilt around a two-beat kind-3 packet,
measured against the 80-cycle bound at both grades. Coverage and mutants
run on the ECO's configuration, and every mutant drawn in the changed lines
must be caught.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Python model, patched copy (``make eco2-src``, then
       ``python3 -m pytest`` in ``build/eco2/src/model``)
     - 34 passed: the base model's 28 cases, three of them changed
       because they used kind 3 to set a flag, and six new. On the base
       model the new file fails 7, and on a copy of the patched model that
       decodes a page as "not kind 1 or 2" it fails 8.
   * - Message model with the no-op (``make model-eco2-messages``)
     - No error found in 2,329,850 states (89 s) with one table write.
       A run with two writes, alone on three cores, found none in
       6,844,793 states (267 s).
   * - Pipeline model with the no-op (``make model-eco2-pipeline``)
     - No error found in 1,342,972 states (96 s) with one table write,
       and in 3,686,658 states (265 s) with two.
   * - Message model, no-op decoded as a page
       (``make model-eco2-messages-noop-page``)
     - Fails on the credit sum at its fourth state, as required
   * - ECO bench at 800 and 900 MHz
     - All twelve runs pass at both grades, the no-op cases in the run
       ``+test=deadlock+noop``, since sign-off takes at most twelve runs
       (sign-off's bench check, runs eco-900, rel-e900r and rel-e800r,
       and the function runs of the ECO's configurations). On the base RTL the no-op cases fail (89
       checks fire in that run, 44 in the errors run).
   * - Error-flag bound, two-beat kind 3
     - 79 core cycles at its worst at 1.25 and at 1.111 ns, against 80
   * - Coverage and mutants, ECO configuration
     - 616 of 616 lines and 221 of 221 branches; sign-off's mutants 28 of
       30 and 20 of 20 in control logic, the same two survivors as the
       base. Sign-off's draw holds none of the patch's lines, so ``make
       eco2-mutants`` draws 24 there: 24 of 24 caught, and 24 of 24 on a
       second seed; its bad input, a bench that sends no kind 3, leaves
       five survivors.
   * - Equivalence of the ECO netlist (``make eco2-equivalence``,
       run eco2-a)
     - EQUIVALENT at all 28,372 compare points, the ECO's final netlist
       against the patched synthesized netlist with the registers paired
       one to one. Sign-off's equiv and rtl checks pass on the ECO's
       configurations at both grades (runs eco-900, rel-e900r and
       rel-e800r).

Targets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

The base keeps every target of release 2.1 at both grades, with SIGNOFF PASS
also with ``--release``: setup at SS at least +15 ps at 900 MHz and +150 ps
at 800 MHz, hold at FF at least +10 ps, clock slew, drops, feed rows, grid
share, pins, pin shapes and LEF abstract equal to release 1.2's, the
hand-off model within 8 ps, SDC views, the abstract in a top-level session,
the hold census, scan shift, the four-state reset check and the GDS layers.
In addition the spare count, area and reach are measured by our spare
script, with every flop within the reach, and every spare flop is a sink of
its domain's tree within the slew limit.

ECO 2 needs SIGNOFF PASS, also with ``--release``, for both ECO
configurations, with the frozen table kept and the goals met, the ECO bench
passing at both grades, and the masks that differ between the base's and
the ECO's GDS listed per layer for the top, none below M1. The edge-fed drop
and the routability items of release 2.1 stay listed as they are, and this
release does not work on them.

Release 2.3: the core reset held at the hub
-------------------------------------------

``core_rst_n`` reaches the hub side by two paths. Through the core domain it
flushes the hub side, as in every release. A two-flop ``hub_clk``
synchronizer of its own also samples it, and that sample is one more term
of the ``hub_credit_init`` register, so that ``hub_credit_init`` is high from
the third hub edge after ``core_rst_n`` falls (the fourth when its first
sample resolves to the old level), even when an initialization ends in the
same few cycles (Resets). The synchronizer's two flops are scan
flops on chain 0.

Release 2.4: the base laid out with its port buffers at their pins
------------------------------------------------------------------

Release 2.4 is the base layout of release 2.3's RTL, with spare cells on
free sites of its routed block, and ECO 2 made on it in metal only with the
same patches. The placement fixes the buffer of every input port but the
clocks, and of every scan output, on the free site nearest its pin before
the timing-driven placement (Central channel and ports). The base keeps the outline, pins,
pin shapes, pin order, M7 straps and feed rows, which the floorplan scripts
place from the same data. Its own frozen table holds its spares to free
sites of its routed block, and ECO 2's holds the ECO to the base.

Release 2.4 keeps every target of release 2.2 for both layouts, the spare
reach and the timing model's 8 ps at every port included, and no listed
miss may be worse than release 2.2's figure.

Release 2.5: the grid fill
--------------------------

Release 2.4's layout drew more of its cells' current in the west half of
the central channel than release 2.2's did, and its edge-fed drop on VDD
rose from 58.8 to 59.9 mV. Release 2.5 is release 2.4's layout with the
grid fill (Grid fill), and ECO 2 made again on it in metal only with the
same patches. No cell moves and no signal wire changes, so the placement,
the global routes, the M6 band counts and the spare reach are release
2.4's. The fill lies beside M5 signal and clock wires, so the extraction,
timing, hand-off views and sign-off are measured again on the filled
layout.

Release 2.5 keeps every target of release 2.4, and every listed miss is
within release 2.2's figure: the edge-fed drop at most 58.8 mV on VDD and
63.9 mV on VSS, the placement-stage global route at most 2,227 gcell edges
over capacity, the routes after the tree at most 2,261 and 4,128, and the
M6 bands at most 468 crossings in the south read band, 99 in the control
bands and 80 in the tier gap.

Earlier releases
----------------

Releases 1.0 to 1.2 were built for 800 MHz alone. Release 1.2 added the
offset table written in flight as a functional ECO on release 1.1's routed
database (ECO 1). Its RTL, bench and model changes were patches applied to
copies, the changed cones were carried into the routed database and
repaired in an ECO round, and it had a sign-off configuration of its own
with a frozen table. Commit a00d02b holds those scripts and patches, and
each earlier release still builds from its own commit.
