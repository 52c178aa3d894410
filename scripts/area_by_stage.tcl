# Standard-cell area by class at each stage

# One OpenROAD session reads one database only (ORD-0047), so each stage's database is listed by a
# run of this same script with AREA_STAGE set, and the first run classifies the lists.
# Cells are classed in this order: fill (CORE SPACER) and macros apart, ties, antenna diodes, then
# by name. A name from the synthesized netlist is unchanged, resized, or a scan flop from the
# floorplan's scan_replace. A new name is the clock tree's if it drives a CLOCK net or carries a
# name that flow/cts.tcl or the tree builder gives, and otherwise repair's, split by master.

proc fail {message} {
    puts "area: FAILED, $message"
    exit 1
}

# A run for one stage: list the masters and instances of its database
if {[info exists ::env(AREA_STAGE)]} {
    read_db $::env(AREA_STAGE)
    set block [ord::get_db_block]
    set handle [open $::env(AREA_LIST) w]
    puts $handle "dbu [$block getDefUnits]"
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            puts $handle "master [$master getName] [$master getType] [expr {[$master getWidth] * [$master getHeight]}]"
        }
    }
    foreach inst [$block getInsts] {
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        puts $handle "inst [$inst getName] [[$inst getMaster] getName] $clock"
    }
    puts $handle "end [llength [$block getInsts]]"
    close $handle
    exit 0
}

foreach name {AREA_BUILD AREA_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set build $::env(AREA_BUILD)
set out $::env(AREA_OUT)
set top arlon_cov
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stages {
    repaired place/repaired.odb
    placed place/placed.odb
    tree cts/tree.odb
    cts cts/cts.odb
    grt_repaired route/global_repaired.odb
    routed route/routed.odb
    eco route/eco.odb
    final route/final.odb
}
set clock_patterns {clkbuf_* clkload* delaybuf_* core_clock_band_* bank_clock_* *_band_a *_band_b}
foreach file [concat synth/$top.v synth/stat.txt [dict values $stages]] {
    if {![file exists $build/$file]} { fail "$build/$file is missing" }
}
if {![file exists $liberty]} { fail "$liberty is missing" }
file mkdir $out

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# Add a count and an area to a class of a stage
set table [dict create]
proc add {stage class area {count 1}} {
    dict update ::table $stage,$class entry {
        if {![info exists entry]} { set entry {0 0} }
        set entry [list [expr {[lindex $entry 0] + $count}] [expr {[lindex $entry 1] + $area}]]
    }
}

# Cell areas from the Liberty that synthesis maps to, the first area after each cell's name
set lib_area [dict create]
set cell {}
foreach line [read_lines $liberty] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne {} && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)\s*;} $line -> area]} {
        dict set lib_area $cell $area
        set cell {}
    }
}

