# ==============================================================================
# stall_broadcast.tcl : slack and slew of the stall and broadcast paths
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set_thread_count 4
foreach file $lef_files { read_lef $file }
load_libraries
read_def $::env(TIMING_DEF)
load_constraints

# A routed layout comes with its extracted parasitics and clock tree, while
# a placed one has its wires estimated and ideal clocks.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
    set_propagated_clock [all_clocks]
    puts "parasitics: $::env(TIMING_SPEF), propagated clocks"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, ideal clocks"
}

set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# ------------------------------------------------------------------------------
# Registers and pins by name
# ------------------------------------------------------------------------------

set stall_port      {}
set region_stalls   {}
set broadcast_from  {}
set broadcast_to    {}
set stall_targets   {}

foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^u_ctrl\.stall(_port)?\$} $name]} {
        lappend stall_port $cell
    } elseif {[regexp {\.stall_q\$} $name]} {
        lappend region_stalls $cell
    } elseif {[regexp {^u_refgen\.ref_(valid|i|q|desc)[\[\$.]} $name]} {
        lappend broadcast_from $cell
    } elseif {[regexp {^gen_lane\[\d+\]\.u_lane\.u_product\.(ref_valid_q|ref_i_q|ref_q_q|desc_q)[\[\$.]} $name]} {
        lappend broadcast_to $cell
    }

    # Clock gate enables and SRAM enables
    switch -glob $master {
        ICGx*              { set enables {ENA} }
        fakeram*           { set enables {ce_in we_in} }
        fakeregfile*       { set enables {ren_in wen_in} }
        default            { set enables {} }
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $enables} { lappend stall_targets $pin }
    }
}

puts [format "%-28s %6d" "stall port register" [llength $stall_port]]
puts [format "%-28s %6d" "region stall registers" [llength $region_stalls]]
puts [format "%-28s %6d" "clock gate and SRAM enables" [llength $stall_targets]]
puts [format "%-28s %6d" "reference output registers" [llength $broadcast_from]]
puts [format "%-28s %6d" "lane input registers" [llength $broadcast_to]]

if {[llength $stall_port] != 1} { fail "expected one stall port register, found [llength $stall_port]" }
foreach {label objects} [list "region stall registers" $region_stalls "stall targets" $stall_targets \
                              "reference output registers" $broadcast_from "lane input registers" $broadcast_to] {
    if {[llength $objects] == 0} { fail "no $label match" }
}

# ------------------------------------------------------------------------------
# Path figures
# ------------------------------------------------------------------------------

# Worst path to each endpoint. The slew is the largest on the data part of
# each path, from the launching register's output on, so the unbuffered clock
# of a placed layout does not count.
proc measure {from to} {
    set ends {}
    set worst_slack ""
    set worst_slew 0.0
    set slew_pin ""
    if {[llength $from] == 0 || [llength $to] == 0} { return [list $ends $worst_slack $worst_slew $slew_pin] }
    foreach path_end [find_timing_paths -from $from -to $to -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
        set start [get_full_name [get_property $path_end startpoint]]
        set pins [lreverse [[$path_end path] pins]]
        set data 0
        foreach pin $pins {
            if {$data} {
                set slew [get_property $pin slew_max]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set slew_pin [get_full_name $pin]
                }
            }
            if {[get_full_name $pin] eq $start} { set data 1 }
        }
        lappend ends [get_full_name [get_property $path_end endpoint]] $slack
    }
    return [list $ends $worst_slack $worst_slew $slew_pin]
}

proc register_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Scan flops are timed at SI as well, so endpoints are the data pins alone
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
        }
    }
    return $pins
}

proc summary {label result} {
    lassign $result ends slack slew pin
    set shown [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    puts [format "%-28s %6d paths  slack %8s ps  slew %6.1f ps at %s" $label [expr {[llength $ends] / 2}] $shown $slew $pin]
}

# Stall port to each region register
set port_result [measure $stall_port [data_pins $region_stalls]]
summary "stall port to regions" $port_result
set reached [lmap {end slack} [lindex $port_result 0] { register_of $end }]
foreach cell $region_stalls {
    if {[get_full_name $cell] ni $reached} { fail "no path from the stall port to [get_full_name $cell]" }
}

# Each region register to the enables it drives
set region_results {}
foreach cell $region_stalls {
    set result [measure [list $cell] $stall_targets]
    summary [get_full_name $cell] $result
    if {[llength [lindex $result 0]] == 0} { fail "[get_full_name $cell] reaches no clock gate or SRAM enable" }
    lappend region_results $result
}

# Reference registers to each lane's input registers
set broadcast_result [measure $broadcast_from [data_pins $broadcast_to]]
summary "reference to lane inputs" $broadcast_result
set reached [lmap {end slack} [lindex $broadcast_result 0] { register_of $end }]
set lanes {}
foreach cell $broadcast_to {
    set name [get_full_name $cell]
    regexp {^gen_lane\[(\d+)\]} $name -> lane
    if {$name in $reached} { dict incr lanes $lane } else { fail "no path from the reference registers to $name" }
}
puts "broadcast endpoints by lane: $lanes"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set stall_slack ""
set stall_slew  0.0
foreach result [concat [list $port_result] $region_results] {
    lassign $result ends slack slew
    if {$slack ne "" && ($stall_slack eq "" || $slack < $stall_slack)} { set stall_slack $slack }
    if {$slew > $stall_slew} { set stall_slew $slew }
}
lassign $broadcast_result ends broadcast_slack broadcast_slew

if {$stall_slack eq "" || $broadcast_slack eq ""} {
    fail "a path class has no timed path"
} else {
    puts [format "FIGURE stall_slack_ps %.0f"     $stall_slack]
    puts [format "FIGURE stall_slew_ps %.0f"      $stall_slew]
    puts [format "FIGURE broadcast_slack_ps %.0f" $broadcast_slack]
    puts [format "FIGURE broadcast_slew_ps %.0f"  $broadcast_slew]
}

if {$failures > 0} {
    puts "STALL BROADCAST FAIL: $failures"
    exit 1
}
puts "STALL BROADCAST PASS"
