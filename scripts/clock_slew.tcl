# ==============================================================================
# clock_slew.tcl : slew at every clock-tree pin of one corner
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set report_file $::env(REPORT_FILE)
file delete -force $report_file

# Any input that cannot be read ends the run with a nonzero status
proc stop {message} {
    puts "CLOCK SLEW FAIL: $message"
    exit 1
}

foreach name {CLOCK_LAYOUT CLOCK_CORNER CLOCK_SDC CLOCK_SLEW_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not given" }
}
set layout $::env(CLOCK_LAYOUT)
set corner $::env(CLOCK_CORNER)
set sdc_file [file normalize $::env(CLOCK_SDC)]
set limit $::env(CLOCK_SLEW_LIMIT)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

if {$corner ni {SS FF TT}} { stop "corner $corner is none of SS, FF and TT" }
if {![string is double -strict $limit] || $limit <= 0} { stop "CLOCK_SLEW_LIMIT $limit is no positive number of ps" }
foreach file [list $layout $sdc_file] {
    if {![file isfile $file] || [file size $file] == 0} { stop "$file is missing or empty" }
}
if {$spef_file eq ""} { stop "no parasitics given, and clock slew without them means nothing" }
if {![file isfile $spef_file] || [file size $spef_file] == 0} { stop "parasitics $spef_file are missing or empty" }

set_thread_count 4

# ------------------------------------------------------------------------------
# Layout, libraries, parasitics and constraints
# ------------------------------------------------------------------------------

if {[catch {corner_liberty_files $corner} liberty_files]} { stop "libraries of $corner: $liberty_files" }
foreach file $liberty_files {
    if {[catch {read_liberty $file} message]} { stop "library $file: $message" }
}
if {[file extension $layout] eq ".odb"} {
    if {[catch {read_db $layout} message]} { stop "database $layout: $message" }
} else {
    foreach file $lef_files {
        if {[catch {read_lef $file} message]} { stop "LEF $file: $message" }
    }
    if {[catch {read_def $layout} message]} { stop "DEF $layout: $message" }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { stop "$layout holds no instances" }
if {[catch {read_spef $spef_file} message]} { stop "SPEF $spef_file: $message" }

# The constraints are read as on the built tree, as sign-off reads them
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} { stop "constraints $sdc_file: $message" }
if {[llength [all_clocks]] == 0} { stop "constraints $sdc_file define no clock" }
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Kind of a pin on a clock tree, in report order
set kinds {
    port            "clock port"
    buffer_input    "buffer or inverter input"
    buffer_output   "buffer or inverter output"
    gate_input      "clock gate input"
    gate_output     "clock gate output"
    logic_input     "mux or logic input"
    logic_output    "mux or logic output"
    register        "register clock pin"
    sram            "SRAM clock pin"
    other           "other load"
}

proc is_clock_gate {cell} {
    return [string match ICG* [get_property $cell ref_name]]
}

# The library marks the clock pins of a macro
proc is_library_clock {pin} {
    set lib_cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    return [get_property [get_lib_pins $lib_cell/[get_property $pin lib_pin_name]] is_clock]
}

proc is_sequential {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return 1 }
    }
    return 0
}

# Walk from the clock's source port through buffers, inverters, gates (at
# their clock pin) and combinational cells, up to the first register, SRAM or
# other sequential pin. Each pin is listed once, as {pin kind}.
proc tree_pins {port} {
    set found [list [list $port port]]
    set drivers [list $port]
    set front [list [get_nets -of_objects $port]]
    set seen {}
    while {[llength $front] > 0} {
        set front [lassign $front net]
        if {$net in {"" NULL}} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set cell [get_cells -of_objects $load]
            set lib_cell [get_lib_cells -of_objects $cell]
            set master [get_property $cell ref_name]
            set pass ""
            if {$master in $::macro_masters} {
                set kind [expr {[is_library_clock $load] ? "sram" : "other"}]
            } elseif {[is_clock_gate $cell]} {
                if {[get_property $load lib_pin_name] eq "CLK"} {
                    set kind gate_input
                    set pass gate_output
                } else {
                    set kind other
                }
            } elseif {[get_property $load is_register_clock]} {
                set kind register
            } elseif {[is_sequential $cell]} {
                set kind other
            } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set kind buffer_input
                set pass buffer_output
            } else {
                set kind logic_input
                set pass logic_output
            }
            lappend found [list $load $kind]
            if {$pass eq ""} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set output_name [get_full_name $output]
                if {[dict exists $seen $output_name]} continue
                dict set seen $output_name 1
                lappend found [list $output $pass]
                lappend drivers $output
                lappend front [get_nets -quiet -of_objects $output]
            }
        }
    }
    return [list $found $drivers]
}

