Hold margin at the fast corner
==============================

Hold is checked at SS, TT and FF with 8 ps of uncertainty, and FF binds. signoff-2 (the clean
build of commit 2be0940) signed off with +4.3 ps there, in both modes. This record reads the
worst twenty hold paths of that build, finds where the flow left its margin, and rebuilds
from global route with the hold repairs aimed higher (run hold-1).

Worst paths of signoff-2
------------------------

The paths were read from sign-off's own reports and SPEF (``timing/MODE/FF`` and
``parasitics/FF.spef``) and again in an OpenROAD session with the FF corner alone, the final
DEF, that SPEF and the func constraints read after it (``scripts/hold_paths.tcl``), which gave
the same slacks to 0.1 ps. ``scripts/hold_table.py`` splits each path::

    LAYOUT_INPUT=build/layout/heulandite.def LAYOUT_SDC=constraints/func.sdc LAYOUT_CORNERS=FF \
      HOLD_SPEF=SIGNOFF_OUT/heulandite/parasitics/FF.spef HOLD_REPORT=hold_FF.rpt \
      openroad -exit scripts/hold_paths.tcl
    python3 scripts/hold_table.py hold_FF.rpt

with the other layout variables as ``flow/layout.mk`` exports them. Skew is the capture
clock's arrival less the launch clock's, after the common path's pessimism is taken out, and
for an input port the launch is the reference register's clock, from which the port budget
counts. Data is the delay from there to the endpoint, and hold cells are the buffers that hold
repair put on it. Slack is data less skew, the 8 ps uncertainty and the library hold time (4
to 10 ps). Times are in ps.

===== ==== ==== ========== ====== ================================================= ===================================================
Slack Skew Data Hold cells Set by Start                                             End
===== ==== ==== ========== ====== ================================================= ===================================================
4.3   17.4 36.4 0          tree   ``u_egress.g_head[1].data_q[46]``                 ``u_egress.g_entry[8].g_group[1].data_q[10]/SI``
4.9   32.7 55.4 1          repair ``u_page_buffer.g_slot[7].g_group[3].data_q[61]`` ``u_crossbar.g_port[4].g_group[2].data_q[32]/SI``
5.2   19.7 38.4 1          repair ``s_axis_tdata[155]``                             ``u_ingress_fifo.in_data[155]/D``
5.2   18.9 37.5 1          repair ``s_axis_tdata[147]``                             ``u_ingress_fifo.in_data[147]/D``
5.6   18.9 38.0 1          repair ``s_axis_tdata[144]``                             ``u_ingress_fifo.in_data[144]/D``
6.2   17.5 37.9 0          tree   ``u_egress.g_entry[5].g_group[1].data_q[50]``     ``u_egress.g_entry[8].g_group[1].data_q[50]/SI``
6.6   10.4 29.7 0          tree   ``u_ingress_fifo.u_rptr_sync.g_bit[5].stage1``    ``u_ingress_fifo.wptr_gray[6]/SI``
7.1   19.0 39.3 1          repair ``s_axis_tdata[169]``                             ``u_ingress_fifo.in_data[169]/D``
7.1   17.5 40.0 0          tree   ``u_egress.g_entry[2].g_group[0].data_q[60]``     ``u_comp_engine.g_lanes[0].table_q[23]/SI``
7.3   13.2 36.4 0          tree   ``u_page_buffer.g_slot[5].g_group[3].data_q[51]`` ``u_page_buffer.g_slot[5].g_group[2].data_q[4]/SI``
7.5   19.6 40.4 1          repair ``s_axis_tdata[145]``                             ``u_ingress_fifo.in_data[145]/D``
7.7   17.5 37.4 0          tree   ``u_egress.g_entry[5].g_group[2].data_q[59]``     ``u_egress.g_entry[11].g_group[2].data_q[59]/SI``
7.8   17.3 39.0 0          tree   ``u_egress.g_entry[5].g_group[1].data_q[0]``      ``u_egress.g_entry[8].g_group[1].data_q[49]/SI``
7.9   19.7 41.1 1          repair ``s_axis_tdata[158]``                             ``u_ingress_fifo.in_data[158]/D``
8.1   18.9 40.3 2          repair ``s_axis_tdata[43]``                              ``u_ingress_fifo.in_data[43]/D``
8.1   19.4 40.9 1          repair ``s_axis_tdata[152]``                             ``u_ingress_fifo.in_data[152]/D``
8.1   12.7 37.2 0          tree   ``u_parser.hold_data[20]``                        ``u_parser.hdr_wl_next[5]/SI``
8.2   14.6 38.3 0          tree   ``u_ingress_fifo.fifo_data[243]``                 ``u_parser.hold_data[238]/SI``
8.3   12.9 37.4 0          tree   ``u_parser.hold_data[27]``                        ``u_parser.hdr_wl_next[18]/SI``
8.4   20.1 42.9 0          tree   ``u_crossbar.g_port[5].g_group[2].data_q[46]``    ``u_crossbar.g_port[4].g_group[2].data_q[1]/SI``
===== ==== ==== ========== ====== ================================================= ===================================================

