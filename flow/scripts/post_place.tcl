# setup repair with ideal clocks once the cells are legal; unsized flops on long wires otherwise swing the
# placed slack by tens of picoseconds from run to run
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# the stage's own report comes before this hook, so the repaired placement is reported here
report_tns
report_wns
