# port nets under their ports' names, so that the netlist joins every port without an assign; the scan
# stitch leaves the scan outputs on nets of its own naming, and the parasitics must use the same names
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  if {[llength [$net getBTerms]] != 1 || [$block findNet $name] ne "NULL"} {
    error "port_nets: net [$net getName] of port $name can't take the port's name"
  }
  $net rename $name
}
