# ==============================================================================
# hold_budget.tcl : hold slack by endpoint class and clock structure
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Hold is budgeted at FF. HOLD_CORNER=SS shows the slow corner, which
# repair and sign-off also check for hold.
set corner FF
if {[info exists ::env(HOLD_CORNER)]} { set corner $::env(HOLD_CORNER) }
set mode   $::env(HOLD_MODE)
set report_file $::env(REPORT_FILE)

# Any input that cannot be read ends the run with a nonzero status
proc stop {message} {
    puts "HOLD BUDGET FAIL: $message"
    exit 1
}

if {$corner ni {FF SS}} { stop "corner $corner is neither FF nor SS" }
if {$mode ni {func shift}} { stop "mode $mode is neither func nor shift" }

# Repair aims at this slack on top of the uncertainty in the constraints.
# HOLD_TARGET widens the look at a repaired layout.
set target $hold_margin
if {[info exists ::env(HOLD_TARGET)]} {
    set target $::env(HOLD_TARGET)
    if {![string is double -strict $target]} { stop "HOLD_TARGET $target is no number of ps" }
}

set_thread_count 4

# ------------------------------------------------------------------------------
# Layout, libraries and parasitics
# ------------------------------------------------------------------------------

if {[catch {corner_liberty_files $corner} liberty_files]} { stop "libraries of $corner: $liberty_files" }
if {[info exists ::env(HOLD_DB)]} {
    set layout $::env(HOLD_DB)
    if {[catch {read_db $layout} message]} { stop "database $layout: $message" }
} elseif {[info exists ::env(HOLD_DEF)]} {
    set layout $::env(HOLD_DEF)
    foreach file $lef_files {
        if {[catch {read_lef $file} message]} { stop "LEF $file: $message" }
    }
    if {[catch {read_def $layout} message]} { stop "DEF $layout: $message" }
} else {
    stop "neither HOLD_DB nor HOLD_DEF names a layout"
}
foreach file $liberty_files {
    if {[catch {read_liberty $file} message]} { stop "library $file: $message" }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { stop "$layout holds no instances" }

set spef_file ""
if {[info exists ::env(HOLD_SPEF)]} {
    set spef_file $::env(HOLD_SPEF)
    if {[catch {read_spef $spef_file} message]} { stop "SPEF $spef_file: $message" }
}

set sdc_file [file join $project_dir constraints prach_$mode.sdc]
if {[info exists ::env(HOLD_SDC)]} { set sdc_file [file normalize $::env(HOLD_SDC)] }

# With scan_en held at 1 on a clock gate's SE pin the timer passes no rising
# edge through the gate, and every gated register goes untimed, the choice of
# the input delays' reference pin included. In shift the case value of
# scan_en therefore goes to the SE pins of the registers instead of the port,
# and the gates pass the clock as in func mode. Their enable checks then mean
# nothing and are left out below.
set gate_checks_apply [expr {$mode ne "shift"}]
if {!$gate_checks_apply} {
    set register_scan_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
    if {[llength $register_scan_enables] == 0} { stop "no register has a scan enable pin" }
    rename set_case_analysis port_case_analysis
    proc set_case_analysis {value objects} {
        if {[lmap object $objects { get_full_name $object }] eq "scan_en"} {
            set objects $::register_scan_enables
        }
        port_case_analysis $value $objects
    }
}

set ::clock_tree_built 1
set sdc_status [catch {read_sdc $sdc_file} message]
if {!$gate_checks_apply} {
    rename set_case_analysis {}
    rename port_case_analysis set_case_analysis
}
if {$sdc_status} { stop "constraints $sdc_file: $message" }
if {[llength [all_clocks]] == 0} { stop "constraints $sdc_file define no clock" }
set_propagated_clock [all_clocks]

# Unused outputs carry no parasitics. Any other driver without them means
# that the SPEF belongs to another layout.
if {$spef_file ne ""} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pins [get_pins -quiet $name]
        if {[llength $pins] > 0} {
            set net [get_nets -quiet -of_objects $pins]
        } elseif {[llength [get_ports -quiet $name]] > 0} {
            set net [get_nets -quiet $name]
        } else {
            incr unannotated
            continue
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr unannotated
        }
    }
    if {$unannotated > 0} { stop "$unannotated loaded drivers lack parasitics in $spef_file" }
}

