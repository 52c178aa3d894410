# Flow script at the kit's Liberty

# Run the script that KIT_SCRIPT names with the kit's 0.1.4 corners loaded
# Its own corner and Liberty commands are turned into no-ops, so that flow scripts written for the
# platform's 0.1.3 (flow/finish.tcl, the clock report, the view writer, the shift check) serve the
# library ECO's database unchanged.
source [file dirname [info script]]/setup.tcl
rename define_corners {}
rename read_liberty {}
proc define_corners {args} {}
proc read_liberty {args} {}
source $::env(KIT_SCRIPT)
