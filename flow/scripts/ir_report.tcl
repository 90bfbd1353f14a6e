foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source [file join [file dirname [info script]] port_nets.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
read_spef $::env(SPEF)

# instance power: the workload's table where one is given, else the timer's default activity
set table $::env(POWER_TABLE)
if {$table ne ""} {
  set rows [open $table]
  gets $rows header
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    error "ir_report: $table has no instance and total_w columns"
  }
  # the table names instances without the database's escapes
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set total 0.0
  set instance_power {}
  set missing {}
  while {[gets $rows line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {![dict exists $instances $name]} {
      lappend missing $name
      continue
    }
    set_pdnsim_inst_power -inst [dict get $instances $name] -power $watts
    dict set instance_power [dict get $instances $name] $watts
    set total [expr {$total + $watts}]
  }
  close $rows
  # a table of another layout would put its power on the wrong cells
  if {[llength $missing]} {
    error "ir_report: [llength $missing] instances of $table are not in the layout, such as [lrange $missing 0 2]"
  }
  set basis "the workload's instance power table $table"
  set milliwatts [expr {$total * 1e3}]
} else {
  sta::with_output_to_variable power { report_power }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> watts]} {
    error "ir_report: no total in the power report"
  }
  set basis "the timer's default activity, with no workload"
  set milliwatts [expr {$watts * 1e3}]
}

# each memory draws the power that the specification assumes beyond its Liberty power
set extra 0.0
set limits [open $::env(MACRO_POWER)]
foreach {line master assumed} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} [read $limits]] {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {$table ne ""} {
        set own [dict get $instance_power [$inst getName]]
      } else {
        set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] end]
      }
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $assumed * 1e-3}]
      set extra [expr {$extra + $assumed}]
    }
  }
}
close $limits
if {$extra == 0.0} {
  error "ir_report: no macro_mw entry in $::env(MACRO_POWER) matches a macro of the layout"
}

# static drop of each rail, fed over its own M9 pins
set volts $::env(SUPPLY_VOLTS)
file mkdir $::env(WORK_DIR) [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report [format "static IR drop at %.1f mW: %.1f mW from %s and %.1f mW assumed for the memories" \
  [expr {$milliwatts + $extra}] $milliwatts $basis $extra]
puts $report "each rail fed over its M9 pins at $volts V, with the layer resistances of $::env(LAYER_RC)"
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  set csv $::env(WORK_DIR)/ir_$net.csv
  analyze_power_grid -net $net -voltage_file $csv
  set nodes [open $csv]
  gets $nodes
  set worst {}
  set sum 0.0
  set count 0
  while {[gets $nodes line] >= 0} {
    lassign [split $line ","] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    set sum [expr {$sum + $drop}]
    incr count
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $layer $x $y]
    }
  }
  close $nodes
  if {!$count} {
    error "ir_report: no node in $csv"
  }
  lassign $worst drop instance layer x y
  puts $report [format "%-3s worst %.2f mV (%.2f%%), mean %.2f mV, at %s (%s, x %.1f um, y %.1f um)" $net \
    [expr {$drop * 1e3}] [expr {100 * $drop / $volts}] [expr {1e3 * $sum / $count}] $instance $layer $x $y]
}
close $report
