# ==============================================================================
# worst_paths.tcl : worst paths and port margins of one corner
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner $::env(TIMING_CORNER)
set mode   $::env(TIMING_MODE)
set report_file $::env(REPORT_FILE)

# Any input that cannot be read ends the run with a nonzero status
proc stop {message} {
    puts "WORST PATHS FAIL: $message"
    exit 1
}

if {$corner ni {SS FF}} { stop "corner $corner is neither SS nor FF" }
if {$mode ni {func shift}} { stop "mode $mode is neither func nor shift" }

set_thread_count 4

# ------------------------------------------------------------------------------
# Layout, libraries and parasitics
# ------------------------------------------------------------------------------

foreach file $lef_files {
    if {[catch {read_lef $file} message]} { stop "LEF $file: $message" }
}
if {[catch {corner_liberty_files $corner} liberty_files]} { stop "libraries of $corner: $liberty_files" }
foreach file $liberty_files {
    if {[catch {read_liberty $file} message]} { stop "library $file: $message" }
}
if {[catch {read_def $::env(TIMING_DEF)} message]} { stop "DEF $::env(TIMING_DEF): $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { stop "DEF $::env(TIMING_DEF) holds no instances" }
if {[catch {read_spef $::env(TIMING_SPEF)} message]} { stop "SPEF $::env(TIMING_SPEF): $message" }

# Port budgets count from the mean clock arrival of the routed tree, so the
# constraints are read with the tree marked as built. TIMING_SDC names the
# mode file of another speed grade.
set sdc_file [file join $project_dir constraints prach_$mode.sdc]
if {[info exists ::env(TIMING_SDC)]} { set sdc_file [file normalize $::env(TIMING_SDC)] }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} { stop "constraints $sdc_file: $message" }
if {[llength [all_clocks]] == 0} { stop "constraints $sdc_file define no clock" }
set_propagated_clock [all_clocks]

# Unused outputs (SRAM read bits, adder carries) carry no parasitics. Any
# other driver without them means the SPEF belongs to another layout.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    # An input port drives the net of its own name
    set pins [get_pins -quiet $name]
    if {[llength $pins] > 0} {
        set net [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        lappend unannotated $name
        continue
    }
    set loads [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0} { incr unloaded } else { lappend unannotated $name }
}
if {[llength $unannotated] > 0} {
    stop "[llength $unannotated] loaded drivers lack parasitics in $::env(TIMING_SPEF), first [lindex $unannotated 0]"
}

# ------------------------------------------------------------------------------
# Names, classes and places
# ------------------------------------------------------------------------------

# Unit from the hierarchy of an instance name, where synthesis keeps it
proc unit_of {name} {
    if {[regexp {^(gen_lane\[\d+\]\.u_lane)\.} $name -> lane]} { return $lane }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    return top
}

# Only a port has a name without an instance part
proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc unit_of_pin {pin} {
    if {[is_port $pin]} { return port }
    return [unit_of [get_full_name $pin]]
}

proc master_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_sram {master} {
    return [string match fake* $master]
}

