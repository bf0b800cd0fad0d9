#!/usr/bin/env tclsh
# Kit set-up from the installed IHP SG13G2 kit, which is only read, never changed or copied

proc fail {message} {
    puts stderr "make_kit: $message"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} { fail "missing $path" }
    return $path
}

# Cell name -> {footprint, has an output pin, is a clock gate}
proc scan_liberty {path} {
    set cells {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell {footprint "" output 0 gate 0}
        } elseif {![info exists cell]} {
            continue
        } elseif {[regexp {^\s*cell_footprint\s*:\s*"?([A-Za-z0-9_]+)"?} $line -> footprint]} {
            dict set cells $cell footprint $footprint
        } elseif {[regexp {^\s*direction\s*:\s*"?output"?} $line]} {
            dict set cells $cell output 1
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set cells $cell gate 1
        }
    }
    close $channel
    return $cells
}

if {[llength $argv] < 2} { fail "usage: make_kit.tcl OUT_DIR MACRO.." }
set macros [lassign $argv out_dir]
if {![info exists env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }
set kit_root [file join $env(PDK_ROOT) ihp-sg13g2]
set cell_dir [file join $kit_root libs.ref sg13g2_stdcell]
set sram_dir [file join $kit_root libs.ref sg13g2_sram]

# Corners: standard-cell view and SRAM view
set corners {
    slow slow_1p08V_125C slow_1p08V_125C
    typ  typ_1p20V_25C   typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
}

foreach {corner cell_view sram_view} $corners {
    set cell_lib [need [file join $cell_dir lib sg13g2_stdcell_$cell_view.lib]]
    set libs($corner) [list $cell_lib]
    foreach macro $macros {
        lappend libs($corner) [need [file join $sram_dir lib ${macro}_$sram_view.lib]]
    }
    set cells($corner) [scan_liberty $cell_lib]
}

# Every corner must hold the same cells, or one list would not serve them all
foreach corner {typ fast} {
    if {[lsort [dict keys $cells($corner)]] ne [lsort [dict keys $cells(slow)]]} {
        fail "the $corner corner has other cells than the slow corner"
    }
}

set tech_lef [need [file join $cell_dir lef sg13g2_tech.lef]]
set cell_lef [need [file join $cell_dir lef sg13g2_stdcell.lef]]
set macro_lefs [lmap macro $macros { need [file join $sram_dir lef $macro.lef] }]

# Routing layers named in the set-up must be routing layers of the technology LEF
set channel [open $tech_lef]
set routing [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+ROUTING} [regsub -all {\s+} [read $channel] " "]]
close $channel
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
    if {[lsearch -exact $routing $layer] < 0} { fail "$layer is no routing layer of $tech_lef" }
}

# Families by footprint, with the drive from the name's last number
set families {}
dict for {cell info} $cells(slow) {
    if {![dict get $info output]} continue
    set footprint [dict get $info footprint]
    if {$footprint eq ""} { fail "$cell has no cell_footprint" }
    if {![regexp {_([0-9]+)$} $cell -> drive]} {
        set drive 0
    }
    dict lappend families $footprint [list $drive $cell]
}
if {[dict size $families] == 0} { fail "no logic cells found in the slow Liberty" }

# Don't use: the weakest of every family that has a stronger member, and all delay cells
set dont_use {}
dict for {footprint members} $families {
    set members [lsort -integer -index 0 $members]
    if {[llength $members] > 1 && [lindex $members 0 0] < [lindex $members 1 0]} {
        lappend dont_use [lindex $members 0 1]
    }
}
set delay_cells [lsearch -all -inline [dict keys $cells(slow)] sg13g2_dlygate*]
if {[llength $delay_cells] == 0} { fail "no delay cells sg13g2_dlygate* found" }
set dont_use [lsort -unique [concat $dont_use $delay_cells]]

# Clock cells: buffers and inverters between the weakest and the strongest, and the clock gates
set clock_cells {}
foreach footprint {buf inv} {
    if {![dict exists $families $footprint]} { fail "no $footprint family" }
    set members [lsort -integer -index 0 [dict get $families $footprint]]
    set weakest [lindex $members 0 0]
    set strongest [lindex $members end 0]
    foreach member $members {
        lassign $member drive cell
        if {$drive > $weakest && $drive < $strongest} { lappend clock_cells $cell }
    }
}
set clock_buffers [lsearch -all -inline $clock_cells sg13g2_buf_*]
set gates [dict keys [dict filter $cells(slow) script {cell info} { dict get $info gate }]]
if {[llength $gates] == 0} { fail "no clock gates found" }
set clock_cells [lsort [concat $clock_cells $gates]]
foreach cell $clock_cells {
    if {$cell in $dont_use} { fail "clock cell $cell is also on the don't-use list" }
}

# Write each file whole, so that a failed run leaves no half set-up behind
proc write_file {path text} {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

file mkdir $out_dir
set stamp "# Generated by flow/kit/make_kit.tcl from $kit_root; do not edit"

write_file [file join $out_dir dont_use.txt] "$stamp\n[join $dont_use \n]\n"
write_file [file join $out_dir clock_cells.txt] "$stamp\n[join $clock_cells \n]\n"

set text "$stamp\n\n"
append text "set KIT_ROOT $kit_root\n"
append text "set TECH_LEF $tech_lef\n"
append text "set SC_LEF $cell_lef\n"
append text "set ADDITIONAL_LEFS [list $macro_lefs]\n"
append text "set MACROS [list $macros]\n\n"

append text "# Liberty by corner\n"
append text "set CORNERS {slow typ fast}\n"
foreach {corner cell_view sram_view} $corners {
    if {$cell_view ne $sram_view} {
        append text "# The kit has no SRAM view at $cell_view, so this corner takes the macros' $sram_view view\n"
    }
    append text "set [string toupper $corner]_CORNER $cell_view\n"
    append text "set [string toupper $corner]_LIB_FILES [list $libs($corner)]\n"
}

append text "\n# Cells\n"
append text "set DONT_USE_CELLS [list $dont_use]\n"
append text "set CLOCK_CELLS [list $clock_cells]\n"
append text "set CTS_BUF_LIST [list $clock_buffers]\n"
append text "set CLOCK_GATE_CELLS [list $gates]\n"

append text "\n# Routing layers: signals on Metal1 to Metal5, the top metals for power only\n"
append text "set MIN_ROUTING_LAYER Metal1\n"
append text "set MAX_ROUTING_LAYER Metal5\n"
append text "set POWER_LAYERS {TopMetal1 TopMetal2}\n"

write_file [file join $out_dir kit.tcl] $text
puts "make_kit: [llength $dont_use] cells not to use, [llength $clock_cells] clock cells, [llength $macros] macros"
