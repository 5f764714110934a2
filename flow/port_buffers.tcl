source flow/libraries.tcl
read_db $::env(BUILD)/pdn/lto.odb
read_constraints constraints/lto_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)

buffer_ports

# buffer_ports skips inputs under case analysis, so the scan controls and the
# scan clock get their port buffers here
foreach port {scan_clk scan_mode scan_en} {
    insert_buffer -buffer_cell $::env(PLACE_PORT_BUFFER) -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}
global_connect

write_db $::env(BUILD)/place/0_buffered.odb
