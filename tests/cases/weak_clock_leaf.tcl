# Copy a database with the clock buffer that drives the most clock buffers (then clock pins)
# swapped for sg13g2_buf_1, which breaks the clock slew, or with WEAKEN=0 as it is, for the
# reference. The swapped cell's
# pins no longer meet the wires, and extraction refuses the opens, so both copies keep no wires
# and are timed from their placement. The pins of the weakened net go to TARGET_DB.pins.

source $::env(KIT_SETUP)
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

if {$::env(WEAKEN)} {
    set leaves {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $CLOCK_CELLS || ![string match *buf* $master]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [[[$iterm getInst] getMaster] getName]
            incr sinks [expr {$load in $CLOCK_CELLS ? 10 : [[$iterm getMTerm] getName] eq "CLK"}]
        }
        lappend leaves [list [$inst getName] $sinks $net $master]
    }
    if {![llength $leaves]} { error "no clock buffer in $::env(SOURCE_DB)" }
    lassign [lindex [lsort -index 1 -integer -decreasing [lsort -index 0 $leaves]] 0] name sinks net master
    set sinks [llength [$net getITerms]]
    [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
    set pins [open $::env(TARGET_DB).pins w]
    puts $pins [join [lmap pin [get_pins -of_objects [get_nets [$net getName]]] { get_full_name $pin }] \n]
    close $pins
    puts "weak clock leaf: $name ($master, now sg13g2_buf_1) drives [$net getName] with $sinks pins"
}

foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_db $::env(TARGET_DB)
