# Parasitics of the database under test: extracted with the kit's rules where it is routed, and
# estimated from placement as the flow does where it is not. The caller names the SPEF file.

set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
if {$routed_nets} {
    extract_parasitics -ext_model_file $KIT_ROOT/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted, $routed_nets routed nets"
} else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
