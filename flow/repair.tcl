# Repair helpers

# Remove chains of buffers that setup repair strung on side paths
# repair_timing can leave dozens of sg13g2_buf_1 in a row on one net and then fail on that path.
# In run 17's clock tree stage, 221 such buffers made the slow corner's setup
# -1.011 ns, and with them removed one more setup repair reached +0.024 ns. A buffer is in a chain
# when it is an sg13g2_buf_1 or sg13g2_buf_2 whose input net joins it to another such rebuffer cell
# and nothing else. Larger rebuffer cells in a row are repeaters on a long wire and stay.
proc remove_buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getITerms]] != 2} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match rebuffer* [$driver getName]] &&
                [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} { lappend names [$inst getName] }
        }
    }
    # An empty list would remove every buffer, the clock tree too
    if {[llength $names] > 0} { remove_buffers {*}$names }
    return [llength $names]
}

# Run electrical repairs with scan_en and test_mode free
# Sign-off holds them at 0 in the functional mode and at 1 in shift, and judges slew, capacitance
# and fanout in both. Held at a constant, their nets look idle to buffer_ports and repair_design,
# which in a trial left scan_en's 4,363 pins on one net without a buffer.
proc with_test_inputs_free {body} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    uplevel 1 $body
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Repair hold with delay cells for large misses and plain buffers for the rest
# Run 30 kept about 650 hold cells, all sg13g2_dlygate4sd3_1 (16.3 um2, 0.24 to 0.32 ns at the fast
# corner with a small load), which repair_timing takes for every miss because they give the most
# delay for their area. Most misses are small: on run 29's tree 422 endpoints were under the
# 0.08 ns margin and 128 under 0, and 430 of run 30's hold cells feed a scan data pin next to its
# chain neighbour. sg13g2_buf_1 gives 0.04 to 0.1 ns there for 7.3 um2. So endpoints more than
# 0.08 ns short of the margin get delay cells first, and the rest plain buffers.
proc repair_hold {margin setup_margin} {
    repair_timing -hold -hold_margin [expr {max(0.0, $margin - 0.08)}] -setup_margin $setup_margin
    set_dont_use {sg13g2_dlygate*}
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    unset_dont_use {sg13g2_dlygate*}
}
