# What every configuration judges alike: the platform, macros, scan and crossings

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
reason = "raw reset ports, asynchronous to both clocks; each reaches only the first stage of a two-flop synchronizer, hub_rst_n in the hub domain and core_rst_n in both domains"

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
