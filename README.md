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

## Release 2.0

This is release 2.0 of the block: release 1.2's function (a table write is taken whatever the
block holds, and each wordline is compensated with the table of the last write before its UP)
in the RTL itself, and one new layout, closed at a 900 MHz core clock (`core_clk` at 1.111 ns)
and signed off at both speed grades, 800 MHz (`signoff/heulandite.toml`) and 900 MHz
(`signoff/heulandite_f900.toml`). The hub clock stays at 1.0 GHz. The layout keeps release
1.2's outline, pins, pin order, pin shapes and M7 straps, so it drops into the top in place of
release 1.2. The RTL is frozen at commit d2ac019, which applied ECO 1's patches and removed the
register that ECO 1 left without a reader.

Its figures come from run release-2.0, `make signoff SIGNOFF_ARGS=--record` on a clone of
commit d39fea3 (`runs/release_2_0.rst`): the clone was built to the routed block at commit 4be3b35
and brought to d39fea3, which changes only the ECO round script and the pending list, and make
rebuilt from the ECO round on. Later commits change documents and run records only.

Earlier releases and how to rebuild them: check out the commit and run `make signoff` there,
with the machine's tools; each commit holds its own scripts and configurations.

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.0 | 21fd390 | first closure on the reduced stack, 800 MHz | release-1 |
| 1.1 | 6246923 | hold-cell census and fixes, hand-off checks | release-1.1 |
| 1.2 | a00d02b | release 1.1 with ECO 1 as a database ECO (`make signoff` rebuilds 1.1 and the ECO) | release-1.2 |
| 2.0 | d39fea3 | ECO 1 in the RTL, one layout at 900 and 800 MHz | release-2.0 |

What is signed off: nothing in full. Both configurations give SIGNOFF OPEN with 27 checks
passing, in both modes and at SS, TT and FF: the one open item is the clock slew of two register
clock pins of one leaf, 66.5 ps against 60 ps at TT, which three repairs on the routed block
did not fix (`runs/layout_f900_1.rst`), so it stands in `signoff/pending` and release 2.0 is
**not signed off**. `signoff run ... --release`, which allows nothing open, fails on it. The project's edge-fed IR check also still fails, as in every release: fed
only at the north and south ends of its M7 straps the block drops 58.7 mV on VDD and 63.2 mV on
VSS at 900 MHz power against 21 mV. The drop-in feed holds: with the feed rows at 58 and 116 um
that the integration notes give the top, the block drops 17.2 and 18.2 mV, within 21 mV.

The layout is on the edge of what the south read band can route: every placement of the 900 MHz
netlist tried leaves about a quarter of the die over the global router's capacity, and the
detailed router cleared it only on the placement that the release grid gave (run e8); the flow
pins its thread counts so that make rebuilds that layout exactly. The hand-off model of one scan input, `scan_in[7]`, is 11.9 ps off flat timing against 8 ps
(`signoff/pending`). Other open points, each in its record: mutants 8 and 28 of sign-off's draw still survive (`tb/README.rst`); the SRAM
macros have typical-only timing views, so paths through them, the power and the drops are
estimates; `scan_en` is held constant in each mode by sign-off.

## Targets and measured results

Run release-2.0 on commit d39fea3, unless named otherwise. Where the two grades differ, the 900 MHz
figure comes first.

