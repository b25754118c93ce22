Runs
====

One row per run that decided something. Slack is the worst setup slack at SS in ps
(``core_clk`` / ``hub_clk``); hold is the worst hold slack at FF. Each row names the record that
gives its cause, fix and report lines.

============ ============== =============== ============ ============ ============ ============ ============ ========================
Run          Stage reached  WNS (ps)        TNS (ps)     Hold         Overflow     DRC          Cell area    Record
                                                                                                (um2)
============ ============== =============== ============ ============ ============ ============ ============ ========================
synth-1      synthesis      -3.5 / +123     -3.5         n/a          n/a          n/a          6,891        synthesis_1.rst
place-1      global route   -112 / +287     -1,071       n/a          79 edges     n/a          8,681        placement_1.rst
place-final  global route   +74 / +331      0            n/a          11 edges     n/a          8,631        placement_1.rst
route-1      GDS            +168 / +278     0            +3.2         17 edges     0            9,482        routing_1.rst
signoff-1    sign-off       +183            0            +5.7         n/a          0            9,495        signoff_1.rst
signoff-2    sign-off       +161            0            +4.3         n/a          0            9,303        signoff_2.rst
ir-edge-1    IR analysis    n/a             n/a          n/a          n/a          n/a          9,303        ir_edge.rst
handoff-1    hand-off views n/a             n/a          n/a          n/a          n/a          n/a          handoff_1.rst
r13-map      global route   +55 / +258      0            n/a          84 edges     n/a          9,291        placement_2.rst
hold-1       GDS            +160            0            +12.6        79 edges     0            9,558        hold_1.rst
signoff-3    sign-off       +166            0            +2.4         n/a          0            9,303        signoff_3.rst
release-1    sign-off       +167            0            +12.1        n/a          0            9,558        release_1.rst
census-1     hold census    n/a             n/a          +12.1        n/a          n/a          9,558        hold_census_1.rst
hold-2a      GDS            +185            0            +12.8        59 edges     0            8,960        hold_2.rst
hold-2b      GDS            +173            0            +14.2        50 edges     0            8,946        hold_2.rst
release-1.1  sign-off       +173            0            +14.2        n/a          0            8,946        release_1_1.rst
eco1-a       ECO, GDS       +88 / +199      0            +14.3        145 edges    0            9,006        eco1_1.rst
eco1-b       ECO, sign-off  +171            0            +13.4        145 edges    0            9,009        eco1_1.rst
eco1-e       ECO, sign-off  +172            0            +11.5        153 edges    0            9,009        eco1_1.rst
eco1-h       ECO, route     n/a             n/a          n/a          151 edges    382          n/a          eco1_1.rst
eco1-g       ECO, sign-off  +172            0            +13.1        151 edges    0            9,009        eco1_1.rst
release-1.2  sign-off       +172            0            +13.1        n/a          0            9,009        release_1_2.rst
grid-base    global route   -89 / +189      -864         n/a          2,755 edges  n/a          8,877        grid_f900.rst
grid-g1      global route   -327 / +241     -2,200       n/a          2,227 edges  n/a          8,863        grid_f900.rst
f900-a       CTS route      +59 / +217      0            -21.1        GRT-0116     n/a          8,906        layout_f900_1.rst
r1           ECO, route     +47 / +217      0            +15.1        26% of die   55           9,076        layout_f900_1.rst
e8           route          -86 / +212      -466         +11.2        26% of die   0            9,115        layout_f900_1.rst
e8c          ECO, route     +31 / +212      0            +13.5        26% of die   0            9,126        layout_f900_1.rst
mut-1        table mutants  n/a             n/a          n/a          n/a          n/a          n/a          table_mutants_1.rst
e8e          ECO, route     n/a             n/a          -69          26% of die   187          n/a          layout_f900_1.rst
rel20-a      ECO, route     -86             -505         -68          26% of die   213          n/a          layout_f900_1.rst
cross-r20    global route   -327 / +241     -2,200       n/a          2,227 edges  n/a          8,863        crossings_1.rst
cross-r11    global route   +33 / +200      0            n/a          1,779 edges  n/a          8,881        crossings_1.rst
place-a      global route   -85 / +168      -546         n/a          20,000 edges n/a          9,803        placement_f900_2.rst
place-b      global route   +43 / +167      0            n/a          4,648 edges  n/a          8,926        placement_f900_2.rst
route-b      route          -49 / +172      -257         +7.9         33% of die   10760        9,155        placement_f900_2.rst
place-c      global route   +10 / +241      0            n/a          6,777 edges  n/a          9,002        placement_f900_2.rst
place-d      global route   -16 / +199      -16          n/a          20,000 edges n/a          9,811        placement_f900_2.rst
place-e      global route   -303 / -216     -2,798       n/a          18,840 edges n/a          8,964        placement_f900_2.rst
place-f      global route   +35 / +151      0            n/a          2,971 edges  n/a          8,253        placement_f900_2.rst
place-g      global route   -4 / +221       -11          n/a          6,980 edges  n/a          8,393        placement_f900_2.rst
t5           route          -75 / n/a       -468         +13.8        n/a          1            8,947        clock_tree_2.rst
r1           route          -75 / +222      -468         +13.8        26% of die   0            9,315        clock_tree_2.rst
r2           ECO, route     +39 / +222      0            +13.7        26% of die   0            9,244        clock_tree_2.rst
s2           route          +69 / n/a       0            n/a          n/a          0            8,747        scan_ports_1.rst
r3           route          +3 / +195       0            +12.8        n/a          80           9,157        scan_ports_1.rst
r4           ECO, route     +30 / +222      0            +13.7        26% of die   0            9,244        scan_ports_1.rst
route-4t     route          +23 / +222      0            +13.7        26% of die   0            9,235        clock_tree_2.rst
spares-1     spare edit     n/a             n/a          n/a          n/a          n/a          9,359        spares_1.rst
spares-r1    spare route    +43             0            +9.96        n/a          0            9,359        spares_1.rst
spares-r2    spare route    +43             0            +10.3        n/a          0            9,359        spares_1.rst
spares-b     held route     not measured    not measured not measured not measured not measured not measured spares_2.rst
spares-c     spare edit     not measured    not measured not measured n/a          n/a          not measured spares_2.rst
spares-d     held route     not measured    not measured not measured not measured 239          not measured spares_2.rst
spares-e     spare edit     not measured    not measured not measured n/a          n/a          not measured spares_2.rst
spares-f     held route     +25.8 / +221.1  0            +13.7        not measured 0            9,370.5      spares_2.rst
eco2-a       ECO, route     +25.8 / +221.1  0            +13.7        not measured 0            9,370.5      eco2_1.rst
base-900     sign-off       +38.6           0            +10.38       n/a          0            9,411.8      release_2_2.rst
base-800     sign-off       +173.5          0            +10.38       n/a          0            9,411.8      release_2_2.rst
eco-900      sign-off       +38.6           0            +10.38       n/a          0            9,411.8      release_2_2.rst
eco-900r     sign-off       +38.6           0            +10.38       n/a          0            9,411.8      release_2_2.rst
release-2.2  make signoff   +38.6 / +173.5  0            +10.38       n/a          0            9,411.8      release_2_2.rst
rel-b800     sign-off       +173.5          0            +10.38       n/a          0            9,411.8      release_2_2.rst
rel-b900r    sign-off       +38.6           0            +10.38       n/a          0            9,411.8      release_2_2.rst
rel-b800r    sign-off       +173.5          0            +10.38       n/a          0            9,411.8      release_2_2.rst
rel-e900r    sign-off       +38.6           0            +10.38       n/a          0            9,411.8      release_2_2.rst
rel-e800r    sign-off       +173.5          0            +10.38       n/a          0            9,411.8      release_2_2.rst
r23-layout   ECO round      +49.1 / +162.6  0            +13.2        679 / 619    0            9,174.0      release_2_3.rst
release-2.3  make signoff   +56.4 / +170.5  0            +13.32       4,280 edges  0            9,351.8      release_2_3.rst
rel23-b900r  sign-off       +56.4           0            +13.32       n/a          0            9,351.8      release_2_3.rst
rel23-b800r  sign-off       +170.5          0            +13.32       n/a          0            9,351.8      release_2_3.rst
rel23-e900r  sign-off       +56.4           0            +13.32       n/a          0            9,351.8      release_2_3.rst
rel23-e800r  sign-off       +170.5          0            +13.32       n/a          0            9,351.8      release_2_3.rst
r24-a        spare stage    +59.5 / +193.5  0            +13.0        34 edges     0            9,094.1      release_2_4.rst
r24-b        spare stage    +46.9 / +196.5  0            +13.1        61 edges     0            9,093.8      release_2_4.rst
release-2.4  make signoff   +53.5 / +188.4  0            +13.25       61 edges     0            9,261.9      release_2_4.rst
fill-a       grid fill      +55.7           0            +13.47       n/a          0            9,261.9      release_2_5.rst
release-2.5  sign-off       +55.7 / +190.6  0            +13.47       61 edges     0            9,261.9      release_2_5.rst
============ ============== =============== ============ ============ ============ ============ ============ ========================

