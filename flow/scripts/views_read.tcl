foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# the hand-off netlist links on its own, and its parasitics cover every net that reaches a load
read_verilog $::env(NETLIST)
link_design tsu
read_spef $::env(SPEF)
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "views_read: no annotation count in the report"
}

# an output that drives nothing (the full adders' spare carry) has no wire and no parasitics
set open 0
set missing {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    lappend missing [get_full_name $pin]
  } else {
    incr open
  }
}
set block [ord::get_db_block]
puts "views_read: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports;\
  [llength $missing] loaded nets without parasitics, $open unloaded outputs, $partial partly annotated"
if {[llength $missing] || $partial} {
  error "views_read: the parasitics miss nets of the netlist, such as [lrange $missing 0 2]"
}
