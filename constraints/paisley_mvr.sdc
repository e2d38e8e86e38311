source /opt/signoff/sdc.tcl

# SDC_MODE is func, func_sw_off or scan_shift for sign-off. The layout flow leaves it
# unset, which times the functional clocks with scan_en free so that shift paths get
# hold repair. Synthesis reads the view synthesis, which is the layout flow's without
# the exception on rail_off (see RAIL_OFF TO THE CLAMPS).
set mode flow
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {flow synthesis func func_sw_off scan_shift}} {
    error "SDC_MODE must be synthesis, func, func_sw_off or scan_shift, not $mode"
}

# CLOCKS
set shift_period 10000
if {$mode eq "scan_shift"} {
    set clk_period $shift_period
    set ring_period $shift_period
} else {
    set clk_period 833
    set ring_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE SETTINGS
if {$mode eq "scan_shift"} {
    # Shift mode holds scan_en high, which also opens the clamps and the gated clocks.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ni {flow synthesis}} {
    # Functional modes hold scan_en low.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only in shift mode, where both clocks run at the shift period. Its
    # paths through the clamp enables into functional logic would otherwise be timed at
    # the core clock and steer repair in the layout flow.
    set_max_delay $shift_period -from [get_ports scan_en]
}

if {$mode eq "func_sw_off"} {
    # The clamp wrapper takes the enable on pin B of its AND2 cells. Holding it low
    # closes every clamp, as isolation does while VDD_SW is off.
    set clamp_cells [get_cells -hierarchical -filter "ref_name =~ AND2x*" *u_clamp_*]
    set_case_analysis 0 [get_pins -of_objects $clamp_cells -filter "name == B"]

    # Power control shuts the switchable domain's clock gate while VDD_SW is off. Holding
    # the gate shut here would leave every register behind it unclocked, which the
    # constrained check refuses, so those registers stay timed as in func. Nothing they
    # launch passes the closed clamps.
}

# RAIL_OFF TO THE CLAMPS
# rail_off rises and falls only while iso_on and each of its copies already close the
# clamps and scan_en is low, which the second bench's bound rule
# (tests/bench2/power_rules.sv) asserts. Outside scan its edges never pass a clamp, so
# its paths through the clamp enables are false there. They stay timed in scan_shift.
# Synthesis reads the view without this exception: under it, synthesis keeps the
# multiplexer of every register enable on such a path, builds again without the gates
# of late enables, and lost the clock gate of 1,227 registers
# (runs/synth_gating_release_2_0.rst). The path is short and met in synthesis.
if {$mode ni {scan_shift synthesis}} {
    set rail_off [get_cells u_power.rail_off*]
    set clamp_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ AND2x*" *u_clamp_*] \
        -filter "name == B"]
    set_false_path -from $rail_off -through $clamp_enables
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The record banks' views have a typical corner only, so their arcs carry 10% either way.
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# Setup and hold times both grow by 10%, since a smaller hold time would help.
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SYNTAX INPUTS (west)
set syntax_ports [get_ports {syn_valid* syn_data*}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.45 * $clk_period}] $syntax_ports
set_input_delay {*}[at_mean_arrival clk] -min 0 $syntax_ports
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.45 * $clk_period}] [get_ports syn_ready*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports syn_ready*]

# RECORD OUTPUT (east)
set record_outputs [get_ports {rec_valid rec_data*}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.40 * $clk_period}] [get_ports rec_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rec_ready]
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.40 * $clk_period}] $record_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $record_outputs

# AXI READ PORT (east)
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.50 * $clk_period}] $axi_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.50 * $clk_period}] $axi_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $axi_outputs

# REGISTER RING (south, ring_clk)
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}[at_mean_arrival ring_clk] -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# SCAN (south)
# The last chain holds the ring_clk registers, so its ports are timed on ring_clk and
# every other chain on clk.
set chain_count [llength [get_ports scan_in*]]
set ring_chain [expr {$chain_count - 1}]
set clk_scan_inputs [list scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.40 * $clk_period}] [get_ports $clk_scan_inputs]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.40 * $clk_period}] [get_ports $clk_scan_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}[at_mean_arrival ring_clk] -max [expr {0.40 * $ring_period}] [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}[at_mean_arrival ring_clk] -max [expr {0.40 * $ring_period}] [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports "scan_out\[$ring_chain\]"]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchronizer
# or carries data held until the synchronized request arrives, so one clk period bounds
# each path and hold does not apply.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same reason as above, for hold.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS PORTS
# The resets and the power-off request feed only two-flop synchronizers, so one period
# of the receiving clock bounds them and hold does not apply. They take a zero delay on
# that clock so that the bound has a start.
set_input_delay 0 -clock clk [get_ports {rst_n pwr_sw_off_req}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_output_delay 0 -clock clk [get_ports pwr_sw_off_ack]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n pwr_sw_off_req}]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Same reason as above, for hold.
set_false_path -hold -from [get_ports {rst_n ring_rst_n pwr_sw_off_req}]

# The power-off acknowledge is a register output that the chip's power controller
# synchronizes, so one clk period bounds it and hold does not apply.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports pwr_sw_off_ack]
# Same reason as above, for hold.
set_false_path -hold -to [get_ports pwr_sw_off_ack]
