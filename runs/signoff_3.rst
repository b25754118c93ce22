Whole sign-off run on the reduced platform
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit dee608c, with the locked
limits beside it. This is the first whole run in which sign-off reads the layout through the
reduced technology LEF that make builds from the kit (M1 to M7, no M8, M9 or pad layer), with the
kit's cell LEFs and GDS, given in the ``[platform]`` table of the configuration. Extraction,
routing, IR drop, DRC and LVS therefore read the stack the block ships on. The flow had used the
same reduced LEF from its first stage, and the final DEF came out byte for byte equal to that of
run signoff-2.

Verdict of the sign-off command: SIGNOFF PASS, 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record (written by ``--record``) had nothing to judge. The lock was compared
and the new die-area goal passed at 60,769 um2. ``make signoff`` failed only on the project's
edge-fed IR check, as in signoff-2.

Lines from the report::

    slack     setup/func/SS      0.16603 ns   m_axis_tready to u_egress.g_entry[10].g_group[1].u_gate.u_icg/ENA
    slack     hold/func/FF       0.002394 ns  u_page_buffer.g_slot[7].g_group[3].data_q[61] to u_crossbar.g_port[4].g_group[2].data_q[32]/SI
    slack     setup/shift/SS     0.51933 ns
    clocks    slew/func/TT       57.193 ps (at most 60), 0 of 11191 pins over
    ir        drop/VDD           2.6674 % (at most 3), 18.7 mV at u_ingress_fifo.g_bank[2].u_regfile.u_macro
    ir        drop/VSS           2.1394 % (at most 3), 15 mV
    routing   0 violations, 0 shorts, 0 of 67736 signal nets open, 0 nets above M7
    drc       ran 258 rules; 0 wires, vias or pins missing from the GDS
    goals     die_area_um2 60769 (60760 to 60780)
    mutants   28 of 30 caught, control 20 of 20

The same layout read through the kit's full LEF (signoff-2) and through the reduced one:

==========================  ===========  ===========
Figure                      signoff-2    signoff-3
==========================  ===========  ===========
Setup, func SS              +160.7 ps    +166.0 ps
Hold, FF                    +4.3 ps      +2.4 ps
IR drop VDD / VSS           2.67 / 2.14% 2.67 / 2.14%
Power at TT                 253.4 mW     253.2 mW
Router and DRC violations   0            0
==========================  ===========  ===========

Only the parasitics moved. Without M8 above it, an M7 wire sees less capacitance, so the fastest
paths got a little faster and the slowest ones a little less slow, and the worst hold slack moved
to a different scan hop, 1.9 ps lower. The hold repair had aimed at 5 ps after global route, which
left no room for that. Run hold-1 raised the aims (15 ps at global route, 10 ps in the ECO round)
after this run.

The project's own checks on the final design gave the same results as in signoff-2: SLVT 0.7%,
floorplan and scan targets met, eight chains shifting, the grid at 13.9% of M6 and 22.0% of M7,
control outputs known after reset, no GDS shape above M7, and the edge-fed IR check failing at
48.2 mV on VDD and 49.3 mV on VSS. That check still priced the cells without their wire load at
this commit. Run ir-edge-1 corrected it to 51.1 and 52.4 mV on the same layout.
