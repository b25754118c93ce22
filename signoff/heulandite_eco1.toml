include = "signoff/heulandite.limits.toml"
name = "heulandite_eco1"

# ECO 1 (the offset table written in flight) on release 1.1's routed block: the patched
# sources that make copies under build/eco1, their synthesis, and the ECO's final layout.
# The rest follows release 1.1's configuration.
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/heulandite.v"
def = "build/eco1/layout/heulandite.def"
gds = "build/eco1/layout/heulandite.gds"

# Reduced stack: the technology LEF that make builds from the kit without M8, M9 and the
# pad layer, then the cells, so that every check reads M1 to M7 only. The memories' LEFs
# come with their macro entries below, and listing them here too reads each one twice.
[platform]
lef = [
  "build/layout/platform/asap7_tech_1x_201209.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched after the floorplan; the RTL leaves scan_in unread and ties scan_out low"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hub_rst_n"]
reason = "raw reset ports, asynchronous to both clocks; each reaches only the first stage of its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wptr_gray", "u_ingress_fifo.rptr_gray"]
reason = "Gray pointers of the ingress FIFO, write pointer into core_clk and read pointer into hub_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_link.count_gray"]
reason = "credit count in Gray code, stepping at most once per core cycle, into hub_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.hub_reset", "u_reset_ctrl.hub_flush", "u_reset_ctrl.core_rst", "u_reset_ctrl.core_flush"]
reason = "synchronized resets and flushes carried into the other domain, so each side clears on either reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_busy"]
reason = "core side busy (flush or core_ready low), synchronized into hub_clk to hold hub_credit_init"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.last_entry"]
reason = "FIFO tlast flops written on hub_clk; an entry is read on core_clk only after the synchronized write pointer has passed it, so it is held while read. The words in the register files cross inside the macros, under the same pointer."

# Frozen: the ECO starts from release 1.1's final layout as make rebuilds it. Ports, pin
# shapes, pin order and the outline stay; placement and logic change where the patch goes,
# so their size is bounded by the goals below.

[frozen]
start = "build/layout/heulandite.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on a block that chip integration already holds: its views keep every pin, port and the outline"

# Goals of the ECO, set from the patch's size before the first sign-off run. Synthesis of the
# patched RTL gives 264 cells more than release 1.1's (133 flops, 2 clock gates, 129 gates and
# buffers) and drops one flop; the layout adds a root and four leaf buffers under each new gate.

[[goal]]
figure = "cells_added"
max = 400
# the patch's 264 cells and 10 clock buffers, and half as many again for repair

[[goal]]
figure = "cells_removed"
max = 60
# the dropped flop, the gates of the replaced cones and the repair cells on their nets

[[goal]]
figure = "cells_resized"
max = 60
# sizing on the new paths only: every release path meets its aim before the ECO round

[[goal]]
figure = "cells_moved"
max = 100
# release cells are locked while the new ones are placed; only the ECO round's legalizer moves neighbours

[[goal]]
figure = "nets_rerouted"
max = 1000
# about 330 nets change pins in the netlist step, and twice as many again for repair and the clock branches
