source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO_UM)

# instances of one memory whose names match a pattern, keyed by the generate indexes in their names,
# outermost first; counts lists the numbers that a configuration may have
proc memories {master_name pattern counts} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || ![string match $pattern [$inst getName]]} {
      continue
    }
    set indexes [lmap {match index} [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]] {set index}]
    dict set found $indexes $inst
  }
  if {[dict size $found] ni $counts} {
    error "macros: [dict size $found] instances of $master_name named $pattern, [join $counts { or }] expected"
  }
  incr ::grouped [dict size $found]
  return $found
}
set grouped 0

set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]

# lower-left corner on the site and row grid at or below the point; pins face east in MY and west in R0
proc place_memory {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set origin_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set origin_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set x [expr {$origin_x + round(($x - $origin_x) / $site_width) * $site_width}]
  set y [expr {$origin_y + floor(($y - $origin_y) / $row_height + 1e-6) * $row_height}]

  # the pins are 24 nm squares on M4 at one edge; the router reaches them cleanly only from an M5 track
  # at most 18 nm outside that edge, and with none there it ran M4 into the memory (router violations in
  # run P6), so the memory moves by up to four sites towards its pins to have one, which narrows only the
  # channel that its pins face
  set tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  set track_x [lmap value [$tracks getGridX] {expr {$value / double($dbu)}}]
  set track_origin [lindex $track_x 0]
  set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set reach 0.018
  set placed 0
  set direction [expr {$orientation eq "R0" ? -1 : 1}]
  foreach step {0 1 2 3 4} {
    set shift [expr {$direction * $step}]
    set candidate [expr {$x + $shift * $site_width}]
    if {$orientation eq "R0"} {
      set edge $candidate
      set gap [expr {fmod($edge - $track_origin, $track_pitch)}]
    } else {
      set edge [expr {$candidate + $width}]
      set gap [expr {fmod($track_pitch - fmod($edge - $track_origin, $track_pitch), $track_pitch)}]
    }
    if {$gap <= $reach + 1e-6 || $gap >= $track_pitch - 1e-6} {
      set x $candidate
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "macros: no M5 track within $reach um of the pin edge of [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc height_of {master_name} {
  expr {[[[ord::get_db] findMaster $master_name] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# record fifo: bank 0 mirrored and bank 1 in R0 face each other across the channel of each pair,
# the west pair holds bits 255:0 and the east pair bits 511:256, flush with the north edge
set band [north_band]
set fifo_width [dict get $band fifo_width]
set fifo_y [expr {$core_uy - [height_of fakeram7_64x256]}]
dict for {indexes inst} [memories fakeram7_64x256 * 4] {
  lassign $indexes bank half
  set pair_lx [expr {[lindex [dict get $band record] 0] + $half * ([dict get $band pair_width] + 2 * $halo)}]
  if {$bank == 0} {
    place_memory $inst $pair_lx $fifo_y MY
  } else {
    place_memory $inst [expr {$pair_lx + $fifo_width + $::env(FIFO_CHANNEL_UM)}] $fifo_y R0
  }
}

# the box stores of the block, or a copy of the boxes in every bank (Stolzite-TSU-B), told apart by name
set stores [memories fakeram7_256x32 u_bin_ctrl.*.u_store.u_macro {0 2}]
set copies [memories fakeregfile_128x64 *.u_bank.*.u_copy.u_store.u_macro {0 4}]
if {([dict size $stores] == 0) == ([dict size $copies] == 0)} {
  error "macros: [dict size $stores] box stores and [dict size $copies] bank copies"
}

# binning banks: a cluster a bank in the south-east, banks 0 and 1 on the south edge and 2 and 3 above,
# with the parity 0 list memory west of the bank's logic and the parity 1 memory east of it
set list_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set list_height [height_of fakeregfile_128x64]
set cluster_width [expr {2 * $list_width + $::env(BANK_CHANNEL_UM)}]
set cluster_pitch [expr {ceil(($list_height + 2 * $halo) / $row_height) * $row_height}]
set banks_lx [expr {$core_ux - 2 * $cluster_width - 2 * $halo}]
# a bank's copy stands west of its cluster, pins east, with a channel of its own for the copy's logic and
# the replay queue between it and the back of the parity 0 list memory; the span is rounded up to a whole
# period of the site and M5 track grids, so that every memory of the banks finds its pin track as in the
# block (the shifts of a few sites reach a track only from some offsets)
set copy_span 0.0
if {[dict size $copies]} {
  set site_dbu [$site getWidth]
  set track_x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set pitch_dbu [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
  lassign [list $site_dbu $pitch_dbu] a b
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set period [expr {$site_dbu * $pitch_dbu / $a / double($dbu)}]
  set copy_span [expr {ceil(($list_width + $::env(COPY_CHANNEL_UM)) / $period) * $period}]
  set banks_lx [expr {$banks_lx - 2 * $copy_span}]
}
dict for {indexes inst} [memories fakeregfile_128x64 *.u_bank.*.u_list.u_macro 8] {
  lassign $indexes bank parity
  set cluster_lx [expr {$banks_lx + ($bank % 2) * ($copy_span + $cluster_width + 2 * $halo) + $copy_span}]
  set cluster_ly [expr {$core_ly + ($bank / 2) * $cluster_pitch}]
  if {$parity == 0} {
    place_memory $inst $cluster_lx $cluster_ly MY
  } else {
    place_memory $inst [expr {$cluster_lx + $list_width + $::env(BANK_CHANNEL_UM)}] $cluster_ly R0
  }
}

# box stores: one pair facing the batch controller, west of the banks and clear of the south-edge registers
set store_width [expr {[[[ord::get_db] findMaster fakeram7_256x32] getWidth] / double($dbu)}]
set stores_lx [expr {$banks_lx - 2 * $halo - 2 * $store_width - $::env(STORE_CHANNEL_UM)}]
set stores_ly [expr {$core_ly + $::env(STORE_LIFT_UM)}]
dict for {indexes inst} $stores {
  lassign $indexes parity
  if {$parity == 0} {
    place_memory $inst $stores_lx $stores_ly MY
  } else {
    place_memory $inst [expr {$stores_lx + $store_width + $::env(STORE_CHANNEL_UM)}] $stores_ly R0
  }
}

# bank copies: in the bank's row, between the batch controller and the bank
dict for {indexes inst} $copies {
  set bank [lindex $indexes 0]
  set copy_lx [expr {$banks_lx + ($bank % 2) * ($copy_span + $cluster_width + 2 * $halo)}]
  place_memory $inst $copy_lx [expr {$core_ly + ($bank / 2) * $cluster_pitch}] MY
}

set macros [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 0]]
if {$macros != $grouped} {
  error "macros: [expr {$macros - $grouped}] of $macros memories belong to no group"
}
