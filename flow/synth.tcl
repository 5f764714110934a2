yosys -import

set out $::env(SYNTH_DIR)
set lib $::env(LIB_DIR)
set vt $::env(SYNTH_VT)

set logic_libs {}
foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend logic_libs $lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
}
set flop_lib $lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# kit cells and macros that the rtl instantiates
foreach file [concat $logic_libs $flop_lib \
        [glob $lib/asap7sc7p5t_*_RVT_SS_nldm_*.lib*] \
        $lib/fakeram7_64x256.lib $lib/fakeram7_256x32.lib] {
    read_liberty -lib -overwrite $file
}

read_slang --top lto --keep-hierarchy --ignore-assertions -G COLUMNS=$::env(COLUMNS) {*}$::env(SYNTH_FILES)
hierarchy -check -top lto

# each array entry stays a word of its own, so that every flip-flop keeps the
# name of its RTL entry; widened, an 8-entry array became two 4-entry words and
# entry 4's flops were named after entry 1 (run 5)
yosys proc
opt_clean
memory -nowiden

synth -top lto -run :fine

# sums of many terms become carry-save trees with one prefix adder; mapped as
# a chain, the tap update's seven-term sum put six full adders and a ripple
# carry on one path, 120 ps over the period at placement
arith_tree -final prefix

# the fine stage of synth without its generic abc, so that carry chains reach
# the mapping below as adders and become Brent-Kung prefix trees; the kit's
# ripple adder cells lost 600 ps on one 32-bit increment, and Kogge-Stone trees
# made the tap update's seven-term sums 317 ps slower in abc's timing
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v
opt -fast -purge
synth -top lto -run check

# register names follow the rtl, so equivalence and scan stitching can find them
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_${vt}"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach file [concat $logic_libs $flop_lib] {
    lappend liberty_args -liberty $file
}
# no buffering in abc, since placement repair buffers with real wire loads;
# without dc2, whose rewriting turned the prefix adders back into ripple
# carries wherever abc's unbuffered estimate left them slack
set script [open $out/abc.script w]
puts $script "strash; &get -n; &fraig -x; &put; scorr; strash; &get -n; &dch -f; &nf {D}; &put; upsize {D}; dnsize {D}; stime -p"
close $script
abc -D $::env(SYNTH_PERIOD_PS) -script $out/abc.script -constr $out/abc.constr {*}$liberty_args {*}$dont_use
opt_clean -purge

# the keep attribute holds the compressor and prefix nets until abc has mapped
# them; kept past it, every kept bit that abc left constant or unread became a
# tie cell and a buffer with no load (1,669 pairs in run 9), which global
# placement heaped in the south-west corner, where global routing overflowed
setattr -unset keep w:*
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${vt} H -locell TIELOx1_ASAP7_75t_${vt} L
setundef -zero
opt_clean -purge

foreach file [concat [glob $lib/asap7sc7p5t_*_RVT_SS_nldm_*.lib*] $lib/fakeram7_64x256.lib $lib/fakeram7_256x32.lib] {
    lappend liberty_args -liberty $file
}
tee -q -o $out/area_by_instance.txt stat {*}$liberty_args
tee -q -o $out/modules.txt ls

# flat netlist, every cell named after its instance path
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_${vt} A Y
opt_clean
check -assert -noinit

write_verilog -noexpr -noattr -nohex -nodec $out/lto.v
