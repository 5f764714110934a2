# one corner a session, so that each view carries only its own delays
source flow/corners.tcl
set out $::env(BUILD)/final
read_db $out/lto.odb
read_sdc $out/lto_view.sdc
read_spef $out/lto.spef
write_timing_model -library_name lto_$::env(VIEW_CORNER) $out/lto_$::env(VIEW_CORNER).lib
