# Library ECO views and corners

# Read the kit's standard-cell Liberty, revision 0.1.4, at the slow and fast corners
# Release 1.1 was timed against the flow platform's copy, revision 0.1.3. The chip times the block
# with the kit's current revision, so every session on the 1.2 database reads this one.
set eco_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
read_liberty -corner slow $eco_kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $eco_kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner slow $eco_kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $eco_kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Take the frozen flow's settings and procedures without its libraries
# flow/setup.tcl stays as release 1.1 has it, so that make rebuilds 1.1's database. Its corner and
# Liberty commands are turned into no-ops while it is sourced, and restored afterwards.
rename define_corners eco_define_corners
rename read_liberty eco_read_liberty
proc define_corners {args} {}
proc read_liberty {args} {}
source [file dirname [info script]]/../flow/setup.tcl
rename define_corners {}
rename read_liberty {}
rename eco_define_corners define_corners
rename eco_read_liberty read_liberty
