# Hand-off views of a final layout, one session for each corner and mode

source $::env(KIT_SETUP)
set view $::env(VIEW)
set views $::env(VIEWS)
set top $::env(TOP)
file mkdir $views

# A corner's shift model is named shift_CORNER and reads the SPEF that the corner's own session wrote
set view_mode func
if {[regexp {^shift_(.+)$} $view -> view]} { set view_mode shift }
set prefix [expr {$view_mode eq "shift" ? "${top}_shift" : $top}]

# The session loads one corner only. With several corners loaded, every corner's model gets the
# slow clock-to-output, which hides hold misses at the chip.
set corner ""
foreach key $CORNERS {
    set name [set [string toupper $key]_CORNER]
    if {$view eq $name || ($view eq "layout" && $key eq "slow")} {
        set corner $name
        set lib_files [set [string toupper $key]_LIB_FILES]
    }
}
if {$corner eq "" || ($view_mode eq "shift" && $view eq "layout")} {
    error "views: $::env(VIEW) is neither a corner of the kit set-up ($CORNERS), shift_CORNER nor layout"
}
foreach lib $lib_files { read_liberty $lib }
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Constraint copies without set_driving_cell. The models would otherwise count the clock port's
# driving cell, a cell of the slow library, into every arc at every corner.
set copies [file dirname $views]/views_sdc
file mkdir $copies
foreach mode {func shift} {
    set channel [open $::env([string toupper $mode]_SDC)]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $copies/${top}_$mode.sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $channel
}
set ::clock_tree_built 1

if {$view eq "layout"} {
    # Every layer is obstructed over the whole block, so the supply pins on TopMetal2 are reached
    # only at their ends on the west and east edges
    write_abstract_lef -bloat_occupied_layers $views/${top}.lef

    # Netlists without the filler cells, and with supplies and every cell
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
        }
    }
    write_verilog -remove_cells $fillers $views/${top}.v
    write_verilog -include_pwr_gnd $views/${top}.pg.v

    # Constraints of both modes, written out with each port budget's reference register named
    foreach mode {func shift} { set_mode $mode }
    foreach mode {func shift} { define_scene ${mode}_$corner -mode $mode -liberty $lib_files }
    foreach mode {func shift} {
        set_mode $mode
        read_sdc $copies/${top}_$mode.sdc
    }
    foreach mode {func shift} { write_sdc -mode $mode -digits 4 $views/${top}_$mode.sdc }

    puts "views: ${top}.lef, ${top}.v and ${top}.pg.v, [llength [$block getBTerms]] pins,\
        [llength [$block getInsts]] instances"
    puts "views: ${top}_func.sdc and ${top}_shift.sdc"
} else {
    read_sdc $copies/${top}_$view_mode.sdc

    # Parasitics of a sign-off run where SPEF_DIR names its folder, else our own extraction with
    # the kit's rules. The rules hold one nominal model, so our extraction is the same at every
    # corner.
    set spef $views/${top}_$corner.spef
    if {$view_mode eq "shift"} {
        if {![file exists $spef]} { error "views: $spef is missing, so the $corner session must run first" }
        set source "of $spef"
    } elseif {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
        set given $::env(SPEF_DIR)/$corner.spef
        if {![file exists $given]} { error "views: $given is missing" }
        file copy -force $given $spef
        set source "from $given"
    } else {
        extract_parasitics -ext_model_file $KIT_ROOT/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_spef $spef
        set source "extracted with the kit's rules"
    }
    read_spef $spef

    # Wire capacitance of every net, which tells the corners' parasitics apart
    set scene [lindex [sta::scenes] 0]
    set wire 0.0
    foreach net [get_nets *] { set wire [expr {$wire + [sta::Net_wire_capacitance $net $scene max]}] }
    puts [format "views: %.1f pF of wire in %s" [expr {1e12 * $wire}] [file tail $spef]]

    # Only drivers without loads may lack parasitics, such as the unused read port of the
    # alignment macros. Any other means that the SPEF belongs to another layout.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach name [lrange [split $text \n] 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports $name] }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$ends > 1} { lappend missing $name }
    }
    if {[llength $missing]} {
        error "views: [llength $missing] connected drivers have no parasitics in $spef, such as [lindex $missing 0]"
    }

    write_timing_model -library_name ${prefix}_$corner -cell_name $top $views/${prefix}_$corner.lib
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set written [expr {$view_mode eq "func" ? "${prefix}_$corner.lib and ${top}_$corner.spef" : "${prefix}_$corner.lib"}]
    puts "views: $written, $view_mode mode, parasitics $source"
}
