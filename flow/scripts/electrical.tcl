foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
read_spef $::env(SPEF)

# the sign-off check holds no port constant, so neither does this one
unset_case_analysis [get_ports {scan_en test_mode}]

# limits over the whole design at this corner, from the timer's own reports
set corner $::env(CORNER_NAME)
foreach kind {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$kind -digits 4 -no_line_splits
  set worst [regexp -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+.*$} [sta::redirect_string_end]]
  sta::redirect_string_begin
  report_check_types -$kind -violators -digits 4 -no_line_splits -max_count 100000
  set violators [lsearch -all -inline [split [sta::redirect_string_end] \n] *VIOLATED*]
  lassign [lindex $worst 0] pin limit value
  set unit [expr {$kind eq "max_slew" ? "ps" : "fF"}]
  puts [format "electrical %s %s: %d pins over, worst %s %s %s (limit %s)" $corner $kind [llength $violators] $pin \
    $value $unit $limit]
  foreach line [lrange $violators 0 29] {
    puts "  $line"
  }
}
