# buffer trees of scan_en and test_mode, built with their constant lifted so that repair sees their slew;
# the trees are then kept from timing repair, which sees no paths through them, and from later design
# repair, which sees no slew on them
set control_ports {scan_en test_mode}

source [file join [file dirname [info script]] control_nets.tcl]

# the hook runs ahead of the step's own set-up
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set earlier {}
foreach port $control_ports {
  set earlier [dict merge $earlier [control_tree $port]]
  unset_dont_touch [get_nets -of_objects [get_ports $port]]
}
unset_case_analysis [get_ports $control_ports]
repair_design_helper

# only the new cells and their nets are kept: cells that stood there before, such as the test-mode
# inverter of the reset mux, stay free, and so do the ports' own nets, which take port buffers later
foreach port $control_ports {
  set added [dict filter [control_tree $port] script {cell net} {expr {![dict exists $earlier $cell]}}]
  if {[dict size $added]} {
    set_dont_touch [get_cells [dict keys $added]]
    set_dont_touch [get_nets [dict values $added]]
  }
  puts "control_trees: $port drives [dict size $added] new buffers"
}
set_case_analysis 0 [get_ports $control_ports]
