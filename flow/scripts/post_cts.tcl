# port budgets now count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(TSU_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement

# the stage's own report comes before this hook, so the repaired tree is reported here
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_clock_skew
