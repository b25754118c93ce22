# Scan shift mode: both clocks at 100 MHz
# Times in ps, capacitance in fF.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hub_clk
create_clock -name hub_clk -period 10000 [get_ports hub_clk]
set_clock_uncertainty -setup 300 [get_clocks hub_clk]
set_clock_uncertainty -hold 8 [get_clocks hub_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan enable is held high, so every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views are typical only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64 */fakeram7_64x28}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hub_outside [at_mean_arrival hub_clk]

# Functional ports keep their clocks and take 3,000 ps on both sides, scan ports 30% of the period.

# Ingress stream and slot credits, hub_clk
set_input_delay {*}$hub_outside -max 3000 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$hub_outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_output_delay {*}$hub_outside -max 3000 [get_ports {s_axis_tready hub_credit_return hub_credit_init}]
set_output_delay {*}$hub_outside -min 0 [get_ports {s_axis_tready hub_credit_return hub_credit_init}]

# Egress stream and error flags, core_clk
set_input_delay {*}$core_outside -max 3000 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 3000 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tdest[*] m_axis_tuser[*] irq_error[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tdest[*] m_axis_tuser[*] irq_error[*]}]

# Scan
# Chain 0 holds the hub_clk flops and chains 1 to 7 the core_clk flops. scan_en reaches both domains.
set_input_delay {*}$hub_outside -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$hub_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$hub_outside -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$hub_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$hub_outside -add_delay -max 3000 [get_ports scan_en]
set_input_delay {*}$hub_outside -add_delay -min 0 [get_ports scan_en]

# Raw resets
# Both reset ports are asynchronous and reach only the first stage of a synchronizer, hub_rst_n in
# the hub domain and core_rst_n in both. Each is given its own clock at no delay, then bounded to
# one hub period without a hold check, since a synchronizer takes any arrival.
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$hub_outside -max 0 [get_ports hub_rst_n]
set_input_delay {*}$hub_outside -min 0 [get_ports hub_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n hub_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n hub_rst_n}]

# Crossings from hub_clk to core_clk
# Gray write pointer of the ingress FIFO: a bound of one hub period keeps the skew between its bits
# under one write, so the synchronized value is always a pointer that was written.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hub_clk] -to [get_pins u_ingress_fifo.u_wptr_sync.g_bit*.stage1*/D]
set_false_path -hold -from [get_clocks hub_clk] -to [get_pins u_ingress_fifo.u_wptr_sync.g_bit*.stage1*/D]

# Hub reset and hub flush carried into the core domain: single bits into two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hub_clk] -to [get_pins {u_reset_ctrl.u_hub_reset_to_core.g_bit*.stage1*/D u_ingress_fifo.u_hub_flush_to_core.g_bit*.stage1*/D u_credit_link.u_hub_flush_to_core.g_bit*.stage1*/D}]
set_false_path -hold -from [get_clocks hub_clk] -to [get_pins {u_reset_ctrl.u_hub_reset_to_core.g_bit*.stage1*/D u_ingress_fifo.u_hub_flush_to_core.g_bit*.stage1*/D u_credit_link.u_hub_flush_to_core.g_bit*.stage1*/D}]

# FIFO tlast flops, written on hub_clk and read on core_clk: an entry is read only after the synchronized
# write pointer has passed it, two core cycles after the write, so a bound of one hub period leaves it held.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hub_clk] -to [get_pins u_ingress_fifo.read_last*/D]
set_false_path -hold -from [get_clocks hub_clk] -to [get_pins u_ingress_fifo.read_last*/D]

# Crossings from core_clk to hub_clk
# Gray read pointer of the ingress FIFO, bounded to one hub period for the same reason as the write pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_ingress_fifo.u_rptr_sync.g_bit*.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_ingress_fifo.u_rptr_sync.g_bit*.stage1*/D]

# Credit Gray count: it steps at most once per core cycle, and the bound keeps its bits within one step.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_credit_link.u_count_sync.g_bit*.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_credit_link.u_count_sync.g_bit*.stage1*/D]

# Core reset and core flush carried into the hub domain: single bits into two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_reset_ctrl.u_core_rst_to_hub.g_bit*.stage1*/D u_ingress_fifo.u_core_flush_to_hub.g_bit*.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reset_ctrl.u_core_rst_to_hub.g_bit*.stage1*/D u_ingress_fifo.u_core_flush_to_hub.g_bit*.stage1*/D}]

# Core busy, from core_ready and the core flush, which holds hub_credit_init: a single bit into a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_reset_ctrl.u_core_busy_to_hub.g_bit*.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_reset_ctrl.u_core_busy_to_hub.g_bit*.stage1*/D]
