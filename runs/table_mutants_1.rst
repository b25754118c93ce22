Mutants in the table logic on the release 2.0 bench
===================================================

From release 2.0 the offset-table logic of ECO 1 is part of ``rtl/``, and the
bench that tests it is the one in ``tb/``. The check of mutants drawn in the
ECO's lines therefore moved out of the ECO's patched copy. ``make
table-mutants`` (``scripts/table_mutants.py`` and ``tb/table_mutants.mk``)
takes ``git diff 6246923 -- rtl/`` at run time, so the points are drawn in
every RTL line added or changed since release 1.1. It fails if commit 6246923
is not in the history of HEAD, which was seen once on a scratch clone with a
commit outside that history. Each mutant is built with Verilator 5.046 and run
against the bench with every run of ``design.json`` at the 1.25 ns core
period, the table run first, until a run fails. Each of the three jobs holds
one core for its build and its runs, and the design as it stands is built and
run first as the baseline.

Run table-mutants-1 ran on cores 4 to 6 with ``rtl/``, ``tb/`` and
``design.json`` as committed in d2ac019. The diff gave 197 mutation points on
132 added lines of four files (94 in the parser, 50 in the engine, 41 in the
scoreboard, 12 in the top). Eight points are set aside by reasoning, and seed
1 drew 24 points after replacing the three set-aside ones that it met. The
ECO's script, listing its points from ``eco/eco1/rtl.patch`` on a patched copy
of 6246923, gives the same 197 points and the same draw. Only 53 line numbers
differ, moved by the removal of ``slots_empty``.

::

    197 mutation points on 132 added lines of 4 files, 24 drawn with seed 1
    TABLE-MUTANTS SET ASIDE P121 rtl/hl_parser.sv:471 newest_bank inverted: ...
    TABLE-MUTANTS SET ASIDE P098 rtl/hl_parser.sv:460 condition `core_rst` stuck at 0: ...
    TABLE-MUTANTS SET ASIDE P100 rtl/hl_parser.sv:461 newest_bank value 1'b0 inverted: ...
    [ 13.2 min] baseline: passed (12 runs passed)
    TABLE-MUTANTS PASS: 24 of 24 caught, 0 survived, 0 errors (seed 1, 197 points,
      3 drawn set aside, 12 runs, bench 268a4a50dd95, 120.8 min)

The bench digest is the SHA-256 of the five bench files' names and contents,
cut to 12 digits.

Results
-------

======  ====================  ==============================================  ===========
Mutant  Line                  Change                                          Caught by
======  ====================  ==============================================  ===========
M01     heulandite.sv:227     ``table_bank`` inverted at ``alloc_bank``       test=table
M02     heulandite.sv:284     ``table_bank`` stuck at 1 at the engine         test=table
M03     heulandite.sv:285     ``table_copy`` stuck at 0 at the engine         test=table
M04     hl_comp_engine.sv:54  bank gate's write term stuck at 0               test=table
M05     hl_comp_engine.sv:54  ``table_bank`` stuck at 0 at the bank gate      test=table
M06     hl_comp_engine.sv:54  bank number ``1'(k)`` inverted                  test=table
M07     hl_comp_engine.sv:55  ``scan_en`` inverted at the bank gate           test=table
M08     hl_comp_engine.sv:60  bank reset condition stuck at 1                 test=table
M09     hl_comp_engine.sv:81  ``table_copy`` inverted at the lane-group gate  test=table
M10     hl_comp_engine.sv:81  ``core_rst`` stuck at 1 at the lane-group gate  test=table
M11     hl_parser.sv:431      ``config_single`` inverted                      test=table
M12     hl_parser.sv:431      ``head_kind == KIND_TABLE`` inverted            test=table
M13     hl_parser.sv:457      UP completion term stuck at 1                   test=table
M14     hl_parser.sv:464      ``newest_bank`` operand stuck at 0              test=table
M15     hl_parser.sv:464      ``newest_taken`` operand stuck at 1             test=table
M16     hl_parser.sv:465      ``newest_taken`` set to 1 by a write            test=table
M17     hl_parser.sv:478      rule error term stuck at 0                      test=errors
M18     hl_parser.sv:478      rule break term inverted                        test=table
M19     hl_parser.sv:478      ``header_accept`` stuck at 0                    test=errors
M20     hl_parser.sv:478      ``head_kind`` bit 0 stuck at 0                  test=errors
M21     hl_parser.sv:478      index ``ERR_RULE`` bit 0 inverted               test=errors
M22     hl_scoreboard.sv:400  ``rel_valid & ~taken`` inverted                 test=table
M23     hl_scoreboard.sv:401  ``queue_bank[head]`` inverted                   test=table
M24     hl_scoreboard.sv:401  ``head`` stuck at 1                             test=table
======  ====================  ==============================================  ===========

