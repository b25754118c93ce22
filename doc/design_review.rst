Heulandite-PCR design review
============================

Findings R1 to R14 came from a review of the plan before design work, and
R15 to R17 from a second review of the changes that followed. Their fixes
are in Heulandite-PCR specification. The last column names the runs that
cover each finding now: bench runs by their ``test`` argument, the Murphi
models of ``make model``, RTL assertions by name, and the flow's own runs.
Coverage marked open rests on a run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Another die could open once a wordline marked ``last`` had started.
       Die A wordline n, A n+1 LP marked ``last``, die B m and B m+1 LP fill
       the eight slots. A n needs the MP and UP of n+1, which have no credit,
       and nothing can finish.
     - serious
     - Another die opens only after the UP of the open die's ``last`` wordline
       has completed. The parser checks the rule at each header and flags a
       breach.
     - Message model with the weakened rule, which must fail on the
       deadlock invariant, and with the rule as written; ``test=die_switch``
       (breach, legal switch, this case)
   * - R2
     - Drops leaked credits and slots. After three out-of-order pages the hub
       held 5 credits and a die stalled with 3 slots free. A long aggressor
       page could be dropped after compensation beats were read from it.
     - serious
     - Every drop frees its slot, returns its credit and leaves the tracker
       entry. The compensation page starts only when its aggressor's pages
       are complete and length-checked.
     - ``test=errors`` (short and long pages as victim and as aggressor,
       out-of-order pages, credit count after each step); message model
       (a faulty packet before the good copy)
   * - R3
     - A table write took effect when parsed, one or two wordlines ahead of
       the egress, and could split a compensation page. A two-copy table can
       deadlock when a write waits between a victim's aggressor pages.
     - serious
     - A table write is applied only when no slot is allocated, otherwise
       dropped with the rule error. This was the rule of release 1.1. ECO 1
       replaced it in release 1.2 with the banks, and release 2.0 has them
       in its RTL (E1 to E4).
     - ``test=table``; ``test=workload`` starts with a table write
   * - R4
     - A reset of one domain broke the framing. After a hub reset the parser
       took the next header as a data beat. After a core reset the rest of a
       page was parsed as a one-beat packet.
     - serious
     - A hub reset aborts the parser's packet. Either reset raises
       ``hub_credit_init`` and holds ``s_axis_tready`` low, and the hub
       restarts at a packet boundary when it falls.
     - ``test=hub_reset``, ``test=core_reset``, ``test=both_resets``,
       ``test=random``
   * - R5
     - At a full-rate start from idle, the compensation of wordline 0 read
       beats 0 and 1 of wordline 1's UP slot while the parser wrote its beats
       510 and 511, on a single-port macro.
     - serious
     - Follows from R2: a slot is read only after it is complete.
     - ``test=backpressure`` (full-rate start, hub pausing in the aggressor's
       UP); assertion ``read_write_exclusive``; pipeline model
   * - R6
     - The page-to-slot map held six entries, but a die in steady state also
       holds the LP and MP of wordline n+2.
     - serious
     - Eight associative slot entries with die, wordline, page and
       ``first``, and a two-entry victim queue that records each victim's
       own slots.
     - ``test=workload``; ``test=die_switch`` (reopen with the copy held);
       pipeline model
   * - R7
     - One open die sends a run to one channel, which drains 32 bits a cycle,
       so small channel buffers make the block six to eight times slower.
     - serious
     - 2,048 cycles is the rate with the egress ready. The specification
       states the channel buffering that it assumes (see R15).
     - ``test=workload`` (``FIGURE wordline_cycles``, 2,048 at ``LANES`` =
       256); ``test=channels``
   * - R8
     - With credits equal to free slots, no page waited when a slot freed, so
       the one-cycle release and allocation gained nothing.
     - serious
     - One credit more than free slots, nine after a core reset, so a page
       waits at the parser.
     - Assertions ``release_then_allocate`` and
       ``first_beat_follows_grant``; pipeline model; ``test=deadlock``
   * - R9
     - Feeding the M7 straps only at the north and south edges drops about
       50 mV (7%) on the macros' 249 mA against 21 mV allowed.
     - serious
     - The plan assumed the chip grid joins the straps along their length.
       That assumption fails without a layer above M7, see R17.
     - Sign-off's ir check on the routed layout, fed over the M7 supply
       pins: 2.67% on VDD and 2.14% on VSS after the grid was widened
       (3.84% before). Macro power rests on typical-only views and the
       specification's figures, so the drop is an estimate.
   * - R10
     - The credit Gray count stepped by three when a wordline freed three
       slots.
     - minor
     - The count steps at most once per core cycle.
     - Assertion ``credit_gray_step``; pipeline model; sign-off crossings
       check on the synthesized netlist
   * - R11
     - The egress buffer was missing from the read latency, and a registered
       buffer would take the spare seventh cycle.
     - minor
     - The output register is the head of the buffer and loads from the
       engine register when the buffer is empty.
     - Assertion ``issue_to_port``
   * - R12
     - The flop estimate of 6,000 to 8,000 was low.
     - minor
     - Recounted at about 9,600 flops and 7,000 um2. The outline comes from
       the first synthesis.
     - Synthesis (11,191 flops, 6,888 um2) and its utilization check
   * - R13
     - Read wires leaving the pin channels in the macros' 37 um read band
       need 112% of the M6 tracks there.
     - minor
     - Demand counted per pin band. Each pin channel is sized for all 256
       read bits of a slot to run vertically, and the slot registers are
       left to the placer.
     - M6 count per pin band and per gcell row at global route (run
       r13-map: south read band 102% of adjusted capacity, north bands 75
       to 93%); detailed routing ended with no violation (runs signoff-3
       and release-1.1)
   * - R14
     - The slack of the third aggressor page was given as 650 and 850 cycles.
     - minor
     - About 515 cycles to complete and 1,000 cycles of margin.
     - ``test=workload``; ``test=backpressure`` (hub pausing in the
       aggressor's UP)
   * - R15
     - A die may switch only after a ``last`` wordline, which is compensated
       against an erased aggressor. Staying open a whole flash block fills
       the channel engine's buffer. So the hub must choose between correct
       compensation and eight busy channels.
     - serious
     - The ``aggressor_only`` flag ends a run with the next wordline's pages,
       read only as aggressor and sent again with ``first``. Runs are at
       least four wordlines, and a channel engine buffers 56 KiB per
       wordline of a run. A reopened wordline and its aggressor-only copy can
       be held together and are told apart by the flag.
     - ``test=die_switch``; ``test=channels``; message model
   * - R16
     - A hub reset alone flushes a page that the hub had sent completely. The
       tracker still expects it, the hub does not resend it, and the die
       hangs with the deadlock flag low.
     - serious
     - After ``hub_credit_init`` falls the hub resends from its last
       completed page, configuration packets included. A page equal to its
       die's last completed page is discarded silently with its credit
       returned. After a core reset the hub instead restarts each unfinished
       die with ``first``.
     - ``test=hub_reset``; ``test=errors`` (duplicates); message model
   * - R17
     - Sign-off feeds the M7 straps along their length, but without metal
       above M7 the chip can join them only at the north and south ends.
       Fed there, the plan's grid drops about 50 mV (7%).
     - serious
     - Wide M5 straps run unbroken over the macros from edge to edge (pairs
       of 0.984 um every 2.88 um), tied to M7 through M6 straps of 0.288 um
       and M7 straps of 0.544 um, inside the 20% and 25% track budgets. The
       project's edge-fed check (``make check-ir-edge``) feeds the straps only
       at their ends. Flipping the north tier was tried and changes nothing,
       because the macros' supply pins run over their whole height.
     - Still open. Fed at the ends, the routed layout of run signoff-2
       drops 51.1 mV (7.3%) on VDD and 52.4 mV on VSS (run ir-edge-1),
       down from 94.8 mV with the first grid, and that of release 1.1
       53.9 mV and 54.9 mV (run release-1.1). The best grid inside the
       track budgets gives 41.6 mV and every strap at its widest 30.6 mV,
       so 3% needs the chip to feed the M7 straps over the block, at points
       at most 58 um apart (61 um on VDD) on the layout of release 1.1.

ECO 1 review
------------

Findings E1 to E13 came from a review of ECO 1, the offset table written in
flight, before design work on it. The specification's section Offset table
banks and the interface's rules for the offset table hold their fixes. The
directed tests print their names as ``table: NAME`` in the ``test=table``
run of the bench. Release 1.2 was built as an ECO, and some rows were
covered by the ECO's own machinery (its weakened models, its sign-off
configuration ``heulandite_eco1`` and its flow). That machinery stays at
commit a00d02b, and those rows now say what covers them in release 2.0, if
anything does.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A bank stayed taken until its wordline's compensation page ended.
       With a write right behind each of three UPs in a row at full rate,
       the third write found both banks taken for 1,536 cycles, so it had
       to wait or overwrite a bank in use.
     - serious
     - A bank is free once it has been copied for the last held wordline
       tagged with it. That wordline then reads the engine's copies.
     - Directed tests in ``test=table``: "writes after every UP at full
       rate" (a write behind each of eight UPs, every compensation page
       checked, and the LP behind each write done within 513 + 64 + 16
       core cycles of the write) and "model case 1" in both forms; message
       model (``make model``); ``make table-mutants``. The message model's
       weakened design that frees a bank only when its page has left fails
       on "no write waits" (``make model-messages-bank-late``)
   * - E2
     - A write queued straight behind a UP became that UP's table. The
       queue loaded the UP's entry and tag a cycle after beat 511, while the
       parser wrote the table into the newest bank in place.
     - serious
     - The parser keeps the newest-bank pointer and a bit for a UP since the
       newest write, and a UP takes its tag in the cycle in which its beat
       511 is accepted. The interface's table of where requests meet has
       the case.
     - Directed tests in ``test=table``: "write straight behind a UP, FIFO
       full" (also with a write before the UP) and "model case 3" in its
       three forms; pipeline model (``make model``); ``make
       table-mutants``. The pipeline model's weakened design that sets the bit
       with the queue entry, a cycle late, fails on "no table is
       overwritten" (``make model-pipeline-tag-late``)
   * - E3
     - A copy made when the sequencer saw the previous compensation page end
       reached that page's last beats, which are looked up four cycles after
       issue. Beats 509 to 511 took the next table, and half a beat more at
       ``LANES`` = 128. A wordline that became head with the egress idle got
       no copy.
     - serious
     - Copy in the cycle after the previous wordline's ``wl_done``, or when
       a wordline becomes head with none in the egress.
     - Directed tests in ``test=table``: "complementary tables on
       consecutive wordlines" (every beat of both pages checked), "start
       with the egress idle", "lone wordline with the egress idle", "model
       case 4" and "model case 5" with ``m_axis_tready`` low around the
       last beats; pipeline model (``make model``); ``make table-mutants``.
       The pipeline model's two weakened designs that copy in the cycle
       after the take or when the previous page ends fail on "every
       compensation beat uses the table of the last write before its UP"
       (``make model-pipeline-copy-at-take`` and
       ``model-pipeline-copy-early``)
   * - E4
     - Skipping the copy when the tag names the bank copied last sent a
       wordline out with a stale table once that bank had been freed and
       rewritten, as with a write between two single-wordline runs.
     - serious
     - Always copy the tagged bank when a wordline becomes head. The copy
       takes one cycle.
     - Directed tests in ``test=table``: "die switch with writes between
       single-wordline runs", "single-wordline runs, each from an idle
       egress", "writes one wordline apart" and "model case 2" in both
       forms; message model (``make model``); ``make table-mutants``. The
       message model's weakened design that skips the copy fails (``make
       model-messages-copy-skip``)
   * - E5
     - The message model has no timing, so E2 and E3 cannot show in it.
     - minor
     - The pipeline model gains the writes, the banks, the tags and the copy
       stage as well.
     - ``make model`` (the pipeline model with the writes, banks, tags and
       copy stage). Its three weakened designs each fail on their
       invariant (``make model-pipeline-*``)
   * - E6
     - The ``[frozen]`` table cannot keep placement or logic, because
       release 1.1's database is filled, the sweep removes cells and the ECO
       round resizes them.
     - minor
     - Freeze ports, pins, pin order and outline. Bound the cells added,
       removed, resized and moved and the nets rerouted as the ECO's own
       targets, and remove fill only where the new cells go. The flow
       takes every filler out while the new cells are placed and puts
       them back after the ECO round.
     - Covered in release 1.2 by the frozen check of ``heulandite_eco1``
       (run eco1-g, commit a00d02b): ports, pins, pin order and outline
       unchanged, nets rerouted over its goal. Release 2.0 has no ECO. Its
       ports, pin shapes and outline are held to release 1.2's by the
       checks of F1
   * - E7
     - ``slots_empty``, and the parser's table register if the banks take
       the header directly, lose their readers and become dead scan flops.
       Sweeping them cuts a chain.
     - minor
     - The banks load from the parser's table register, which keeps its
       readers, so only ``slots_empty`` is left without one. The ECO swept
       it and rejoined its chain. Release 2.0 removes it from the RTL.
     - Covered in release 1.2 by ``make check-scan`` on the ECO's final
       netlist and the floorplan and scan check on its final DEF (commit
       a00d02b). Now ``make check-scan`` and ``make check-floorplan`` on
       the final layout (run release-2.0)
   * - E8
     - At ``LANES`` = 128 the engine has two lane-group copies, not four.
     - minor
     - Corrected in the specification.
     - None, a correction of the text
   * - E9
     - The locked bench already has the twelve runs that sign-off allows.
     - minor
     - The new directed tests go inside ``test=table``.
     - Sign-off's bench check of ``heulandite`` and ``heulandite_f900``
       (``test=table``). In release 1.2 that of ``heulandite_eco1`` (commit
       a00d02b)
   * - E10
     - A tag packed into the victim queue entry renumbers every bit of the
       entry, so register names no longer match for the cone transfer.
     - minor
     - The tag is a register of its own on the queue entry's clock gate.
     - Covered in release 1.2 by the equivalence of the ECO's final netlist
       with the patched RTL in the sign-off run of ``heulandite_eco1`` (run
       eco1-g, commit a00d02b). Release 2.0 carries no cone into a routed
       database, so the case no longer arises, and the tag stays a register
       of its own
   * - E11
     - Tag and pointer flops on the engine's branch would add scan hops
       between clock-gate branches, and hold cells with them.
     - minor
     - Tag and pointer flops take the scoreboard's and the parser's own
       branches. Only the bank clock gates hang off the engine's branch.
     - Covered in release 1.2 by the hold census of the ECO's layout (``make
       hold-census`` in ``make eco1-signoff``, commit a00d02b). Release 2.0
       builds its clock tree and chains afresh, with the stitch rule of the
       specification. Now ``make hold-census`` on the final layout (run
       release-2.0)
   * - E12
     - The core-reset recovery did not say which table the hub must
       rewrite.
     - minor
     - The hub rewrites its newest table before any page, because every
       held wordline was discarded.
     - Directed tests in ``test=table``: "core reset with both banks in
       use, newest table rewritten" and "core reset with both banks in
       use, no table after it"
   * - E13
     - The plan gave at least 512 cycles from a release to the completion
       of the next UP, where the RTL gives 511.
     - minor
     - Harmless. The copy, a cycle after the release, still comes 510
       cycles before that UP completes, and the specification says so.
     - None, a correction of the text

