# scan_en and test_mode hold a constant under the functional constraints, so the timing-driven placer sees
# their loads but none of their slew; their nets stay whole here, and control_trees.tcl builds their trees
foreach port {scan_en test_mode} {
  set_dont_touch [get_nets -of_objects [get_ports $port]]
}
