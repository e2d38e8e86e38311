set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, LVT first so that it sets the main flavour, then RVT and SLVT. The first
# library also sets the units (ps, fF), so the macros, which are in ns, come last.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# HARDENED LEVELS
# A level below the top (SYNTH_BLACKBOXES) stays an instance, timed by its own slow view
# (SYNTH_BOX_LIBERTY), and its engines are not built again here.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set boxes $::env(SYNTH_BLACKBOXES)
}
if {[info exists ::env(SYNTH_BOX_LIBERTY)]} {
    foreach view $::env(SYNTH_BOX_LIBERTY) {
        read_liberty $view
    }
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Fractional-drive cells crowd the pin tracks, and scan flops, latches and the larger
# clock gates are left to later steps. DFFHQx4 and DFFLQx4 have no scan twin, so every
# flop is kept to DFFHQN to allow the swap to SDFH after the floorplan. Synthesis maps to
# LVT only, with the one RVT clock gate as the exception: RVT is kept for leakage
# recovery in layout, and SLVT for the layout's repairs, whose share the layout's
# slack-driven swap holds under its limit.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQx4* DFFLQN* ICG* *_ASAP7_75t_R *_ASAP7_75t_SL]
unset_dont_use ICGx1_ASAP7_75t_R

# SOURCES
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
foreach box $boxes {
    lappend parameters -blackbox $box
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

# REGISTERS
# Registers keep their names and polarity so that equivalence and the register checks
# of sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# HIERARCHY
# The engines are built as kept modules and written flat with their paths, so that
# every cell of an upper engine carries its engine's name for the VDD_SW fence.
if {![llength $boxes]} {
    set_keep_hierarchy mvr_engine
}
set_flatten_separator .

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort medium -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/cells_by_module.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
