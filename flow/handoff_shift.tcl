source flow/libraries.tcl
set out $::env(HANDOFF_OUT)
read_db $::env(BUILD)/final/lto.odb

# the port budgets follow the mean clock arrivals, so the parasitics come first
read_spef $::env(BUILD)/final/lto.spef
set ::clock_tree_built 1
read_constraints constraints/lto_shift.sdc
write_sdc -no_timestamp $out/lto_shift.sdc

set built [open $out/check/built.tsv a]
puts $built "lto_shift.sdc\tflow/handoff_shift.tcl: write_sdc after constraints/lto_shift.sdc"
close $built
