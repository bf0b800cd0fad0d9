# Synthesis of one level of jerez_chn with gatesyn at the slow corner

lassign $argv kit_setup file_list sdc out_dir threads top defines
source $kit_setup
set_thread_count $threads

# Libraries: standard cells first, so that their units hold
read_liberty -dont_use $DONT_USE_CELLS {*}$SLOW_LIB_FILES
read_lef $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS

# Sources, in the order of the file list
set list_dir [file dirname $file_list]
set includes [list $list_dir]
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set word [string trim [regsub {(//|#).*$} $line ""]]
    if {$word eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $word -> folder] || [regexp {^-I\s*(.+)$} $word -> folder]} {
        lappend includes [string trimright $folder +]
    } elseif {[file isfile $word]} {
        lappend sources $word
    } elseif {[file isfile [file join $list_dir $word]]} {
        lappend sources [file join $list_dir $word]
    } else {
        error "$file_list names $word, which is no file"
    }
}
close $channel
if {![llength $sources]} { error "$file_list names no source" }
foreach folder [lsort -unique $includes] {
    read_rtl -include $folder
}
foreach define $defines {
    read_rtl -define $define=1
}
read_rtl -top $top {*}$sources

# Registers pair by name with the RTL and never hold their complement
set_register_policy keep
set_design_rules -same_polarity

# Modules stay as groups of cells for the reports, with logic optimised across their borders
set_keep_hierarchy -all -across

# Fine clock gates on register enables
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $sdc

# gatesyn takes a reset under the constraints' bound as untimed, and then gives no register
# behind it a clock gate. For synthesis alone the resets and the reset bypass select are timed
# as inputs of their clocks instead; the bound stays in force everywhere else.
unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]
set_input_delay 0.0 -clock clk [get_ports {rst_n scan_mode}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# The decimator outputs and the broadcast copies of each lane group carry equal values, and
# must stay apart so that no wire crosses more than half the die in one cycle
set broadcast [get_cells -hierarchical -quiet *_bcast_q*]
set outputs [get_cells -quiet u_dec*/out_*]
if {![llength $broadcast]} { error "no broadcast register *_bcast_q" }
if {![llength $outputs]} { error "no decimator output register u_dec*/out_*" }
foreach register [concat $broadcast $outputs] {
    set_dont_touch $register
}

# Metal revision ties: both cells of every bit stay, so a later revision step is a change of
# wiring alone, and the read logic takes the net of the loaded one instead of its constant
set revision_ties {}
foreach cell [get_cells -hierarchical -quiet *u_tie_*] {
    if {[string match *u_metal_revision* [get_full_name $cell]]} { lappend revision_ties $cell }
}
if {[llength $revision_ties] != 16} {
    error "[llength $revision_ties] metal revision tie cells found, not 16"
}
set_dont_touch $revision_ties

set modules [dict create "" $top]
foreach instance [get_cells -hierarchical -filter "is_hierarchical == true" *] {
    dict set modules [get_full_name $instance] [get_property $instance ref_name]
}

set hints [file join $out_dir hints]
file delete -force $hints
synthesize -stages $hints
write_hints $hints

# Netlist, flat, with each cell named after the module that holds it
write_netlist -flat -paths [file join $out_dir synth.v]
write_register_record -flat [file join $out_dir synth_registers.tsv]

# Every kept bit must still have its own flip-flop
set missing [expr {[llength [concat $broadcast $outputs]] - [llength [get_cells -hierarchical -quiet *_bcast_q*]]
                   - [llength [get_cells -quiet u_dec*/out_*]]}]
if {$missing != 0} { error "$missing broadcast or decimator output bits lost their own flip-flop" }

# Reference for the equivalence check, from the same sources
write_reference -findings [file join $out_dir ref.found] [file join $out_dir ref.v]

# Reports
report_results > [file join $out_dir synth_results.txt]
report_estimate -path_count 4 > [file join $out_dir synth_estimate.txt]
report_checks -path_count 20 > [file join $out_dir synth_paths.txt]
report_cell_usage > [file join $out_dir synth_cells_by_module.txt]
report_check_types > [file join $out_dir synth_electrical.txt]
report_self_check > [file join $out_dir synth_self_check.txt]

# Cells by instance, each counted in every instance above it. Logic cells leave out buffers,
# ties and macros, as the sign-off size check leaves out buffers and ties.
set columns {logic buffers ties registers gates macros area}
foreach instance [dict keys $modules] {
    foreach column $columns { set count($instance,$column) 0 }
}
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kinds macros
    } elseif {[get_property $cell is_buffer]} {
        set kinds buffers
    } elseif {[string match sg13g2_tie* $type]} {
        set kinds ties
    } elseif {$type in $CLOCK_GATE_CELLS} {
        set kinds {logic gates}
    } elseif {[string match sg13g2_*df* $type]} {
        set kinds {logic registers}
    } else {
        set kinds logic
    }
    set path [get_full_name $cell]
    while {$path ne ""} {
        set path [expr {[string first / $path] < 0 ? "" : [string range $path 0 [string last / $path]-1]}]
        if {![dict exists $modules $path]} { error "cell [get_full_name $cell] lies in no known instance" }
        foreach kind $kinds { incr count($path,$kind) }
        set count($path,area) [expr {$count($path,area) + [get_property $cell area]}]
    }
}
set channel [open [file join $out_dir synth_cells.tsv] w]
puts $channel [join [concat instance module $columns] \t]
foreach instance [lsort [dict keys $modules]] {
    set row [list [expr {$instance eq "" ? $top : $instance}] [dict get $modules $instance]]
    foreach column $columns { lappend row $count($instance,$column) }
    lset row end [format %.0f [lindex $row end]]
    puts $channel [join $row \t]
}
close $channel
puts "synthesis: $count(,logic) logic cells, $count(,buffers) buffers, $count(,ties) ties, $count(,macros) macros"
