define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
# the repair's own options (tools/pnr_hooks.tcl)
source $::env(PNR_HOOKS)

# the hand-off views are written without the inputs' driving cell (the chip's timing supplies it), so an
# input path reaches its first register earlier there than under the driver, and its hold is less. With
# INPUT_HOLD=views the constraints' driving cell is set on the data inputs for the late paths alone, and on
# no clock port, as in the views: setup and the slew limits keep the data inputs' driver, and hold sees the
# input paths as the views do
set input_hold [expr {[info exists ::env(INPUT_HOLD)] ? $::env(INPUT_HOLD) : "driver"}]
# INPUT_HOLD_KEPT_PS: the input ports' early delays are read this much earlier, so that every repair and
# figure of this stage keeps that much hold on the input paths beyond its margin, for the chip's own
# timing; the figures of inputs' hold below are given against the constraints as written
set ::input_hold_kept [expr {[info exists ::env(INPUT_HOLD_KEPT_PS)] ? $::env(INPUT_HOLD_KEPT_PS) : 0.0}]
if {$::input_hold_kept < 0} {
  error "eco: INPUT_HOLD_KEPT_PS is $::input_hold_kept, not 0 or more"
}
set ::early_inputs 0
if {$::input_hold_kept > 0} {
  rename set_input_delay set_input_delay_as_written
  proc set_input_delay {args} {
    set at [lsearch -exact $args -min]
    if {$at >= 0} {
      set value [lindex $args end-1]
      if {![string is double -strict $value]} {
        error "eco: an early input delay without a plain value: $args"
      }
      set args [lreplace $args end-1 end-1 [expr {$value - $::input_hold_kept}]]
      incr ::early_inputs [llength [lindex $args end]]
    }
    set_input_delay_as_written {*}$args
  }
}
if {$input_hold eq "views"} {
  rename set_driving_cell set_driving_cell_both
  proc set_driving_cell {args} {
    set data [lmap port [all_inputs -no_clocks] { get_full_name $port }]
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $data} {
        lappend ports $port
      } else {
        incr ::clock_ports_left
      }
    }
    incr ::late_drivers [llength $ports]
    set_driving_cell_both -max {*}[lrange $args 0 end-1] $ports
  }
  set ::late_drivers 0
  set ::clock_ports_left 0
  read_sdc $::env(SDC)
  rename set_driving_cell {}
  rename set_driving_cell_both set_driving_cell
  if {$::late_drivers == 0} {
    error "eco: INPUT_HOLD=views, but the constraints set no driving cell on a data input"
  }
  puts "eco: a driving cell on $::late_drivers data inputs for the late paths alone, none on $::clock_ports_left clock ports"
} elseif {$input_hold eq "driver"} {
  read_sdc $::env(SDC)
} else {
  error "eco: INPUT_HOLD is views or driver, not $input_hold"
}
if {$::input_hold_kept > 0} {
  rename set_input_delay {}
  rename set_input_delay_as_written set_input_delay
  if {$::early_inputs == 0} {
    error "eco: INPUT_HOLD_KEPT_PS is $::input_hold_kept, but the constraints set no early input delay"
  }
  puts [format "eco: input hold kept %.1f ps beyond the margin: early delays of %d input port settings read that much earlier" \
    $::input_hold_kept $::early_inputs]
}
source $::env(LAYER_RC)
source [file join [file dirname [info script]] control_nets.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set control_ports [get_ports {scan_en test_mode}]

# extracted wires, one set of rules for both corners
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
}

proc worst_slack {corner check} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

# limits are counted as sign-off counts them, with no port held constant
proc limit_misses {} {
  unset_case_analysis $::control_ports
  set counts {}
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -digits 4 -no_line_splits -max_count 100000
    lappend counts [llength [lsearch -all [split [sta::redirect_string_end] \n] *VIOLATED*]]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -digits 4 -no_line_splits
  set worst [regexp -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+.*$} [sta::redirect_string_end]]
  set_case_analysis 0 $::control_ports
  return [list {*}$counts [lindex $worst 0 0] [lindex $worst 0 2]]
}

