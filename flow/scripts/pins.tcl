read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# every pin shape of every port, in um, after the die's outline
file mkdir [file dirname $::env(PINS)]
set pins [open $::env(PINS) w]
puts $pins [join [list die {} {} [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] "\t"]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pins [join [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] "\t"]
    }
  }
}
close $pins