Sign-off's shift reports at FF list the same endpoints with the same slacks, since a hold check
does not depend on the period and the tree is the same in both modes. An OpenROAD session in
shift mode leaves every register behind a clock gate untimed, because the gate's SE pin is held
at 1, so the shift figures here are sign-off's.

Diagnosis
---------

Eleven paths are bare scan hops, a flop's QN wired straight to the next flop's SI. Their data
delay is the clock-to-output alone (30 to 43 ps), and the capturing flop sits under another
clock gate whose branch arrives 10 to 20 ps later. A bare hop with 36 ps of clock-to-output
tolerates about 22 ps of skew, while the tree is built to a skew bound of 30 ps, so these
margins are set by the tree. Hold repair left them alone because the flow saw them above its
aim.

Eight paths are ingress data inputs (``s_axis_tdata`` into ``u_ingress_fifo.in_data``) and
one is a crossbar hop with a buffer. The port budget counts from the mean arrival at the hub
registers, and at FF the launch takes the reference register's early arrival and the capture
the late one, 19 to 20 ps apart, most of it the 5% early and late derates on about 110 ps of
tree. The crossbar hop has 33 ps of skew. Repair gave each of the nine one or two buffers
(16 to 23 ps) and stopped just past its aim, so these margins were set by repair.

