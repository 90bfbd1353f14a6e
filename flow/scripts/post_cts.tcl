# port budgets now count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(TSU_SDC_FILE)
estimate_parasitics -placement

# the tree builder's skew is its own estimate; early leaves are slowed to the project's limit here, and
# routing moves them again, which the eco stage repairs on extracted wires
source [file join [file dirname [info script]] clock_skew.tcl]
set round 0
while {[repair_skew $round $::env(CTS_SKEW_TARGET_PS)]} {
  estimate_parasitics -placement
  incr round
}
# the repair's own options (tools/pnr_hooks.tcl) follow the flow's margins
source $::env(PNR_HOOKS)
repair_timing_helper {*}[tsu_repair_options]
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement

# the stage's own report comes before this hook, so the repaired tree is reported here
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_clock_skew
