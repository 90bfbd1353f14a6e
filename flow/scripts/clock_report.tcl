foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# a spoiled copy, to show that the report fails: one register clocked straight from the clock pin
if {[info exists ::env(SPOIL)]} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      if {[$pin getNet] ne $root} {
        $pin disconnect
        $pin connect $root
        puts "spoiled: [$inst getName] clocked from the pin"
        break
      }
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set skew_limit $::env(SKEW_MAX_PS)
set latency_limit $::env(LATENCY_MAX_PS)
set port_limit $::env(PORT_SPREAD_PS)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# registers that take a port or drive one
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[lsearch -exact {clk hclk rst_n hresetn scan_en test_mode} $name] >= 0 || [string match scan_* $name]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    lappend port_registers [get_full_name [get_property $pin instance]]
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend port_registers [get_full_name [get_property $pin instance]]
    }
  }
}
set port_registers [lsort -unique $port_registers]

foreach clock {clk hclk} {
  set arrivals {}
  set macro_arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == true"] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail "$clock: no clock arrival at [get_full_name $pin]"
      continue
    }
    set instance [get_property $pin instance]
    set master [get_property [get_property $instance liberty_cell] name]
    if {[string match fake* $master]} {
      lappend macro_arrivals [list $arrival [get_full_name $instance]]
    } else {
      lappend arrivals [list $arrival [get_full_name $instance]]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "$clock: no register clock pins found"
    continue
  }

  set sorted [lsort -real -index 0 $arrivals]
  set early [lindex $sorted 0 0]
  set late [lindex $sorted end 0]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$late - $early}]
  puts [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock [llength $arrivals] $early $late $mean $skew]
  puts [format "%s: earliest %s, latest %s" $clock [lindex $sorted 0 1] [lindex $sorted end 1]]
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.1f ps over %s ps" $clock $skew $skew_limit]
  }
  if {$late > $latency_limit} {
    fail [format "%s: insertion %.1f ps over %s ps" $clock $late $latency_limit]
  }

  foreach entry $macro_arrivals {
    lassign $entry arrival name
    puts [format "%s: macro %s at %.1f ps (%+.1f ps from the mean)" $clock $name $arrival [expr {$arrival - $mean}]]
    if {$arrival > $latency_limit} {
      fail [format "%s: macro %s at %.1f ps, over %s ps" $clock $name $arrival $latency_limit]
    }
  }

  # port registers against the mean arrival, from which the port budgets count
  set worst 0.0
  set worst_name ""
  set count 0
  foreach entry $arrivals {
    lassign $entry arrival name
    if {[lsearch -sorted -exact $port_registers $name] < 0} {
      continue
    }
    incr count
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "%s: %d port registers, furthest %+.1f ps from the mean (%s)" $clock $count $worst $worst_name]
  if {abs($worst) > $port_limit} {
    fail [format "%s: port register %s %+.1f ps from the mean, limit %s ps" $clock $worst_name $worst $port_limit]
  }
}

if {$failures} {
  puts "clock_report: FAIL ($failures)"
  exit 1
}
puts "clock_report: PASS"