Release 2.0 review
------------------

Findings F1 to F6 came from a review of the specification's section Release
2.0 and the 900 MHz grade before design work on it, and the section holds
their fixes. Run release-2.0 is the whole ``make signoff`` of release 2.0,
and the rows that name it are open until it has run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Strengthening the central channel's M5 pairs moves the north ports,
       which must keep release 1.2's shapes. The pairs run the full height,
       and the pin placement puts each port on an M5 track clear of every
       strap at the edge. The channel's 956 M5 tracks hold 569 ports beside
       16 straps. Pairs every 2.7 um take about 96 more tracks where about 63
       ports sit, and straps widened to 0.24 um take about 40 where 26 sit.
     - serious
     - Every new or wider strap in the central channel stops short of the
       north port band, so the pin placement finds the same free tracks.
     - The pin check on the floorplan against release 1.2's pin order and
       shapes, before routing (``make check-pin-shapes``); the LEF abstract
       compared with release 1.2's among the hand-off checks (``make
       check-handoff-abstract-release``)
   * - F2
     - Wider M6 straps everywhere overload the south pin bands. A 0.288 um
       strap blocks 7 M6 tracks. At 10 tracks a strap (the 20% budget) the
       south read band goes from 102% to about 110% of the router's adjusted
       M6 capacity, the south write band from 100% to 108% and the tier gap
       from 94% to 102%.
     - serious
     - M6 is widened only over the north half, where the FIFO's worst pin
       is and the bands run at 56 to 75%. Over the south tier and the tier
       gap the straps stay 0.288 um wide.
     - The grids tried at global route, each with its congestion map and
       per-band M6 use and with zero overflow required (run grid_f900)
   * - F3
     - The top was told that feed rows at 58 and 116 um keep the block at
       20.3 mV on ``VDD`` and 20.6 mV on ``VSS``. At 900 MHz power they give
       22.8 and 23.2 mV, over 21 mV, so release 2.0 would not drop into a
       top built for release 1.2.
     - serious
     - A target of release 2.0: with those rows, at most 21 mV per rail at
       900 MHz power, so the grid must take at least 8.1% off the drop on
       ``VDD`` and 9.4% on ``VSS``. If three grids miss it, the integration
       notes give the new spacing and the README withdraws the drop-in
       claim for the feed.
     - ``make ir-feed-pitch`` with the macros at 900 MHz power on the final
       layout (run release-2.0)
   * - F4
     - Setup that is only positive at 900 MHz does not keep about +150 ps at
       800 MHz on the same layout. For a path bound by the period the slack
       at 800 MHz is the slack at 900 MHz plus 134.9 ps, so a layout closed
       at +10 ps reads +144.9 ps.
     - serious
     - Setup at SS at 900 MHz at least +15 ps, and the flow's setup aim is
       set from it.
     - Sign-off timing of both configurations on the one layout (run
       release-2.0); the flow's setup aim and its offset to sign-off
   * - F5
     - On release 1.2's grid the sign-off drop at 900 MHz is 18.7 x 9/8 =
       21.04 mV, 3.005%. That fails the limit, and the plan had called it a
       drop without margin.
     - minor
     - The grid change is required, with 2.7% as the aim.
     - Sign-off's ir check of ``heulandite_f900`` (run release-2.0)
   * - F6
     - The table banks add about 53 um2 of cells, so the fixed outline starts
       at about 46.4%, and a synthesis at 1.111 ns may upsize further. The
       start can then leave the utilization check's 46% +/- 0.5 points, and
       the checks would no longer state the design.
     - minor
     - The specification states release 2.0's starting utilization on the
       fixed outline with its reason, and the checks hold it to 46.4% +/-
       0.5 points.
     - ``make check-utilization`` and the floorplan check (``make
       check-floorplan``) at 46.4%. The synthesis at 1.111 ns gives
       46.37%.

