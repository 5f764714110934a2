source flow/libraries.tcl
read_db $::env(BUILD)/place/2_stitched.odb
read_constraints constraints/lto_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

check_constraints

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    utl::error FLW 4 "$unplaced instances are not placed"
}
report_worst_slack -max
report_tns
