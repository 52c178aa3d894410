# Fixed latency check

set netlist $::env(CHECK_NETLIST)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![file exists $netlist]} {
    puts "latency: netlist $netlist is missing"
    puts "LATENCY FAIL"
    exit 1
}

# Read the kit views and link the netlist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_verilog $netlist
link_design arlon_cov
set block [ord::get_db_block]
puts "latency: checking $netlist"

set failures 0
proc fail {message} {
    global failures
    if {$failures < 20} { puts "latency: FAIL $message" }
    incr failures
}

# Sort masters into the kinds that the rules tell apart
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $name]} { return buffer }
    if {[regexp {^sg13g2_inv_\d+$} $name]} { return inverter }
    if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} { return register }
    if {[regexp {^sg13g2_tie(hi|lo)$} $name]} { return tie }
    if {$name eq "sg13g2_antennanp"} { return diode }
    return logic
}

# Find the loads of a net through buffers and inverters, each with its count of inversions
proc loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set type [kind $inst]
        # Skip antenna diodes, which have no output and add no logic
        if {$type eq "diode"} continue
        if {$type in {buffer inverter}} {
            set next [expr {$inversions + ($type eq "inverter")}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads [$output getNet] $next]
                }
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm $inversions] }
    }
    return $found
}

# Find the driver of a net back through buffers
proc driver_of {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return $bterm }
            }
            return NULL
        }
        if {[kind [$driver getInst]] ne "buffer"} { return $driver }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

proc is_bterm {object} { string match "*dbBTerm*" $object }
proc pin_name {object} {
    if {[is_bterm $object]} { return [$object getName] }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Check that a pass-through register is clocked from core_clk and has no reset or set
proc check_stage {inst label} {
    set clock [driver_of [[$inst findITerm CLK] getNet]]
    if {$clock eq "NULL" || ![is_bterm $clock] || [$clock getName] ne "core_clk"} {
        fail "$label [$inst getName] is not clocked by core_clk through buffers alone"
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || [is_bterm $driver] || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
            fail "$label [$inst getName] has $pin driven by [expr {$driver eq "NULL" ? "nothing" : [pin_name $driver]}]"
        }
    }
}

# Follow one pass-through stage, whose only load apart from scan data must be a D pin or the port
proc next_stage {net label} {
    set targets {}
    foreach load [loads $net] {
        lassign $load object inversions
        if {[is_bterm $object] && [string match scan_out* [$object getName]]} continue
        if {![is_bterm $object] && [[$object getMTerm] getName] eq "SCD"} continue
        lappend targets $load
    }
    if {[llength $targets] != 1} {
        fail "$label reaches [llength $targets] loads: [join [lmap target $targets {pin_name [lindex $target 0]}] {, }]"
        return {}
    }
    return [lindex $targets 0]
}

# Trace cube_in_* to cube_out_* through two registers and buffers or inverter pairs
set bits 0
foreach {bus width} {data 64 side 8} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set input "cube_in_${bus}\[$bit\]"
        set before $failures
        set output "cube_out_${bus}\[$bit\]"
        set bterm [$block findBTerm $input]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "$input is missing or open"; continue }
        set net [$bterm getNet]
        set inversions 0
        set stages {}
        set reached {}
        for {set stage 1} {$stage <= 3} {incr stage} {
            set target [next_stage $net "$input after [llength $stages] registers"]
            if {$target eq {}} break
            lassign $target object count
            incr inversions $count
            if {[is_bterm $object]} { set reached [$object getName]; break }
            set inst [$object getInst]
            if {[kind $inst] ne "register" || [[$object getMTerm] getName] ne "D"} {
                fail "$input passes [pin_name $object], which is logic"
                break
            }
            check_stage $inst "$input stage $stage"
            lappend stages $inst
            set net [[$inst findITerm Q] getNet]
        }
        if {$reached eq {}} {
            if {[llength $stages] == 3} { fail "$input passes more than two registers" }
            continue
        }
        if {$reached ne $output} { fail "$input arrives at $reached, not $output" }
        if {[llength $stages] != 2} { fail "$input reaches $reached through [llength $stages] registers, not two" }
        if {$inversions % 2} { fail "$input arrives inverted at $reached" }
        if {$failures == $before} { incr bits }
    }
}
puts "latency: pass-through, $bits of 72 bits through exactly two registers without reset or logic"

# Collect the registers, macro outputs and input ports in the combinational fan-in of a net
proc fanin {net} {
    set registers [dict create]
    set pins {}
    set visited [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $visited [$current getId]]} continue
        dict set visited [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend pins [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            switch [kind $inst] {
                register { dict set registers $inst 1 }
                macro { lappend pins [pin_name $iterm] }
                tie {}
                default {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} { lappend pending [$input getNet] }
                    }
                }
            }
        }
    }
    return [list $registers $pins]
}

# Find the queue banks, which are the two-port macros
set queue_macros [dict create]
foreach inst [$block getInsts] {
    if {[kind $inst] eq "macro" && [string match *_2P_* [[$inst getMaster] getName]]} {
        dict set queue_macros [$inst getName] 1
    }
}
if {[dict size $queue_macros] != 4} { fail "[dict size $queue_macros] queue macros, want 4" }
proc reads_queue {pins} {
    global queue_macros
    foreach pin $pins {
        set inst [lindex [split $pin /] 0]
        if {[dict exists $queue_macros $inst]} { return 1 }
    }
    return 0
}

# Classify a register by its own fan-in as a queue read register, a later data register or control
array set role {}
proc role_of {inst} {
    global role
    set name [$inst getName]
    if {[info exists role($name)]} { return $role($name) }
    lassign [fanin [[$inst findITerm D] getNet]] registers pins
    if {[reads_queue $pins]} {
        set role($name) queue_read
        return queue_read
    }
    set role($name) control
    foreach other [dict keys $registers] {
        if {$other eq $inst} continue
        lassign [fanin [[$other findITerm D] getNet]] - other_pins
        if {[reads_queue $other_pins]} { set role($name) data; break }
    }
    return $role($name)
}

# Check that each operand register is loaded from queue read registers through logic alone
set operands {}
foreach inst [$block getInsts] {
    if {[kind $inst] eq "register" && [regexp {(^|\.)lane_[iq]\\?\[} [$inst getName]]} { lappend operands $inst }
}
if {[llength $operands] == 0} { fail "no operand registers (lane_i, lane_q) found" }
set sources [dict create]
set controls [dict create]
set loaded 0
foreach inst $operands {
    set name [$inst getName]
    set before $failures
    lassign [fanin [[$inst findITerm D] getNet]] registers pins
    foreach pin $pins { fail "$name is loaded from $pin without a register between" }
    set queue_reads 0
    foreach register [dict keys $registers] {
        switch [role_of $register] {
            queue_read {
                incr queue_reads
                dict set sources [$register getName] 1
            }
            data { fail "$name is loaded from [$register getName], which is a register behind the queue read registers" }
            control { dict set controls [$register getName] 1 }
        }
    }
    if {$queue_reads == 0} { fail "$name is not loaded from any queue read register" }
    if {$failures == $before} { incr loaded }
}
puts "latency: stage X, $loaded of [llength $operands] operand registers loaded from [dict size $sources] queue read registers through logic alone"
puts "latency: stage X selects and conjugates under [dict size $controls] control registers ([lindex [lsort [dict keys $controls]] 0] ...)"

if {$failures} {
    puts "latency: $failures failures"
    puts "LATENCY FAIL"
    exit 1
}
puts "LATENCY PASS"
