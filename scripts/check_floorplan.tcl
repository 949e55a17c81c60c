# ==============================================================================
# check_floorplan.tcl : floorplan and scan targets of placed or routed prach
# ==============================================================================

# Reads the DEF named by CHECK_DEF with the flow's settings, prints one line a
# check and exits 1 if any fails. The DEF is a placed one unless CHECK_ROUTED
# is 1.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
foreach file $lef_files { read_lef $file }
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
set failed 0
set checked 0

proc expect {condition text} {
    incr ::checked
    if {$condition} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failed
    }
}

proc um {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set specified_utilization 54.0
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
lassign $die_area die_left die_bottom die_right die_top
expect [expr {abs($die_width - ($die_right - $die_left)) < 1e-6 && abs($die_height - ($die_top - $die_bottom)) < 1e-6}] \
    [format "die %.3f x %.3f um is the level's outline" $die_width $die_height]
expect [expr {abs($die_width / $die_height - $aspect_ratio) < 0.001}] \
    [format "outline %.3f x %.3f um is %g:1" $die_width $die_height $aspect_ratio]
# Macros cut rows into pieces, so rows are counted by their height
set row_lines [llength [lsort -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]]
expect [expr {$row_lines == $core_rows}] "$row_lines rows, $core_rows in the settings"

proc is_fill {master} {
    foreach pattern $::fill_cells {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

# Fillers and decaps of the routed design count as free core area
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[is_fill $master]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($cell_area * $tree_growth + $macro_area) / $core_area}]
expect [expr {abs(100.0 * $target_utilization - $specified_utilization) < 1e-6}] \
    "flow sizes the core for $specified_utilization% utilization"
# The band of one point sized the outline at RTL freeze. The outline has
# been fixed since, so a release that needs less area falls below the band,
# and the core that it frees is reported as room for later changes. Above
# the band the core would lack room for the tree and the routes.
set figure [expr {$routed ? $placed : $projected}]
set freed  [expr {max(0.0, ($specified_utilization - 1.0 - $figure) / 100.0 * $core_area)}]
if {$routed} {
    expect [expr {$figure <= $specified_utilization + 1.0}] \
        [format "utilization %.1f%% routed, at most 1 over %.0f%%, %.0f um2 freed below the band" \
            $placed $specified_utilization $freed]
} else {
    expect [expr {$figure <= $specified_utilization + 1.0}] \
        [format "utilization %.1f%% placed, %.1f%% with the tree and hold growth, at most 1 over %.0f%%, %.0f um2 freed below the band" \
            $placed $projected $specified_utilization $freed]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set mirror_sum [expr {[$core xMin] + [$core xMax]}]

# Each macro moves by less than one M3 pitch to put its pin centres between
# M3 tracks, and by up to two more to keep M5 tracks off its pin ends, so a
# mirrored pair may stand three M3 pitches off an exact mirror.
set m3_pitch [[[ord::get_db_tech] findLayer M3] getPitch]
set mirror_tolerance [expr {3 * $m3_pitch}]
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    expect [expr {[$inst getOrient] in {R0 MY}}] "$name stands upright ([$inst getOrient])"
    set role [macro_role $inst]
    expect [expr {$role ne ""}] "$name ($master) has a role in the floorplan"
    if {$role ne "" && [dict get $macro_roles $role edge] eq "north"} {
        expect [expr {[um [expr {[$core yMax] - [$box yMax]}]] >= 0 && [um [expr {[$core yMax] - [$box yMax]}]] < $m4_pitch}] \
            "$name is flush with the north edge"
    } else {
        set lift [um [expr {[$box yMin] - [$core yMin]}]]
        expect [expr {$lift >= $macro_halo && $lift < $macro_halo + $m4_pitch}] \
            [format "%s stands one halo above the south edge (%.3f um)" $name $lift]
    }
    set twin 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {[[$other getMaster] getName] eq $master && [$other_box yMin] == [$box yMin]
            && abs([$other_box xMin] + [$box xMax] - $mirror_sum) <= $mirror_tolerance
            && ($other eq $inst || [$other getOrient] ne [$inst getOrient])} {
            set twin 1
        }
    }
    expect $twin "$name has a mirrored twin in the other half"
    lappend boxes [list $name [$inst getOrient] \
        [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
        [expr {[$box xMax] + round($macro_halo * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}] \
        [$box xMin] [$box xMax]]
}
set expected_macros 0
dict for {role spec} $macro_roles {
    set count [llength [lmap inst $macros { if {[macro_role $inst] ne $role} continue; set inst }]]
    expect [expr {$count == [dict get $spec count]}] "$count $role macros ([dict get $spec master]) are placed, [dict get $spec count] planned"
    incr expected_macros [dict get $spec count]
}
expect [expr {[llength $macros] == $expected_macros}] "[llength $macros] macros are placed"

# Pins are on the west edge in R0 and on the east edge in MY. A macro alone
# in its half of a role faces the center, the two of a pair face each other
# across their channel, and a macro on the center line faces west.
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
dict for {role spec} $macro_roles {
    set halves {west {} east {} center {}}
    foreach inst $macros {
        if {[macro_role $inst] ne $role} continue
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box xMin] < $die_center && [$box xMax] > $die_center} {
            dict lappend halves center $inst
        } else {
            dict lappend halves [expr {$middle < $die_center ? "west" : "east"}] $inst
        }
    }
    dict for {half insts} $halves {
        set by_distance [lsort -integer -index 0 [lmap inst $insts {
            set box [$inst getBBox]
            list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $die_center)}] $inst
        }]]
        set count [llength $by_distance]
        foreach entry $by_distance position [lrange {inner outer} 0 [expr {$count - 1}]] {
            set inst [lindex $entry 1]
            if {$half eq "center"} {
                set facing west
            } elseif {$count == 1 || $position eq "outer"} {
                set facing [expr {$half eq "west" ? "east" : "west"}]
            } else {
                set facing $half
            }
            set pins [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
            set where [expr {$half eq "center" ? "center line" : "$half half"}]
            expect [expr {$count <= 2 && $pins eq $facing}] \
                "[$inst getName] ($role, $where) has its pins on the $pins edge, facing $facing"
        }
    }
}

