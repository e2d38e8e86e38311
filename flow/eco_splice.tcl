# Puts the routed nets of the scratch session into the patched layout's DEF, entry for
# entry, and reads the result back as the changed database. Every other line of the
# patched DEF is kept as it is.
proc net_entries {path names} {
    set entries [dict create]
    set fh [open $path]
    set in_nets 0
    set current ""
    while {[gets $fh line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {$line eq "END NETS"} {
            break
        }
        if {[regexp {^    - (\S+)} $line - name]} {
            set current [expr {[dict exists $names $name] ? $name : ""}]
        }
        if {$current ne ""} {
            dict append entries $current "$line\n"
        }
    }
    close $fh
    return $entries
}

set names [dict create]
set fh [open $::env(ECO_NETS)]
foreach name [read $fh] {
    dict set names $name 1
}
close $fh
set routed [net_entries $::env(ECO_ROUTED_DEF) $names]
if {[dict size $routed] != [dict size $names]} {
    utl::error FLW 961 "the scratch DEF holds [dict size $routed] of the [dict size $names] nets of the change"
}

# SPLICE
set in [open $::env(ECO_PATCHED_DEF)]
set out [open $::env(ECO_SPLICED_DEF) w]
set in_nets 0
set skip 0
set replaced 0
while {[gets $in line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {$line eq "END NETS"} {
        set in_nets 0
    } elseif {$in_nets && [regexp {^    - (\S+)} $line - name]} {
        set skip [dict exists $routed $name]
        if {$skip} {
            puts -nonewline $out [dict get $routed $name]
            incr replaced
        }
    }
    if {!$skip || !$in_nets} {
        puts $out $line
    }
}
close $in
close $out
if {$replaced != [dict size $names]} {
    utl::error FLW 962 "replaced $replaced of the [dict size $names] nets of the change"
}
utl::info FLW 963 "spliced $replaced routed nets into the patched layout"

# CHANGED DATABASE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(ECO_ODB)