proc is_register {master} {
    return [regexp {^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc is_adder {master} {
    return [regexp {^(FA|HA|MAJ|XOR|XNOR)} $master]
}

# Register, SRAM pin or port at one end of a path
proc end_name {pin} {
    set name [get_full_name $pin]
    if {[is_port $pin] || [is_sram [master_of $pin]]} { return $name }
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc place_of {pin} {
    if {[is_port $pin]} {
        set shape [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    } else {
        set shape [[sta::sta_to_db_pin $pin] getBBox]
    }
    return [list [expr {[$shape xCenter] / 1000.0}] [expr {[$shape yCenter] / 1000.0}]]
}

proc fmt {value} {
    return [format %+.1f $value]
}

# ------------------------------------------------------------------------------
# Path anatomy
# ------------------------------------------------------------------------------

# Cells after the launch point, how many are adders, buffers and cells of
# hold repair, the wire delay (driver output to load input) and the longest
# hop of the path
proc anatomy {path_end} {
    set points [get_property $path_end points]
    set first_pin [get_property [lindex $points 0] pin]
    set start_cell [expr {[is_port $first_pin] ? "" : [get_cells -of_objects $first_pin]}]
    set cells 0
    set adders 0
    set buffers 0
    set hold_cells 0
    set wire 0.0
    set hop 0.0
    set sram 0
    set lane_multiplier 0
    set driver ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [expr {[is_port $pin] ? "" : [get_cells -of_objects $pin]}]
        if {$cell ne ""} {
            set master [get_property $cell ref_name]
            if {[is_sram $master]} { set sram 1 }
            if {[regexp {\.u_(product|butterfly_low|butterfly_high|power_low|power_high)\.} [get_full_name $cell]]} {
                set lane_multiplier 1
            }
        }
        if {[get_property $pin direction] eq "output" && $cell ne "" && $cell ne $start_cell} {
            incr cells
            if {[is_adder $master]} { incr adders }
            if {[is_buffer $master]} { incr buffers }
            if {[string match hold* [get_full_name $cell]]} { incr hold_cells }
        }
        if {$driver ne "" && $pin ne [lindex $driver 0]} {
            set wire [expr {$wire + $arrival - [lindex $driver 1]}]
            lassign [place_of [lindex $driver 0]] x0 y0
            lassign [place_of $pin] x1 y1
            set hop [expr {max($hop, abs($x1 - $x0) + abs($y1 - $y0))}]
        }
        set direction [get_property $pin direction]
        if {$cell eq "" || $direction eq "output"} { set driver [list $pin $arrival] } else { set driver "" }
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    return [dict create cells $cells adders $adders buffers $buffers hold_cells $hold_cells wire $wire \
                hop $hop delay $delay sram $sram lane_multiplier $lane_multiplier]
}

# What limits a setup path, first rule that holds:
#   port       a port at either end, so the boundary budget rules it
#   SRAM pin   an SRAM clock-to-output or input setup at either end
#   long wire  a third of the delay in wires, or one hop over 50 um
#   multiplier a third of the logic in adder cells inside a product,
#              twiddle or squaring unit of a lane
#   adder      a third of the logic in adder cells elsewhere
#   logic      none of these
proc limit_of {start_pin end_pin facts} {
    set logic [expr {max(1, [dict get $facts cells] - [dict get $facts buffers])}]
    set arithmetic [expr {[dict get $facts adders] >= $logic / 3.0}]
    if {[unit_of_pin $start_pin] eq "port" || [unit_of_pin $end_pin] eq "port"} { return port }
    if {[dict get $facts sram]} { return "SRAM pin" }
    if {[dict get $facts wire] >= [dict get $facts delay] / 3.0 || [dict get $facts hop] > 50.0} { return "long wire" }
    if {$arithmetic && [dict get $facts lane_multiplier]} { return multiplier }
    if {$arithmetic} { return adder }
    return logic
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
set failures {}

proc out {text} {
    lappend ::lines $text
}

# Path objects give seconds, their properties the library's picoseconds
proc ps {seconds} {
    return [expr {$seconds / 1e-12}]
}

out "Worst paths of $design_top at $corner, mode $mode"
out "layout      $::env(TIMING_DEF)"
out "parasitics  $::env(TIMING_SPEF) ($unloaded unloaded drivers without parasitics)"
out "constraints $sdc_file (clk period [format %.1f [get_property [get_clocks clk] period]] ps)"
out ""

set path_type [expr {$corner eq "SS" ? "max" : "min"}]
set check     [expr {$corner eq "SS" ? "setup" : "hold"}]
out "worst $check slack [fmt [ps [sta::worst_slack_cmd $path_type]]] ps"
out ""

# ------------------------------------------------------------------------------
# Ten worst paths
# ------------------------------------------------------------------------------

# Each path group gives its own worst paths, and the merged list comes
# sorted by slack
proc worst_ends {path_type count args} {
    set found [find_timing_paths -path_delay $path_type -group_path_count $count -endpoint_path_count 1 \
                   -sort_by_slack {*}$args]
    return [lrange $found 0 [expr {$count - 1}]]
}

proc path_table {title path_ends with_limit} {
    out $title
    if {$with_limit} {
        out [format "%3s %8s  %-58s %-58s %-30s %5s %5s %6s %7s %6s  %s" \
                 # slack start end units cells hold adders wire hop limit]
    } else {
        out [format "%3s %8s  %-58s %-58s %-30s %5s %5s  %s" # slack start end units cells hold endpoint]
    }
    set index 0
    foreach path_end $path_ends {
        incr index
        set start_pin [get_property $path_end startpoint]
        set end_pin [get_property $path_end endpoint]
        set start [end_name $start_pin]
        set end [end_name $end_pin]
        set facts [anatomy $path_end]
        set start_unit [unit_of_pin $start_pin]
        set end_unit [unit_of_pin $end_pin]
        set units [expr {$start_unit eq $end_unit ? $start_unit : "$start_unit > $end_unit"}]
        if {$with_limit} {
            out [format "%3d %8s  %-58s %-58s %-30s %5d %5d %6d %7.1f %6.1f  %s" $index [fmt [ps [$path_end slack]]] \
                     $start $end $units [dict get $facts cells] [dict get $facts hold_cells] [dict get $facts adders] \
                     [dict get $facts wire] [dict get $facts hop] [limit_of $start_pin $end_pin $facts]]
        } else {
            out [format "%3d %8s  %-58s %-58s %-30s %5d %5d  %s" $index [fmt [ps [$path_end slack]]] \
                     $start $end $units [dict get $facts cells] [dict get $facts hold_cells] [endpoint_class $end_pin]]
        }
    }
    out ""
}

# Class of a path's endpoint or of a pin that a hold cell drives
proc endpoint_class {pin} {
    if {[is_port $pin]} { return other }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[is_sram $master]} { return "SRAM input" }
    if {[is_register $master] && $port eq "SI"} { return "scan link" }
    if {[is_register $master] && $port eq "D"} { return "register data" }
    return other
}

if {$corner eq "SS"} {
    set worst [worst_ends max 10]
    if {[llength $worst] == 0} { lappend failures "no setup path" }
    path_table "Ten worst setup paths, one per endpoint (ps, um)" $worst 1

    set inner [worst_ends max 10 -from [all_registers] -to [all_registers]]
    if {[llength $inner] == 0} { lappend failures "no setup path between registers" }
    path_table "Ten worst setup paths between registers and SRAMs (ps, um)" $inner 1
} else {
    set worst [worst_ends min 10]
    if {[llength $worst] == 0} { lappend failures "no hold path" }
    path_table "Ten worst hold paths, one per endpoint (ps)" $worst 0
}

# ------------------------------------------------------------------------------
# Failing setup endpoints by unit and limit
# ------------------------------------------------------------------------------

set units  {u_ingest u_refgen gen_lane[0].u_lane gen_lane[1].u_lane u_combiner u_peak u_ctrl top}
set limits {port "SRAM pin" "long wire" multiplier adder logic}

# Port endpoints and the reset synchronizers belong to the top level
proc unit_of_end {pin} {
    set unit [unit_of_pin $pin]
    return [expr {$unit in $::units ? $unit : "top"}]
}

# Count, worst slack and sum of slack under one key of a table
proc tally {table_name key slack} {
    upvar 1 $table_name table
    if {![dict exists $table $key]} { dict set table $key [list 0 $slack 0.0] }
    lassign [dict get $table $key] count worst sum
    dict set table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$sum + $slack}]]
}

proc tally_columns {table key} {
    if {![dict exists $table $key]} { return [list 0 - -] }
    lassign [dict get $table $key] count worst sum
    return [list $count [fmt $worst] [format %.1f $sum]]
}

if {$corner eq "SS"} {
    set by_unit  {}
    set by_limit {}
    set by_both  {}
    set total    {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [ps [$path_end slack]]
        if {$slack >= 0} continue
        set start_pin [get_property $path_end startpoint]
        set end_pin [get_property $path_end endpoint]
        set unit [unit_of_end $end_pin]
        set limit [limit_of $start_pin $end_pin [anatomy $path_end]]
        tally by_unit $unit $slack
        tally by_limit $limit $slack
        tally by_both [list $unit $limit] $slack
        tally total all $slack
    }
    lassign [tally_columns $total all] failing_count failing_worst failing_tns
    set timer_count [sta::endpoint_violation_count max]
    out "Failing setup endpoints: $failing_count, worst $failing_worst ps, TNS $failing_tns ps"
    out "(timer: $timer_count endpoints, TNS [format %.1f [ps [sta::total_negative_slack_cmd max]]] ps)"
    out ""
    if {$failing_count != $timer_count} { lappend failures "failing endpoint table holds $failing_count of $timer_count" }

    out "Failing setup endpoints by unit (ps; counts by limit on the right)"
    set heading [format "%-20s %6s %8s %9s " unit count worst TNS]
    foreach limit $limits { append heading [format " %9s" $limit] }
    out $heading
    foreach unit $units {
        set row [format "%-20s %6s %8s %9s " $unit {*}[tally_columns $by_unit $unit]]
        foreach limit $limits { append row [format " %9s" [lindex [tally_columns $by_both [list $unit $limit]] 0]] }
        out $row
    }
    out [format "%-20s %6s %8s %9s " total $failing_count $failing_worst $failing_tns]
    out ""

    out "Failing setup endpoints by limit (ps)"
    out [format "%-12s %6s %8s %9s" limit count worst TNS]
    foreach limit $limits {
        out [format "%-12s %6s %8s %9s" $limit {*}[tally_columns $by_limit $limit]]
    }
    out ""
}

# ------------------------------------------------------------------------------
# Hold cells by endpoint class
# ------------------------------------------------------------------------------

# A hold cell is counted once, under the endpoints that its output reaches
# through buffers and logic. Where it reaches more than one class, the first
# of SRAM input, scan link, register data and other is taken.
proc reached_class {cell} {
    set order {"SRAM input" "scan link" "register data" other}
    set seen {}
    set found {}
    set front [get_pins -of_objects $cell -filter "direction == output"]
    for {set level 0} {$level < 12 && [llength $front] > 0} {incr level} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net in {"" NULL}} continue
            if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} { dict set found other 1 }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                set master [get_property $load_cell ref_name]
                if {[is_sram $master] || [is_register $master] || [string match ICG* $master]} {
                    dict set found [endpoint_class $load] 1
                    continue
                }
                set name [get_full_name $load_cell]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
            }
        }
        if {[dict size $found] > 0} break
        set front $next
    }
    foreach class $order {
        if {[dict exists $found $class]} { return $class }
    }
    return other
}

