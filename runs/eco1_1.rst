ECO 1 on release 1.1's routed block
===================================

ECO 1 lets a table write in while wordlines are held (the plan's section "ECO 1: the offset
table written in flight"). It was made on the final database of release 1.1 as make rebuilds it,
whose DEF, netlist and GDS are byte for byte those of run release-1.1 (``make
check-eco1-base`` compares their SHA-256 with ``eco/eco1/release_1_1.sha256``). Release 1.1 has
no spare cells, so this is an all-layer ECO: new cells are placed in the rows and every layer
may be rewired where they go. This record follows the runs that shaped the ECO flow, eco1-a to
eco1-h, each ``make eco1-final`` (or its netlist step alone) from the same start. They were
judged with ``signoff run signoff/heulandite_eco1.toml`` in a folder of their own, and eco1-c,
eco1-d and eco1-h by comparing the wires of every net in their DEF with the release's
(``scripts/rerouted_nets.py``).

The patch
---------

Synthesis of the patched RTL with the release's script gives 43,659 cells against 43,395:
133 new flops (two 64-bit banks, the parser's newest-bank pointer and its "UP since" bit, a tag
beside each victim queue entry and the scoreboard's copied bit), two clock gates and 129 gates,
and one flop less (``u_scoreboard.slots_empty``, which loses its only reader). The layout tool
takes the patched netlist on by register name (``update_netlist``)::

    [INFO ECO-0020] Of 51026 inputs of registers, blocks and output ports 662 get another signal.
      77 gates of the new netlist come, 0 signals are mended by a few gates, 3 inputs of gates move.
    [INFO ECO-0022] Registers, blocks and cells that pair by name: 135 come, 1 go, 0 change their kind
    [INFO ECO-0023] Of 65038 cells 11 go and 222 come; 260 pins of cells that stay change nets

The eleven cells that go are ``slots_empty``, three gates of the replaced cones and seven repair
buffers on their nets. Among the 662 inputs are the 256 data inputs of the engine's table copies,
which now load from the tagged bank.

Clock and scan
--------------

Each bank's clock gate hangs off ``clknet_leaf_48_core_clk``, the leaf that clocks the nearest of
the engine's four table-copy gates, and gets a copy of their tree: a ``BUFx24`` root and four
``BUFx4f`` leaves for its 64 flops. The tag flops stay on their queue entries' gates and the
pointer flops on the bare clock, each on the leaf of the nearest flop of its branch. Without the
copied tree the first trial had -230 ps of hold, since a gate that drives its flops directly
clocks them about 100 ps early.

``slots_empty`` is swept and its chain rejoined (chain 4 keeps 1,542 of its 1,543 release
flops). The 133 new flops join the seven ``core_clk`` chains in pieces of one clock branch, at
most 19 a piece, so that no chain grows past the mean of 1,562. Each piece goes to the hop that
adds the least wire, counting 20 um for each hop between clock branches that it adds. Chain 0
(``hub_clk``) is untouched.

Runs
----

eco1-a. The ECO round of the release (``repair_routed_timing`` with the delay cells freed)
left the flow's reading at +87.8 ps of setup, against +140.3 ps on the release. The worst path
was new: the queue head's tag selects one of the two banks for all 256 copy inputs, and repair
had buffered that select with a fan-out of 45 and one ``HB1xp67``, a delay cell taken as a slew
buffer::

    u_scoreboard.head$_DFF_P_/QN  ...  load_slew526/Y (BUFx5)    45  157.8  134.2   994.8
    _076090_/Y (OAI22x1)  2  270.4  178.4  1173.2
    load_slew527/Y (HB1xp67_ASAP7_75t_R)  3  259.3  181.0  1354.2
    u_comp_engine.g_lanes[3].table_q[8]$_DFF_P_/D                   87.8 slack (MET)

eco1-b. The ECO round now repairs setup and limits first with the delay cells barred, aiming
at 135 ps (the release's own reading of 140.3 ps, less 5 ps, so that only paths made by the
patch are touched), and then hold with the delay cells freed at the release's aim of 12 ps.
The flow read +138.3 ps and +12.1 ps, with 14 hold cells added. Sign-off's layout and timing
checks passed but ``structure``: a piece of flops put behind the last flop of chain 1 moved
the scan output port to a new net, and the old net, still named ``scan_out[1]``, kept its
driver::

    FAIL structure  drivers: 1 nets with drivers that can fight not listed under [[allow]]: scan_out[1]

No piece now goes behind a chain's last flop.

eco1-c and eco1-d. Sign-off counted 1,231 nets rerouted against the goal of 1,000 set from the
patch's size. Of the release's nets, 854 had new wires after the netlist step, 121 of them with
changed pins: the detailed router moves neighbouring wires to make way for the new cells. The
two runs marked every release net whose pins had not changed as dont_touch while the changed
ones were routed, first in the database (eco1-c), then in the timer (eco1-d). Neither changed
the result (770 release nets with new wires, 120 with changed pins, in both): the router's
dont_touch rule covers its antenna repair, not the wires that it moves aside. The marks were
taken out again.

eco1-h. The netlist step's detailed route was capped at four iterations
(``-droute_end_iter 4``), to see whether the neighbours are moved in the later iterations. It
still rewired 725 release nets (119 with changed pins) and left 382 violations, so the wires
move in the first iterations, where the incremental global route (151 gcell edges over
capacity) gives the nets near the new cells new guides. The cap was not kept.

eco1-e. Run on the flow as it stands, and judged with every check but the function group
(``--only structure,frozen,equiv,crossings,parasitics,slack,clocks,electrical,routing,antenna,
placement,macros,grid,drc,lvs,corners,sdc,constrained,exceptions``): 18 checks passed, antenna
had nothing to judge. The hand-off views were written from this layout and passed the LEF, pin
order, model and SDC checks and the abstract's top-level session; the LEF abstract and the pin
order are byte for byte release 1.1's.

eco1-g. The flow with the stitch's branch cost and the release chains read from their own
variable (a rebuilt ECO had read its own chains through the scan check's variable and listed
the new flops twice), and the final patches. The whole sign-off run passed 28 checks and failed
the goal on nets rerouted (1,196) and the record, whose figures are written at the release run.
``make check-scan`` shifted all eight chains of its netlist (390, 1,561 and six of 1,562 flops).

Figures
-------

================================  ==============  ================
Figure                            release-1.1     eco1-g
================================  ==============  ================
Setup, func at SS                 +173.1 ps       +172.3 ps
Hold at FF, both modes            +14.2 ps        +13.1 ps
Hold at TT / SS                   +20.6 / +30.4   +20.6 / +30.4
Shift setup at SS                 +381.3 ps       +368.3 ps
Clock slew                        33.3 ps         46.5 ps
Port skew                         17.9 ps         18.4 ps
Cell area                         8,946.3 um2     9,008.7 um2
Wire length                       1,063,517 um    1,068,198 um
DRC stock markers                 162,370         162,576
Cells added / removed             n/a             254 / 9
Cells resized / moved             n/a             2 / 8
Nets rerouted                     n/a             1,196
================================  ==============  ================

The worst clock slew is now at a bank flop (``u_comp_engine.g_bank[1].bank_q[45]/CLK``,
46.5 ps against 60), on a leaf of the copied tree, whose four leaves each carry 16 flops spread
over the bank's cluster. The frozen check found ports, pin shapes, pin order and outline
unchanged. Sign-off's
equivalence proved the ECO's final netlist equal to the patched RTL synthesized. Nets rerouted
stays over its goal after eco1-c, eco1-d and eco1-h, and is listed in ``signoff/pending`` with
its cause.
