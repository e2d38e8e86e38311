# The flow legalizes right after the clock tree and inside the global route's repairs,
# with no hook in between. Each of those calls is wrapped so that added cells first
# join the domain of their loads, or the legalizer would push the fence's new buffers
# out of the fence.
if {[info commands ::detailed_placement_unchecked] eq ""} {
    rename ::detailed_placement ::detailed_placement_unchecked
    proc ::detailed_placement {args} {
        source $::env(DESIGN_DIR)/domain_buffers.tcl
        ::detailed_placement_unchecked {*}$args
    }
}