Release 2.1 review
------------------

Findings G1 to G5 came from a review of the specification's section on
release 2.1 before design work on it, and the section holds their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The central channel cannot hold what the data flow puts there: about
       6,510 um2 of rows after the FIFO and tracker macros, against about
       6,700 um2 of units before any buffer and 7,800 at placement, where
       the flow's density allows about 4,040. Moving the control units out
       alone leaves 106%, the channel cannot widen by more than about 2 um
       a side, and moving the egress buffer out adds about 580 crossings to
       one edge.
     - serious
     - The specification states that about 3,300 um2 must live outside the
       channel and gives each wide unit's area. Homes were tried in the
       stated order, with the crossings counted for each.
     - The count by unit (runs cross-r20 and cross-r11) and seven
       placement candidates at the placement-stage global route (runs
       place-a to place-g, one taken through routing as route-b). No
       candidate met the routability target, which stays open.
   * - G2
     - The data flow needs 1,584 M6 crossings per edge, not 1,328, because
       the write data is registered once per tier. The read bands cannot
       carry their 512 bits a tier, so some read bits must cross in the
       write bands.
     - serious
     - The budget is built on 1,584 per band with the read and write split
       (about 70 and 80 read bits in the south and north write bands).
     - ``make check-m6-budget`` on the placement-stage global route; it
       fails on release 2.0's placement (south read band 460 and 468
       against 443)
   * - G3
     - "No overflow" and "at most 50 edges over adjusted capacity" are
       different measures, and release 1.1 never had zero such edges.
     - serious
     - At each of the three global routes the router must pass without
       overflow let through, with at most 50 edges over adjusted capacity,
       each with a free track. Release 1.1's placement-stage figure is
       measured once.
     - ``make check-groute-place`` and ``make check-groute-route``;
       release 1.1's placement-stage route gives 1,779 edges (run
       cross-r11)
   * - G4
     - Starting every chain at its ``scan_in`` pin and ending it at its
       ``scan_out`` conflicts with the dealing of clock-gate branches: two
       chains lie wholly in the central channel, 36 to 40 um from their
       ports.
     - minor
     - Every scan port's buffer at its pin; first and last flops near the
       ports where the dealing allows; a new dealing recounts the hops
       against the 1,500-cell cap.
     - The floorplan and scan check (scan port buffers), the hand-off
       timing check at every port, the hold census
   * - G5
     - 60 ps at SS leaves about 6 ps at TT, not 7, since the leaf of
       release 2.0 reads 0.9 of its SS slew at TT.
     - minor
     - Corrected in the aim: 54 ps at SS for a leaf, 48 ps for the tree.
     - Sign-off's clocks check; the clock report's leaf table at SS and TT