# Without a SPEF the wires are estimated as the clock tree stage does
if {$spef_file eq ""} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Names and classes
# ------------------------------------------------------------------------------

# Path objects give seconds
proc ps {seconds} {
    return [expr {$seconds / 1e-12}]
}

proc fmt {value} {
    return [format %+.1f $value]
}

proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc master_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_sram {master} {
    return [string match fake* $master]
}

proc end_name {pin} {
    set name [get_full_name $pin]
    if {[is_port $pin] || [is_sram [master_of $pin]]} { return $name }
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set classes {"port inputs" "SRAM inputs" "scan links" "register data" other}

# First rule that holds. Output ports and clear pins fall under other.
proc class_of {start_pin end_pin} {
    if {[is_port $start_pin] && [get_property $start_pin direction] eq "input"} { return "port inputs" }
    if {[is_port $end_pin]} { return other }
    set master [master_of $end_pin]
    set name [get_property $end_pin lib_pin_name]
    if {[is_sram $master]} { return "SRAM inputs" }
    if {$name eq "SI"} { return "scan links" }
    if {$name in {D ENA}} { return "register data" }
    return other
}

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

# Clock cells from the clock port down to a net, as {instance master}
# pairs, through buffers, inverters and clock gates
set chains [dict create]
proc chain_of_net {net} {
    set name [$net getName]
    if {[dict exists $::chains $name]} { return [dict get $::chains $name] }
    set driver [$net getFirstOutput]
    set chain {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input NULL
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$inst getFirstInput]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set chain [chain_of_net [$input getNet]] }
        lappend chain [list [$inst getName] $master]
    }
    dict set ::chains $name $chain
    return $chain
}

proc chain_of_pin {pin} {
    if {[is_port $pin]} { return {} }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} { return {} }
    return [chain_of_net $net]
}

proc leaf_of_pin {pin} {
    if {[is_port $pin]} { return "" }
    set net [[sta::sta_to_db_pin $pin] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Clock pin that launches from a register or SRAM output; a register file
# reads on rclk
proc launch_clock_pin {pin} {
    set clock_pins {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[sta::is_clock $input]} { lappend clock_pins $input }
    }
    foreach clock_pin $clock_pins {
        if {[get_property $clock_pin lib_pin_name] eq "rclk"} { return $clock_pin }
    }
    return [lindex $clock_pins 0]
}

proc early_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    if {$path eq "NULL"} { return "" }
    return [ps [$path arrival]]
}

proc gates_in {chain} {
    return [llength [lsearch -all -index 1 -glob $chain ICG*]]
}

# Buffer levels between the nearest gate and the pin, -1 without a gate
proc gate_depth {chain} {
    set found [lsearch -all -index 1 -glob $chain ICG*]
    if {[llength $found] == 0} { return -1 }
    return [expr {[llength $chain] - 1 - [lindex $found end]}]
}

# Reference pin of the input delays of a clock, as the constraints chose it,
# and its early arrival
set references [dict create]
proc reference_of {clock} {
    if {[dict exists $::references $clock]} { return [dict get $::references $clock] }
    set reference [list "" 0.0]
    if {![catch {at_mean_arrival $clock} words] && [set at [lsearch $words -reference_pin]] >= 0} {
        set pin [lindex $words [expr {$at + 1}]]
        set arrival [early_arrival $pin]
        if {$arrival eq ""} { stop "reference pin [get_full_name $pin] has no clock arrival" }
        set reference [list $pin $arrival]
    }
    dict set ::references $clock $reference
    return $reference
}

# ------------------------------------------------------------------------------
# Endpoints under target
# ------------------------------------------------------------------------------

set timer_worst [ps [sta::worst_slack_cmd min]]

# The search for a reference pin times the design again, which frees any
# path found before it, so every clock's is found first.
foreach clock [all_clocks] {
    reference_of [sta::get_name $clock]
}

