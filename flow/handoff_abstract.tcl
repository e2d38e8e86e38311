read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# The M7 blockages reserve tracks for the chip's buses. They are removed in this session
# only, so that the abstract blocks M7 where the block's own wires are and leaves the
# reserved tracks open to the chip's router.
set m7 [[ord::get_db_tech] findLayer M7]
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $obstruction
        incr reserved
    }
}
if {$reserved == 0} {
    utl::error FLW 995 "the final database has no M7 blockages"
}
write_abstract_lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
utl::info FLW 996 "abstract written with $reserved reserved M7 bands left open"
