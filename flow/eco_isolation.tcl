# Applies the change file's edits to the routed base in memory. Each spare named there
# loses its tie net, every net whose pins change loses its wires, and the names of the
# touched nets are left in ::eco_nets for the routing step.
set block [ord::get_db_block]
set change_file $::env(CHANGE_FILE)
set ::eco_registers [dict create]

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc eco_iterm {inst_name pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 950 "change file: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 951 "change file: $inst_name has no pin $pin"
    }
    return $iterm
}

# READ THE CHANGE FILE
set edits {}
set spares {}
set fh [open $change_file]
while {[gets $fh line] >= 0} {
    regsub {;?#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
        continue
    }
    switch -- [lindex $words 0] {
        register {
            lassign $words - register spare
            dict set ::eco_registers $register $spare
        }
        connect {
            lassign $words - inst pin net
            lappend edits [list connect $inst $pin $net]
        }
        disconnect {
            lassign $words - inst pin
            lappend edits [list disconnect $inst $pin ""]
        }
        default {
            utl::error FLW 952 "change file: cannot read '$line'"
        }
    }
    if {[string match spare_* [lindex $words 1]] && [lsearch $spares [lindex $words 1]] < 0} {
        lappend spares [lindex $words 1]
    }
}
close $fh

# CUT THE TIES OF THE SPARES USED
set ::eco_nets {}
set ::eco_ties {}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 953 "change file: no spare $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set tie_driver 0
        foreach other [$net getITerms] {
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
                set tie_driver 1
            }
        }
        if {$tie_driver} {
            $net setDoNotTouch 0
            lappend ::eco_ties [$net getName]
            lappend ::eco_nets [$net getName]
            $iterm disconnect
        }
    }
}

# NETLIST EDITS
foreach edit $edits {
    lassign $edit action inst pin net_name
    set iterm [eco_iterm $inst $pin]
    set old [$iterm getNet]
    set keep [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::eco_nets [$old getName]
        $iterm disconnect
    }
    if {$action eq "connect"} {
        $iterm connect [eco_net $net_name]
        lappend ::eco_nets $net_name
    }
    [$iterm getInst] setDoNotTouch $keep
}
set ::eco_nets [lsort -unique $::eco_nets]

# WIRES OF THE TOUCHED NETS
foreach name $::eco_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 954 "change: [llength $spares] spares, [llength [lsort -unique $::eco_ties]] tie nets cut, [llength $edits] edits, [llength $::eco_nets] nets to route"
