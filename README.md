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

## Release 2.5

This is release 2.5 of the block: release 2.4's layout of release 2.3's RTL with the grid fill.
Once the block is routed, every free M5 track of the channels carries `VDD` or `VSS` between the
M6 straps of its net (`scripts/grid_fill.py`), which strengthens the north-south path of the
central channel, where the drop of a grid fed only at the strap ends peaks. No cell moves and no
signal wire changes. Release 2.5 has two layouts, as release 2.2 had:

* the base, `heulandite` at 800 MHz and `heulandite_f900` at 900 MHz, with 1,563 spare cells on
  free sites of its routed block. The top takes this GDS for tape-out in place of release 2.4's;
  its outline, pins, pin order, LEF abstract, M7 straps and feed rows are release 1.2's.
* ECO 2 on that base, `heulandite_eco2` and `heulandite_f900_eco2`: the one-beat no-op packet
  (kind 3), made again in metal only with the same patches. No cell is added, removed, moved or
  resized, and M5 to M7 with V4 to V6 keep every shape. The masks that differ from the base are
  M2, V1, V2, M3, V3 and M4.

Its figures come from the sign-off command with `--record` on each of the four configurations
and the project's own checks, on the working build of commit 6b5a840 (run release-2.5; the base's runs started at 229135c, and
the two commits between change only ECO 2's difference step),
recorded in `runs/release_2_5.rst`.

What is signed off: the base and ECO 2 at both grades, each SIGNOFF PASS with `--record` (29
checks). The `--release` runs were not made for release 2.5: the four `--record` runs took
the session's time. The own checks fail on the four items of `signoff/pending` alone, each
within release 2.2's figure: the edge-fed drop (57.4 mV on `VDD`, 59.2 mV on `VSS`; release 2.2:
58.8 and 63.9 mV), the routability of the placement and of the global routes after the tree (61,
57 and 53 gcell edges over adjusted capacity against 50; release 2.2: 2,227, 2,261 and 4,128),
and the M6 band budget (south read band 454 and 433, north control band 98 and 91; release 2.2:
460 and 468, up to 99). Other open points:

* `scan_en` is held constant in each mode by sign-off, so its own timing is the top's to close.
  With it free of case analysis, the flat block gives -58.2 ps of hold at FF and -54.7 ps at
  SS against the 0 ps minimum input delay, and -1,536.9 ps of setup in `func` at SS at 800 MHz
  (-1,682.8 ps at 900 MHz) (`make check-handoff-timing`).
* The spare reach is met with little margin: the farthest register lies 14.96 um from a whole
  group against 15 um.
* Mutants 9 and 28 of sign-off's draw still survive. The SRAM macros have typical-only timing
  views, so paths through them, the power and the drops are estimates.
* The Murphi models and `make eco2-mutants` were not run again for this release, and `make
  signoff` was not run as one call on a clean clone.

Earlier releases and how to rebuild them: check out the commit and run `make signoff` there,
with the machine's tools; each commit holds its own scripts and configurations. Release 2.2's
base, release 2.1's routed block with spares, and ECO 2 on it are built by `make signoff` at
commit 41a80ed.

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.0 | 21fd390 | first closure on the reduced stack, 800 MHz | release-1 |
| 1.1 | 6246923 | hold-cell census and fixes, hand-off checks | release-1.1 |
| 1.2 | a00d02b | release 1.1 with ECO 1 as a database ECO (`make signoff` rebuilds 1.1 and the ECO) | release-1.2 |
| 2.0 | d39fea3 | ECO 1 in the RTL, one layout at 900 and 800 MHz | release-2.0 |
| 2.1 | 242168f | release 2.0 with clock trees built to the slew limit and scan port buffers at their pins | release-2.1 |
| 2.2 | 398e3db | release 2.1 with spare cells, and ECO 2 on it in metal only | release-2.2 |
| 2.3 | 08ad285 | the reset control mended, a new base layout with spare cells, and ECO 2 on it in metal only | release-2.3 |
| 2.4 | f64c09b | release 2.3's RTL laid out with the input and scan-output buffers at their pins, spare cells, and ECO 2 on it in metal only | release-2.4 |
| 2.5 | 6b5a840 | release 2.4's layout with the grid fill on M5, and ECO 2 on it in metal only | release-2.5 |

## Targets and measured results

Runs on the working build of commit 6b5a840 (`runs/release_2_5.rst`): release-2.5 is the sign-off
command with `--record` on the base's and ECO 2's configurations and the project's own checks.
Where two grades are given, the 900 MHz figure comes first. The routed picture is the base's
final DEF.

