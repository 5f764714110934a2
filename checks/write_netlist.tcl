source flow/libraries.tcl
read_db $::env(NETLIST_DB)

# taps, fill and decap have no logic function and no model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
            [string match {DECAP*} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
