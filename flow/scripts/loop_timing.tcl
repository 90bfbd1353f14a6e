foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# placed: ideal clocks and estimated wires; routed: the built tree and the extracted wires
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(LAYER_RC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# scatter loop of each bank: one-hot register into the self-incrementing table entries,
# and the table select into the write-address register
for {set bank 0} {$bank < 4} {incr bank} {
  set loop [get_cells "g_bank\\\[$bank\\\].u_bank.loop_hot*"]
  set tables [get_cells "g_bank\\\[$bank\\\].u_bank.g_count*"]
  set address [get_cells "g_bank\\\[$bank\\\].u_bank.write_offset*"]
  if {[llength $loop] == 0 || [llength $tables] == 0 || [llength $address] == 0} {
    puts "loop timing: bank $bank registers not found"
    exit 1
  }
  foreach {name targets} [list loop $tables select $address] {
    set path [find_timing_paths -from $loop -to $targets -path_delay max]
    if {[llength $path] == 0} {
      puts "loop timing: bank $bank $name has no path"
      exit 1
    }
    puts [format "bank %d %-6s slack %7.1f ps" $bank $name [get_property $path slack]]
    set slack [get_property $path slack]
    if {$name eq "loop" && (![info exists worst_loop] || $slack < [lindex $worst_loop 0])} {
      set worst_loop [list $slack $bank $loop $targets]
    }
    if {$name eq "select" && $bank == 3} {
      set bank3_select [list $slack $bank $loop $targets]
    }
  }
}

# the stages of the worst loop and of bank 3's write-address select
foreach {title entry} [list "worst scatter loop" $worst_loop "bank 3 write-address select" $bank3_select] {
  lassign $entry slack bank from to
  puts "loop timing: $title, bank $bank, slack [format %.1f $slack] ps"
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1
}
