# Verilog netlist of a placed or routed DEF, without the cells that have no logic

source $::env(KIT_SETUP)
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(DEF)

set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {_(fill|decap|antennanp)} [$cell getName]]} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST)"
