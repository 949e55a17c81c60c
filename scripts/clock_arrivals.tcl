# ==============================================================================
# clock_arrivals.tcl : clock arrivals of one SDC view against the published table
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set report_file $::env(REPORT_FILE)
file delete -force $report_file

# Any input that cannot be read ends the run with a nonzero status
proc stop {message} {
    puts "CLOCK ARRIVALS FAIL: $message"
    exit 1
}

foreach name {ARRIVAL_VIEWS_DIR ARRIVAL_VIEW ARRIVAL_CORNER ARRIVAL_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not given" }
}
set views_dir $::env(ARRIVAL_VIEWS_DIR)
set view      $::env(ARRIVAL_VIEW)
set corner    [string toupper $::env(ARRIVAL_CORNER)]
set table     $::env(ARRIVAL_TABLE)
set rows_file [expr {[info exists ::env(ARRIVAL_ROWS)] ? $::env(ARRIVAL_ROWS) : ""}]

if {$corner ni {SS FF}} { stop "corner $corner is neither SS nor FF" }
if {$view ni {func fast_func shift}} { stop "view $view is none of func, fast_func and shift" }

# A parent plans on the published arrivals, so a view may move them by this
# much at most
set tolerance 10.0

proc view_file {suffix} {
    set file $::views_dir/$::design_top$suffix
    if {![file isfile $file] || [file size $file] == 0} { stop "view $file is missing or empty" }
    return $file
}

set netlist_file [view_file _logic.v]
set spef_file    [view_file _[string tolower $corner].spef]
set sdc_file     [view_file _$view.sdc]

# ------------------------------------------------------------------------------
# Published table
# ------------------------------------------------------------------------------

# level,clock,corner,reference_pin,early_ps,late_ps; rows of this level and
# corner only, and every line must read
if {![file isfile $table]} { stop "table $table is missing" }
set channel [open $table]
set table_lines [split [string trim [read $channel]] \n]
close $channel
set header {level clock corner reference_pin early_ps late_ps}
if {[split [lindex $table_lines 0] ,] ne $header} { stop "table $table does not start with the header [join $header ,]" }

set published {}
set number 1
foreach line [lrange $table_lines 1 end] {
    incr number
    set fields [split [string trim $line] ,]
    if {[llength $fields] != 6} { stop "table $table, line $number has [llength $fields] fields, not 6" }
    lassign $fields row_level row_clock row_corner row_pin early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "table $table, line $number holds no arrival in ps"
    }
    if {$row_corner ni {SS FF}} { stop "table $table, line $number names corner $row_corner" }
    if {$row_level ne $level_name || $row_corner ne $corner} continue
    if {[dict exists $published $row_clock]} { stop "table $table gives $row_clock at $corner twice for $level_name" }
    dict set published $row_clock [list $row_pin $early $late]
}
if {[dict size $published] == 0} { stop "table $table has no row of $level_name at $corner" }

# ------------------------------------------------------------------------------
# Netlist, parasitics and view
# ------------------------------------------------------------------------------

set_thread_count 4
foreach file $lef_files {
    if {[catch {read_lef $file} message]} { stop "LEF $file: $message" }
}
foreach file [corner_liberty_files $corner] {
    if {[catch {read_liberty $file} message]} { stop "library $file: $message" }
}
if {[catch {read_verilog $netlist_file} message]} { stop "netlist $netlist_file: $message" }
if {[catch {link_design $design_top} message]} { stop "netlist $netlist_file: $message" }
if {[catch {read_spef $spef_file} message]} { stop "SPEF $spef_file: $message" }
if {[catch {read_sdc $sdc_file} message]} { stop "constraints $sdc_file: $message" }

# ------------------------------------------------------------------------------
# Reference pins of the port budgets
# ------------------------------------------------------------------------------

# The writer breaks long lines, so continued lines are joined first
set channel [open $sdc_file]
set sdc_text [string map [list "\\\n" " "] [read $channel]]
close $channel

set references {}
foreach command [split $sdc_text \n] {
    if {![regexp {^set_(input|output)_delay } $command]} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $command -> clock]} {
        stop "a port delay in $sdc_file names no clock: [string range $command 0 80]"
    }
    if {![regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $command -> pin]} {
        stop "a port delay of $clock in $sdc_file counts from the clock port, not from a reference pin"
    }
    dict set references $clock $pin 1
}
if {[dict size $references] == 0} { stop "$sdc_file holds no port delay" }

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Early and late rising arrival at a register clock pin, in ps, with the
# derates of the view
proc rising_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        stop "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Mean of the early and late arrival over the rising-edge registers of a
# clock. Clock gates and SRAMs are left out, as the budgets leave them out.
proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $::macro_masters || [string match ICG* $master]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {$count == 0} { stop "no register of $clock has a clock arrival" }
    return [list [expr {$sum / $count}] $count]
}

set lines {}
set failures {}
set rows {}

proc out {text} {
    lappend ::lines $text
}

out "Clock arrivals of $level_name at $corner, view [file tail $sdc_file]"
out "netlist      $netlist_file"
out "parasitics   $spef_file"
out "table        $table"
out ""
out [format "%-5s %-36s  %-17s" "" "view (mean over the registers)" published]
out [format "%-5s %8s %8s %8s %9s  %8s %8s %7s  %s" clock early late mean registers early late moved "reference pin"]

foreach clock [lsort [dict keys $references]] {
    lassign [register_mean $clock] mean count
    foreach pin [lsort [dict keys [dict get $references $clock]]] {
        set pin_object [get_pins -quiet $pin]
        if {[llength $pin_object] != 1} { stop "reference pin $pin of $clock is not in $netlist_file" }
        lassign [rising_arrival $clock $pin_object] early late
        lappend rows [join [list $level_name $clock $corner $pin [format %.1f $early] [format %.1f $late]] ,]
        if {![dict exists $published $clock]} {
            out [format "%-5s %8.1f %8.1f %8.1f %9d  %8s %8s %7s  %s" $clock $early $late $mean $count - - - $pin]
            lappend failures "no published arrival of $clock at $corner for $level_name"
            continue
        }
        lassign [dict get $published $clock] published_pin published_early published_late
        set moved [expr {max(abs($early - $published_early), abs($late - $published_late))}]
        out [format "%-5s %8.1f %8.1f %8.1f %9d  %8.1f %8.1f %7.1f  %s" $clock $early $late $mean $count \
                 $published_early $published_late $moved $pin]
        if {$pin ne $published_pin} { out "      the published reference pin is $published_pin" }
        if {$moved > $tolerance} {
            lappend failures [format "%s at %s moved %.1f ps from the published arrival" $clock $corner $moved]
        }
    }
}
foreach clock [dict keys $published] {
    if {![dict exists $references $clock]} { lappend failures "published clock $clock has no port delay in the view" }
}
out ""

if {$rows_file ne ""} {
    set handle [open $rows_file w]
    puts $handle [join $rows \n]
    close $handle
}

foreach failure $failures {
    out "FAIL $failure"
}
set result [expr {[llength $failures] == 0 ? "CLOCK ARRIVALS PASS" : "CLOCK ARRIVALS FAIL: [join $failures {, }]"}]
out $result

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures] > 0} { exit 1 }
