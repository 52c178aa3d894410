# Register and netlist views for the duty count

yosys -import

set out $::env(DUTY_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_libs [list \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]

# Read cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs { read_liberty -lib $lib }

# Elaborate and flatten the RTL
read_slang -j 4 --top arlon_cov --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top arlon_cov
yosys proc
flatten
opt_clean

# Map the register arrays to one register per word
memory_collect
memory_map
opt_clean

# Keep the frontend's register names, which opt_dff loses when it slices a register
write_json $out/registers_named.json

# Fold load enables and synchronous resets into the registers
opt_dff
opt_clean
tee -q -o $out/rtl_stat.txt stat
write_json $out/rtl_flat.json
write_verilog -norename -noattr $out/rtl_flat.v

# Read the released netlist for the power split
if {[info exists ::env(DUTY_NETLIST)] && $::env(DUTY_NETLIST) ne ""} {
    design -reset
    read_liberty -lib $cell_lib
    foreach lib $sram_libs { read_liberty -lib $lib }
    read_verilog $::env(DUTY_NETLIST)
    hierarchy -top arlon_cov
    write_json $out/netlist.json
}
