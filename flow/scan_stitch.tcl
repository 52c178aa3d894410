# Scan chain stitching by location

# Order a strip of units up its west half and back down its east half, so both ends face south
proc snake {units} {
    set xs [lsort -real [lmap unit $units {lindex $unit 1}]]
    set median [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach unit $units {
        if {[lindex $unit 1] < $median} { lappend up $unit } else { lappend down $unit }
    }
    return [concat [lsort -real -index 2 $up] [lsort -real -decreasing -index 2 $down]]
}

# Cut units, sorted west to east, into strips of about equal flop count
proc strips {units count} {
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 0]] }
    set sorted [lsort -real -index 1 $units]
    set result {}
    set strip {}
    set filled 0
    foreach unit $sorted {
        lappend strip $unit
        incr filled [llength [lindex $unit 0]]
        if {[llength $result] < $count - 1 && $filled >= $total * ([llength $result] + 1) / double($count)} {
            lappend result $strip
            set strip {}
        }
    }
    lappend result $strip
    return $result
}

# A chain unit, its flops and the place of the first
proc unit {block members} {
    set dbu [$block getDefUnits]
    lassign [[$block findInst [lindex $members 0]] getLocation] x y
    return [list $members [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The flop whose D is driven by this flop's Q, if there is exactly one
proc next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [[$iterm getInst] getName]
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}

proc stitch_scan_chains {core_chains fabric_chain} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Sort scan flops into clock domains
    foreach clock {core_clk fabric_clk} {
        set names($clock) {}
        foreach cell [all_registers -clock $clock -cells] {
            if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
                lappend names($clock) [[sta::sta_to_db_inst $cell] getName]
            }
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    set sorted [expr {[llength $names(core_clk)] + [llength $names(fabric_clk)]}]
    if {$sorted != $scan_flops} {
        error "scan: $scan_flops scan flops, but $sorted of them are clocked by core_clk or fabric_clk"
    }

    # Keep each synchronizer's stages together and in order, so no chain ends on a first stage
    # Synthesis names the last stage after the synchronizer's output, so stages are followed by
    # connection from the first one.
    foreach clock {core_clk fabric_clk} {
        set grouped [dict create]
        set units($clock) {}
        foreach name $names($clock) {
            if {![regexp {sync[^.]*\.stage\\?\[0\\?\]} $name]} continue
            set members [list $name]
            set current $name
            while {1} {
                set next [next_stage [$block findInst $current]]
                if {$next eq {}} break
                lappend members $next
                if {![regexp {sync[^.]*\.stage} $next]} break
                set current $next
            }
            foreach member $members { dict set grouped $member 1 }
            lappend units($clock) [unit $block $members]
        }
        foreach name $names($clock) {
            if {![dict exists $grouped $name]} { lappend units($clock) [unit $block [list $name]] }
        }
    }

    # Assign chains, seven on core_clk and one on fabric_clk
    set chains {}
    foreach strip [strips $units(core_clk) $core_chains] { lappend chains [snake $strip] }
    lappend chains [snake $units(fabric_clk)]

    # End each chain on a flop that drives no port, so scan_out gets a net of its own
    set chains [lmap chain $chains {
        set last [llength $chain]
        while {[incr last -1] >= 0} {
            set name [lindex [lindex $chain $last 0] end]
            set net [[[$block findInst $name] findITerm Q] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
        }
        if {$last < 0} { error "scan: every flop of a chain drives a port" }
        concat [lreplace $chain $last $last] [list [lindex $chain $last]]
    }]

    # Connect shift data and enable
    set enable [[$block findBTerm scan_en] getNet]
    set index 0
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $previous
        }
        set length 0
        foreach unit $chain {
            foreach name [lindex $unit 0] {
                set inst [$block findInst $name]
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $enable
                set output [$inst findITerm Q]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "${name}_scan"]
                    $output connect $previous
                }
                incr length
            }
        }

        # Replace the RTL's tie on scan_out with the chain's last flop
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $tied
                    break
                }
            }
        }
        if {[$previous getBTerms] ne ""} {
            error "scan: chain $index would end on a net that already drives a port"
        }
        $scan_out connect $previous
        set domain [expr {$index < $core_chains ? "core_clk" : "fabric_clk"}]
        puts "scan: chain $index on $domain, $length flops"
        incr index
    }
}
