# clk arrivals at the registers at the slow corner, as the clock report takes them
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == true"] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk] < 0} {
      continue
    }
    if {[string match fake* [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
      continue
    }
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return [lsort -real -index 1 $arrivals]
}

# clock skew: the buffers of the earliest leaves go to a higher threshold voltage, which slows them
# without moving a pin
proc repair_skew {round target} {
  set next_vt {_SL _L _L _R}
  set arrivals [clock_arrivals]
  set late [lindex $arrivals end 1]
  set floor [expr {$late - $target}]
  set drivers {}
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival >= $floor} {
      break
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_property $driver instance]
    # a register behind a clock gate is slowed at the buffer ahead of the gate
    if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]] \
        -filter "direction == output"]
      set cell [get_property $driver instance]
    }
    dict set drivers [get_full_name $cell] [get_property [get_property $cell liberty_cell] name]
  }
  set swapped 0
  dict for {name master} $drivers {
    if {![regexp {^BUF.*_ASAP7_75t(_SL|_L)$} $master -> vt]} {
      continue
    }
    # a buffer whose registers come within 8 ps of the latest, about what one swap adds, stays as it is
    set latest 0.0
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
    }
    if {$latest > $late - 8.0} {
      continue
    }
    set slower [regsub "${vt}\$" $master [dict get $next_vt $vt]]
    replace_cell [get_cells $name] [get_lib_cells */$slower]
    puts "skew round $round: $name $master -> $slower"
    incr swapped
  }
  return $swapped
}