set trees {}
set tree_drivers {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} { stop "clock $clock_name has no source" }
    set pins {}
    foreach source $sources {
        set port [get_ports -quiet [get_full_name $source]]
        if {[llength $port] == 0} { stop "clock $clock_name has its source inside the block, which this walk does not follow" }
        lassign [tree_pins $port] found drivers
        lappend pins {*}$found
        lappend tree_drivers {*}[lmap driver $drivers { get_full_name $driver }]
    }
    dict set trees $clock_name $pins
}

# A clock that reaches no register or SRAM was defined on the wrong port, or
# the layout lost its tree
foreach {clock_name pins} $trees {
    set sinks [llength [lsearch -all -index 1 -regexp $pins {^(register|sram)$}]]
    if {$sinks == 0} { stop "clock $clock_name reaches no register or SRAM clock pin" }
}

# Every net of the trees must carry the extracted parasitics. Unused outputs
# are listed too, so only the trees' own drivers count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    dict set unannotated $name 1
}
set bare [lmap driver [lsort -unique $tree_drivers] {
    if {![dict exists $unannotated $driver]} continue
    set driver
}]
if {[llength $bare] > 0} {
    stop "[llength $bare] clock-tree nets lack parasitics in $spef_file, first driven by [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The larger of the rise and fall transition at each pin, in ps. A pin
# without a computed slew was not timed, which is a failure, not a pass.
set measured {}
set unmeasured {}
foreach {clock_name pins} $trees {
    foreach entry $pins {
        lassign $entry pin kind
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= 0} {
            lappend unmeasured [get_full_name $pin]
            continue
        }
        lappend measured [list $clock_name $kind [get_full_name $pin] $slew $pin]
    }
}

# SRAM branches: from each SRAM clock pin back to the clock gate that feeds it
proc branch_pins {sram_pin} {
    set names {}
    set pin $sram_pin
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        lappend names [get_full_name $driver]
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[is_clock_gate $cell]} {
            lappend names [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
            break
        }
        if {[llength $inputs] != 1} break
        set pin [lindex $inputs 0]
        lappend names [get_full_name $pin]
    }
    return $names
}

set branch {}
foreach entry $measured {
    lassign $entry clock_name kind name slew pin
    if {$kind ne "sram"} continue
    dict set branch $name 1
    foreach upper [branch_pins $pin] { dict set branch $upper 1 }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
set failures {}

proc out {text} {
    lappend ::lines $text
}

out "Clock-tree slew of $level_name at $corner, [file rootname [file tail $sdc_file]]"
out "layout       $layout"
out "parasitics   $spef_file (every clock-tree net annotated)"
out "constraints  $sdc_file"
out "limit        [format %.1f $limit] ps"
out ""

out "Pins by clock and kind, worst slew (ps)"
out [format "%-6s %-26s %6s %8s  %s" clock kind pins worst "worst pin"]
set overall {}
foreach clock_name [dict keys $trees] {
    foreach {kind label} $kinds {
        set rows [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $measured $clock_name] $kind]
        if {[llength $rows] == 0} continue
        set worst [lindex [lsort -real -decreasing -index 3 $rows] 0]
        out [format "%-6s %-26s %6d %8.1f  %s" $clock_name $label [llength $rows] [lindex $worst 3] [lindex $worst 2]]
        if {$overall eq "" || [lindex $worst 3] > [lindex $overall 3]} { set overall $worst }
    }
}
out [format "%-6s %-26s %6d" all "pins measured" [llength $measured]]
out ""

set branch_rows [lmap entry $measured {
    if {![dict exists $branch [lindex $entry 2]]} continue
    set entry
}]
if {[llength $branch_rows] > 0} {
    set worst [lindex [lsort -real -decreasing -index 3 $branch_rows] 0]
    out [format "SRAM branches, gate input to SRAM pin: %d pins, worst %.1f ps at %s" \
             [llength $branch_rows] [lindex $worst 3] [lindex $worst 2]]
}

lassign $overall clock_name kind name slew
out [format "worst pin %.1f ps at %s (%s, %s)" $slew $name $clock_name [dict get $kinds $kind]]
out ""

if {[llength $unmeasured] > 0} {
    lappend failures "[llength $unmeasured] clock-tree pins have no slew, first [lindex $unmeasured 0]"
}

set over [lsort -real -decreasing -index 3 [lmap entry $measured {
    if {[lindex $entry 3] <= $limit} continue
    set entry
}]]
out [format "Pins over %.1f ps: %d" $limit [llength $over]]
foreach entry [lrange $over 0 19] {
    lassign $entry clock_name kind name slew
    out [format "  %8.1f  %-6s %-26s %s" $slew $clock_name [dict get $kinds $kind] $name]
}
if {[llength $over] > 20} { out "  and [expr {[llength $over] - 20}] more" }
if {[llength $over] > 0} { lappend failures "[llength $over] clock-tree pins over [format %.1f $limit] ps" }
out ""

foreach failure $failures {
    out "FAIL $failure"
}
set result [expr {[llength $failures] == 0 ? "CLOCK SLEW PASS" : "CLOCK SLEW FAIL: [join $failures {, }]"}]
out $result

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures] > 0} { exit 1 }
