# Worst setup slack of one mode at one corner, at global route with a given layer table, or
# routed with extraction

source $::env(KIT_SETUP)
set mode $::env(MODE)
set corner $::env(CORNER)
set estimate $::env(ESTIMATE)
foreach lib [set [string toupper $corner]_LIB_FILES] { read_liberty $lib }
read_db [expr {$estimate eq "global" ? $::env(GLOBAL_DB) : $::env(ROUTED_DB)}]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# As the route stage estimates after its repair, or its extraction of the routed nets
if {$estimate eq "global"} {
    source $::env(LAYER_RC_TABLE)
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -global_routing
} else {
    read_spef $::env(LAYER_RC_SPEF)
}

set worst [sta::worst_slack -max]
if {![string is double -strict $worst] || abs($worst) > 1e6} { error "no setup slack for $mode at $corner" }
puts [format "layer rc cross: %s %s %s worst setup slack %.3f ns" $estimate $mode $corner $worst]
