Hand-off views and their checks
===============================

We ran ``make handoff`` on a copy of the final layout of run signoff-2 (the
routed DEF, netlist and GDS of commit 2be0940 and its reduced platform), then
the three checks of the views and their bad inputs, each on one core::

    make handoff check-handoff-lef check-handoff-lef-fault check-handoff-pins \
      check-handoff-pins-fault check-handoff-timing check-handoff-timing-fault \
      HANDOFF_DEF=... HANDOFF_DIR=... LAYOUT_DIR=... POWER_DIR=... POWER_CPUS=12 POWER_THREADS=1

``make handoff`` took 87 s. The Liberty models came out byte for byte equal
to those of signoff-2, the GDS is the final GDS, and the netlist differs from
the final netlist only in the order of two wire declarations. The three SPEF
files differ from each other only in the last digit of a few values.

LEF abstract
------------

The abstract that signoff-2 wrote failed the new check, run by hand on it
with the final DEF. The writer had
blocked six implant layers, given ``VDD`` and ``VSS`` the ends of their M1
and M2 rails and M6 straps at the east and west die edges as pin shapes, and
obstructed the metals as merged shapes, M1 and M2 close to the whole
outline and M3 to M7 shape by shape, which left room for a top router
between the block's own wires. The views
script now blocks M1 to M7 over the whole outline, keeps the M7 straps alone
as the supply pins and drops the other layers::

    outline 348.408 x 174.42 um, 577 signal ports with the DEF's names, directions and shapes,
      VDD 54 and VSS 55 M7 straps, M1 to M7 obstructed
    HANDOFF-LEF PASS: the abstract matches the final DEF, with no layer above M7

======================================  ====================  ============
Finding                                 signoff-2 abstract    Now
======================================  ====================  ============
Layers other than M1 to M7              6 (implants, OBS)     0
Supply pin shapes off M7                M1, M2, M6            none
Metals blocked over the whole outline   0 of 7                7 of 7
Check result                            15 failures           PASS
======================================  ====================  ============

The bad input is a copy of the new abstract with an M8 obstruction, ``VSS``
moved to M6, ``m_axis_tvalid`` made an input and ``s_axis_tdata[7]`` moved
one track east. The check failed it on each of the four, as the fault target
expects.

Pin order
---------

::

    577 ports on the north edge on M5, west to east from x = 35868 to 312540 (DEF units)
    HANDOFF-PINS PASS: the ports lie in the order of the pin order file

With ``m_axis_tdata[40]`` and ``[41]`` swapped in a copy of the file, the
check failed with ``m_axis_tdata[40] (order 350) lies west of
m_axis_tdata[41] (order 349)``.

Timing model
------------

Each corner took one OpenSTA session on the flat routed block with its SPEF
(about three minutes) and one on the model in a one-instance wrapper (10 s),
both under ``constraints/func.sdc``. OpenSTA is the timer that sign-off runs,
and the question is how the model reads there. The whole check took 10
minutes. A first trial compared the reset inputs too and failed them by 306
and 145 ps at SS: their ``set_max_delay -ignore_clock_latency`` bound has no
form in Liberty, and the model times them against the clock period. The
check now lists them apart::

    SS: 1144 port checks compared (534 on inputs), largest difference +4.0 ps at m_axis_tdata[185] setup, mean 2.5 ps
    SS: not timed on either side: core_rst_n hold, hub_rst_n hold, scan_en hold, scan_en setup
    SS: bounded by set_max_delay in the flat block, not compared: core_rst_n setup (flat slack 513.9 ps), hub_rst_n setup (flat slack 677.8 ps)
    TT: 1144 port checks compared (534 on inputs), largest difference +4.4 ps at scan_out[2] setup, mean 2.9 ps
    FF: 1144 port checks compared (534 on inputs), largest difference +3.8 ps at scan_out[2] setup, mean 2.8 ps
    HANDOFF-TIMING PASS: the model's port slacks lie within 8.0 ps of the flat block's at SS, TT, FF

The tolerance is the 8 ps hold uncertainty, as derived in Heulandite-PCR
integration notes, Accuracy of the model. The differences have one sign per
kind of check (inputs about -2 ps on setup and +2 to +3 ps on hold, outputs
+2 to +4 ps on setup and about -2 ps on hold), which suggests the clock
port's driver, which sees the model's lumped pin capacitance in place of the
routed clock net. The same sessions measured the clock arrivals that the
integration notes give, for example ``core_clk`` at its 10,801 registers
325.6 to 431.8 ps at SS (mean 374.5 ps) and 189.4 to 256.8 ps at FF.

The bad input is a copy of the SS model with the setup of
``s_axis_tdata[7]`` and the clock-to-output of ``m_axis_tvalid`` 20 ps
longer. The check failed it on both ports.

Not checked
-----------

The model covers ``func`` only, so shift-mode timing through it was not
tried. No top-level session has placed or routed the abstract. The reset
inputs and ``scan_en`` are listed above and not compared. The SDC views are
written by the layout tool and were not compared with the constraints. The
model was written with a warning that path exceptions with ``-through`` or
``-to`` are left out. Ours end at the synchronizers inside the block and
touch no port path, and no port differed by more than 4.4 ps. Paths into and
out of the macros rest on their typical-only views.