| Target | Specification | Measured |
|---|---|---|
| Core clock, 900 MHz grade | 1.111 ns at SS, 0.63 V, 100 C; setup at least +15 ps | +70.6 ps (slot 3 register to crossbar port 4), routed and extracted, 5% OCV |
| Core clock, 800 MHz grade | 1.25 ns; setup at least +150 ps | +205.5 ps on the same layout |
| Hub clock | 1.0 GHz at SS | at least +70.6 ps (the worst path of both clocks is on `core_clk`) |
| Hold, every mode and corner | at least +10 ps at FF | +12.0 ps at FF in both modes and grades; +21.4 ps at TT and +32.2 ps at SS in `func` |
| Scan shift | 100 MHz | +408.6 ps setup at SS; all eight chains shift on the final netlist (`make check-scan`) |
| Hold and delay cells | at most 1,500 by the census | 1,283 (`make hold-census`); none on output ports |
| Throughput | 1,536 + 131,072 / LANES cycles a wordline | 2,048 cycles at LANES 256, at 1.25 and at 1.111 ns |
| Size | about 50,000 instances | 43,603 cells synthesized at 1.111 ns, 58,789 placed with the tree and repairs |
| Outline | fixed at the first RTL freeze | 348.408 x 174.420 um (60,769 um2), starting utilization 46.4% (the plan's figure, `make check-utilization`) |
| Pins | release 1.2's order and shapes on the north edge | equal on the floorplan and the final DEF (`make check-pin-shapes`) |
| LEF abstract | equal to release 1.2's or explained | equal in size, pins and obstructions (`make check-handoff-abstract-release`) |
| Port skew | sign-off's bar | 19.5 ps at SS (at most 55.6 ps at 900 MHz) |
| Clock slew at registers | 60 ps at TT | 66.5 ps at two pins of one leaf: **open** |
| SLVT share | at most 32% of cells | 1.7% of the final netlist |
| Signal layers | M2 to M7 | no wire above M7; 1,116,991 GDS shapes, none above M7 |
| Grid tracks | M6 at most 20%, M7 at most 25% | 14.4% of M6, 22.0% of M7 (`make check-grid-tracks`) |
| Static IR drop, sign-off | 3% per rail at each grade, 2.7% the aim at 900 MHz | 1.20% VDD, 1.49% VSS at 900 MHz; 1.07% and 1.33% at 800 MHz; estimate, macros typical-only |
| Drop with the top's feed rows | at most 21 mV per rail at 900 MHz power | 17.2 mV VDD, 18.2 mV VSS (`make ir-feed-pitch`); feed spacings up to 65 um stay within 21 mV |
| Drop fed at the strap ends | 3% per rail | 58.7 mV VDD, 63.2 mV VSS at 900 MHz power: **fails** (`make check-ir-edge`) |
| Routing, DRC and LVS | no violation | 0 router violations, DRC deck passes (no class beyond a stock block's), LVS clean |
| Power | for information | 283.6 mW at 900 MHz and 253.7 mW at 800 MHz on the workload at TT, estimate |
| Coverage | 90% of lines and branches | 100% / 100% |
| Mutants | 85% of the draw, 70% in control logic | 28 of 30, 20 of 20; 24 of 24 drawn in the lines that differ from release 1.1 (`make table-mutants`, run mut-1) |
| Equivalence | netlist equal to RTL | proved, synthesized and final netlists (sign-off's equiv and rtl) |
| Error-flag bound | 80 core cycles | 79 at its worst at both grades |
| Models | `make model` within five minutes | 4 min 52 s serially, every weakened design failing on its invariant |
| Hand-off views | LEF, timing model per corner for both grades, SDC per grade, mode and corner | written by `make handoff`; the model is within 4.1 ps of flat timing at SS, TT and FF at both grades for every port but `scan_in[7]`, 11.9 ps off at SS against 8 ps: **open** (`runs/release_2_0.rst`) |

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
commit 4be3b35 (23 minutes) and 4506ed4 (22 minutes), on cores shared with the release runs.

`make signoff` rebuilds the layout to GDS and runs the whole sign-off at both grades, then the
project's own checks: SLVT share, floorplan, scan shift, grid tracks, four-state reset, GDS
layers, the edge-fed drop, the drop with the top's feed rows (`make ir-feed-pitch`), the pins
and abstract against release 1.2's, the hand-off views with their checks at both grades, the
abstract in a top-level session, the hold census and the deadlock-flag bench, each check with
its bad input where it has one. The flow runs the tree and routing stages on 3 threads and the
ECO round on 8, the counts that routed the layout clean; the router's results follow the thread
count. `make handoff` alone writes the hand-off views into `build/handoff/`. `make model` runs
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
