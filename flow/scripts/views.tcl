foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# one corner a session, so that no corner's delays stand in for another's in its view; the timer reads the
# extracted wires from the written parasitics
set corner $::env(CORNER_NAME)
set out $::env(VIEWS_DIR)
file mkdir $out
write_spef $out/tsu_$corner.spef
read_spef $out/tsu_$corner.spef
write_timing_model -library_name tsu_$corner $out/tsu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out/tsu.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/tsu.v
  write_sdc $out/tsu.sdc
}
