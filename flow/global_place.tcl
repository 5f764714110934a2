source flow/libraries.tcl
read_db $::env(BUILD)/pdn/lto.odb
read_constraints constraints/lto_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)

buffer_ports
global_connect

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

write_db $::env(BUILD)/place/1_global.odb