# No two macros, halos included, overlap
set overlapping {}
foreach first $boxes {
    foreach second $boxes {
        if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} continue
        lassign $first name orient left bottom right top
        lassign [lrange $second 2 5] other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            lappend overlapping "[lindex $first 0] and [lindex $second 0]"
        }
    }
}
expect [expr {[llength $overlapping] == 0}] "no two macro halos overlap: [lrange $overlapping 0 3]"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

proc overlaps {a_left a_bottom a_right a_top b_left b_bottom b_right b_top} {
    expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}
}

foreach entry $boxes {
    lassign $entry name orient left bottom right top macro_left macro_right
    set row_inside 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlaps $left $bottom $right $top [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]} { incr row_inside }
    }
    expect [expr {$row_inside == 0}] "$name keeps rows $macro_halo um away"

    set pin_x [expr {$orient eq "R0" ? $left : $right}]
    set strip 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && $bottom < [$box yMax] && [$box yMin] < $top
            && ([$box xMax] == $pin_x || [$box xMin] == $pin_x)} { set strip 1 }
    }
    expect $strip "$name has a soft blockage along its pin edge"
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach entry $boxes {
        lassign $entry name orient left bottom right top
        if {[overlaps $left $bottom $right $top [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr intruders }
    }
}
expect [expr {$intruders == 0}] "no cell within the macro halos ($intruders found)"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set store_left [$die xMax]
foreach inst [role_macros lane] {
    set store_left [expr {min($store_left, [[$inst getBBox] xMin])}]
}
set ingest_macros [role_macros ingest]
set antennas_per_macro [dict get $macro_roles ingest antennas]

# The result pins lie between the facing edges of the two inner lane stores
set result_west [$die xMin]
set result_east [$die xMax]
foreach inst [role_macros lane] {
    set box [$inst getBBox]
    if {[$box xMax] <= $die_center} { set result_west [expr {max($result_west, [$box xMax])}] }
    if {[$box xMin] >= $die_center} { set result_east [expr {min($result_east, [$box xMin])}] }
}

set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $bterm]
    set x [[$bterm getBBox] xCenter]
    switch -glob -- $name {
        spec_tdata* {
            regexp {\[(\d+)\]} $name -> bit
            set inst [lindex $ingest_macros [expr {$bit / 32 / $antennas_per_macro}]]
            set box [$inst getBBox]
            if {[lindex $spectrum_span 0] eq "over_macro"} {
                set good [expr {$side eq "north" && $x >= [$box xMin] && $x <= [$box xMax]}]
            } else {
                # Off the pin edge, within the span that the settings give
                set reach [expr {round(([lindex $spectrum_span 1] + 32 * $antennas_per_macro * $pin_pitch) * $dbu)}]
                if {[$inst getOrient] eq "MY"} {
                    set good [expr {$x > [$box xMax] && $x <= [$box xMax] + $reach}]
                } else {
                    set good [expr {$x < [$box xMin] && $x >= [$box xMin] - $reach}]
                }
                set good [expr {$side eq "north" && $good}]
            }
        }
        spec_*  { set good [expr {$side eq "north"}] }
        res_*   { set good [expr {$side eq "south" && $x > $result_west && $x < $result_east}] }
        ahb_*   { set good [expr {$side eq "south" && $x < $store_left}] }
        default { set good [expr {$side eq "west"}] }
    }
    if {!$good} { lappend misplaced "$name ($side)" }
}
expect [expr {[llength $misplaced] == 0}] "every port on its side: [lrange $misplaced 0 5]"