Synthesis slack is taken with ideal clocks and fan-out wires. Placement slack is taken with
ideal clocks on global-route wires. Route and sign-off slack is extracted and propagated, and
sign-off gives one worst slack over both clocks. signoff-1 failed on gatesim, ir and record;
signoff-2, signoff-3, release-1 and release-1.1 gave SIGNOFF PASS, with the project's edge-fed IR
check failing. Overflow counts the gcell edges over their adjusted capacity; every one still had
free tracks. census-1 read release-1's final layout, and the DRC column of hold-2a and hold-2b
counts the router's violations, since the DRC deck ran only in release-1.1. The eco1 rows are
ECO 1 on release 1.1's routed block: eco1-a gives the flow's own reading (the release reads
+140 ps there), eco1-b and eco1-e ran sign-off without its function checks, eco1-g ran it
whole, and eco1-h stopped after the netlist step's routing; release-1.2 gives the ECO's layout,
with release 1.1's rebuilt beside it unchanged (its DRC column counts the router's
violations left by a four-iteration cap). Their overflow is that of the incremental global
route of the netlist step.

The release 2.1 rows: cross-r20 and cross-r11 are release 2.0's and release 1.1's placements
through the placement-stage global route, and place-a to place-g the read-path candidates there
(their overflow is the router's count of gcell edges over adjusted capacity, capped at 20,000 by
its report). route-b took place-b through both routes; its detailed route gave up with 10,760
violations, so its slack is that of global route. t5, r1 and r2 are the trees built to the slew
limit on release 2.0's placement: t5 and r1 without the macro branch's delay buffers (r1 added
2,823 hold cells at global route), r2 with them through the ECO round. s2 and r3 moved the scan
port buffers and the chains' ends at placement (s2 on release 2.0's tree, r3 on the new one,
which stopped at about 80 routing violations), and r4 is r2 with the buffers moved in the ECO
round. route-4t is the detailed route of r4's global route (the release's, byte for byte) again at
four threads instead of three: 0 violations and a DEF byte-identical to the three-thread one. Overflow given as a share of the die is the router's share of gcells asking more than
detailed routing can fill.

