# Copy a database with four delay cells ahead of one flop's clock pin, which breaks the skew target

source $::env(KIT_SETUP)
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_db $::env(SOURCE_DB)

# The first scan flop by name
set flops [lsort -index 0 [lmap cell [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] {
    list [get_full_name $cell] $cell
}]]
if {![llength $flops]} { error "no scan flop in $::env(SOURCE_DB)" }
lassign [lindex $flops 0] flop cell
set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]

foreach step {1 2 3 4} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin -buffer_name slow_leaf -net_name slow_leaf
}
puts "slow clock leaf: four sg13g2_dlygate4sd3_1 ahead of $flop/CLK"

# The delay cells have no wires, and extraction refuses the opens, so a routed copy keeps no wires
# and is timed from its placement
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_db $::env(TARGET_DB)
