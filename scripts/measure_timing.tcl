# The layout to measure, timed in both modes at the slow and the fast corner on our own extraction

source $::env(KIT_SETUP)
foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] { read_liberty $lib }
read_db $::env(MEASURE_DB)

# Functional and shift modes at the slow and the fast corner, behind the built tree
set modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
foreach {mode sdc} $modes { set_mode $mode }
foreach {mode sdc} $modes {
    define_scene ${mode}_slow -mode $mode -liberty $SLOW_LIB_FILES
    define_scene ${mode}_fast -mode $mode -liberty $FAST_LIB_FILES
}
set ::clock_tree_built 1
foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

set spef [file rootname $::env(MEASURE_REPORT)].spef
source [file join [file dirname [info script]] parasitics.tcl]
