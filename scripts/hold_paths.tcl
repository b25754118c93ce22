# Worst hold paths of one mode at one corner, on a routed DEF with a given SPEF

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW)/setup.tcl
read_spef $::env(HOLD_SPEF)

# The port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again on the extracted wires.
read_sdc $::env(LAYOUT_SDC)

set count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 40}]
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {cap slew fanout} -digits 4 > $::env(HOLD_REPORT)
report_worst_slack -min -digits 4
