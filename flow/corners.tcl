source flow/checks.tcl
suppress_message STA 1212

set platform $::env(PLATFORM_DIR)
set lib $::env(LIB_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x32.lef

# setup at SS, hold at SS and FF; the SRAMs have one typical view for both
set corners SS
lappend corners FF
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
}
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach vt {LVT RVT SLVT} {
        # the kit ships a second, newer RVT FF view of one group; keep the
        # release that the other corners use, so every corner has the same arcs
        set groups {}
        foreach file [lsort [glob $lib/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
            set group [regsub {_nldm_.*} [file tail $file] {}]
            if {$group ni $groups} {
                lappend groups $group
                read_liberty {*}$corner_option $file
            }
        }
    }
    read_liberty {*}$corner_option $lib/fakeram7_64x256.lib
    read_liberty {*}$corner_option $lib/fakeram7_256x32.lib
}