Release 2.2 review
------------------

Findings H1 to H6 came from a review of the specification's section on
release 2.2 (spare cells, and ECO 2 made in metal only) before design work
on it, and the section holds their fixes. Rows that name a run of the ECO's
layout or of the spare script are open until that run exists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With step 2 of the header checks gone, a kind-3 header runs on
       through the checks. If any page-only check or action decodes "page"
       as "not kind 1 or 2", a one-beat kind 3 with die 5 while die 2 is
       open sets the rule error, or fails the order check and is dropped as
       a page that returns a credit the hub never spent (ten credits). A
       gate change taken only from the error flops' fan-in cones would miss
       the slot request, tracker write and credit logic.
     - serious
     - A kind-3 header's other fields are ignored, whatever they hold.
       Every page-only check and action stays decoded from kind 0 alone.
       The gate change is found by an equivalence run between the base's
       final netlist and the patched synthesized netlist over every compare
       point. The bench sends kind-3 headers with random die, wordline,
       page and flags and checks the hub's credit count.
     - Python model cases with chosen and random kind-3 fields while a die
       is open; the message model with a no-op decoded as a page, which
       fails on the credit sum (``make model-eco2-messages-noop-page``);
       the equivalence run between the base's final netlist and the
       patched synthesized netlist over all 28,372 compare points, in which
       only the length and rule flags differ, and the ECO's final netlist
       found equivalent at every point (run eco2-a); the ECO bench's
       random kind-3 case with the credit count, which has no recorded run
       yet
   * - H2
     - "A kind 3 while a page waits at the parser for a slot" cannot
       happen: a waiting page holds the parser with its first data beat, so
       a kind 3 behind it waits in the FIFO. The case that matters, a kind 3
       at the parser with no slot free, was not named, so a parser that
       made kind 3 wait for or take a slot would pass.
     - serious
     - All eight slots allocated, a one-beat kind 3, then the UP of the
       next wordline: the kind 3 is consumed without waiting or flag, the
       UP takes the slot freed in the cycle after the release, and the
       hub's credits stay at nine. A kind 3 queued behind a waiting page
       stays as a back-pressure case. Both are rows of the interface's
       table of where requests meet.
     - ECO bench directed case; the Python model's case with every slot
       allocated; both Murphi models with the no-op
   * - H3
     - The reach counted one wire, but a rewired spare adds two, out from
       the existing net and back, plus the spare's delay and the extra load
       on the existing driver: about 40 ps against the 20 ps assumed at
       30 um. At 900 MHz the base only guarantees +15 ps at SS.
     - serious
     - The reach is derived for the round trip with the added load from
       the SS Liberty and the platform's wire values: 12 um for 20 ps from
       a drive-2 driver, about 7 um from drive 1, and 15 um only from drive
       3 or more. Groups are counted by covering every flop region by
       region, at 15 um, because at 12 um the hub-side registers found no
       place, so a fix behind a weak driver needs more slack than 20 ps.
       The ECO script reads the base's 900 MHz SS slack on every path it
       touches before it picks a spare.
     - The spare check on the base's final layout: 89 groups, every flop
       within 14.77 um of a group at a reach of 15 um, to which the groups
       moved because 12 um left the hub-side registers without a place
       (runs spares-e and spares-f); the ECO script's slack reading, 468.6
       and 407.1 ps at SS on the two changed paths, with spares 3.3 and
       5.7 um away (run eco2-a); sign-off timing of both ECO
       configurations, not yet run
   * - H4
     - A spare flop with its clock pin tied cannot be brought into use in
       metal: joining it to the nearest leaf adds up to 30 um of wire to a
       leaf that already spans 20 to 25 um, so the leaf's far pins go over
       the slew limit. A quarter of the spare area would be unusable.
     - serious
     - Each group's flop is clocked in the base from the nearest leaf of
       its domain, within a few um of that leaf's sinks, so the tree is
       signed off with it. D, SI and SE are tied, the output is open and
       the flop is outside the chains. A fix that needs another enable uses
       the group's AO22 as a hold mux. Groups with no leaf near have no
       flop and are listed.
     - Sign-off's clocks check, so far on trial routes of the first spare
       edit only (runs spares-r1 and spares-r2); the spare check on the
       base's final layout: 76 spare flops, the worst 2.21 um from its
       leaf's nearest sink, and the 13 groups without a flop listed (run
       spares-f); the scan shift and four-state reset checks, which name
       the spare flops as outside the chains and ran on the first spare
       edit, not yet on the final layout
   * - H5
     - A group as listed has twelve cells, not about ten, and one tie-low
       cell would drive every tied pin of its group.
     - minor
     - Twelve cells stated (5.616 um of row, 1.516 um2). The tie-low cell
       has no capacitance or fanout limit in the Liberty and the limits set
       none, so each tie net is held to the 46.08 fF that the library gives
       its drive-1 outputs. A group's 25 tied pins load it with about
       27 fF, so one tie cell a group would do; the layout gives each piece
       of a group a tie cell of its own, so that the tie nets can be routed
       among the held wires (run spares-d).
     - Sign-off's electrical check, so far on trial routes of the first
       spare edit only (runs spares-r1 and spares-r2); the spare check's
       tie loads on the base's final layout, at most 25 pins on one tie
       cell, with a tie cell for each piece of a group since run spares-d
       (run spares-f)
   * - H6
     - The frozen table named M5 to M7 but not V4 to V6, so a new V4 onto
       an existing M5 segment would pass, and a changed net whose base
       route uses V4 or M5 cannot be rerouted whole without breaking the
       freeze.
     - minor
     - The frozen table holds V4 to V6 too. Each changed net keeps its base
       route and gains branches on M2 to M4 only.
     - The ``[frozen]`` tables of ``heulandite_eco2`` and
       ``heulandite_f900_eco2``, checked by their sign-off runs, which have
       not yet run on the ECO's layout. Sign-off's frozen check on a test
       base with two spares found no change to M5 to M7 or V4 to V6. In
       run eco2-a the cut branches lay on M1 to M3 and the new nets on M2
       to M4.

