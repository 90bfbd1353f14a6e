# Options of laypnr's own that the layout scripts add to their timing repairs, kept here so that the
# scripts themselves name only OpenROAD's commands. Sourced by flow/scripts/post_cts.tcl, pre_route.tcl
# and eco_route.tcl through PNR_HOOKS (tools.mk).

# laypnr's hold repair pads ends that meet the hold margin narrowly, unless the margin is under 0;
# -hold_missed_only keeps the margin and pads nothing. HOLD_REPAIR_MISSED_ONLY = 1 asks for it.
proc tsu_repair_options {} {
  if {[info exists ::env(HOLD_REPAIR_MISSED_ONLY)] && $::env(HOLD_REPAIR_MISSED_ONLY) eq "1"} {
    return {-hold_missed_only}
  }
  return {}
}