# true while a limit or a slack margin is missed
proc misses {} {
  lassign [limit_misses] slews loads
  set setup [expr {min([worst_slack slow max], [worst_slack fast max])}]
  set hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
  return [expr {$slews + $loads > 0 || $setup < $::env(SETUP_MARGIN) || $hold < $::env(HOLD_MARGIN)}]
}

# worst hold of the paths that start at an input port, against the constraints as written
proc input_hold {corner} {
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "eco: no hold path from an input at the $corner corner"
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack] + $::input_hold_kept}] [get_full_name [get_property $path startpoint]]]
}

proc report_state {label} {
  foreach corner {slow fast} {
    lassign [input_hold $corner] slack port
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps, inputs' hold %.1f ps at %s" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min] $slack $port]
  }
  lassign [limit_misses] slews loads pin slew
  puts [format "eco %s: %d pins over their slew limit, %d over capacitance, worst slew %s ps at %s" \
    $label $slews $loads $slew $pin]
  set arrivals [clock_arrivals]
  set early [lindex $arrivals 0 1]
  set late [lindex $arrivals end 1]
  puts [format "eco %s clk: %.1f to %.1f ps, skew %.1f ps" $label $early $late [expr {$late - $early}]]
}

# cells as they stand, to find what the repairs add, resize or move; a change of threshold voltage
# keeps the footprint and the wires
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
    dict set states [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $states
}

proc control_trees {} {
  set trees {}
  foreach port {scan_en test_mode} {
    set trees [dict merge $trees [control_tree $port]]
  }
  return $trees
}

# slew and load of the routed wires, with the constant lifted from the control nets; their trees are
# open to this repair alone
proc repair_limits {before} {
  set block [ord::get_db_block]
  set kept [dict filter [control_trees] script {cell net} {[$block findInst $cell] isDoNotTouch}]
  if {[dict size $kept]} {
    unset_dont_touch [get_cells [dict keys $kept]]
    unset_dont_touch [get_nets [dict values $kept]]
  }
  unset_case_analysis $::control_ports
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 $::control_ports

  set kept [dict filter [control_trees] script {cell net} {
    expr {[dict exists $kept $cell] || ![dict exists $before $cell]}
  }]
  if {[dict size $kept]} {
    set_dont_touch [get_cells [dict keys $kept]]
    set_dont_touch [get_nets [dict values $kept]]
  }
}

# a round repairs what the extracted wires show, then legalizes and routes what changed; the cells
# that it adds are timed on estimated wires until the next extraction, so rounds go on while a limit
# or a margin is missed
extract
report_state before
set added 0
for {set round 0} {$round < 3} {incr round} {
  if {$round > 0 && ![misses]} {
    break
  }
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  repair_limits $before
  while {[repair_skew $round $::env(SKEW_TARGET_PS)]} {}

  # setup and hold at both corners
  foreach {check margin} [list max $::env(SETUP_MARGIN) min $::env(HOLD_MARGIN)] {
    if {min([worst_slack slow $check], [worst_slack fast $check]) < $margin} {
      if {$check eq "max"} {
        repair_timing -setup -setup_margin $margin -skip_cell_moves
      } else {
        repair_timing -hold -hold_margin $margin -skip_cell_moves {*}[tsu_repair_options]
      }
    }
  }

  # new and resized cells are legalized; every other cell keeps its place
  set changed {}
  dict for {name state} [cell_states] {
    if {![dict exists $before $name]} {
      dict set changed $name 1
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      dict set changed $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net on a new, resized or moved cell are routed again
  set touched {}
  dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [dict size $changed] cells added or resized, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  extract
  report_state "round $round"
}

puts "eco: $added cells added, rounds: $round"
if {[misses]} {
  puts "eco: a limit or margin is still missed"
}
write_db $::env(ODB_OUT)