proc hold_ends {slack_limit} {
    return [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
                -slack_max $slack_limit]
}

# One record per endpoint with the terms of its hold requirement in ps.
# The CRPR credit and the uncertainty are filled in below.
set records {}
set gate_checks_left_out 0
foreach path_end [hold_ends $target] {
    set slack [ps [$path_end slack]]
    if {$slack >= $target} continue
    set start_pin [get_property $path_end startpoint]
    set end_pin   [get_property $path_end endpoint]
    if {!$gate_checks_apply && [string match ICG* [master_of $end_pin]]} {
        incr gate_checks_left_out
        continue
    }

    # A port launches at the reference pin of its input delay
    if {[is_port $start_pin]} {
        lassign [reference_of [sta::get_name [get_property $path_end startpoint_clock]]] launch_pin launch
    } else {
        set launch_pin [launch_clock_pin $start_pin]
        if {$launch_pin eq ""} { stop "no clock pin launches [get_full_name $start_pin]" }
        set launch [early_arrival $launch_pin]
        if {$launch eq ""} { stop "[get_full_name $launch_pin] has no clock arrival" }
    }
    set capture  [ps [$path_end target_clk_delay]]
    set library  [ps [$path_end margin]]
    set required [ps [$path_end data_required_time]]
    set data     [expr {[ps [$path_end data_arrival_time]] - $launch}]

    set launch_chain  [expr {$launch_pin eq "" ? {} : [chain_of_pin $launch_pin]}]
    set capture_path  [$path_end target_clk_path]
    set capture_pin   [expr {$capture_path eq "NULL" ? "" : [$capture_path pin]}]
    set capture_chain [expr {$capture_pin eq "" ? {} : [chain_of_pin $capture_pin]}]
    set common 0
    while {$common < [llength $launch_chain] && $common < [llength $capture_chain] &&
           [lindex $launch_chain $common 0] eq [lindex $capture_chain $common 0]} {
        incr common
    }
    set common_point [expr {$common == 0 ? "clock port" : [lindex $launch_chain [expr {$common - 1}] 0]}]
    set launch_below  [lrange $launch_chain $common end]
    set capture_below [lrange $capture_chain $common end]

    lappend records [dict create \
        end_name [get_full_name $end_pin] start [end_name $start_pin] end [get_full_name $end_pin] \
        port [regsub {\[\d+\]$} [get_full_name $start_pin] ""] \
        class [class_of $start_pin $end_pin] slack $slack deficit [expr {$target - $slack}] \
        launch $launch capture $capture skew [expr {$capture - $launch}] \
        library $library required $required data $data credit 0.0 uncertainty 0.0 derate 0.0 \
        margin $target common $common_point \
        start_port [is_port $start_pin] start_sram [expr {![is_port $start_pin] && [is_sram [master_of $start_pin]]}] \
        launch_gates [gates_in $launch_below] capture_gates [gates_in $capture_below] \
        launch_buffers [expr {[llength $launch_below] - [gates_in $launch_below]}] \
        capture_buffers [expr {[llength $capture_below] - [gates_in $capture_below]}] \
        launch_depth [gate_depth $launch_chain] capture_depth [gate_depth $capture_chain] \
        launch_nest [gates_in $launch_chain] capture_nest [gates_in $capture_chain] \
        same_leaf [expr {$capture_pin ne "" && $launch_pin ne "" && [leaf_of_pin $launch_pin] eq [leaf_of_pin $capture_pin]}]]
}

proc members {records key value} {
    return [lmap record $records { if {[dict get $record $key] ne $value} continue; set record }]
}

proc values {records key} {
    return [lmap record $records { dict get $record $key }]
}

# ------------------------------------------------------------------------------
# CRPR credit and derates
# ------------------------------------------------------------------------------

