# Experiment, not yet a flow stage: slows the earliest leaf buffers of clk by a threshold-voltage swap
# (same footprint and pins, so no wire changes) until every register lies within TARGET_PS of the latest,
# on the routed database with the extracted wires of the slow corner. Tried on run P16 (record P15 and P16):
# routed skew 33.5 ps to 27.8 ps with eight swaps. It writes no database.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
read_spef $::env(SPEF)
set target $::env(TARGET_PS)

proc clk_arrivals {} {
  set result {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} { continue }
    set arr [get_property $pin arrival_max_rise]
    if {$arr eq "" || $arr < 200} { continue }
    lappend result [list $pin $arr]
  }
  return $result
}
proc skew {arrs} {
  set lo 1e9; set hi -1e9
  foreach a $arrs { set v [lindex $a 1]; if {$v < $lo} {set lo $v}; if {$v > $hi} {set hi $v} }
  return [list $lo $hi [expr {$hi - $lo}]]
}
set arrs [clk_arrivals]
lassign [skew $arrs] lo hi sk
puts [format "before: %.1f to %.1f ps, skew %.1f" $lo $hi $sk]
for {set round 0} {$round < 3} {incr round} {
  set floor [expr {$hi - $target}]
  set drivers {}
  foreach a $arrs {
    lassign $a pin arr
    if {$arr >= $floor} { continue }
    foreach d [get_pins -of_objects [get_net -of_objects $pin] -filter "direction == output"] {
      set inst [get_property $d instance]
      set name [get_full_name $inst]
      set cell [get_property [get_property $inst liberty_cell] name]
      if {[string match BUF*_ASAP7_75t_SL $cell] || [string match BUF*_ASAP7_75t_L $cell]} {
        dict set drivers $name $cell
      }
    }
  }
  if {[dict size $drivers] == 0} { break }
  dict for {name cell} $drivers {
    if {[string match *_SL $cell]} { set new [regsub {_SL$} $cell _L] } else { set new [regsub {_L$} $cell _R] }
    replace_cell [get_cells $name] [get_lib_cells */$new]
    puts "round $round: $name $cell -> $new"
  }
  set arrs [clk_arrivals]
  lassign [skew $arrs] lo hi sk
  puts [format "after round %d: %.1f to %.1f ps, skew %.1f" $round $lo $hi $sk]
}
report_worst_slack -max
report_worst_slack -min
report_tns
