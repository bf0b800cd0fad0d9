# eqcheck job: the routed netlist against the RTL reference with scan held off, run from the job's folder

lassign $argv kit_setup findings threads top
source $kit_setup

proc quoted {items} {
    return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

puts "input_paths:"
puts "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts "  - [quoted {in/final.v in/ref.v.boxes}]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $SLOW_LIB_FILES]"

puts "mode: replace"
puts "reset: {rst_n: 0, ring_rst_n: 0}"
puts "reset_cycles: 4"

# Functional mode only: the scan path and the scan_mode reset and clock choices are left to
# the scan shift simulation
puts "constants: {scan_en: 0, scan_mode: 0}"

# Findings of x in the reference make the x a don't-care, as for the synthesized netlist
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
puts "control_rule: off"

# Filler, decap, tap and antenna cells, by their LEF class. Each must be free of outputs,
# because a dropped cell with an output would leave its net undriven.
set physical {}
set master ""
set channel [open $SC_LEF]
foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        continue
    }
    if {[regexp {^\s*CLASS\s+CORE\s+(SPACER|ANTENNACELL|WELLTAP)\s*;} $line]} {
        lappend physical $master
    } elseif {[regexp {^\s*DIRECTION\s+OUTPUT} $line] && $master in $physical} {
        error "$master is a filler, tap or antenna cell by its LEF class, but has an output pin"
    }
}
close $channel
if {![llength $physical]} { error "$SC_LEF has no filler or antenna cell" }
puts "ignored_cells: [quoted $physical]"

puts "hints: [quoted in/hints]"
puts "threads: $threads"
# jerez_chn's changed netlist took 6 minutes alone and ran out of 9 beside two sign-off runs
puts "budget_wall_s: 1200"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