Release 2.3 review
------------------

Findings I1 to I4 came from a review of the reset control's mend (a
``hub_clk`` synchronizer of ``core_rst_n`` holding ``hub_credit_init``)
against the specification's Resets section, the interface's reset rules and
the RTL, after the layout of run release-2.3 had been built. The reviewer
found no serious fault. The minimum reset lengths, the flush handshake, the
release of ``hub_credit_init`` after the recount, both resets together in
either order, the scan chains and the reset ports' bound were traced and
hold.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - ``core_rst_n`` falls inside the setup window of the hub edge at
       which an ending initialization's ``core_busy`` falls. The first
       synchronizer stage resolves to the old level, ``hub_credit_init``
       is low after the second and third edges and high from the fourth,
       where the documents said from the third.
     - minor
     - The interface, integration notes and README say from the third
       edge, or the fourth when the first sample resolves to the old
       level. No RTL change.
     - None in simulation, which cannot lose a sample; the locked bench
       checks from the third edge with the fall 0.5 ns ahead of a hub edge
   * - I2
     - The specification's scan section gave 390 ``hub_clk`` flops in
       chain 0, where the mended RTL has 392.
     - minor
     - Corrected to 392.
     - The floorplan check's chain lengths and the scan shift simulation
       (run release-2.3)
   * - I3
     - The specification called the ``hub_credit_init`` register new; the
       new registers are the synchronizer's two flops.
     - minor
     - Reworded in the specification and the README.
     - —
   * - I4
     - A low pulse on ``core_rst_n`` shorter than the minimum, caught by a
       hub edge and by no core edge, raises ``hub_credit_init`` for one
       cycle with no flush or recount, so the hub zeroes its count and is
       returned nothing. Before the mend such a pulse did nothing, though
       other pulses under the minimum already broke the flush handshake.
     - minor
     - The integration notes ask for each reset from a register, free of
       glitches, with every low pulse at the minimum. The credit link's
       comment on why ``hub_credit_init`` rises still names only a flush
       or ``core_ready`` low, and is left as it is in this release.
     - None; the input is outside the specification