# The synthesized netlist, one instance a line as Yosys writes it
set synth [dict create]
foreach line [read_lines $build/synth/$top.v] {
    if {![regexp {^  (sg13g2_|RM_IHPSG13_)} $line]} continue
    if {![regexp {^  (\S+) +(\S+) +\($} $line -> master name]} { fail "cannot parse netlist line: $line" }
    if {[string index $name 0] eq "\\"} {
        set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    dict set synth $name $master
    if {[string match RM_IHPSG13_* $master]} {
        add synth macro 0
    } elseif {![dict exists $lib_area $master]} {
        fail "no Liberty area for $master"
    } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
        add synth tie [dict get $lib_area $master]
    } elseif {[string match sg13g2_buf_* $master]} {
        add synth synth_buffer [dict get $lib_area $master]
    } else {
        add synth rest [dict get $lib_area $master]
    }
}

# Check the netlist against Yosys's own count and area
set stat [join [read_lines $build/synth/stat.txt] \n]
if {![regexp -line {^\s+(\d+)\s+\S+\s+cells$} $stat -> stat_cells] ||
    ![regexp "Chip area for module '\\\\$top': (\[0-9.\]+)" $stat -> stat_area]} {
    fail "cannot parse the cell count and chip area in $build/synth/stat.txt"
}
if {$stat_cells != [dict size $synth]} { fail "$stat_cells cells in stat.txt, [dict size $synth] read from the netlist" }
set synth_total 0.0
foreach class {tie synth_buffer rest} {
    if {[dict exists $table synth,$class]} { set synth_total [expr {$synth_total + [lindex [dict get $table synth,$class] 1]}] }
}
if {abs($synth_total - $stat_area) > 0.01} { fail "netlist area $synth_total um2 differs from stat.txt's $stat_area um2" }
add synth total $synth_total [expr {[dict size $synth] - [lindex [dict get $table synth,macro] 0]}]
puts [format "area: synth, %d cells, %.2f um2 by Liberty (stat.txt %s um2)" [lindex [dict get $table synth,total] 0] $synth_total $stat_area]

# Each stage: list its database in a run of its own, then classify the cells
foreach {stage path} $stages {
    set list $out/$stage.cells
    set ::env(AREA_STAGE) $build/$path
    set ::env(AREA_LIST) $list
    if {[catch {exec -ignorestderr openroad -exit -no_init -threads 4 [info script]} message]} {
        fail "reading $build/$path: [string range $message end-500 end]"
    }
    unset ::env(AREA_STAGE) ::env(AREA_LIST)
    set lines [read_lines $list]
    file delete $list
    set kinds [dict create]
    set areas [dict create]
    set seen [dict create]
    set count 0
    foreach line $lines {
        if {$line eq {}} continue
        if {[regexp {^dbu (\d+)$} $line -> dbu]} {
            set square [expr {double($dbu) * $dbu}]
        } elseif {[regexp {^master (\S+) (\S+) (\d+)$} $line -> master kind area]} {
            dict set kinds $master $kind
            dict set areas $master [expr {$area / $square}]
        } elseif {[regexp {^inst (\S+) (\S+) ([01])$} $line -> name master clock]} {
            incr count
            set area [dict get $areas $master]
            set kind [dict get $kinds $master]
            set before {}
            if {[dict exists $synth $name]} {
                set before [dict get $synth $name]
                dict set seen $name 1
            }
            if {$kind eq "CORE_SPACER"} {
                add $stage fill $area
                continue
            }
            if {[string match BLOCK* $kind]} {
                add $stage macro 0
                continue
            }
            add $stage total $area
            if {$master in {sg13g2_tiehi sg13g2_tielo}} {
                add $stage tie $area
            } elseif {$master eq "sg13g2_antennanp"} {
                add $stage antenna $area
            } elseif {$before eq $master} {
                add $stage rest $area
            } elseif {$before ne {}} {
                set class [expr {[string match sg13g2_sdf* $master] && [string match sg13g2_df* $before] ? "scan" : "resized"}]
                add $stage $class $area
                add $stage ${class}_synth [dict get $areas $before]
            } else {
                set pattern {}
                foreach candidate $clock_patterns {
                    if {[string match $candidate $name]} { set pattern $candidate; break }
                }
                if {$clock || $pattern ne {}} {
                    add $stage clock $area
                    add $stage clock:[expr {$pattern ne {} ? $pattern : "CLOCK_net_driver"}] $area
                    continue
                }
                switch -glob $master {
                    sg13g2_buf_* { add $stage repair_buffer $area }
                    sg13g2_dlygate* { add $stage repair_delay $area }
                    sg13g2_inv_* { add $stage repair_inverter $area }
                    default { add $stage repair_other $area }
                }
                regexp {^[^0-9]*} $name prefix
                add $stage repair:[string trimright $prefix _]* $area
            }
        } elseif {![regexp {^end (\d+)$} $line -> listed] || $listed != $count} {
            fail "cannot parse the listing of $build/$path: $line"
        }
    }
    if {![info exists listed] || $listed != $count} { fail "the listing of $build/$path is incomplete" }
    unset listed

    # The netlist at LEF areas, and the masters whose Liberty and LEF areas differ
    if {![info exists synth_lef]} {
        set synth_lef 0.0
        set differing {}
        dict for {name master} $synth {
            if {[string match RM_IHPSG13_* $master]} continue
            set synth_lef [expr {$synth_lef + [dict get $areas $master]}]
            set step [expr {[dict get $areas $master] - [dict get $lib_area $master]}]
            if {abs($step) > 0.0005 && ![dict exists $differing $master]} {
                dict set differing $master [format "%s LEF %+.4f um2" $master $step]
            }
        }
        set lef_note [format "The netlist at LEF areas: %.2f um2 (Liberty and LEF differ for %s)." \
            $synth_lef [expr {[dict size $differing] ? [join [dict values $differing] ", "] : "no master"}]]
        puts "area: $lef_note"
    }

    # Netlist cells that the stage no longer holds, at their LEF area
    dict for {name master} $synth {
        if {![dict exists $seen $name] && ![string match BLOCK* [dict get $kinds $master]]} {
            add $stage removed [dict get $areas $master]
        }
    }
    puts [format "area: %s, %d cells, %.2f um2, %d fill cells, from %s" $stage \
        [lindex [dict get $table $stage,total] 0] [lindex [dict get $table $stage,total] 1] \
        [expr {[dict exists $table $stage,fill] ? [lindex [dict get $table $stage,fill] 0] : 0}] $build/$path]
}

# Write the table, classes as rows and stages as columns, and the same figures as CSV
set rows {
    tie "tie cells"
    synth_buffer "buffers from synthesis"
    repair_buffer "repair: buffers"
    repair_delay "repair: delay cells"
    repair_inverter "repair: inverters"
    repair_other "repair: other"
    resized_synth "resized: at synthesis"
    resized "resized: now"
    scan_synth "scan flops: at synthesis"
    scan "scan flops: now"
    clock "clock tree"
    antenna "antenna diodes"
    rest "rest (unchanged)"
    removed "netlist cells removed"
    total "TOTAL standard cells"
    fill "fill (not in total)"
    macro "macros (not in total)"
}
set columns [concat synth [dict keys $stages]]
set text [open $out/area_by_stage.txt w]
set csv [open $out/area_by_stage.csv w]
puts $csv "stage,class,count,area_um2"
puts $text "Standard-cell area by class, $build"
puts $text "Synthesis from the netlist with Liberty areas, every other stage with LEF width x height."
puts $text "At synthesis: areas of the same cells' netlist masters; removed: netlist cells the stage lacks."
puts $text "$lef_note\n"
foreach {field title} {0 "Count" 1 "Area (um2)"} {
    set header [format "%-26s" $title]
    foreach column $columns { append header [format " %12s" $column] }
    puts $text $header
    foreach {class label} $rows {
        if {$class eq "macro" && $field == 1} continue
        set line [format "%-26s" $label]
        foreach column $columns {
            if {![dict exists $table $column,$class]} {
                append line [format " %12s" -]
            } elseif {$field == 0} {
                append line [format " %12d" [lindex [dict get $table $column,$class] 0]]
            } else {
                append line [format " %12.2f" [lindex [dict get $table $column,$class] 1]]
            }
        }
        puts $text $line
    }
    puts $text ""
}
foreach column $columns {
    foreach {class label} $rows {
        if {[dict exists $table $column,$class]} {
            lassign [dict get $table $column,$class] count area
            puts $csv [format "%s,%s,%d,%s" $column $class $count [expr {$class eq "macro" ? "" : [format %.4f $area]}]]
        }
    }
}

# Name prefixes of the cells that repair and the clock tree added, stage by stage
puts $text "Names of added cells (repair: the name up to its first digit; clock: the rule that matched)"
foreach stage [dict keys $stages] {
    foreach group {repair clock} {
        set names {}
        dict for {key entry} $table {
            if {![string match $stage,$group:* $key]} continue
            set name [string range $key [string length $stage,$group:] end]
            lappend names [list $name {*}$entry]
            puts $csv [format "%s,%s:%s,%d,%.4f" $stage $group $name {*}$entry]
        }
        set names [lmap name [lsort -index 1 -integer -decreasing $names] { format "%s %d" {*}[lrange $name 0 1] }]
        puts $text [format "%-13s %-7s %s" $stage $group [join $names ", "]]
    }
}
close $text
close $csv
puts "area: written $out/area_by_stage.txt and $out/area_by_stage.csv"