# Along each edge the ports run in the settings' order, west to east or
# north to south, and every bus in ascending bit order
proc edge_position {bterm edge} {
    set box [$bterm getBBox]
    expr {$edge eq "west" ? -[$box yCenter] : [$box xCenter]}
}

foreach {edge groups} $edge_groups {
    set sequence {}
    foreach group $groups { lappend sequence {*}[dict get $pin_groups $group] }
    set out_of_order {}
    set previous ""
    foreach name $sequence {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend out_of_order "$name (no port)"
            continue
        }
        set position [edge_position $bterm $edge]
        if {$previous ne "" && $position <= [lindex $previous 1]} {
            lappend out_of_order "$name after [lindex $previous 0]"
        }
        set previous [list $name $position]
    }
    expect [expr {[llength $out_of_order] == 0}] \
        "[llength $sequence] ports of the $edge edge in order ([join $groups {, }]): [lrange $out_of_order 0 3]"
}

set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} { dict lappend buses $bus [list $bit $bterm] }
}
set descending {}
dict for {bus bits} $buses {
    set edge [pin_side [lindex $bits 0 1]]
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
        set position [edge_position [lindex $entry 1] $edge]
        if {$previous ne "" && $position <= $previous} { lappend descending "$bus\[[lindex $entry 0]\]" }
        set previous $position
    }
}
expect [expr {[llength $descending] == 0}] "every bus in ascending bit order along its edge: [lrange $descending 0 3]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# An input on a net that nothing drives counts as open
proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# A spare is unused while every input sits on a tie net and its output
# drives nothing, and used once no input is tied and its output drives a
# load. Its name cannot tell, because a metal-only change keeps it.
set spare_states {}
set spare_ties 0
set faulty_spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[string match TIE* [[$inst getMaster] getName]]} {
        incr spare_ties
        continue
    }
    set inputs 0
    set tied 0
    set floating 0
    set loads 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$net eq "NULL" || ![has_driver $net]} {
                incr floating
            } elseif {[is_tie_net $net]} {
                incr tied
            }
        } elseif {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { incr loads }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
            }
        }
    }
    if {$inputs > 0 && $tied == $inputs && $loads == 0} {
        dict set spare_states $name unused
    } elseif {$tied == 0 && $floating == 0 && $loads > 0} {
        dict set spare_states $name used
    } else {
        dict set spare_states $name faulty
        lappend faulty_spares "$name ($tied of $inputs inputs tied, $floating open, $loads output loads)"
    }
}
set used_spares   [llength [dict keys [dict filter $spare_states value used]]]
set unused_spares [llength [dict keys [dict filter $spare_states value unused]]]
expect [expr {[llength $faulty_spares] == 0}] \
    "spare cells $used_spares used, $unused_spares unused, $spare_ties tie cells, [llength $faulty_spares] neither: [join [lrange $faulty_spares 0 5]]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Loads of a net behind buffers and inverters
