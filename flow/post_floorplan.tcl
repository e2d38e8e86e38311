# SCAN SWAP
# Every flop becomes its scan twin of the same drive and flavour. SDFH has only QN, as
# DFFHQN has, so data, clock and output carry over. The masters differ in pin count,
# which swapMaster refuses, so each flop is rebuilt under its own name. The chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

# The request synchronizer and rail_off stay off the chains: a shift must never change
# whether the clamps hold while VDD_SW may be off.
set unscanned {u_power.u_req_sync.stage1* u_power.u_req_sync.stage2* u_power.rail_off*}
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        continue
    }
    set listed 0
    foreach pattern $unscanned {
        if {[string match $pattern [$inst getName]]} {
            set listed 1
        }
    }
    if {$listed} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

# Every other flop must have been swapped, or a chain would miss it.
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $kept [$inst getName]] >= 0} {
        continue
    }
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend refused "[$inst getName] ([$master getName])"
    }
}
if {[llength $refused]} {
    utl::error FLW 902 "flops without a scan twin: [lrange $refused 0 9]"
}
if {[llength $kept] != 3} {
    utl::error FLW 904 "expected the three unscanned flops of power control, found: $kept"
}
utl::info FLW 903 "swapped $swapped flops to scan flops, kept [join $kept {, }] off the chains"