| Target | Specification | Base | ECO 2 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, also with `--release` | SIGNOFF PASS at 900 and 800 MHz, 29 checks with `--record` (release-2.5); `--release` not run | SIGNOFF PASS at 900 and 800 MHz, 29 checks with `--record` (release-2.5); `--release` not run |
| Core clock, 900 MHz grade | 1.111 ns at SS, 0.63 V, 100 C; setup at least +15 ps | +55.7 ps (`m_axis_tready` to an egress register; release 2.2: +38.6) | +55.7 ps |
| Core clock, 800 MHz grade | 1.25 ns; setup at least +150 ps | +190.6 ps on the same layout (release 2.2: +173.5) | +190.6 ps |
| Hold, every mode and corner | at least +10 ps at FF | +13.5 ps at FF at both grades | +13.5 ps |
| Scan shift | 100 MHz | +369.1 ps setup at SS | SIGNOFF PASS |
| Clock slew | 60 ps at TT in both modes and grades | 24.3 ps at the worst register clock pin, 0 of 11,403 pins over, spare flops among them | 24.3 ps |
| Throughput | 1,536 + 131,072 / LANES cycles a wordline | 2,048 cycles at LANES 256 at both grades | 2,048 cycles on the patched bench |
| Error-flag bound | 80 core cycles | 79 at both grades | 79 at both grades, on a two-beat kind 3 |
| Port skew | sign-off's bar | 18.9 ps on `core_clk`, 5.2 ps on `hub_clk`, at SS | 18.9 ps and 5.2 ps |
| Static IR drop, sign-off | 3% per rail at each grade | 1.10% VDD, 1.35% VSS at 900 MHz; 0.98% and 1.21% at 800 MHz; estimate, macros typical-only | the same |
| Power | for information | 283.9 mW at 900 MHz, 254.0 mW at 800 MHz, on the workload at TT, estimate | 283.9 mW and 254.0 mW |
| Frozen against the routed block (base) and the base (ECO) | base: no cell of the routed block moved; ECO: cells added, removed, resized, moved 0, nets rerouted at most 4, base layers, M5 to M7 and V4 to V6 unchanged | ports, pins, pin order, outline and placement: 0 changes against the routed block, 1,563 spare cells added | cells added, removed, resized and moved 0; 4 nets rerouted; ports, pins, pin order, outline, base layers, M5, M6, M7, V4, V5 and V6: 0 changes |
| Spare cells | every flop within the spare reach of a whole group; every spare flop a sink of its tree within the slew limit | 93 groups, 1,563 cells, 155.8 um2; every flop within 14.96 um of a group (`make check-spares`) | two spares used |
| Equivalence | netlist equal to RTL | proved (sign-off's equiv and rtl) | proved (sign-off's equiv and rtl), and equal to the patched synthesized netlist (`make eco2-equivalence`) at all 28,376 compare points |
| Masks that differ from the base | none below M1 | | M2, V1, V2, M3, V3 and M4 (`make check-eco2-masks`) |
| Hand-off model and SDC views | model within 8 ps of flat timing at every port; SDC views equal to the own constraints | model within 1.2 ps at SS, 0.8 ps at TT and FF at every port (`make check-handoff-timing`); SDC views within 0.1 ps (`make check-handoff-sdc`); LEF abstract and pins equal to release 1.2's; abstract in a top-level session passes | model within 1.2 ps at every port; SDC views within 0.1 ps; LEF abstract and pin order equal to the base's (`make check-eco2-views`) |
| SLVT share | at most 32% of cells | 1.2% | 1.2% |
| Signal layers | M2 to M7 | no shape above M7 (`make check-gds-layers`) | no shape above M7 |
| Grid tracks | M6 at most 20%, M7 at most 25% | 14.4% of M6, 22.0% of M7 (`make check-grid-tracks`); the grid fill uses M5 only | the base's (M5 to M7 held) |
| Drop with the top's feed rows | at most 21 mV per rail at 900 MHz power | 14.5 mV VDD, 16.3 mV VSS (`make ir-feed-pitch`) | the base's grid |
| Drop fed at the strap ends | 3% per rail; no worse than release 2.2 (58.8 mV VDD, 63.9 mV VSS) | 57.4 mV VDD, 59.2 mV VSS: **fails** the 3% (`make check-ir-edge`), as in every release, and is within release 2.2's figure | the base's grid |
| Scan chains | every chain shifts; scan port buffers at their pins | 8 chains shift (`make check-scan`); scan port buffers within 2.93 um, every other input's buffer within 3.7 um of its pin | 8 chains shift on the ECO's netlist |
| Coverage, mutants | 90% lines and branches; 85% of the draw, 70% in control | 100% / 100%; 28 of 30, 20 of 20 | 100% / 100%; 28 of 30, 20 of 20 |
| Routing, DRC and LVS | no violation | 0 router violations after the grid fill, DRC deck passes (no class beyond a stock block's), LVS clean | 0 router violations on the 4 rerouted nets, DRC deck passes, LVS clean (both grades) |
| Routability | three global routes within 50 gcell edges over capacity; no worse than release 2.2 | 61 edges at the placement stage, each with a free track, no overflow let through (release 2.2: 2,227); 57 and 53 after the tree and before detailed routing (release 2.2: 2,261 and 4,128): **open** (`signoff/pending`) | the base's |
| M6 crossings of the central channel | each pin band within 90% of its free tracks; no worse than release 2.2 | south read band 454 and 433 against 443, north control band 98 and 91 against 92: **open** (release 2.2: 460 and 468, up to 99) | the base's |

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

`make signoff` rebuilds the base to GDS (the layout flow, the spare stage, then the grid fill) and ECO 2 on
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