# Repair names its own cells hold*. HB delay cells under other names come
# from resizing or from the reset delay chains, and are counted apart.
if {$corner eq "FF"} {
    set classes {"SRAM input" "scan link" "register data" other}
    set repair [dict create]
    set delay_cells [dict create]
    foreach class $classes {
        dict set repair $class 0
        dict set delay_cells $class 0
    }
    foreach cell [get_cells *] {
        if {[string match hold* [get_full_name $cell]]} {
            dict incr repair [reached_class $cell]
        } elseif {[string match HB* [get_property $cell ref_name]]} {
            dict incr delay_cells [reached_class $cell]
        }
    }
    set repair_total [tcl::mathop::+ {*}[dict values $repair]]
    set delay_total [tcl::mathop::+ {*}[dict values $delay_cells]]
    if {$repair_total == 0} { lappend failures "no hold cell" }
    out "Hold cells by endpoint class"
    out [format "  %-16s %8s %10s" class "hold*" "other HB*"]
    foreach class $classes {
        out [format "  %-16s %8d %10d" $class [dict get $repair $class] [dict get $delay_cells $class]]
    }
    out [format "  %-16s %8d %10d" total $repair_total $delay_total]
    out ""
}

# ------------------------------------------------------------------------------
# Port groups against their budgets
# ------------------------------------------------------------------------------

