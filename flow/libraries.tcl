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

foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $lib/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $file
    }
}
read_liberty $lib/fakeram7_64x256.lib
read_liberty $lib/fakeram7_256x32.lib
