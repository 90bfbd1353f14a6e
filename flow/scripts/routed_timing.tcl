foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# the timer reads the extracted wires from the written parasitics
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# one corner a session, so that no corner's delays stand in for another's
set corner $::env(CORNER_NAME)
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.01]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  puts [format "timing %s %s: worst %.1f ps, total %.1f ps, %d endpoints" $corner $kind $worst $total [llength $paths]]
  foreach path [lrange $paths 0 9] {
    puts [format "  %7.1f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