set clk_period  [get_property [get_clocks clk] period]
set hclk_period [get_property [get_clocks hclk] period]

# Group, direction, ports, period, external delay
if {$mode eq "func"} {
    set groups [list \
        "spec_ inputs"  in  {spec_tdata[*] spec_tvalid spec_tlast spec_tuser} $clk_period  400 \
        "spec_tready"   out {spec_tready}                                     $clk_period  450 \
        "res_ outputs"  out {res_tdata[*] res_tvalid}                         $clk_period  360 \
        "res_tready"    in  {res_tready}                                      $clk_period  500 \
        "ahb_ inputs"   in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} \
                        $hclk_period 1800 \
        "ahb_ outputs"  out {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}   $hclk_period 1800]
} else {
    # Chains 0 to 14 shift on clk and chain 15 on hclk
    set core_scan_inputs  {}
    set core_scan_outputs {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_scan_inputs  "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
    set groups [list \
        "scan_in clk"   in  $core_scan_inputs  $clk_period  [expr {0.4 * $clk_period}] \
        "scan_in hclk"  in  {scan_in[15]}      $hclk_period [expr {0.4 * $hclk_period}] \
        "scan_out clk"  out $core_scan_outputs $clk_period  [expr {0.4 * $clk_period}] \
        "scan_out hclk" out {scan_out[15]}     $hclk_period [expr {0.4 * $hclk_period}]]
}

# The budget is the period less the external delay for setup, and the hold
# margin is the slack itself, since the external minimum delay is zero
out "Port groups, worst $check margin (ps)"
out [format "%-14s %4s %8s %9s  %s" group side budget margin "worst path"]
foreach {group side names period delay} $groups {
    set ports [get_ports $names]
    set direction [expr {$side eq "in" ? "-from" : "-to"}]
    set found [worst_ends $path_type 1 $direction $ports]
    set budget [expr {$corner eq "SS" ? [format %.1f [expr {$period - $delay}]] : "-"}]
    if {[llength $found] == 0} {
        lappend failures "no timed path at port group $group"
        out [format "%-14s %4s %8s %9s  %s" $group $side $budget none -]
        continue
    }
    set worst_end [lindex $found 0]
    set start [end_name [get_property $worst_end startpoint]]
    set end [end_name [get_property $worst_end endpoint]]
    out [format "%-14s %4s %8s %9s  %s to %s" $group $side $budget [fmt [ps [$worst_end slack]]] $start $end]
}
out ""

# ------------------------------------------------------------------------------
# Reset bounds
# ------------------------------------------------------------------------------

# Every endpoint that a reset pin reaches falls under one bound of the
# constraints, and each bound is reported by its worst path. A path into a
# register must pass the clear-to-output arc of the pin's reset synchronizer,
# or the timer has left that arc out and times only the test-mode bypass.
# Port rows count the output budget in the required time. Other endpoints
# are gate pins on the bypass whose arcs the mode's constants block.
proc reset_class {port pin} {
    set end_name [get_full_name $pin]
    if {$port eq "rst_n"} {
        switch -glob -- $end_name {
            u_core_reset.*/RESETN                                  { return "clear pins of u_core_reset" }
            {u_ctrl.u_ahb_regs.u_status_sync.first_stage\[2\]*/D} { return "core in-reset flag synchronizer" }
            spec_tready - res_tvalid                               { return $end_name }
        }
        set domain "core registers, gates and SRAMs"
    } else {
        switch -glob -- $end_name {
            u_ahb_reset.*/RESETN                                   { return "clear pins of u_ahb_reset" }
            {u_ctrl.u_level_sync.first_stage\[1\]*/D}             { return "AHB in-reset flag synchronizer" }
            ahb_hreadyout                                          { return ahb_hreadyout }
        }
        set domain "AHB registers"
    }
    set master [master_of $pin]
    if {[is_register $master] || [is_sram $master] || [string match ICG* $master]} { return $domain }
    return "other endpoints"
}

set reset_classes {
    rst_n   {"clear pins of u_core_reset" "core registers, gates and SRAMs" "core in-reset flag synchronizer"
             spec_tready res_tvalid}
    hresetn {"clear pins of u_ahb_reset" "AHB registers" "AHB in-reset flag synchronizer" ahb_hreadyout}
}
set reset_synchronizers {rst_n u_core_reset hresetn u_ahb_reset}

if {$mode eq "func"} {
    out "Reset bounds (ps)"
    out [format "  %-8s %-34s %6s %9s %9s %8s  %s" from to paths arrival required slack "clear arc"]
    dict for {port classes} $reset_classes {
        array unset reset_worst
        array unset reset_count
        foreach path_end [find_timing_paths -path_delay max -from [get_ports $port] \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set class [reset_class $port [get_property $path_end endpoint]]
            incr reset_count($class)
            set slack [ps [$path_end slack]]
            if {![info exists reset_worst($class)] || $slack < [lindex $reset_worst($class) 0]} {
                set clear_arc 0
                foreach point [get_property $path_end points] {
                    set name [get_full_name [get_property $point pin]]
                    if {[string match [dict get $reset_synchronizers $port].*/RESETN $name]} { set clear_arc 1 }
                }
                set reset_worst($class) [list $slack [ps [$path_end data_arrival_time]] \
                                             [ps [$path_end data_required_time]] $clear_arc]
            }
        }
        foreach class [concat $classes {"other endpoints"}] {
            if {$class eq "other endpoints" && ![info exists reset_worst($class)]} continue
            if {![info exists reset_worst($class)]} {
                lappend failures "no timed path from $port to $class"
                out [format "  %-8s %-34s %6s %9s %9s %8s  %s" $port $class 0 - - none -]
                continue
            }
            lassign $reset_worst($class) slack arrival required clear_arc
            set arc_needed [expr {$class ni {"clear pins of u_core_reset" "clear pins of u_ahb_reset" "other endpoints"}}]
            set arc_text [expr {$arc_needed ? ($clear_arc ? "yes" : "no") : "-"}]
            out [format "  %-8s %-34s %6d %9.1f %9.1f %8s  %s" $port $class $reset_count($class) \
                     $arrival $required [fmt $slack] $arc_text]
            if {$arc_needed && !$clear_arc} {
                lappend failures "the worst path from $port to $class misses the clear arc"
            }
        }
    }
    out ""
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach failure $failures {
    out "FAIL $failure"
}
set result [expr {[llength $failures] == 0 ? "WORST PATHS PASS" : "WORST PATHS FAIL: [llength $failures]"}]
out $result

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts $result
if {[llength $failures] > 0} { exit 1 }
