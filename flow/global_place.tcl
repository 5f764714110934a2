source flow/libraries.tcl
set out $::env(BUILD)/place
read_db $out/0_banks.odb
read_constraints constraints/lto_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# the tap banks stood still through global placement and are legalized with
# the rest
set block [ord::get_db_block]
set listing [open $out/tap_banks.txt]
set released 0
foreach name [split [string trim [read $listing]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 90 "tap bank cell $name is gone"
    }
    $inst setPlacementStatus PLACED
    incr released
}
close $listing
if {$released == 0} {
    utl::error FLW 91 "no tap bank cells listed in $out/tap_banks.txt"
}
puts "released $released tap bank cells"

write_db $out/1_global.odb