# Each is found as the change of every slack when the timer runs again
# without it. Without CRPR every slack only falls, and without derates no
# slack rises by more than a tenth of a clock path, so the endpoints under
# target all come back within these limits.
proc slack_change {records slack_limit} {
    set change [dict create]
    foreach path_end [hold_ends $slack_limit] {
        dict set change [get_full_name [get_property $path_end endpoint]] [ps [$path_end slack]]
    }
    return [lmap record $records {
        set name [dict get $record end_name]
        if {![dict exists $change $name]} { stop "$name left the hold paths when timed again" }
        expr {[dict get $change $name] - [dict get $record slack]}
    }]
}

sta::set_crpr_enabled 0
set crpr_change [slack_change $records $target]
sta::set_crpr_enabled 1
unset_timing_derate
set derate_change [slack_change $records [expr {$target + 100.0}]]

# required = capture + library hold + uncertainty - CRPR credit
set records [lmap record $records crpr_delta $crpr_change derate_delta $derate_change {
    dict set record credit [expr {-$crpr_delta}]
    dict set record derate $derate_delta
    dict set record uncertainty [expr {[dict get $record required] - [dict get $record capture] \
                                           - [dict get $record library] + [dict get $record credit]}]
    set record
}]

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

# What sets the clock difference of an endpoint, first rule that holds
set causes {
    "input port at 0 ps minimum delay"
    "SRAM launch from a raised gate"
    "scan link across leaf nets"
    "capture behind more gates"
    "SRAM hold time"
    "same leaf net"
    "later capture leaf"
    "earlier capture leaf"
}

proc cause_of {record} {
    dict with record {
        if {$start_port} { return "input port at 0 ps minimum delay" }
        if {$start_sram} { return "SRAM launch from a raised gate" }
        if {$class eq "scan links" && !$same_leaf} { return "scan link across leaf nets" }
        if {$capture_gates > $launch_gates} { return "capture behind more gates" }
        if {$class eq "SRAM inputs"} { return "SRAM hold time" }
        if {$same_leaf} { return "same leaf net" }
        if {$skew > 0} { return "later capture leaf" }
        return "earlier capture leaf"
    }
}

set records [lmap record $records { dict set record cause [cause_of $record]; set record }]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
set failures {}

proc out {text} {
    lappend ::lines $text
}

proc mean {values} {
    if {[llength $values] == 0} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} { return 0.0 }
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

out "Hold budget of $design_top at $corner, mode $mode"
out "layout      $layout"
out "parasitics  [expr {$spef_file eq "" ? "estimated from placement" : $spef_file}]"
out "constraints $sdc_file"
out "target      $target ps of slack on top of the uncertainty"
dict for {clock reference} $references {
    lassign $reference pin arrival
    if {$pin ne ""} {
        out "input delays on $clock count from [get_full_name $pin], early arrival [format %.1f $arrival] ps"
    } else {
        out "input delays on $clock count from the clock edge (no reference pin)"
    }
}
if {!$gate_checks_apply} {
    out "scan_en held at 1 on the register SE pins, not at the port; $gate_checks_left_out clock gate checks left out"
}
out ""

# Class totals
set worst_slack [expr {[llength $records] ? [tcl::mathfunc::min {*}[values $records slack]] : $timer_worst}]
set deficit_sum [tcl::mathop::+ 0.0 {*}[values $records deficit]]
out "Endpoints under target by class (ps)"
out [format "%-14s %9s %9s %11s" class endpoints worst deficit]
set classified 0
foreach class $classes {
    set group [members $records class $class]
    incr classified [llength $group]
    set worst [expr {[llength $group] ? [fmt [tcl::mathfunc::min {*}[values $group slack]]] : "-"}]
    out [format "%-14s %9d %9s %11.1f" $class [llength $group] $worst [tcl::mathop::+ 0.0 {*}[values $group deficit]]]
}
out [format "%-14s %9d %9s %11.1f" total [llength $records] [fmt $worst_slack] $deficit_sum]
out ""
if {$classified != [llength $records]} { lappend failures "class table holds $classified of [llength $records] endpoints" }
if {[llength $records] > 0 && [llength [members $records class other]] == [llength $records]} {
    lappend failures "no endpoint under target falls into a class"
}