Release 2.5 review
------------------

Findings K1 to K3 came from a review of the specification's Grid fill and
Release 2.5 sections against the requirements and the rest of the
specification, before the filled layout was signed off. The M6 and M7 track
shares (unchanged, since the fill uses only M5 and V5), the port band, the
frozen shapes of ECO 2, the LEF abstract and pins, the M5 density of a
filled channel and the drop figures against the release's targets were
traced and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The release section said that no figure of the placement and the
       routes changes. The fill puts grounded wires beside M5 signal and
       clock wires, so the extraction, the clock arrivals, setup and hold,
       the SPEF and the hand-off model all change. On a capture leaf a
       few tenths of a fF once cost 0.4 ps of hold at FF.
     - serious
     - The release section names what stays release 2.4's (placement,
       global routes, M6 band counts, spare reach) and what is measured
       again on the filled layout. The filled layout is extracted and
       signed off again at both grades, and the hand-off views are written
       again.
     - Sign-off of all four configurations, ``make check-handoff-timing``
       and ``make check-ir-edge`` on the filled layout, against release
       2.4 in the release record
   * - K2
     - A fill track next to a supply strap could put its via on the same
       M6 strap as the strap's own via array, 48 nm from its outer cut,
       if the fill kept only the narrow M5 spacing.
     - minor
     - None needed: the fill keeps the wide-metal spacing of 72 nm from
       any shape wider than a wire, so its cut lies at least 72 nm from
       the strap's edge and farther from the strap's cuts than the 34 nm
       cut spacing.
     - The finishing step's rule check (no violation) and sign-off's DRC
   * - K3
     - The requirements share the drop limit between the levels of a
       hierarchy, while the release gives the block the whole 21 mV.
     - minor
     - No change in this release: the locked limit is 3% per rail for the
       block, and the integration notes give the top the block's drop
       with the feed rows so that it can add its own.
     - Sign-off's ir check, ``make ir-feed-pitch``