proc loads_behind {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set loads [concat $loads [loads_behind [[$inst getFirstOutput] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Port that a net comes from, behind buffers and inverters
proc source_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return "" }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Whether a net reaches the named port, behind buffers and inverters
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst] && [reaches_port [[$inst getFirstOutput] getNet] $port]} { return 1 }
    }
    return 0
}

# Clock port behind a clock pin, through gates and buffers, or none for a
# tied pin
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set inst [[$net getFirstOutput] getInst]
        set input [expr {[string match ICGx* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
        if {$input eq "NULL"} { return none }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Unused spare flops belong to no chain, and used ones are scan flops like
# any other
set scan_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spare_states $name] && [dict get $spare_states $name] ne "used"} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops $name 0 }
}
set wrong_enable 0
dict for {name seen} $scan_flops {
    if {[source_port [[[$block findInst $name] findITerm SE] getNet]] ne "scan_en"} { incr wrong_enable }
}
expect [expr {$wrong_enable == 0}] "every scan flop shifts on scan_en ($wrong_enable do not)"

set chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domain [expr {$chain == 15 ? "hclk" : "clk"}]
    set length 0
    set clocks {}
    set foreign ""
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set next ""
        foreach iterm [loads_behind $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        dict incr scan_flops [$next getName]
        set clock [clock_port [$next findITerm CLK]]
        dict set clocks $clock 1
        if {$clock ne $domain && $foreign eq ""} { set foreign [$next getName] }
        incr length
        set net [[$next findITerm QN] getNet]
        if {[reaches_port $net "scan_out\[$chain\]"]} { set ended 1; break }
    }
    set good [expr {$ended && $length > 0 && [dict keys $clocks] eq $domain}]
    expect $good "chain $chain: $length flops on [dict keys $clocks] from scan_in\[$chain\] to scan_out\[$chain\][expr {$foreign ne "" ? ", $foreign not on $domain" : ""}]"
    incr chains $good
}
set loose 0
set repeated 0
set spares 0
set strays {}
dict for {name count} $scan_flops {
    if {$count == 0} {
        incr loose
        lappend strays $name
    }
    if {$count > 1} { incr repeated }
    if {[dict exists $spare_states $name] && [dict get $spare_states $name] ne "used"} {
        incr spares
        lappend strays $name
    }
}
expect [expr {$chains == 16 && $loose == 0 && $repeated == 0 && $spares == 0}] \
    "16 chains hold every scan flop once ($loose left out, $repeated repeated, $spares unused spare flops taken)[expr {[llength $strays] ? ": [lrange $strays 0 5]" : ""}]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_signal [lindex [split $signal_layers -] 1]
set top_level  [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
expect [expr {$top_level <= [[[ord::get_db_tech] findLayer M7] getRoutingLevel]}] \
    "signals are routed on $signal_layers, at most M7"

set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && $level > $top_level) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
expect [expr {[llength $high_pins] == 0}] "signal pins at most on $top_signal, supply pins on M9: [lrange $high_pins 0 5]"

# Layers of the routed nets, from the NETS section of the DEF
if {$routed} {
    set wired_nets 0
    set wire_seen 0
    set layer_uses {}
    set in_nets 0
    set def [open $::env(CHECK_DEF)]
    while {[gets $def line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- } $line]} { set wire_seen 0 }
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) +(\S+)} $line] {
            dict incr layer_uses $layer
            if {!$wire_seen} { incr wired_nets; set wire_seen 1 }
        }
    }
    close $def
    set top_allowed [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
    set above {}
    foreach layer [lsort [dict keys $layer_uses]] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_allowed} { lappend above $layer }
    }
    expect [expr {$wired_nets > 0}] "$wired_nets routed nets in the DEF"
    expect [expr {$wired_nets > 0 && [llength $above] == 0}] \
        "routed nets use [lsort [dict keys $layer_uses]], none above M7: $above"
}

puts "$checked checks, $failed failed"
if {$failed} {
    puts "FLOORPLAN FAIL"
    exit 1
}
puts "FLOORPLAN PASS"
