# SCAN SWAP
# Every flop becomes its scan twin of the same drive and flavour. SDFH has only QN, as
# DFFHQN has, so data, clock and output carry over. The masters differ in pin count,
# which swapMaster refuses, so each flop is rebuilt under its own name. The chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 1120 "no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    incr swapped
}

# Every flop must have been swapped, or a chain would miss it.
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]]
            && ![string match ICG* [$master getName]]} {
        lappend refused "[$inst getName] ([$master getName])"
    }
}
if {[llength $refused]} {
    utl::error FLW 1121 "flops without a scan twin: [lrange $refused 0 9]"
}
utl::info FLW 1122 "swapped $swapped flops to scan flops"
