if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 60 [get_clocks hclk]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads; the hand-off timing views are written without the driver, which the chip's own
# timing supplies, so that its delay is not counted into every arc of the views
if {![info exists ::handoff_views]} {
  set ::handoff_views 0
}
if {!$::handoff_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories come with a typical view only, so their delays take a 10% derate
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

proc set_port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# vertex stream
set_port_budget $clk_outside 270 {s_vtx_tdata[*] s_vtx_tvalid s_vtx_tlast} {s_vtx_tready}

# record stream
set_port_budget $clk_outside 310 {m_rec_tready} {m_rec_tdata[*] m_rec_tvalid}

# bin-list stream
set_port_budget $clk_outside 240 {m_bin_tready} {m_bin_tdata[*] m_bin_tkeep[*] m_bin_tuser[*] m_bin_tlast m_bin_tvalid}

# ahb-lite, with hresetn released on hclk
set ahb_budget 1100
set_port_budget $hclk_outside $ahb_budget {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn} {hrdata[*] hreadyout hresp}

# unread bus bits: htrans[0], since sequential and non-sequential transfers are served alike, and hwdata
# bits 15:10 and 31:26, which no register holds. They keep the bus budget but load nothing, so the timer lists
# them as unconstrained endpoints. A false path from them would match no path, so they are only named here.
set unread_inputs [get_ports {htrans[0] hwdata[10] hwdata[11] hwdata[12] hwdata[13] hwdata[14] hwdata[15] hwdata[26] hwdata[27] hwdata[28] hwdata[29] hwdata[30] hwdata[31]}]

# scan chains, 16 in clk and one in hclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_port_budget $clk_outside [expr {0.3 * $clk_period}] $clk_scan_in $clk_scan_out
set_port_budget $hclk_outside [expr {0.3 * $hclk_period}] {scan_in[16]} {scan_out[16]}

# core reset
# rst_n is asynchronous at the pin, so its way into the synchronizer (or, in test mode, into every register) gets a bound and no hold check.
# The bound times those register inputs, but with no clock at the pin the timer still lists them as unconstrained endpoints.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings
set into_clk [get_cells {*u_core_reset.meta* *u_fabric_reset_core.meta* *u_config_req.meta* *u_status_ack.meta*}]
set into_hclk [get_cells {*u_core_reset_fabric.meta* *u_config_ack.meta* *u_status_req.meta*}]
set config_hold [get_cells {*.hold_cfg* *.hold_flush*}]
set status_hold [get_cells {*.hold_busy* *.hold_ready* *.hold_triangles* *.hold_survivors* *.hold_batches*}]

# first synchronizer stages take a foreign toggle or reset: bound its wire to one core cycle, no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $into_clk
set_false_path -hold -from [get_clocks hclk] -to $into_clk
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $into_hclk
set_false_path -hold -from [get_clocks clk] -to $into_hclk

# held words are read only after their request has passed a synchronizer, so they get the same bound and no hold check
set_max_delay -ignore_clock_latency $clk_period -from $config_hold -to [get_clocks clk]
set_false_path -hold -from $config_hold -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from $status_hold -to [get_clocks hclk]
set_false_path -hold -from $status_hold -to [get_clocks hclk]
