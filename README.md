# Heulandite-PCR

Heulandite-PCR reorders TLC wordline programs for an SSD controller and precompensates them for
cell-to-cell coupling. It takes 256-bit page packets from the write-cache hub at 1.0 GHz through
an asynchronous FIFO, holds eight 16 KiB page slots in sixteen SRAM macros, and releases one
wordline at a time once the pages of the wordline above it (its aggressor) are also held. Each
wordline leaves at 800 MHz as its three data pages and a compensation page that gives every cell
its verify-step offset from a 64-entry table. The block is one flat level, `heulandite`, on ASAP7
with the metal stack cut to M7.

![Routed block: sixteen page-buffer macros in two tiers, the central channel with the FIFO and tracker macros, and the north-edge pins](runs/routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`; integration notes for the
controller's top level are in `doc/integration.rst`, and the design review table in
`doc/design_review.rst`.

## Release 1.2

This is release 1.2 of the block: release 1.1 with ECO 1, the offset table written in flight.
A table write is now taken whatever the block holds, and each wordline is compensated with the
table of the last write before its UP, so the firmware can follow the NAND's temperature without
draining the block (`doc/interface.rst`, the plan's section "ECO 1: the offset table written in
flight"). The change was made as a functional ECO on release 1.1's routed database, not as a new
layout: the RTL, bench, constraints and scripts of release 1.1 stay as they were, and make
rebuilds its final database byte for byte (`make check-eco1-base`). The RTL, bench and model
changes are patches in `eco/eco1/` that make applies to copies under `build/eco1/`, and the
ECO has its own sign-off configuration, `signoff/heulandite_eco1.toml`, with the same locked
limits, a frozen table and goals of its own.

Its figures come from run release-1.2, a whole `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit c3ae672 (`runs/release_1_2.rst`, 139 minutes), which rebuilt release 1.1 and
then the ECO and ran sign-off and the project's checks on both, and from `signoff run ...
--release` on the same build for each configuration. The commits after it change only
documents, run records, `runs/signoff.csv`, the routed picture and a script that counts rewired
nets, none of which `make signoff` reads. Release 1.1 is commit 6246923 (run
release-1.1) and release 1.0 commit 21fd390 (run release-1); make rebuilds each from its commit.
The release 1.1 RTL is frozen at commit 146d112.

| Figure | Release 1.1 (release-1.1) | Release 1.2 (release-1.2) |
|---|---|---|
| Table write while pages are held | dropped with the rule error | taken, for the wordlines whose UP follows it |
| Flops (synthesis) | 11,191 | 11,323 (133 added, `slots_empty` removed) |
| Cells added, removed, resized and moved by the ECO | | 254, 9, 2 and 8 |
| Nets rerouted by the ECO (goal at most 1,000) | | 1,196, **over the goal** |
| Placed cells, fill aside | 57,943 | 58,188 |
| Cell area | 8,946.3 um2 | 9,008.7 um2 |
| Wire length | 1,063,517 um | 1,068,198 um |
| Leakage of the cells at TT | 19.5 uW | 20.0 uW |
| Dynamic power of the cells on the workload at TT | 17.66 mW | 17.68 mW |
| Worst setup, func at SS | +173.1 ps | +172.3 ps |
| Worst hold at FF, both modes | +14.2 ps | +13.1 ps |
| Worst setup, shift at SS | +381.3 ps | +368.3 ps |
| Clock slew at the registers | 33.3 ps | 46.5 ps |
| Edge-fed drop, VDD and VSS | 53.9 and 54.9 mV | 53.0 and 54.4 mV |
| DRC deck markers in the rules that stock blocks break | 162,370 | 162,576 |

The cells' power is summed from sign-off's table of every instance's power on the workload,
with the macros left out. The ECO added no pin, port or view shape: the LEF abstract and the
pin order written from the ECO's layout equal release 1.1's byte for byte
(`make check-eco1-views`).

What is signed off: `heulandite`, release 1.1's configuration, still gives SIGNOFF PASS (and
SIGNOFF PASS with `--release`, nothing open). `heulandite_eco1` passes every check on the
reduced stack, in both modes and at SS, TT and FF, but one of its own goals, so it gives
SIGNOFF OPEN (and SIGNOFF FAIL with `--release`, which allows nothing open): the ECO
rerouted 1,196 nets against the 1,000 set from the patch's size, because the detailed router moves the wires of neighbouring release nets aside for the
new cells. That goal stands in `signoff/pending` after three attempts (`runs/eco1_1.rst`), so
release 1.2 is **not signed off**. Nor is the block as a whole: the project's edge-fed IR check
fails on both layouts, as in release 1.1. Fed only at the north and south ends of its M7
straps, the ECO's layout drops 53.0 mV (7.57%) on VDD and 54.4 mV (7.76%) on VSS against
21 mV. The block stays within 3% only if the chip feeds every M7 strap at points at most 61 um
apart on VDD and 58 um on VSS (`runs/ir_edge.rst`).

Other open points, each written down in its record: mutants 8 and 28 of sign-off's draw
survive on both RTLs, the same two in release 1.1 and release 1.2 (`tb/README.rst`); the SRAM macros have typical-only timing views, so paths through
them, the power and the drops are estimates; `scan_en` is held constant in each mode by
sign-off, and the model's `scan_en` arcs show what the top must give it.

## Targets and measured results

Run release-1.2 on commit c3ae672, on the ECO's layout (`heulandite_eco1`), unless named otherwise.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 800 MHz at SS, 0.63 V, 100 C | +172.3 ps setup slack, routed and extracted on the reduced stack, 5% OCV |
| Hub clock | 1.0 GHz at SS | at least +172.3 ps (the worst path of both clocks is on `core_clk`) |
| Hold, every mode and corner | no negative slack; the ECO at least +10 ps at FF | +13.1 ps at FF, +20.6 ps at TT, +30.4 ps at SS (func and shift alike) |
| Scan shift | 100 MHz | +368.3 ps setup at SS in `shift`; all eight chains (390, 1,561 and six of 1,562 flops) shift on the ECO's final netlist (`make check-scan`) |
| Throughput | 1,536 + 131,072 / LANES cycles a wordline | 2,048 cycles at LANES 256 (`FIGURE wordline_cycles`) |
| Engine lanes | 128 to 256 | 256 |
| Size | about 50,000 instances | 43,637 cells synthesized from the patched RTL (43,373 for release 1.1), 58,188 placed with taps, fill aside |
| Outline | near 2:1 at 46% starting utilization, fixed at RTL freeze | 348.408 x 174.420 um (60,769 um2), 1.998, 46.0% |
| Pins | ingress, credits, egress on the north edge | 577 ports on the north edge in the order file's order (`make check-floorplan`, `make check-handoff-pins`) |
| Port skew | at most 62.5 ps and 50 ps at the port registers (sign-off's bar) | 18.4 ps at SS (sign-off's port-skew figure) |
| SLVT share | at most 32% of cells | 1.1% of the ECO's final netlist (`make check-slvt`) |
| Signal layers | M2 to M7 | no wire above M7; 1,026,683 GDS shapes on 40 layers, none above M7 (`make check-eco1-gds-layers`) |
| Grid tracks | M6 at most 20%, M7 at most 25% | 13.9% of M6, 22.0% of M7 (`make check-grid-tracks`, `runs/grid_tracks.rst`) |
| Static IR drop, fed along the M7 straps | 3% per rail | 2.67% VDD (18.7 mV), 2.14% VSS (15.0 mV); estimate, macros typical-only |
| Static IR drop, fed at the strap ends | 3% per rail | 7.57% VDD (53.0 mV), 7.76% VSS (54.4 mV): **fails** (`make check-ir-edge`) |
| Clock slew at registers | 60 ps at TT | 46.5 ps |
| Routing and DRC | no violation | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean |
| Power | for information | 252.8 mW on the workload at TT (macros 235.1 mW), estimate |
| Coverage | 90% of lines and branches | 100% / 100% |
| Mutants | 85% of the draw, 70% in control logic | 28 of 30, 20 of 20 on the patched RTL; 24 of 24 drawn in ECO 1's lines caught (`make eco1-mutants`, twice, on earlier states of the bench patch; its bad input leaves three survivors, `runs/release_1_2.rst`) |
| Equivalence | netlist equal to RTL | proved: the ECO's final netlist equal to the patched RTL synthesized (sign-off's equiv) and to the patched RTL (sign-off's rtl) |
| Error-flag bound | 80 core cycles | 79 at its worst case (`FIGURE error_flag_cycles`) |
| Hand-off views | LEF, timing model, GDS, pin order | written from the ECO's layout: LEF and pin order match its final DEF and equal release 1.1's byte for byte (`make check-eco1-views`), and the abstract routes in a top-level session with no violation (`make check-abstract-top`); the model of both modes is within 3.1 ps of the routed block at SS, TT and FF against 8 ps allowed; the SDC views give every endpoint the constraints' slack (`make check-handoff-*`) |

## Building and testing

Every result is rebuilt by make from this checkout and the installed tools; the tools and the
step each runs are listed in `tools/README.rst`. Sign-off is the machine's `signoff` command,
which the project needs installed, configured in `signoff/heulandite.toml`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on release 1.1's
configuration and then on the ECO's, with the patched bench (`make eco1-signoff-function`),
synthesis with its own checks, the layout through placement, equivalence of the placed netlist,
sign-off's early checks on the placed DEF, and the project's floorplan, scan, reset, grid and
fault checks. It passed on a clean clone of commit c3ae672 (release 1.2) in 31 minutes, on six
cores shared with the release run, and on a clean clone of d0b2ee3 in 12 minutes on twelve
cores; on release 1.1 it took 7 minutes, before the ECO's function checks were added.

`make signoff` rebuilds release 1.1 to GDS and runs the whole sign-off on it, and then the
project's own checks: SLVT share, floorplan, scan shift, grid tracks, four-state reset, GDS
layers, the edge-fed drop, the hand-off views with their checks, the abstract in a top-level
session, and the deadlock-flag bench, each check with its bad input where it has one. It then
builds ECO 1 on that layout (`make eco1-final`: the patched sources, their synthesis, the
netlist taken on by name, clocks, scan, placement, routing and the ECO round) and runs
`make eco1-signoff`: the sign-off command on `heulandite_eco1` and the same checks on the
ECO's layout, the comparison of its abstract and pin order with release 1.1's, and the hold
census. `make eco1-mutants` runs the mutants drawn in the ECO's RTL lines against the patched
bench (outside `make signoff`, 91 minutes on three cores). `make handoff` alone writes the hand-off views into `build/handoff/`: the
GDS, the LEF abstract, Liberty for both modes and SPEF at SS, TT and FF, the netlist, an SDC for
each mode and corner, the stack-reduction script and the pin order. `make hold-census` counts
the hold cells of the final layout by the path they serve.
`make -j 8 model` runs the Murphi models of the slot, credit and release protocol and the
models of ECO 1 with their weakened designs (outside CI, 3.6 minutes on eight cores), and `make ir-feed-pitch` searches the feed spacing along the M7 straps.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file |
| `eco/eco1/` | ECO 1: the RTL, bench and model patches, their make rules, the digest of release 1.1's final layout and the check of mutants in the patched lines |
| `macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench, the deadlock-flag bench, the bench notes and the pending list |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | stack reduction, floorplan, pins, grid, scan, placement, routing, ECO and hand-off scripts |
| `tools/` | the make include and scripts that name the tools |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and pictures |
