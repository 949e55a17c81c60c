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

# level,clock,corner,reference_pin, the early and late arrival with the
# view's derates, then both without them; rows of this level and corner
# only, and every line must read
if {![file isfile $table]} { stop "table $table is missing" }
set channel [open $table]
set table_lines [split [string trim [read $channel]] \n]
close $channel
set header {level clock corner reference_pin early_ps late_ps early_underated_ps late_underated_ps}
if {[split [lindex $table_lines 0] ,] ne $header} { stop "table $table does not start with the header [join $header ,]" }

set published {}
set number 1
foreach line [lrange $table_lines 1 end] {
    incr number
    set fields [split [string trim $line] ,]
    if {[llength $fields] != 8} { stop "table $table, line $number has [llength $fields] fields, not 8" }
    lassign $fields row_level row_clock row_corner row_pin
    foreach value [lrange $fields 4 end] {
        if {![string is double -strict $value]} { stop "table $table, line $number holds no arrival in ps" }
    }
    if {$row_corner ni {SS FF}} { stop "table $table, line $number names corner $row_corner" }
    if {$row_level ne $level_name || $row_corner ne $corner} continue
    if {[dict exists $published $row_clock]} { stop "table $table gives $row_clock at $corner twice for $level_name" }
    dict set published $row_clock [list $row_pin {*}[lrange $fields 4 end]]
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
# derates in force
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

# Early and late delay of the clock port's modelled driver, from the ideal
# edge to the port, read off the launching clock path of the reference
# register. The timer books the driver on the port's line of that path.
proc driver_delay {clock pin} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set delays {}
    foreach delay {min max} {
        with_output_to_variable text {
            report_checks -from $pin -path_delay $delay -format full_clock_expanded -digits 3
        }
        if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+\[0-9.\]+ \\^ $port \\(in\\)\$" \
                $text -> driver]} {
            stop "no rising edge of $clock at port $port on the path from [get_full_name $pin]"
        }
        lappend delays $driver
    }
    return $delays
}

# Modelled driver of each clock port, as the view sets it
proc driver_cell {port} {
    foreach command [split $::sdc_text \n] {
        if {[regexp "^set_driving_cell -lib_cell (\\S+) .*\\\[get_ports \\{$port\\}\\\]" $command -> cell]} {
            return $cell
        }
    }
    return none
}

set lines {}
set failures {}
set rows {}

proc out {text} {
    lappend ::lines $text
}

# With the view's derates, then without them. The SRAM derates go with the
# others but touch no clock path.
set measured {}
set drivers {}
foreach clock [lsort [dict keys $references]] {
    lassign [register_mean $clock] mean count
    foreach pin [lsort [dict keys [dict get $references $clock]]] {
        set pin_object [get_pins -quiet $pin]
        if {[llength $pin_object] != 1} { stop "reference pin $pin of $clock is not in $netlist_file" }
        dict set measured $clock $pin [list {*}[rising_arrival $clock $pin_object] $mean $count]
    }
    dict set drivers $clock [driver_delay $clock [get_pins [lindex [lsort [dict keys [dict get $references $clock]]] 0]]]
}
unset_timing_derate
dict for {clock pins} $measured {
    foreach pin [dict keys $pins] {
        dict set measured $clock $pin [list {*}[dict get $pins $pin] {*}[rising_arrival $clock [get_pins $pin]]]
    }
    dict set drivers $clock [list {*}[dict get $drivers $clock] \
        {*}[driver_delay $clock [get_pins [lindex [lsort [dict keys $pins]] 0]]]]
}

out "Clock arrivals of $level_name at $corner, view [file tail $sdc_file]"
out "netlist      $netlist_file"
out "parasitics   $spef_file"
out "table        $table"
out ""

set arrival_format "%-5s %8s %8s %8s %9s  %8s %8s %7s  %s"
set underated_format "%-5s %8s %8s  %8s %8s %7s"
out "With the view's derates"
out [format "%-5s %-36s  %-17s" "" "view (mean over the registers)" published]
out [format $arrival_format clock early late mean registers early late moved "reference pin"]
set underated_lines {}
dict for {clock pins} $measured {
    dict for {pin figures} $pins {
        lassign $figures early late mean count early_underated late_underated
        set figures [lmap value [list $early $late $early_underated $late_underated] { format %.1f $value }]
        lappend rows [join [list $level_name $clock $corner $pin {*}$figures] ,]
        if {![dict exists $published $clock]} {
            out [format $arrival_format $clock {*}[lrange $figures 0 1] [format %.1f $mean] $count - - - $pin]
            lappend underated_lines [format $underated_format $clock {*}[lrange $figures 2 3] - - -]
            lappend failures "no published arrival of $clock at $corner for $level_name"
            continue
        }
        lassign [dict get $published $clock] published_pin published_early published_late \
            published_early_underated published_late_underated
        set moved [expr {max(abs($early - $published_early), abs($late - $published_late))}]
        set moved_underated [expr {max(abs($early_underated - $published_early_underated), \
                                       abs($late_underated - $published_late_underated))}]
        out [format $arrival_format $clock {*}[lrange $figures 0 1] [format %.1f $mean] $count \
                 $published_early $published_late [format %.1f $moved] $pin]
        if {$pin ne $published_pin} { out "      the published reference pin is $published_pin" }
        lappend underated_lines [format $underated_format $clock {*}[lrange $figures 2 3] \
            $published_early_underated $published_late_underated [format %.1f $moved_underated]]
        if {$moved > $tolerance} {
            lappend failures [format "%s at %s moved %.1f ps from the published arrival" $clock $corner $moved]
        }
        if {$moved_underated > $tolerance} {
            lappend failures [format "%s at %s without derate moved %.1f ps from the published arrival" \
                $clock $corner $moved_underated]
        }
    }
}
foreach clock [dict keys $published] {
    if {![dict exists $references $clock]} { lappend failures "published clock $clock has no port delay in the view" }
}
out ""
out "Without derates"
out [format "%-5s %-17s  %-17s" "" view published]
out [format $underated_format clock early late early late moved]
foreach line $underated_lines { out $line }
out ""

set driver_format "%-5s %-20s %8s %8s %16s %16s"
out "Clock driver, ideal edge to the clock port"
out [format $driver_format clock cell early late "early underated" "late underated"]
dict for {clock delays} $drivers {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    out [format $driver_format $clock [driver_cell $port] {*}[lmap value $delays { format %.1f $value }]]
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