Ten mutants fail at 4,185 ns in the table run, at the first compensation beat
of its first checked wordline (``die 55 wl 2295942 first compensation beat 0:
m_axis_tdata differs in 136 bits``). M09 and M10, whose lane-group tables load
outside the copy cycle, fail at beat 509 of wordline 2295944. M13, M15 and M16
pass the first parts of the table run. M13 fails in the burst of twelve writes
(276,256 ns), and M15 and M16 in the single-wordline runs of two dies with
writes between them (151,916 ns).

Bad input
---------

Run table-mutants-1-fault (``make table-mutants-fault``) ran the same draw on
the bench without ``+test=table`` and took every bench from table-mutants-1,
whose build inputs were the same for all 25. It failed as it must, in 23 s.

::

    TABLE-MUTANTS SURVIVOR M13 rtl/hl_parser.sv:457 `page_complete & (hdr_page == PAGE_UP)` stuck at 1
    TABLE-MUTANTS SURVIVOR M15 rtl/hl_parser.sv:464 newest_taken stuck at 1
    TABLE-MUTANTS SURVIVOR M16 rtl/hl_parser.sv:465 newest_taken value 1'b0 inverted
    TABLE-MUTANTS FAIL: 21 of 24 caught, 3 survived, 0 errors (seed 1, 197 points,
      3 drawn set aside, 11 runs, bench 268a4a50dd95, 0.4 min)

Without the table run the other 21 are caught by the workload, reset, random
and error runs. Read from their lines, the three survivors send the second of
two writes with no victim UP between them to the other bank, which a held
wordline may still use. Only the table run sends such writes while a
wordline waits for its copy.

Against release 1.2
-------------------

The figures of release 1.2 are those of the second run of ``make
eco1-mutants`` on the ECO's patched copy, given in the record of run
release-1.2. Its bench differs from the one here only in the length of the
mixed part.

===============================  =================  ===============
Figure                           Release 1.2 (ECO)  table-mutants-1
===============================  =================  ===============
Points, set aside in the draw    197, 3             197, 3
Caught                           24 of 24           24 of 24
Survivors without the table run  M13, M15, M16      M13, M15, M16
Run time on three cores          121 min            120.8 min
===============================  =================  ===============

Set aside
---------

The three drawn points set aside are those of the reasoning below, which was
not proved. A probe of all eight set-aside points in release 1.2 left each
one surviving. It was not repeated here.

* P121 and P100 (``newest_bank`` inverted, its reset value inverted): both
  banks and the lane-group tables are cleared by a core reset, which discards
  every held wordline, and ``newest_bank`` reaches the banks and tags only
  through ``table_bank``, so the mutant only renames the two banks.
* P098 (the ``core_rst`` condition of the parser's bank registers stuck at 0):
  it loses the reset of ``newest_bank`` and ``newest_taken``, and neither
  shows, as their own points say.

Run time and what was not checked
---------------------------------

The check took 120.8 minutes (``make`` 7,247 s). A mutant's build took 686 to
976 s on its one core, and the baseline's runs took 0 to 7 s each against
their 40 s limit. Jobs of other builds were pinned to cores 4 to 7 for part
of the run, so the time is slower than on idle cores. No run came near its
limit, and every verdict is a bench failure line.

The error message for a base that is not a commit was reworded after
table-mutants-1 had started. Nothing that the run did was changed.

Not checked: the 165 points outside the draw that are not set aside, the
set-aside points by proof, and the bench at the 900 MHz period (1.111 ns),
since the check runs ``design.json`` at 1.25 ns as the 800 MHz sign-off
configuration's bench does.
