add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, straps on M5 to M7, and the block's pins on the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default cut arrays between M6 and M7, and between M8 and M9, break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: their supply pins run east-west on M4, so M5 straps cross them and climb to the mesh
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
# the grid's halo is the rows' halo, which keeps core straps off the pin edges, where a strap 1.4 um out
# hemmed in the register files' pins; the memory grid climbs to the core's M8 on M7 straps of its own,
# because M6 stripes drawn past the memory to the core's M7 straps put a second via array into the core's
# crossings there
# (left, bottom, right, top); the pins lie on the side edges, and a halo at the top and bottom edges that is
# narrower than the rows' halo lets the core straps reach the first row of cells past a memory's end
set side_halo $::env(MACRO_HALO_UM)
set end_halo $::env(MEMORY_GRID_END_HALO_UM)
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
  -halo [list $side_halo $end_halo $side_halo $end_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.128 -pitch 4.0 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}
