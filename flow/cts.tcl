# Clock tree, timing repair behind it, and legalization

source $::env(KIT_SETUP)
foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] { read_liberty $lib }
read_db $::env(BUILD)/3_place.odb

# Functional and shift modes, each at the slow and the fast corner
set modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
foreach {mode sdc} $modes { set_mode $mode }
foreach {mode sdc} $modes {
    define_scene ${mode}_slow -mode $mode -liberty $SLOW_LIB_FILES
    define_scene ${mode}_fast -mode $mode -liberty $FAST_LIB_FILES
}
foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
}
source [file join [file dirname [info script]] stage_margins.tcl]

set block [ord::get_db_block]
set reports $::env(BUILD)/4_cts
set start [clock seconds]

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Wire estimate from the layer values fitted to extraction of this block
source $::env(LAYER_RC_TABLE)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

estimate_parasitics -placement
set record [concat [stage_record placement] [area_record placement]]

# The clock gates stay where the RTL put them: the tree builder may neither copy nor remove one
set gates_before [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CLOCK_GATE_CELLS} continue
    $inst getName
}]]

# The clock gates keep their placed spots while the tree is built. Left free, the tree builder
# drew each lane's gate to the middle of its lane, 700 um from its enable logic, and the weak
# enable driver then missed setup by 0.25 ns until the repair below. Held in place, the gates stay
# beside their enable logic and the tree carries the clock out to the lane instead.
# Spares stay where placement fixed them
set spares_before [lsort [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}]]

set gate_insts [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CLOCK_GATE_CELLS} continue
    set inst
}]
foreach inst $gate_insts { $inst setPlacementStatus FIRM }

# Tree from the kit's clock cells only. Liberty's fanout limit of 8 binds clock nets as well, and
# leaves take at most 7 sinks, so that a metal-only change can join a spare flop to any leaf.
# Options that only our router's own tree builder takes, such as its bound on skew, come from the
# tool set-up.
set tool_options [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis -buf_list $CTS_BUF_LIST -root_buf [lindex $CTS_BUF_LIST end] \
    -sink_clustering_size 7 {*}$tool_options
report_cts -out_file $reports.tree.rpt
foreach inst $gate_insts { $inst setPlacementStatus PLACED }

set gates_after [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CLOCK_GATE_CELLS} continue
    $inst getName
}]]
if {$gates_after ne $gates_before} {
    error "the clock tree changed the clock gates: [llength $gates_before] before, [llength $gates_after] after"
}

# A free slot on every leaf: each net that reaches a register's or a macro's clock pin, and each
# clock gate's output, drives at most 7 pins
set leaves {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_CLK"]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set leaves [$net getName] $net }
}
foreach inst $gate_insts {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { dict set leaves [$net getName] $net }
}
set full_leaves {}
set leaf_sinks 0
dict for {name net} $leaves {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] } elseif {[$iterm isInputSignal]} { incr sinks }
    }
    if {$driver ne "" && [string match *tie* [$driver getName]]} continue
    set leaf_sinks [expr {max($leaf_sinks, $sinks)}]
    if {$sinks > 7} { lappend full_leaves "$name ($sinks)" }
}
puts "clock: [dict size $leaves] leaf nets, at most $leaf_sinks sinks on one"
if {[llength $full_leaves]} {
    error "[llength $full_leaves] clock leaves drive more than 7 sinks, such as [lrange $full_leaves 0 4]"
}

write_db $::env(BUILD)/4_1_tree.odb

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
}
estimate_parasitics -placement
set record [concat $record [stage_record tree_unrepaired]]

# Setup with the clock-tree margin, then hold in both modes at both corners. Hold gets 0.1 ns in
# hand, which the SRAM inputs need on this kit, and may take the delay cells, which are barred
# from everything else.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
repair_timing -setup -setup_margin 0.5
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set spares_after [lsort [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}]]
if {$spares_after ne $spares_before} {
    error "the clock tree stage changed the spares: [llength $spares_before] before, [llength $spares_after] after"
}
write_db $::env(BUILD)/4_cts.odb
write_def $::env(BUILD)/4_cts.def

# Reports
report_clock_skew -setup > $reports.skew.rpt
report_clock_skew -hold >> $reports.skew.rpt
report_clock_latency > $reports.latency.rpt
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports.$scene.max.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports.$scene.min.rpt
}
set_mode func
set record [concat $record [list clk_leaf_sinks_max $leaf_sinks spares [llength $spares_after]] [stage_record tree] [area_record tree] \
    [clock_record clk {func_slow func_fast}] [clock_record ring_clk {func_slow func_fast}]]

# The specification's skew and insertion delay over every flop and macro clock pin of clk. A miss
# is reported and the flow goes on, so that the routed layout shows what it costs.
foreach corner {slow fast} {
    set skew [dict get $record clk_skew_func_${corner}_ns]
    set insertion [dict get $record clk_insertion_func_${corner}_ns]
    if {$skew > 0.6 || $insertion > 3.0} {
        puts "clock: MISS at the $corner corner, skew $skew ns (limit 0.6), insertion $insertion ns (limit 3.0)"
    }
}
lappend record runtime_s [expr {[clock seconds] - $start}]
write_record $reports.summary.txt cts.tcl $record
