source $::env(DESIGN_DIR)/floorplan_geometry.tcl

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# SYNTAX PORTS (west)
# The west edge belongs to the fence, and the engines' SRAM rows stand along the north
# edge, so the syntax ports stand below the macro row, where their wires run east at the
# height of the engines' logic. Each engine has its own segment, in engine order from
# the south.
set syntax_top [expr {$core_uy - $sram_height - 2.0}]
set segment [expr {($syntax_top - $core_ly) / $engine_count}]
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
# These serve the south end of the shared column. No pin stands under the fence, so they
# start east of the clamp band, under engine 0.
set south_start [expr {[lindex [clamp_band_box] 2] + 1.0}]
set south_names [port_names {ring_* pwr_* ring_clk rst_n ring_rst_n scan_*}]
set_io_pin_constraint -pin_names $south_names \
    -region [format "bottom:%.2f-%.2f" $south_start $core_ux]

# The core clock enters at the middle of the south edge. Its farthest sinks are then the
# fence's west corners and the shared column's north-east corner, at about equal reach.
set clock_x [expr {($core_lx + $core_ux) / 2}]
set_io_pin_constraint -pin_names clk -region [format "bottom:%.2f-%.2f" [expr {$clock_x - 2.0}] [expr {$clock_x + 2.0}]]
