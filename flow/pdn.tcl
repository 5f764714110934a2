source flow/libraries.tcl
read_db $::env(BUILD)/floorplan/lto.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set width $::env(PDN_STRAP_WIDTH)
set pitch $::env(PDN_STRAP_PITCH)
set spacing [expr {$pitch / 2 - $width}]

# rails, and M9 straps fed at the block's M9 pins; the rails run parallel to
# M8, so they reach the M9 straps directly
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the M9 straps come in VDD and VSS pairs, and the pattern is centred on the
# core so that every pair fits: at an offset of a quarter pitch the 235.872 um
# core of release 1.1 would hold 44 VSS straps and only 43 VDD
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set pairs [expr {int(floor(($core_width - $pitch / 2 - $width) / $pitch)) + 1}]
set offset [expr {round(($core_width - ($pairs - 1) * $pitch - $pitch / 2) / 2 * 1000) / 1000.0}]
puts "pdn: $pairs M9 strap pairs at a first centre offset of $offset um in a $core_width um core"
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}

# the via stacks down to the rails cross every signal layer, so each is one
# cut wide to leave the tracks free, and one V8 cut has no neighbour to space
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch {0.114 0.114}

# SRAM supply pins are M4 stripes, reached by M5 straps across each macro and
# M8 straps over it up to the M9 straps
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram7_256x32} -voltage_domains CORE \
    -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_MACRO_STRAP_WIDTH) -pitch $::env(PDN_MACRO_STRAP_PITCH) \
    -offset [expr {$::env(PDN_MACRO_STRAP_PITCH) / 4}]
# the M6 and M7 pads under these straps take their width, and M6 allows 0.64 um
set sram_width $::env(PDN_MACRO_UPPER_WIDTH)
add_pdn_stripe -grid sram -layer M8 -width $sram_width -spacing [expr {$pitch / 2 - $sram_width}] -pitch $pitch \
    -offset [expr {$pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen -failed_via_report $::env(BUILD)/pdn/failed_vias.rpt

# M8 and M9 carry no resistance in the kit's RC table
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(BUILD)/pdn/$net.unconnected.txt
}

write_db $::env(BUILD)/pdn/lto.odb
