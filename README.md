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

## Release 2.1

This is release 2.1 of the block: release 2.0's function, RTL, outline, pins, pin order, pin
shapes, M7 straps and placement, with register clock trees built to the slew limit at the tree
stage and the scan port buffers moved to their pins in the ECO round. It is closed at a 900 MHz
core clock (`core_clk` at 1.111 ns) and signed off at both speed grades, 800 MHz
(`signoff/heulandite.toml`) and 900 MHz (`signoff/heulandite_f900.toml`), and it drops into the
top in place of release 2.0.

Its figures come from run release-2.1, `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit 242168f with the build folder started empty (`runs/release_2_1.rst`). It ran 197 minutes
and failed only on the four own checks listed in `signoff/pending`. Later commits change
documents and run records only.

Earlier releases and how to rebuild them: check out the commit and run `make signoff` there,
with the machine's tools; each commit holds its own scripts and configurations.

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.0 | 21fd390 | first closure on the reduced stack, 800 MHz | release-1 |
| 1.1 | 6246923 | hold-cell census and fixes, hand-off checks | release-1.1 |
| 1.2 | a00d02b | release 1.1 with ECO 1 as a database ECO (`make signoff` rebuilds 1.1 and the ECO) | release-1.2 |
| 2.0 | d39fea3 | ECO 1 in the RTL, one layout at 900 and 800 MHz | release-2.0 |
| 2.1 | 242168f | release 2.0 with clock trees built to the slew limit and scan port buffers at their pins | release-2.1 |

What is signed off: both configurations give **SIGNOFF PASS** (28 checks each, in both modes and
at SS, TT and FF), and **SIGNOFF PASS with `--release`** (29 checks each, the record among them). What stays open is the routability of the layout, which the project's own
checks judge and `make signoff` fails on (`signoff/pending`): the placement-stage global route
leaves 2,227 gcell edges over the router's adjusted capacity against 50, the global routes
after the tree let their overflow through, and the south read band carries 460 and 468 M6
crossings against its budget of 443. Seven placements that gave the read path homes, and an egress
buffer of 8 beats instead of 13, did not route better (`runs/placement_f900_2.rst`), so release
2.1 keeps release 2.0's placement, which routes with 0 violations at three threads and, byte for
byte the same, at four. The project's edge-fed IR check also still fails, as in every release;
the drop-in feed with the top's feed rows holds (`runs/release_2_1.rst`).

Other open points, each in its record: mutants 8 and 28 of sign-off's draw still survive
(`tb/README.rst`); the SRAM macros have typical-only timing views, so paths through them, the
power and the drops are estimates; `scan_en` is held constant in each mode by sign-off; eleven
inner clock-tree buffer inputs read over 60 ps at SS in the flow's clock report, though every
register and clock-gate pin is within it (`runs/clock_tree_2.rst`).

## Targets and measured results

Run release-2.1 on commit 242168f, unless named otherwise. Where the two grades differ, the 900 MHz
figure comes first.

| Target | Specification | Measured |
|---|---|---|
| Core clock, 900 MHz grade | 1.111 ns at SS, 0.63 V, 100 C; setup at least +15 ps | +43.1 ps (crossbar port 4 select to its register), routed and extracted, 5% OCV |
| Core clock, 800 MHz grade | 1.25 ns; setup at least +150 ps | +178.0 ps on the same layout |
| Hub clock | 1.0 GHz at SS | at least +43.1 ps (the worst path of both clocks is on `core_clk`) |
| Hold, every mode and corner | at least +10 ps at FF | +10.35 ps at FF in both modes and grades; +20.2 ps at TT and +30.5 ps at SS |
| Scan shift | 100 MHz | +348.2 ps setup at SS |
| Clock slew | 60 ps at TT in both modes and grades | 25.9 ps at the worst register clock pin (sign-off's clocks check) |
| Throughput | 1,536 + 131,072 / LANES cycles a wordline | 2,048 cycles at LANES 256, at 1.25 and at 1.111 ns |
| Size | about 50,000 instances | 43,603 cells synthesized at 1.111 ns, 59,878 placed with the trees and repairs |
| Outline | fixed at the first RTL freeze | 348.408 x 174.420 um (60,769 um2), starting utilization 46.4% |
| Port skew | sign-off's bar | 19.3 ps at SS |
| Static IR drop, sign-off | 3% per rail at each grade | 1.20% VDD, 1.49% VSS at 900 MHz; 1.07% and 1.33% at 800 MHz; estimate, macros typical-only |
| SLVT share | at most 32% of cells | 1.5% of the final netlist |
| Signal layers | M2 to M7 | no wire above M7; 1,123,048 GDS shapes, none above M7 (`make check-gds-layers`) |
| Grid tracks | M6 at most 20%, M7 at most 25% | 14.4% of M6, 22.0% of M7 (`make check-grid-tracks`) |
| Drop with the top's feed rows | at most 21 mV per rail at 900 MHz power | 16.4 mV VDD, 18.3 mV VSS (`make ir-feed-pitch`); feed spacings up to 65 um stay within 21 mV |
| Drop fed at the strap ends | 3% per rail | 58.7 mV VDD, 63.8 mV VSS at 900 MHz power: **fails** (`make check-ir-edge`) |
| Scan chains | every chain shifts; scan port buffers at their pins | 8 chains shift on the final netlist (`make check-scan`); every scan port's first cell within 4.84 um of its pin (`make check-scan-buffers`) |
| Hold and delay cells | at most 1,500 by the census | 924 (`make hold-census`) |
| SDC views | equal to the own constraints | every endpoint within 0.1 ps in both grades and modes at SS, TT and FF (`make check-handoff-sdc`) |
| Abstract in a top-level session | every port and strap joined | 577 ports routed with no violation, 218 straps joined (`make check-abstract-top`) |
| Hand-off model | within 8 ps of flat timing at every port | within 1.1 ps at SS at both grades and in shift (`make check-handoff-timing`) |
| Routing, DRC and LVS | no violation | 0 router violations, DRC deck passes (no class beyond a stock block's), LVS clean |
| Power | for information | 284.8 mW at 900 MHz and 254.8 mW at 800 MHz on the workload at TT, estimate |
| Coverage | 90% of lines and branches | 100% / 100% |
| Mutants | 85% of the draw, 70% in control logic | 28 of 30, 20 of 20 |
| Equivalence | netlist equal to RTL | proved, synthesized and final netlists (sign-off's equiv and rtl) |
| Error-flag bound | 80 core cycles | 79 at its worst at both grades |
| Routability | each of the three global routes passes without overflow let through, at most 50 gcell edges over adjusted capacity, each with a free track | placement stage: 2,227 edges, overflow let through, 4 edges without a free track; after the tree: overflow let through (`make check-groute-place`, `make check-groute-route`): **open** |
| M6 crossings of the central channel | each pin band within 90% of its free tracks | 1,912 west and 2,085 east against a need of 1,584; south read band 460 and 468 against 443 (`make check-m6-budget`): **open** |
| Second detailed route | recorded at another thread count | 0 violations at four threads, DEF byte-identical to three threads (run route-4t) |

## Building and testing

Every result is rebuilt by make from this checkout and the installed tools; the tools and the
step each runs are listed in `tools/README.rst`. Sign-off is the machine's `signoff` command,
which the project needs installed, configured in `signoff/heulandite.toml` (800 MHz) and
`signoff/heulandite_f900.toml` (900 MHz), which share `signoff/layout.toml`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the 800 MHz
configuration and lock, design and bench on the 900 MHz one, synthesis at 1.111 ns with its own
checks, the layout through placement at the 900 MHz constraints, the pins against release 1.2's,
equivalence of the placed netlist, sign-off's early checks of both grades on the placed DEF,
and the project's floorplan, scan, reset, grid and fault checks. It passed on clean clones of
commit b4cc317 (17 minutes) and a487fdb (25 minutes, on cores shared with the release run).

`make signoff` rebuilds the layout to GDS and runs the whole sign-off at both grades, then the
project's own checks: SLVT share, floorplan, scan shift, grid tracks, four-state reset, GDS
layers, the edge-fed drop, the drop with the top's feed rows (`make ir-feed-pitch`), the pins
and abstract against release 1.2's, the hand-off views with their checks at both grades, the
abstract in a top-level session, the hold census, the deadlock-flag bench, the scan port
buffers, the routability of the three global routes and the M6 crossings per band (with the
count by unit and the congestion map), each check with its bad input where it has one. CI runs
the routability and M6 budget checks only on their bad inputs, because the released layout fails
them (`signoff/pending`). The flow runs the tree and routing stages on 3 threads and the ECO round
on 8; detailed routing of the release's global route gave the same DEF at 4 threads. `make handoff` alone writes the hand-off views into `build/handoff/`. `make model` runs
the Murphi models and their weakened designs (outside CI, 5 minutes), and `make table-mutants`
the mutants drawn in the RTL lines that differ from release 1.1 (outside CI, 2 hours).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench, the deadlock-flag bench, the mutants check of the table logic, bench notes and the pending list |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for `func` at 800 MHz, `func` at 900 MHz (reads the first) and `shift` |
| `designs/` | the 900 MHz grade's design description |
| `flow/` | stack reduction, floorplan, pins, grid, scan, placement, routing, ECO and hand-off scripts, and release 1.2's pin and abstract references |
| `tools/` | the make include and scripts that name the tools |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and pictures |
