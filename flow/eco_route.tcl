# Routes the change's nets alone. The patched layout is read from DEF into a scratch
# session, where every other net becomes special with its shapes as special wires, so the
# router sees them as fixed metal and can neither move nor reroute them. Only the new
# wires are taken from here (flow/eco_splice.tcl).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set route_nets {}
set fh [open $::env(ECO_NETS)]
foreach name [read $fh] {
    dict set route_nets $name 1
}
close $fh

# HELD NETS
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[dict exists $route_nets [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
utl::info FLW 960 "held $held nets as fixed metal, routing [dict size $route_nets]"

# ROUTE
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ECO_DRC_REPORT) \
    -droute_end_iter 64 -verbose 1
write_def $::env(ECO_ROUTED_DEF)

# The router's count in the flow's metric format, which the flow check reads.
source $::env(DESIGN_DIR)/route_markers.tcl
lassign [marked_nets $::env(ECO_DRC_REPORT)] markers nets
utl::info FLW 964 "$markers router violations in the change"
set fh [open $::env(ECO_ROUTE_METRICS) w]
puts $fh "{\"detailedroute__route__drc_errors\": $markers}"
close $fh
