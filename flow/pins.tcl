source $::env(DESIGN_DIR)/floorplan_geometry.tcl

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# SYNTAX PORTS (west)
# Each engine's port sits on the west edge in its own row: lower engines in the south
# half, upper engines in the north half, in engine order from the south.
set per_row [expr {$engine_count / 2}]
set segment [expr {($core_uy - $core_ly) / $engine_count}]
for {set engine 0} {$engine < $engine_count} {incr engine} {
    set names [list "syn_valid\[$engine\]" "syn_ready\[$engine\]"]
    for {set bit [expr {64 * $engine}]} {$bit < 64 * ($engine + 1)} {incr bit} {
        lappend names "syn_data\[$bit\]"
    }
    set low [expr {$core_ly + $engine * $segment}]
    set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $low [expr {$low + $segment}]]
}

# RECORD AND AXI PORTS (east)
# The record port stands north of the record buffer banks and the AXI port south of
# them, so that neither crosses the banks.
set bank_half 48.0
set_io_pin_constraint -pin_names [port_names {rec_valid rec_ready rec_data*}] \
    -region [format "right:%.2f-%.2f" [expr {$core_cy + $bank_half}] $core_uy]
set_io_pin_constraint -pin_names [port_names axi_*] \
    -region [format "right:%.2f-%.2f" $core_ly [expr {$core_cy - $bank_half}]]

# RING, POWER CONTROL, CLOCKS, RESETS AND SCAN (south)
# These serve the south end of the shared column. They start east of the lower engines'
# SRAMs, which stand on the south edge and leave no room for wires to the pins there.
set south_start $engines_x
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [$box yMin]] <= $core_ly + 0.1} {
        set south_start [expr {max($south_start, [ord::dbu_to_microns [$box xMax]] + 1.0)}]
    }
}
set south_names [port_names {ring_* pwr_* clk ring_clk rst_n ring_rst_n scan_*}]
set_io_pin_constraint -pin_names $south_names \
    -region [format "bottom:%.2f-%.2f" $south_start $core_ux]
