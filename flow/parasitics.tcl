# Extracted parasitics by corner

# Extract with the platform's rules and read them at both corners
# The rules are nominal only. The slow corner reads the capacitance 12% up and the fast corner
# 12% down, which is the spread of the kit's other rule sets and what sign-off assumes.
proc extract_corners {folder} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $folder/nominal.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set input [open $folder/nominal.spef]
        set output [open $folder/$corner.spef w]
        puts -nonewline $output [regsub {\*C_UNIT 1 PF} [read $input] "*C_UNIT $scale PF"]
        close $input
        close $output
        read_spef -corner $corner $folder/$corner.spef
    }
    puts "parasitics: $folder/slow.spef (capacitance x1.12) and $folder/fast.spef (x0.88)"
}
