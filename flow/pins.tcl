# Span in x of all instances of one master, in um.
proc span_of {master_name} {
  set block [ord::get_db_block]
  set left 1e9
  set right -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}

# EDGES
# Pin regions follow the macros placed at floorplan, so they move with the outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set margin 3.0

# NORTH
# Response lines over the response FIFO row, requests and the link clock to the west of it.
lassign [span_of fakeregfile_64x64] row_left row_right
set_io_pin_constraint -region "top:[expr {$row_left - $margin}]-[expr {$row_right + $margin}]" \
  -pin_names [get_ports {lnk_rsp_*}]
set_io_pin_constraint -region "top:[expr {$die_left + $margin}]-[expr {$row_left - $margin}]" \
  -pin_names [get_ports {lnk_req_* lnk_clk lnk_rst_n}]

# SOUTH
# Read return under the line SRAMs and the return register, requests to the east under the scheduler.
lassign [span_of fakeram7_256x256] line_left line_right
lassign [span_of fakeram7_256x32] signature_left signature_right
set_io_pin_constraint -region "bottom:[expr {$line_left - $margin}]-[expr {$line_right + $margin}]" \
  -pin_names [get_ports {mc_rsp_*}]
set_io_pin_constraint -region "bottom:[expr {$line_right + $margin}]-[expr {$signature_left - $margin}]" \
  -pin_names [get_ports {mc_req_*}]

# WEST
set_io_pin_constraint -region "left:*" \
  -pin_names [get_ports {axi_* core_clk tst_clk core_rst_n ctl_rst_n test_mode scan_en scan_in* scan_out* ctl_clk_o}]
