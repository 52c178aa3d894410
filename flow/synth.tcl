# Synthesis

yosys -import

set top arlon_cov
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Map to the kit's Liberty, which sign-off and the later stages read
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [list \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set period_ps 7142
file mkdir $out

# Keep the clock gate and scan flops out of inferred logic
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Read cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs { read_liberty -lib $lib }

# Read the RTL
set slang_args [list -j 4 --top $top --ignore-assertions]
if {[info exists ::env(SYNTH_L)] && $::env(SYNTH_L) ne ""} {
    lappend slang_args -G L=$::env(SYNTH_L)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Elaborate and flatten
synth -top $top -flatten -run :fine
synth -top $top -flatten -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge

# Name every register after its output net so that equivalence can pair them
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# Map registers
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Map logic for delay; the script leaves out ABC's buffering and placement repairs the fanout
setundef -zero
set abc_script $out/abc_delay.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle
set abc_constr $out/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $handle
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $abc_constr -D $period_ps
splitnets
opt_clean -purge

# Drive constants from tie cells, one for each use, which placement then shares by location
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Check and write
check -assert -mapped
tee -q -o $out/stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# Count cells with and without buffers and ties
set total 0
set buffers 0
set ties 0
set macros 0
set area 0.0
set handle [open $out/stat.txt]
foreach line [split [read $handle] \n] {
    regexp {Chip area for module '\\arlon_cov': ([0-9.]+)} $line -> area
    if {[regexp {^\s+(\d+)\s+([0-9.Ee+-]+)\s+(sg13g2_\S+|RM_IHPSG13_\S+)\s*$} $line -> count cell_area cell]} {
    } elseif {[regexp {^\s+(\d+)\s+(sg13g2_\S+|RM_IHPSG13_\S+)\s*$} $line -> count cell]} {
        set cell_area 0
    } else {
        continue
    }
    if {[string match RM_IHPSG13_* $cell]} {
        incr macros $count
        continue
    }
    incr total $count
    if {[string match sg13g2_buf_* $cell]} { incr buffers $count }
    if {[string match sg13g2_tie* $cell]} { incr ties $count }
}
close $handle
set handle [open $out/cells.txt w]
puts $handle "cells $total"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "logic_cells [expr {$total - $buffers - $ties}]"
puts $handle "macros $macros"
puts $handle "cell_area_um2 $area"
close $handle
puts "cells $total, buffers $buffers, ties $ties, logic cells [expr {$total - $buffers - $ties}], macros $macros, cell area $area um2"
