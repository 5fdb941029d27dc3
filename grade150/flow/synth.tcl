yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out $::env(OUT)
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# kit cells and macros as black boxes
foreach lib [concat $cell_lib $macro_libs] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list --top $::env(TOP) --ignore-assertions]
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
if {[info exists ::env(REPLAY_WINDOW)] && $::env(REPLAY_WINDOW) ne ""} {
  lappend slang_args -G REPLAY_WINDOW=$::env(REPLAY_WINDOW)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# The corridor launch and pair write registers load the same word every cycle, and Yosys would
# merge them into one register that drives all eight buffer macros across both corridors. They
# are kept apart, so that each corridor and each pair gets its own.
yosys proc
setattr -set keep 1 w:u_reasm.launch_*_q w:u_reasm.pair_*_q %u %ci1 {t:$*dff} %i
select -assert-min 9 w:u_reasm.launch_*_q w:u_reasm.pair_*_q %u %ci1 {t:$*dff} %i

# registers copied beside their load groups carry (* keep *) in the RTL and stay apart in the same way
setattr -set keep 1 w:* a:keep %i %ci1 {t:$*dff} %i

# registers take their names in their own module, before flattening adds the instance path
synth -top $::env(TOP) -noabc
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -full
opt_clean -purge

# the platform bars these cells; the clock gate the RTL instantiates is kept as an instance
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# the platform's "area" steps (map -B met the period where the default did not), without wire loads
# ABC picks the wire-load model by the area of its own logic, and this design sits on the Liberty's
# step from 30k to 50k at 190,512 um2, where a change of a few gates more than doubled the buffers.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
setundef -zero
abc -script "+strash;dch;map,-B,0.9;topo;stime;buffer;upsize;dnsize" -liberty $cell_lib {*}$dont_use \
  -constr $constraints

splitnets
opt_clean -purge

# one tie cell for each constant pin, so that placement can put it beside its load
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# cell counts with and without the buffers that ABC adds for its own timing
proc count_cells {pattern} {
  set names [string trim [tee -q -s result.string select -list t:$pattern]]
  return [llength [split $names "\n"]]
}
set cells [count_cells sg13g2_*]
set buffers [count_cells sg13g2_buf_*]
set ties [count_cells sg13g2_tie*]
set handle [open $out/reports/synth_cells.txt w]
puts $handle "cells $cells"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "cells_without_buffers [expr {$cells - $buffers}]"
puts $handle "logic_cells [expr {$cells - $buffers - $ties}]"
puts $handle "flops [count_cells sg13g2_*df*]"
puts $handle "clock_gates [count_cells sg13g2_slgcp_1]"
puts $handle "macros [count_cells RM_IHPSG13_*]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
