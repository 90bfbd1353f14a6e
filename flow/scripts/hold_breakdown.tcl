# Hold-repair cells of a layout, by the endpoints that they protect, and those endpoints' fast hold with
# and without them, one corner a session.
#
# The hold repair names its cells hold<N>. A cell's endpoints are the pins that its output reaches through
# further hold cells; a pin of any other cell, or an output port, ends the walk.
#
#   ODB          database to read
#   OUT          table to write: one row per endpoint behind a hold cell, or per hold cell with NAMES_ONLY
#   NAMES_ONLY   1: write the hold cells' names and masters and stop (no timing, no Liberty)
#   LIBS, SDC, CORNER_NAME, LAYER_RC
#   SPEF         extracted wires at this corner; without it, wires are estimated from the placement
#   REMOVE_HOLD  1: take every hold cell out first (the estimate without them)
#   SAMPLE       at most this many endpoints of each class are timed (0: all)

proc hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# a pin's class: the kind of endpoint, the memory's pin group where it is one
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(fakeram|fakeregfile)} $master]} {
    regsub {\[[0-9]+\]$} $pin {} group
    regsub {_ASAP7.*$} $master {} master
    return "memory $master $group"
  }
  if {[regexp {^SDFH} $master]} {
    switch -- $pin {
      SI { return "scan input" }
      D { return "register data" }
      SE { return "scan enable" }
      default { return "register $pin" }
    }
  }
  if {[regexp {^ICG} $master]} {
    return "clock-gate $pin"
  }
  if {[regexp {^(DHL|DLL)} $master]} {
    return "latch $pin"
  }
  if {[regexp {^(DFF|ASYNC)} $master]} {
    return "register $pin"
  }
  return "logic input"
}

# the class of a timing endpoint, as endpoint_class gives it for a database pin
proc sta_class {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return "output port"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "hold_breakdown: no database pin for [get_full_name $pin]"
  }
  return [endpoint_class $iterm]
}

# the hold cell's endpoints, found through the chain that it starts or continues
proc endpoints_of {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    if {[dict exists $seen [$cell getName]]} continue
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        if {[hold_cell $other]} {
          lappend queue $other
        } else {
          lappend found $load
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found "port:[$bterm getName]"
        }
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  if {[string match port:* $iterm]} {
    return [string range $iterm 5 end]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_class {iterm} {
  if {[string match port:* $iterm]} {
    return "output port"
  }
  return [endpoint_class $iterm]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
}

set holds {}
foreach inst [$block getInsts] {
  if {[hold_cell $inst]} {
    lappend holds $inst
  }
}
if {[llength $holds] == 0} {
  error "hold_breakdown: no hold cell in $::env(ODB)"
}

set out [open $::env(OUT) w]
if {[info exists ::env(NAMES_ONLY)] && $::env(NAMES_ONLY)} {
  puts $out "cell\tmaster\tendpoints\tclasses"
  foreach inst $holds {
    set pins [endpoints_of $inst]
    set classes [lsort -unique [lmap pin $pins {pin_class $pin}]]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] \
      [join [lmap pin $pins {pin_name $pin}] " "] [join $classes ";"]] \t]
  }
  close $out
  puts [format "hold_breakdown: %d hold cells in %s" [llength $holds] $::env(ODB)]
  exit 0
}

# endpoints and the number of hold cells in front of each
set behind [dict create]
set class_of [dict create]
foreach inst $holds {
  foreach pin [endpoints_of $inst] {
    set name [pin_name $pin]
    dict incr behind $name
    dict set class_of $name [pin_class $pin]
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)

if {[info exists ::env(REMOVE_HOLD)] && $::env(REMOVE_HOLD)} {
  set names [lmap inst $holds {$inst getName}]
  set before [llength $names]
  # an empty list would take out every buffer, the clock tree's too
  if {$before == 0} {
    error "hold_breakdown: nothing to remove"
  }
  remove_buffers {*}[get_cells $names]
  set left 0
  foreach inst [$block getInsts] {
    if {[hold_cell $inst]} {
      incr left
    }
  }
  puts [format "hold_breakdown: removed %d of %d hold cells" [expr {$before - $left}] $before]
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# the endpoints to time: every pin of a register, memory or port in one search, and a sample of the
# chains that end on a gate, each traced through that gate to the worst endpoint behind it
set sample [expr {[info exists ::env(LOGIC_SAMPLE)] ? $::env(LOGIC_SAMPLE) : 200}]
set targets {}
set logic {}
set odb_name [dict create]
foreach name [lsort [dict keys $behind]] {
  set class [dict get $class_of $name]
  if {$class eq "logic input"} {
    if {[llength $logic] < $sample} {
      lappend logic $name
    }
    continue
  }
  if {$class eq "output port"} {
    set target [get_ports $name]
  } else {
    set target [get_pins $name]
  }
  if {$target eq ""} {
    error "hold_breakdown: no pin $name in the timer"
  }
  lappend targets $target
  dict set odb_name [get_full_name $target] $name
}

# the chain's share of the arrival: from the pin that feeds the first hold cell to the endpoint
proc chain_delay {path} {
  set previous ""
  set points [get_property $path points]
  set last [lindex $points end]
  foreach point $points {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [regexp {^hold[0-9]+$} [get_full_name $cell]] && $previous ne ""} {
      return [expr {[get_property $last arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }
  return 0.0
}

puts $out "endpoint\tclass\thold_cells\tslack_ps\tchain_ps\tstartpoint"
set timed 0
set untimed 0
proc write_row {out name class cells path} {
  puts $out [join [list $name $class $cells [format %.2f [get_property $path slack]] \
    [format %.2f [chain_delay $path]] [get_full_name [get_property $path startpoint]]] \t]
}

set paths [find_timing_paths -path_delay min -to $targets -group_path_count [expr {2 * [llength $targets]}] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set found [dict create]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  if {![dict exists $odb_name $end] || [dict exists $found $end]} continue
  dict set found $end 1
  set name [dict get $odb_name $end]
  write_row $out $name [dict get $class_of $name] [dict get $behind $name] $path
  incr timed
}
dict for {end name} $odb_name {
  if {![dict exists $found $end]} {
    incr untimed
    puts $out [join [list $name [dict get $class_of $name] [dict get $behind $name] untimed - -] \t]
  }
}
foreach name $logic {
  set paths [find_timing_paths -path_delay min -through [get_pins $name]]
  if {[llength $paths] == 0} {
    incr untimed
    puts $out [join [list $name "logic input" [dict get $behind $name] untimed - -] \t]
    continue
  }
  set path [lindex $paths 0]
  write_row $out $name "logic to [sta_class [get_property $path endpoint]]" [dict get $behind $name] $path
  incr timed
}
close $out
puts [format "hold_breakdown: %s, %s wires: %d endpoints timed (%d through logic), %d without a hold path, of %d behind %d hold cells" \
  $::env(CORNER_NAME) $wires $timed [llength $logic] $untimed [dict size $behind] [llength $holds]]
if {$timed == 0} {
  error "hold_breakdown: no endpoint timed"
}
