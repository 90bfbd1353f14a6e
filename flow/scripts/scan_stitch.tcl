# runs as the post-global-placement hook, inside a proc of the flow
set block [ord::get_db_block]
set clk_chains 16
set first_stage {\.meta(\\\[[0-9]+\\\])?\$}

# stripes of equal flop count, walked up and down in turn; an even count starts
# and ends the walk on the south side, near the scan pins
proc scan_serpentine {flops} {
  set count [llength $flops]
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set stripes [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $height)) / 2))}]
  set flops [lsort -integer -index 1 $flops]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $flops [expr {$count * $stripe / $stripes}] [expr {$count * ($stripe + 1) / $stripes - 1}]]
    lappend order {*}[lsort -integer -index 2 [expr {$stripe % 2 ? "-decreasing" : "-increasing"}] $part]
  }
  return $order
}

# clock of every scan flop, traced back through buffers, inverters and clock gates
set traced [dict create]
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set found {}
  set inversions 0
  while {$net ne "NULL"} {
    if {[dict exists $traced [$net getName]]} {
      lassign [dict get $traced [$net getName]] found parity
      set inversions [expr {$inversions + $parity}]
      break
    }
    lappend path $net $inversions
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"clk" in $ports || "hclk" in $ports} {
      set found [expr {"clk" in $ports ? "clk" : "hclk"}]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set cell_master [[$cell getMaster] getName]
    if {[string match ICG* $cell_master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $cell_master]} {
      if {[string match *INV* $cell_master]} {
        incr inversions
      }
      set net NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  if {$found eq ""} {
    error "scan_stitch: the clock of [$inst getName] traces to neither clk nor hclk"
  }
  foreach {net parity} $path {
    dict set traced [$net getName] [list $found [expr {$inversions - $parity}]]
  }
  if {($edge eq "H") != ($inversions % 2 == 0)} {
    error "scan_stitch: [$inst getName] takes the falling edge of $found, which needs a lockup latch in its chain"
  }
  set box [$inst getBBox]
  dict lappend flops $found [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clk flops in slabs of equal count from west to east, matching the scan pins' order
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set total [llength $clk_flops]
if {$total < $clk_chains || [dict get $flops hclk] eq ""} {
  error "scan_stitch: $total clk and [llength [dict get $flops hclk]] hclk flops are too few for the chains"
}
set chains [dict create]
for {set index 0} {$index < $clk_chains} {incr index} {
  set slab [lrange $clk_flops [expr {$total * $index / $clk_chains}] [expr {$total * ($index + 1) / $clk_chains - 1}]]
  dict set chains $index [list clk [scan_serpentine $slab]]
}
dict set chains $clk_chains [list hclk [scan_serpentine [dict get $flops hclk]]]

# no chain starts or ends on a synchronizer's first stage: the nearest other
# flop takes that end
set stages 0
dict for {index chain} $chains {
  lassign $chain clock order
  set names [lmap flop $order {[lindex $flop 0] getName}]
  incr stages [llength [lsearch -all -regexp $names $first_stage]]
  set inner [lsearch -all -not -regexp $names $first_stage]
  if {[llength $inner] < min(2, [llength $order])} {
    error "scan_stitch: chain $index has too few flops besides synchronizer first stages for its two ends"
  }
  set first [lindex $inner 0]
  set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
  set names [lmap flop $order {[lindex $flop 0] getName}]
  set last [lindex [lsearch -all -not -regexp $names $first_stage] end]
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set chains $index [list $clock $order]
}
if {$stages == 0} {
  error "scan_stitch: no synchronizer first stage matches $first_stage"
}

# stitch: scan_in, then each flop's si from the previous qn, and the last qn to scan_out
set report {}
dict for {index chain} $chains {
  lassign $chain clock order
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "scan_stitch: no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $previous
  }
  set where [$port_in getBBox]
  set x [$where xMin]
  set y [$where yMin]
  set length 0
  set position 0
  foreach flop $order {
    lassign $flop inst fx fy
    set length [expr {$length + abs($fx - $x) + abs($fy - $y)}]
    set x $fx
    set y $fy
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL" && $position < [llength $order] - 1} {
      set previous [odb::dbNet_create $block scan_${index}_$position]
      $output connect $previous
    }
    incr position
  }

  # the port's tie cell goes, and the port joins the last flop's output
  set port_net [$port_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  if {$previous eq "NULL"} {
    $output connect $port_net
  } else {
    $port_out disconnect
    $port_out connect $previous
    odb::dbNet_destroy $port_net
  }
  set where [$port_out getBBox]
  set length [expr {$length + abs([$where xMin] - $x) + abs([$where yMin] - $y)}]
  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  puts [format "scan_stitch: chain %2d %-4s %5d flops, %6.0f um, first %s, last %s" $index $clock \
    [llength $order] [expr {$length / double([$block getDbUnitsPerMicron])}] $first $last]
  lappend report "chain $index $clock [llength $order]" {*}[lmap flop $order {[lindex $flop 0] getName}]
}

# tie cells that fed only scan inputs
set removed 0
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan_stitch: [llength [dict get $flops clk]] clk and [llength [dict get $flops hclk]] hclk flops,\
  $stages synchronizer first stages kept off chain ends, $removed tie cells removed"

set file [open $::env(SCAN_CHAINS) w]
puts $file "# generated by flow/scripts/scan_stitch.tcl after global placement, not to be edited"
puts $file "# each chain: index, clock and length, then its flops from scan_in to scan_out"
puts $file [join $report "\n"]
close $file
