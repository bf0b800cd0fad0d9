# Copy a database with every clock gate bypassed, its flops clocked from the gate's own input

source $::env(KIT_SETUP)
read_db $::env(SOURCE_DB)

set moved 0
set gates 0
foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ni $CLOCK_GATE_CELLS} continue
    set input [[$gate findITerm CLK] getNet]
    set output [[$gate findITerm GCLK] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $gate} continue
        $iterm disconnect
        $iterm connect $input
        incr moved
    }
    incr gates
}
if {!$gates} { error "no clock gate in $::env(SOURCE_DB)" }

# The moved pins no longer meet the wires, and extraction refuses the opens, so the copy keeps
# no wires and is timed from its placement
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "bypassed clock gates: $moved pins moved from $gates gates to their input clocks"
write_db $::env(TARGET_DB)
