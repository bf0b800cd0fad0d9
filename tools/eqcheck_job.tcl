# eqcheck job: the synthesized netlist against the RTL reference, run from the job's folder

lassign $argv kit_setup findings threads top
source $kit_setup

proc quoted {items} {
    return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

puts "input_paths:"
puts "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts "  - [quoted {in/synth.v in/ref.v.boxes}]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"

# Macros are compared at their pins, so their Liberty views stand beside the cells'
puts "liberty_files: [quoted $SLOW_LIB_FILES]"

puts "mode: replace"

# Both resets held long enough to pass their two-flop synchronizers
puts "reset: {rst_n: 0, ring_rst_n: 0}"
puts "reset_cycles: 4"

# Where the reference holds an x (a read past the end of a vector, say), the netlist may give
# any value there, so such findings make the x a don't-care and are named in the job
set channel [open $findings]
set unknown [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case) }]
close $channel
if {[llength $unknown]} {
    foreach finding $unknown { puts "# $finding" }
    puts "golden_x: dont_care"
} else {
    puts "golden_x: free"
}
puts "coarse_cells: true"
puts "clock: [quoted {clk ring_clk}]"

# Two asynchronous clocks: the check of pulses on clocks and resets has to be off, so glitches
# and the crossings themselves are left to the crossing check of sign-off
puts "control_rule: off"

puts "hints: [quoted in/hints]"
puts "threads: $threads"
puts "budget_wall_s: 3600"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
