foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] port_nets.tcl]

set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# one mode and one corner a session, so that no corner's delays stand in for another's in its view; the
# functional session of a corner extracts the wires, and the timer reads them from the written parasitics
set mode $::env(MODE)
set corner $::env(CORNER_NAME)
set out $::env(VIEWS_DIR)
file mkdir $out
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/tsu_$corner.spef
}
read_spef $out/tsu_$corner.spef

# unconstrained endpoints
# the timer counts only clocked arrivals, so it also lists register inputs that a set_max_delay bounds from a
# pin with no clock. Those and the unread inputs that the constraints name pass, and any other stops the views.
if {![info exists ::unread_inputs]} {
  error "views: the constraints of $mode name no unread_inputs"
}
set unread [lmap port $::unread_inputs { get_full_name $port }]
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set untimed [lmap line [split $text "\n"] { if {![string match "  *" $line]} continue; string trim $line }]
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count
if {$count != [llength $untimed]} {
  error "views: check_setup gave $count unconstrained endpoints in $mode and listed [llength $untimed]"
}
set unexplained {}
foreach name $untimed {
  if {$name in $unread && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]]]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
    lappend unexplained $name
  }
}
if {[llength $unexplained]} {
  error "views: [llength $unexplained] of [llength $untimed] unconstrained endpoints in $mode at the $corner corner\
    are neither unread nor bounded: [join [lrange $unexplained 0 9]]"
}
puts "views: $mode $corner: [llength $untimed] unconstrained endpoints, each an unread input or a bounded register input"

# views
if {$mode eq "func"} {
  write_timing_model -library_name tsu_$corner $out/tsu_$corner.lib
}
if {$corner eq "slow"} {
  write_sdc $out/tsu_$mode.sdc
}
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef $out/tsu.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/tsu.v
}

# worst setup and hold
file mkdir $::env(WORK_DIR)
set report [open $::env(WORK_DIR)/timing_${mode}_$corner.txt w]
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "views: no $check path in $mode at the $corner corner"
  }
  puts $report [format "%-5s %-6s %-5s %+7.1f  %s" $mode $corner $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# mean clock arrival at the registers, which the port budgets count from
if {$mode eq "func"} {
  foreach clock {clk hclk} {
    puts $report [format "%-5s %-6s %-5s %7.1f  mean insertion delay at the registers" $mode $corner $clock \
      [mean_clock_arrival $clock]]
  }
}

# port groups, as the constraints' set_port_budget calls name them, evaluated again with this mode's
# values so that each group's clock and budget come from the constraints alone
rename set_port_budget {}
set ::port_groups {}
proc set_port_budget {outside budget inputs outputs} {
  lappend ::port_groups [list [lindex $outside 1] $budget in $inputs] [list [lindex $outside 1] $budget out $outputs]
}
set budgets [open $::env(PORT_BUDGETS)]
foreach line [split [read $budgets] "\n"] {
  if {[string match "set_port_budget *" $line]} {
    uplevel #0 $line
  }
}
close $budgets
if {![llength $::port_groups]} {
  error "views: no set_port_budget call in $::env(PORT_BUDGETS)"
}

proc worst_port {ports property} {
  set worst {}
  foreach port $ports {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_full_name $port]]
    }
  }
  return $worst
}

foreach group $::port_groups {
  lassign $group clock budget direction patterns
  if {![llength $patterns]} {
    continue
  }
  set ports [get_ports $patterns]
  set names [lsort -unique [lmap port $ports { regsub {\[[0-9]+\]$} [get_full_name $port] {} }]]
  set line [format "%-5s %-6s %-5s %-3s %6.0f" $mode $corner $clock $direction $budget]
  foreach property {slack_max slack_min} {
    set worst [worst_port $ports $property]
    if {$worst eq ""} {
      error "views: no timed path through [lindex $names 0] in $mode at the $corner corner"
    }
    append line [format "  %+7.1f %-16s" {*}$worst]
  }
  puts $report "$line  [join $names]"
}
close $report
