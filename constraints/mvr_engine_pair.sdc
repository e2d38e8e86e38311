source /opt/signoff/sdc.tcl

# SDC_MODE is func or scan_shift for sign-off. The layout flow leaves it unset, which
# times clk at the functional period with scan_en free so that shift paths get hold
# repair. Synthesis reads the view synthesis, which is the layout flow's.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {flow synthesis func scan_shift}} {
    error "SDC_MODE must be synthesis, func or scan_shift, not $mode"
}

# CLOCK
set shift_period 10000
if {$mode eq "scan_shift"} {
    set clk_period $shift_period
} else {
    set clk_period 833
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Synthesis counts a clock tree of about 130 ps at the registers but none at the ports,
# so a register next to an output had 67 ps of its 30% left, and the clock went out of
# reach for the whole pair (missed by 132 ps, against 96 ps with this setting). In the
# layout the port budgets count from the registers' mean arrival, which a zero latency
# matches here.
if {$mode eq "synthesis"} {
    set_clock_latency 0 [get_clocks clk]
}

# MODE SETTINGS
if {$mode eq "scan_shift"} {
    # Shift mode holds scan_en high, which also opens the gated clocks.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
    # Functional mode holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only in shift mode, at the shift period. Its paths through the
    # clock gate enables would otherwise be timed at the core clock and steer repair.
    set_max_delay $shift_period -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views have a typical corner only, so their arcs carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# Setup and hold times both grow by 10%, since a smaller hold time would help.
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# A crossing between the pair and the top, or between the two pairs, gives each pair 30%
# of the period and the top's wires, repeaters and clamps the 40% between them. Every
# input must reach a register within the pair's 30%, and every output leaves a register,
# so each port sees the other 70% outside.
#
# Every input is driven from a register at the top or in the other pair, and no scan
# flop of the kit switches its output sooner than 23 ps after its clock at the fast
# corner. So an input may change no sooner than 20 ps after the mean clock arrival, and
# every output holds its value as long. With a minimum of 0 the hold repair put up to
# 140 ps of slow-corner delay on input paths, more than their 30% could carry.
set outside_share 0.70
set outside_max [expr {$outside_share * $clk_period}]
set outside_min 20
set outside [at_mean_arrival clk]

proc port_budget {inputs outputs} {
    upvar outside outside outside_max outside_max outside_min outside_min
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $outside_max [get_ports $inputs]
        set_input_delay {*}$outside -min $outside_min [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $outside_max [get_ports $outputs]
        set_output_delay {*}$outside -min [expr {-$outside_min}] [get_ports $outputs]
    }
}

# CLOCK, RESET AND TEST (east, south end)
# rst comes from the top's reset synchronizer and pair_id from a tie at the top. Both
# are registered on entry and timed as plain inputs.
port_budget {rst pair_id scan_en scan_in*} {scan_out*}

# A chain's last flop reaches scan_out only through the gate with scan_en, so these
# paths carry data only in shift mode, at the shift period. In func the gate holds the
# outputs at 0.
if {$mode in {flow synthesis}} {
    set_max_delay $shift_period -to [get_ports scan_out*]
}

# SYNTAX (west)
port_budget {syn_valid* syn_data*} {syn_ready*}

# RECORDS (east)
port_budget {rec_ready*} {rec_valid* rec_data*}

# COLLOCATED FETCH (east)
port_budget {col_req_ready* col_rsp_valid* col_rsp_data* col_rsp_last*} {col_req_valid* col_req_addr* col_req_len* col_rsp_ready*}

# REGISTER ACCESS AND STATUS (east)
port_budget {reg_valid* reg_write* reg_addr* reg_wdata* pair_alone link_restart link_open_in} {reg_done* reg_rdata* idle* handover_busy route_loop link_open}

# HAND-OVER (north, middle)
port_budget {handover_out_ready handover_in_valid handover_in_addr* handover_in_mv* handover_in_ref* handover_in_mark*} \
    {handover_out_valid handover_out_addr* handover_out_mv* handover_out_ref* handover_out_mark* handover_in_ready}
