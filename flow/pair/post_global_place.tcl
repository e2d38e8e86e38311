# The port registers held at their pins join the legalization again.
global port_registers block
set block [ord::get_db_block]
foreach name $port_registers {
    [$block findInst $name] setPlacementStatus PLACED
}

source $::env(PAIR_FLOW_DIR)/scan_stitch.tcl
