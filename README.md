# Heulandite-PCR

Heulandite-PCR reorders TLC wordline programs for an SSD controller and precompensates them for
cell-to-cell coupling. It takes 256-bit page packets from the write-cache hub at 1.0 GHz through
an asynchronous FIFO, holds eight 16 KiB page slots in sixteen SRAM macros, and releases one
wordline at a time once the pages of the wordline above it (its aggressor) are also held. Each
wordline leaves at 800 MHz as its three data pages and a compensation page that gives every cell
its verify-step offset from a 64-entry table. The block is one flat level, `heulandite`, on ASAP7
with the metal stack cut to M7.

![Placed block: sixteen page-buffer macros in two tiers, the central channel with the FIFO and tracker macros, and the north-edge pins](runs/placement.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`; integration notes for the
controller's top level are in `doc/integration.rst`, and the design review table in
`doc/design_review.rst`.

## Status

The block is **not signed off**. The sign-off command gives SIGNOFF PASS on the routed design
(28 checks passed, the rest not applicable), but one of the project's own checks fails: fed only
at the north and south ends of its M7 straps, which is how the chip's M7 grid can join a block
whose stack ends at M7, the grid drops 48 mV (6.9%) against the 3% limit. No grid inside the
track budgets came under about 44 mV, so this needs a feed over the block. It stands in
`signoff/pending`. The RTL is frozen at commit 146d112, its last change; a later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

The outline is fixed at RTL freeze: a die of 348.408 x 174.420 um (60,769 um2, ratio
1.998), held by a goal of the specification's limits; the core stops one row short of the north and south edges. The synthesized cell area of
6,888 um2 over the core area outside the macros gives a starting utilization of 46.0%.

## Targets and measured results

Figures of the whole sign-off run are from `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit 2be0940 (run signoff-2, `runs/signoff_2.rst`), unless named otherwise.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Core clock | 800 MHz at SS, 0.63 V, 100 C | +160.7 ps setup slack, routed and extracted, 5% OCV | 2be0940, signoff-2 |
| Hub clock | 1.0 GHz at SS | at least +160.7 ps (the worst path of both clocks is on `core_clk`) | 2be0940, signoff-2 |
| Hold, every mode and corner | no negative slack | +4.3 ps at FF (func and shift) | 2be0940, signoff-2 |
| Scan shift | 100 MHz | +519 ps setup at SS in `shift`; every chain shifts (`make check-scan`) | 2be0940, signoff-2 |
| Throughput | 1,536 + 131,072 / LANES cycles a wordline | 2,048 cycles at LANES 256 (`FIGURE wordline_cycles`) | 2be0940, signoff-2 |
| Engine lanes | 128 to 256 | 256 | 2be0940, signoff-2 |
| Size | about 50,000 instances | 43,373 cells synthesized, 63,035 placed with taps, fill aside | 2be0940, signoff-2 |
| Outline | near 2:1 at 46% starting utilization | 348.408 x 174.420 um, 1.998, 46.0% | 2be0940, signoff-2 (`make check-floorplan`) |
| Pins | ingress, credits, egress on the north edge | 577 ports on the north edge in the order file's order | 2be0940, signoff-2 (`make check-floorplan`) |
| SLVT share | at most 32% of cells | 0.7% of the final netlist | 2be0940, signoff-2 (`make check-slvt`) |
| Signal layers | M2 to M7 | no wire above M7; no GDS shape above M7 (`make check-gds-layers`) | 2be0940, signoff-2 |
| Grid tracks | M6 at most 20%, M7 at most 25% | 13.9% of M6, 22.0% of M7 (`make check-grid-tracks`) | 2be0940, signoff-2 |
| Static IR drop, fed along the M7 straps | 3% per rail | 2.67% VDD (18.7 mV), 2.14% VSS; estimate, macros typical-only | 2be0940, signoff-2 |
| Static IR drop, fed at the strap ends | 3% per rail | 6.9% VDD (48.2 mV), 7.0% VSS: **fails** (`make check-ir-edge`) | 2be0940, signoff-2 |
| Clock slew at registers | 60 ps at TT | 57.3 ps | 2be0940, signoff-2 |
| Routing and DRC | no violation | 0 router violations, 0 DRC markers beyond a stock block's | 2be0940, signoff-2 |
| Power | for information | 253.4 mW on the workload at TT (macros 235.1 mW) | 2be0940, signoff-2 |
| Coverage | 90% of lines and branches | 100% / 100% | 2be0940, signoff-2 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 2be0940, signoff-2 |
| Equivalence | netlist equal to RTL | proved: synthesized and final netlists | 2be0940, signoff-2 |

Timing views of the SRAM macros are typical only, so paths that touch them, the power and the
drop are estimates. Sign-off reads the layout with the kit's technology LEF; the reduced stack is
held by the flow, which builds and uses the M7 technology from the first run, by sign-off's
top-layer limit and by the GDS layer check.

## Building and testing

Every result is rebuilt by make from this checkout and the installed tools; the tools and the
step each runs are listed in `tools/README.rst`. Sign-off is the machine's `signoff` command,
configured in `signoff/heulandite.toml`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, synthesis with its own
checks, the layout through placement, equivalence of the placed netlist, sign-off's early
checks on the placed DEF, and the project's floorplan, scan, reset, grid and fault checks. It
passed on a clean clone of commit dd4d77f in 6 minutes.

Other targets: `make model` runs the Murphi models of the slot, credit and release protocol
(outside CI, about five minutes), `make synth-lanes` repeats the LANES comparison, `make signoff` rebuilds the
block to GDS (about 12 minutes) and runs the whole sign-off (about 30 minutes) with the project's
own checks, and `make handoff` writes the hand-off views (LEF abstract, Liberty and SPEF for SS,
TT and FF, netlist and SDC) into `build/handoff/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench and its pending list |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | stack reduction, floorplan, pins, grid, scan, placement and routing scripts |
| `tools/` | the make include and scripts that name the tools |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and pictures |
