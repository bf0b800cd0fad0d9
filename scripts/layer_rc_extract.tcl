# Extraction of the routed block with the kit's rules, and each net's routed length by layer

source $::env(KIT_SETUP)
read_db $::env(MEASURE_DB)

extract_parasitics -ext_model_file $KIT_ROOT/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(MEASURE_DIR)/layer_rc_extracted.spef

# Every routed net, quietly: the verbose form also prints each net's layers
set nets [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $net getName
}]
if {![llength $nets]} { error "$::env(MEASURE_DB) has no routed signal net" }
with_output_to_variable lines {
    report_wire_length -net $nets -detailed_route -verbose -file $::env(MEASURE_DIR)/layer_rc_lengths.txt
}
puts "layer rc: [llength $nets] routed nets extracted from $::env(MEASURE_DB)"