Either way the worst slack is where the last repair that stuck stopped. Hold repair aimed at
5 ps after the clock tree and at global route, and at 3 ps in the ECO round on extracted wires.
After detailed routing the flow read +6.0 ps. The ECO round then padded 642 ends that met hold
narrowly, its route left 102 violations, and the round was taken back::

    [INFO RSZ-0032] Inserted 642 hold buffers.
    [INFO RCX-0953] The route left 102 more violation(s). Round these, 49 cell(s) are put back ...
    [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, ...

So the final design carried the global route's 5 ps aim and nothing more, and sign-off, with
its own extraction and one corner loaded at a time, read the worst end 2.2 ps lower than the
flow did. Below 15 ps sat 1,313 endpoints and below 10 ps 115.

The macros are not the limit. Their worst input at FF is +34.0 ps (``wdata_in[58]`` of the
register file ``g_bank[1]``). On this build the macro branches lead the registers that feed
them by at least 48.3 ps on ``hub_clk`` and 49.8 ps on ``core_clk`` at FF
(``heulandite.clocks.txt``), so the 43.5 ps of route-1 no longer stands and the branches were
left as they are.

Fix
---

Global route's hold repair now aims at 15 ps, and the ECO round at 10 ps. The buffers that
global route adds are placed and routed with everything else, and the ECO round only has to
catch the ends that detailed routing moved. hold-1 was built from signoff-2's clock-tree DEF
with ``make final`` on four threads (8 min 40 s) and judged with ``signoff run --only
parasitics,slack,clocks,electrical,routing -j 4`` (16 min), with the DRC deck (33 min at
``-j 2``) and placement in runs of their own.

Global route found 2,877 ends under 15 ps and added 4,325 hold buffers (2,812 before), and
ended with 79 gcell edges over their adjusted capacity, all with free tracks (84 before). After
detailed routing the flow read +9.1 ps. The ECO round added 1,611 hold buffers, its route left
94 violations, around which 123 cells were put back, and this time the round was kept at
+13.5 ps. Fill and the last detailed route ended with no violation.

A second run changed only the ECO round's aim, to 10 ps, on signoff-2's routed DEF. Its ECO
added 2,997 hold buffers and was kept at +10.0 ps in the flow's view, but sign-off read
+8.2 ps, with 23 ends under 10 ps and 169 under 15 ps. Padding after routing alone does not
reach the margin, so the global route change stays.

Results
-------

=================================== ============ ============
Figure                              signoff-2    hold-1
=================================== ============ ============
Hold, FF, func and shift (ps)       +4.3         +12.6
Hold, TT (ps)                       +12.5        +22.8
Hold, SS (ps)                       +22.9        +31.3
Ends under 10 ps at FF              115          0
Ends under 15 ps at FF              1,313        8
Worst macro input hold, FF (ps)     +34.0        +31.9
Setup, func SS (ps)                 +160.7       +160.0
Setup, shift SS (ps)                +519.1       +518.8
Worst slew, SS (ps, limit 320)      305.4        306.0
Clock pin slew, TT (ps, limit 60)   57.3         46.3
Router rules, shorts, opens         0, 0, 0      0, 0, 0
DRC deck, markers judged            0            0
Hold buffers in the final DEF       5,228        8,319
Placed cells                        63,035       66,137
Cell area (um2)                     9,303.4      9,557.5
Wire length (um)                    1,073,752    1,081,203
=================================== ============ ============

Every figure is sign-off's, from its report (``report.json`` and ``timing/*/*/sta.tsv``), and
the hold buffers are counted in the DEF. hold-1 passed routing, electrical, parasitics, slack
and clocks, and in runs of their own placement and the DRC deck. The deck ran on 126 of 630
windows, as many as in signoff-2, and found 162,807 markers in the rules that stock blocks
break, against 164,185. The cell area grew by 254 um2 (2.7%).

Worst paths of hold-1
---------------------

===== ==== ==== ========== ====================================================== =========================================================
Slack Skew Data Hold cells Start                                                  End
===== ==== ==== ========== ====================================================== =========================================================
12.6  14.2 41.2 0          ``u_page_buffer.g_slot[1].g_group[2].data_q[8]``       ``u_page_buffer.g_slot[5].g_group[2].data_q[8]/SI``
13.1  11.2 39.4 0          ``u_egress.g_entry[5].g_group[2].data_q[43]``          ``u_egress.g_entry[9].g_group[2].data_q[43]/SI``
14.0  21.6 49.0 0          ``u_page_buffer.g_tier[1].g_group[0].data_q[44]``      ``u_page_buffer.g_tier[1].g_group[1].data_q[17]/SI``
14.2  11.5 40.2 0          ``u_egress.g_entry[8].g_group[2].data_q[62]``          ``u_egress.g_entry[11].g_group[2].data_q[58]/SI``
14.6  10.2 39.0 0          ``u_egress.g_entry[10].g_group[3].data_q[42]``         ``u_egress.g_entry[9].g_group[3].data_q[42]/SI``
14.8  0.3  28.4 0          ``u_credit_link.u_count_sync.g_bit[0].stage1``         ``u_credit_link.u_count_sync.g_bit[0].stage2/SI``
14.9  18.3 46.6 2          ``s_axis_tdata[68]``                                   ``u_ingress_fifo.in_data[68]/D``
14.9  0.3  28.6 0          ``u_credit_link.u_count_sync.g_bit[1].stage1``         ``u_credit_link.count_bin_at_hub[1]/SI``
15.0  0.1  28.3 0          ``u_reset_ctrl.u_core_rst_to_hub.g_bit[0].stage2``     ``u_reset_ctrl.u_core_busy_to_hub.g_bit[0].stage1/SI``
15.0  0.4  28.5 0          ``u_ingress_fifo.u_rptr_sync.g_bit[6].stage1``         ``u_ingress_fifo.u_rptr_sync.g_bit[5].stage1/SI``
15.0  10.9 40.7 0          ``u_page_buffer.g_slot[3].g_group[1].data_q[46]``      ``u_page_buffer.g_slot[6].g_group[1].data_q[40]/SI``
15.1  0.0  28.8 0          ``u_credit_link.u_hub_flush_to_core.g_bit[0].stage1``  ``u_ingress_fifo.u_hub_flush_to_core.g_bit[0].stage1/SI``
15.1  1.6  30.8 0          ``u_egress.stage_side_q[0][15]``                       ``u_egress.stage_side_q[1][25]/SI``
15.2  10.4 39.6 0          ``u_egress.g_entry[5].g_group[3].data_q[42]``          ``u_egress.g_entry[3].g_group[3].data_q[42]/SI``
15.2  4.1  32.6 0          ``u_ingress_fifo.in_data[28]``                         ``u_ingress_fifo.in_data[7]/SI``
15.2  2.8  31.3 0          ``u_credit_link.u_count_sync.g_bit[4].stage2``         ``u_credit_link.returned[4]/SI``
15.2  0.2  29.4 0          ``u_credit_link.u_count_sync.g_bit[2].stage2``         ``u_credit_link.count_bin_at_hub[2]/SI``
15.2  0.4  29.2 0          ``u_ingress_fifo.u_rptr_sync.g_bit[4].stage2``         ``u_ingress_fifo.rptr_bin_at_hub[5]/SI``
15.3  0.1  29.1 0          ``u_ingress_fifo.u_wptr_sync.g_bit[5].stage1``         ``u_ingress_fifo.u_wptr_sync.g_bit[1].stage1/SI``
15.3  0.2  28.8 0          ``u_ingress_fifo.u_core_flush_to_hub.g_bit[0].stage1`` ``u_credit_link.returned[3]/SI``
===== ==== ==== ========== ====================================================== =========================================================

Nineteen of the twenty are bare scan hops again. Twelve of them join flops with 4 ps of skew
or less, mostly synchronizer, credit and FIFO pointer flops, and sit at 14.8 to 15.3 ps, which
is what a bare hop keeps with no skew at all. The other seven carry 10 to 22 ps of skew between
clock gates against 39 to 49 ps of clock-to-output, and lie between the ECO round's aim and
the global route's.

Not checked
-----------

Sign-off ran only the checks named above. Antennas, power, IR drop, LVS and the project's own checks were not rerun on
hold-1, and neither were the gate-level simulations, whose netlist now has 3,091 more buffers.
The tree's skew bound and the scan chain order, which set the bare hops' margin, were not
changed.