The spares rows: spares-1 is the spare stage's edit of release 2.1's final layout. spares-r1 and
spares-r2 are plain incremental routes of it in a scratch copy, judged by sign-off's routing,
slack, clocks and electrical checks at 900 MHz, before and after spare flops were kept off the
leaves that capture a path with little hold slack. Their cell area is the flow's count, which
leaves out the tie cells.

The rows spares-b to spares-f are the spare stage with the held route, in which only the spares'
nets are routed and every other wire stays release 2.1's (spares-a, the first edit with a plain
incremental route, is recorded above as spares-1, spares-r1 and spares-r2). spares-c and spares-e
stopped at placement, and spares-b at the router's pin access. Their DRC column counts the
router's violations at the end of the held route. spares-f is the base's final layout and eco2-a
ECO 2 on it. Their slack and hold are the flow's own reading at 900 MHz on its own extraction,
since sign-off has not run on either, and their cell area is the flow's count without the tie
cells.

The release 2.3 rows: r23-layout is the new layout of the mended RTL through the ECO round, in
the flow's own reading at 900 MHz, with the edges over capacity of the global routes after the
tree and before detailed routing, and the flow's cell area without the spares. release-2.3 is
``make signoff`` on that layout with the spares, whose overflow column gives the placement-stage
global route (``make check-groute-place``), and the rel23 rows are the ``--release`` runs of the
base and of ECO 2.

The release 2.4 rows: r24-a and r24-b are trial layouts with the port buffers fixed at their pins,
built through the spare stage in folders of their own, with the placement-stage global route in
the overflow column and, for r24-b, the flow's own reading of the ECO round at 900 MHz and its
cell area without the spares. release-2.4 is ``make signoff`` on the layout of r24-b, rebuilt in
the release folder, at 900 and 800 MHz.

The release 2.5 rows: fill-a is the grid fill on release 2.4's routed block, judged by a partial
sign-off run at 900 MHz (grid, frozen, lvs, electrical, parasitics, slack, routing, ir, drc).
release-2.5 is the sign-off command with ``--record`` on the base and on ECO 2 at 900 and
800 MHz, with the project's own checks, on the same layout.
