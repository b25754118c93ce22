# Heulandite-PCR

Heulandite-PCR reorders TLC wordline programs for an SSD controller and precompensates them for
cell-to-cell coupling. It takes 256-bit page packets from the write-cache hub at 1.0 GHz through
an asynchronous FIFO, holds eight 16 KiB page slots in sixteen SRAM macros, and releases one
wordline at a time once the pages of the wordline above it (its aggressor) are also held. Each
wordline leaves on the core clock as its three data pages and a compensation page that gives
every cell its verify-step offset from a 64-entry table. The block is one flat level,
`heulandite`, on ASAP7 with the metal stack cut to M7.

![Routed block: sixteen page-buffer macros in two tiers, the central channel with the FIFO and tracker macros, and the north-edge pins](runs/routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`; integration notes for the
controller's top level are in `doc/integration.rst`, and the design review table in
`doc/design_review.rst`.

## Release 2.2

This is release 2.2 of the block, one release with two layouts, as release 1.2 was:

* the base, `heulandite` at 800 MHz and `heulandite_f900` at 900 MHz: release 2.1's routed block,
  every cell and every wire of it where it was, with 89 groups of spare cells (1,629 cells,
  155.3 um2) on its free sites. Only the spares' tie nets and the 76 clock leaves that gained a
  spare flop were routed, with every other wire held. The top takes this GDS for tape-out; its
  pins, LEF abstract and pin order are release 2.1's.
* ECO 2 on that base, `heulandite_eco2` and `heulandite_f900_eco2`: the one-beat no-op packet
  (kind 3), made in metal only. Two gate pins of the parser's error logic move onto two spares'
  outputs; no cell is added, removed, moved or resized, four nets change, and M5 to M7 with V4 to
  V6 keep every shape. The masks that differ from the base are M2, V1, V2, M3, V3 and M4.

Its figures come from `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 398e3db
with the build folder started empty (run release-2.2), and from `signoff run ... --release` on
all four configurations in that clone (runs rel-b900r, rel-b800r, rel-e900r, rel-e800r), recorded
in `runs/release_2_2.rst`. Inside `make signoff`, the base's 800 MHz record run was stopped by the
kernel's out-of-memory killer, because a third sign-off run had been started on the machine
beside it; it ran again alone in the clone (run rel-b800) before ECO 2's pair. The clean build's
layouts are byte for byte those of the working build that made the earlier runs of that record.

What is signed off: the base and ECO 2 at both grades, each SIGNOFF PASS with `--record` (29
checks) and with `--release` (30 checks). The spare check finds every register within 14.77 um
of a whole spare group, and the base's frozen table shows that no cell of release 2.1 moved.
`make signoff` ended failing on the killed run and on the four items of `signoff/pending`, and
on nothing else. What stays open is as in release 2.1: the routability of release 2.1's
placement and the M6 band budget, which the project's own checks judge and fail, and the
edge-fed drop. Release 2.2 did not work on them. Other open points, each in its record: the
spare flop on the leaf that launches the worst path costs 4.5 ps of setup at both grades
(`runs/spares_2.rst`); 13 spare groups have no flop; mutants 8 and 28 of sign-off's draw still
survive; the SRAM macros have typical-only timing views, so paths through them, the power and
the drops are estimates.

Earlier releases and how to rebuild them: check out the commit and run `make signoff` there,
with the machine's tools; each commit holds its own scripts and configurations.

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.0 | 21fd390 | first closure on the reduced stack, 800 MHz | release-1 |
| 1.1 | 6246923 | hold-cell census and fixes, hand-off checks | release-1.1 |
| 1.2 | a00d02b | release 1.1 with ECO 1 as a database ECO (`make signoff` rebuilds 1.1 and the ECO) | release-1.2 |
| 2.0 | d39fea3 | ECO 1 in the RTL, one layout at 900 and 800 MHz | release-2.0 |
| 2.1 | 242168f | release 2.0 with clock trees built to the slew limit and scan port buffers at their pins | release-2.1 |
| 2.2 | 398e3db | release 2.1 with spare cells, and ECO 2 on it in metal only | release-2.2 |

## Targets and measured results

Runs in a clean clone of commit 398e3db (`runs/release_2_2.rst`): release-2.2 is
`make signoff SIGNOFF_ARGS=--record` with the build started empty, rel-b800 the base's 800 MHz
record run again after the first was killed, and rel-b900r, rel-b800r, rel-e900r and rel-e800r
`signoff run ... --release` on the base's and ECO 2's configurations. Where two grades are given,
the 900 MHz figure comes first. The routed picture is the base's final DEF (working build, whose
DEF is byte for byte the release run's).

| Target | Specification | Base (release 2.1 with spares) | ECO 2 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, also with `--release` | SIGNOFF PASS at 900 and 800 MHz: 29 checks with `--record` (release-2.2, rel-b800) and 30 with `--release` (rel-b900r, rel-b800r) | SIGNOFF PASS at 900 and 800 MHz: 29 checks with `--record` (release-2.2) and 30 with `--release` (rel-e900r, rel-e800r) |
| Core clock, 900 MHz grade | 1.111 ns at SS, 0.63 V, 100 C; setup at least +15 ps | +38.6 ps (crossbar port 4 select to its register; release 2.1: +43.1) | +38.6 ps, the base's path and figure |
| Core clock, 800 MHz grade | 1.25 ns; setup at least +150 ps | +173.5 ps on the same layout (release 2.1: +178.0) | +173.5 ps |
| Hold, every mode and corner | at least +10 ps at FF | +10.38 ps at FF at 900 MHz, +10.38 ps at 800 MHz | +10.38 ps at both grades |
| Scan shift | 100 MHz | +348.2 ps setup at SS | +348.2 ps |
| Clock slew | 60 ps at TT in both modes and grades | 25.9 ps at the worst register clock pin, spare flops among the 11,399 pins | 25.9 ps |
| Throughput | 1,536 + 131,072 / LANES cycles a wordline | 2,048 cycles at LANES 256 at both grades | 2,048 cycles on the patched bench |
| Error-flag bound | 80 core cycles | 79 at both grades | 79 at both grades, on a two-beat kind 3 |
| Port skew | sign-off's bar | 19.4 ps at SS | 19.4 ps |
| Static IR drop, sign-off | 3% per rail at each grade | 1.20% VDD, 1.49% VSS at 900 MHz; 1.07% and 1.33% at 800 MHz; estimate, macros typical-only | 1.20% VDD, 1.49% VSS at 900 MHz; 1.07% and 1.33% at 800 MHz |
| Power | for information | 284.9 mW at 900 MHz, 254.8 mW at 800 MHz, on the workload at TT, estimate | 284.9 mW at 900 MHz, 254.8 mW at 800 MHz |
| Frozen against release 2.1 (base) and the base (ECO) | no cell of release 2.1 moved; ECO: cells added, removed, resized, moved 0, nets rerouted at most 4, base layers, M5 to M7 and V4 to V6 unchanged | 0 cells moved or removed, 1,629 spare cells added, pins, pin order, ports and outline unchanged | cells added, removed, resized and moved 0; 4 nets rerouted; ports, pins, pin order, outline, base layers, M5, M6, M7, V4, V5 and V6: 0 changes (sign-off's frozen and goals, both grades) |
| Spare cells | every flop within the spare reach of a whole group; every spare flop a sink of its tree within the slew limit | 89 groups, 1,629 cells, 155.3 um2; every flop within 14.77 um of a group (reach 15 um); 76 spare flops on leaves, within 2.21 um of a sink (`make check-spares`) | two spares used, 3.3 and 5.7 um from their gates |
| Equivalence | netlist equal to RTL | proved (sign-off's equiv and rtl) | proved (sign-off's equiv and rtl), and equal to the patched synthesized netlist at all 28,372 compare points (`make eco2-equivalence`) |
| Masks that differ from the base | none below M1 | | M2, V1, V2, M3, V3, M4 (`make check-eco2-masks`) |
| Hand-off model and SDC views | model within 8 ps of flat timing at every port; SDC views equal to the own constraints | model within 1.2 ps, SDC views within 0.1 ps, at SS, TT and FF (`make check-handoff-timing`, `make check-handoff-sdc`); LEF abstract and pins equal to release 1.2's | the ECO's views: model within 1.2 ps, SDC views within 0.1 ps; LEF abstract and pin order equal to the base's (`make check-eco2-views`) |
| SLVT share | at most 32% of cells | 1.5% | 1.5% |
| Signal layers | M2 to M7 | no shape above M7 (`make check-gds-layers`) | no shape above M7 |
| Grid tracks | M6 at most 20%, M7 at most 25% | 14.4% of M6, 22.0% of M7 (`make check-grid-tracks`) | the base's (M5 to M7 held) |
| Drop with the top's feed rows | at most 21 mV per rail at 900 MHz power | 16.4 mV VDD, 18.3 mV VSS (`make ir-feed-pitch`) | the base's grid |
| Drop fed at the strap ends | 3% per rail | 58.8 mV VDD, 63.9 mV VSS: **fails** (`make check-ir-edge`), as in every release | the base's grid |
| Scan chains | every chain shifts; scan port buffers at their pins | 8 chains shift, the 76 spare flops outside them (`make check-scan`); port buffers within 4.84 um | 8 chains shift on the ECO's netlist |
| Coverage, mutants | 90% lines and branches; 85% of the draw, 70% in control | 100% / 100%; 28 of 30, 20 of 20 | 100% / 100%; 28 of 30, 20 of 20; and 24 of 24 mutants drawn in the patch's lines caught (`make eco2-mutants`) |
| Routing, DRC and LVS | no violation | 0 router violations, DRC deck passes (no class beyond a stock block's), LVS clean | 0 router violations on the 4 rerouted nets, DRC deck passes, LVS clean (both grades) |
| Routability | three global routes within 50 gcell edges over capacity | release 2.1's placement and routes, unchanged: 2,227 edges at the placement stage, overflow let through: **open** (`signoff/pending`) | the base's |
| M6 crossings of the central channel | each pin band within 90% of its free tracks | south read band 460 and 468 against 443: **open** | the base's |

## Building and testing

Every result is rebuilt by make from this checkout and the installed tools; the tools and the
step each runs are listed in `tools/README.rst`. Sign-off is the machine's `signoff` command,
which the project needs installed. It is configured in `signoff/heulandite.toml` (800 MHz) and
`signoff/heulandite_f900.toml` (900 MHz) for the base, and `signoff/heulandite_eco2.toml` and
`signoff/heulandite_f900_eco2.toml` for ECO 2 on it; all four share `signoff/common.toml`, and
the base's two share `signoff/layout.toml`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the 800 MHz
configuration, lock, design and bench on the 900 MHz one and on ECO 2's 800 MHz one (the patched
bench on the patched RTL), synthesis at 1.111 ns with its own checks, the layout through
placement at the 900 MHz constraints, the pins against release 1.2's, equivalence of the placed
netlist, sign-off's early checks of both grades on the placed DEF, and the project's floorplan,
scan, reset, grid and fault checks.

`make signoff` rebuilds the base to GDS (release 2.1's flow, then the spare stage) and ECO 2 on
it, runs the sign-off command on the base's two configurations side by side and then on the
ECO's two, and then the project's own checks. For the base: SLVT share, floorplan, scan shift,
grid tracks, four-state reset, GDS layers, the edge-fed drop, the drop with the top's feed rows,
the pins and abstract against release 1.2's, the hand-off views with their checks at both
grades, the abstract in a top-level session, the hold census, the deadlock-flag bench, the scan
port buffers, the spare cells (`make check-spares`), the routability of the three global routes
and the M6 crossings per band. For ECO 2: the difference found by equivalence against the
patched netlist (`make eco2-diff`), the ECO's netlist proved equal to the patched one
(`make eco2-equivalence`), the masks that differ from the base's GDS (`make check-eco2-masks`),
GDS layers, SLVT share, scan shift, four-state reset and the deadlock-flag bench on the patched
RTL, and the hand-off views against the base's. Each check with its bad input where it has one.
The flow runs the tree and routing stages on 3 threads and the ECO round on 8. `make model` runs
the Murphi models of the base and of ECO 2 (outside CI), `make eco2-mutants` the mutants drawn in
ECO 2's RTL lines (outside CI, about 40 minutes), and `make table-mutants` those of release 2.0's
table logic (outside CI, 2 hours).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench, the deadlock-flag bench, the mutants check of the table logic, bench notes and the pending list |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for `func` at 800 MHz, `func` at 900 MHz (reads the first) and `shift` |
| `designs/` | the 900 MHz grade's design description |
| `flow/` | stack reduction, floorplan, pins, grid, scan, placement, routing, ECO round, spare cells, held routing and hand-off scripts, and release 1.2's pin and abstract references |
| `eco/eco2/` | ECO 2's RTL, bench and model patches, the make rules that apply them to a copy and build the ECO, and its mutants check |
| `tools/` | the make include and scripts that name the tools |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and pictures |