# Port inputs by port
set port_records [members $records class "port inputs"]
if {[llength $port_records] > 0} {
    out "Port inputs under target by port (ps; capture, diff and data are means)"
    out [format "%-14s %9s %9s %11s %8s %8s %8s  %s" port endpoints worst deficit capture diff data "captured in"]
    foreach port [lsort -unique [values $port_records port]] {
        set group [members $port_records port $port]
        set units [lsort -unique [lmap name [values $group end] { regsub {\..*$} $name "" }]]
        out [format "%-14s %9d %9s %11.1f %8.1f %8.1f %8.1f  %s" $port [llength $group] \
                 [fmt [tcl::mathfunc::min {*}[values $group slack]]] [tcl::mathop::+ 0.0 {*}[values $group deficit]] \
                 [mean [values $group capture]] [mean [values $group skew]] [mean [values $group data]] [join $units ", "]]
    }
    out ""
}

# Terms of the requirement
set terms      {launch capture skew common credit library uncertainty margin derate data slack deficit}
set term_heads {launch capture diff "" CRPR "lib hold" uncert margin derate "data" slack deficit}

proc term_row {label values} {
    set row [format "  %-56s" $label]
    foreach value $values {
        if {[string is double -strict $value]} {
            append row [format " %8.1f" $value]
        } else {
            append row [format " %-24s" $value]
        }
    }
    return $row
}

out "Hold requirement by term (ps). The slack is launch + data - (capture + lib hold + uncert - CRPR)"
out "and repair must add the deficit, margin less slack. Launch is the early and capture the late"
out "clock arrival, for a port launch is the reference pin's. Derate is the part of the slack that the"
out "derates take, already inside launch, capture and data. Data counts from the launch clock pin."
foreach class $classes {
    set group [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} \
                   [members $records class $class]]
    if {[llength $group] == 0} continue
    out ""
    out "$class, [llength $group] endpoints"
    set heading [format "  %-56s" ""]
    foreach head $term_heads {
        if {$head eq ""} {
            append heading [format " %-24s" "common point"]
        } else {
            append heading [format " %8s" $head]
        }
    }
    out $heading
    foreach statistic {mean median} {
        out [term_row $statistic [lmap term $terms {
            if {$term eq "common"} { set term - } else { $statistic [values $group $term] }
        }]]
    }
    foreach record [lrange $group 0 4] {
        out [term_row [dict get $record end] [lmap term $terms { dict get $record $term }]]
        out [format "      from %s" [dict get $record start]]
        out [format "      below the common point: launch %d gates %d buffers, capture %d gates %d buffers" \
                 [dict get $record launch_gates] [dict get $record launch_buffers] \
                 [dict get $record capture_gates] [dict get $record capture_buffers]]
        out [format "      behind gates: launch %d, %d levels below the nearest; capture %d, %d levels below; cause: %s" \
                 [dict get $record launch_nest] [dict get $record launch_depth] \
                 [dict get $record capture_nest] [dict get $record capture_depth] [dict get $record cause]]
    }
}
out ""

# Causes
set caused 0
out "Endpoints under target by clock structure (ps; diff and lib hold are means)"
out [format "%-34s %9s %11s %8s %8s" cause endpoints deficit diff "lib hold"]
foreach cause $causes {
    set group [members $records cause $cause]
    if {[llength $group] == 0} continue
    incr caused [llength $group]
    out [format "%-34s %9d %11.1f %8.1f %8.1f" $cause [llength $group] \
             [tcl::mathop::+ 0.0 {*}[values $group deficit]] [mean [values $group skew]] [mean [values $group library]]]
}
out ""
if {$caused != [llength $records]} { lappend failures "cause table holds $caused of [llength $records] endpoints" }

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach failure $failures {
    out "FAIL $failure"
}
set summary [format "HOLD BUDGET %s %s: %d endpoints under target, worst %.1f ps, deficit %.1f ps" \
                 $mode $corner [llength $records] $worst_slack $deficit_sum]
out $summary

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts $summary
if {[llength $failures] > 0} {
    puts "HOLD BUDGET FAIL: [join $failures {, }]"
    exit 1
}
