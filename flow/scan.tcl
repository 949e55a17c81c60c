# ==============================================================================
# scan.tcl : scan flop swap and chain stitching of prach
# ==============================================================================

# Sourced by floorplan.tcl (swap_scan_flops) and place.tcl (stitch_scan_chains).

set scan_chains      16
set ahb_scan_chain   15

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and flavour under the same
# name, so the register keeps its name for the equivalence check. Clock gates
# that synthesis added have their test pin tied low; every gate's test pin is
# moved to scan_en, so that shift reaches the registers behind it.
proc swap_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match ICGx* $master_name]} {
            set test_pin [$inst findITerm SE]
            if {[$test_pin getNet] ne $scan_enable} {
                $test_pin disconnect
                $test_pin connect $scan_enable
            }
            continue
        }
        if {![regsub {^DFFHQN(x[123]_)} $master_name {SDFH\1} twin_name]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
        dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[string match ICGx* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The register behind a data pin, through at most one inverter or buffer
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "NULL" }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        set input [$inst getFirstInput]
        if {$input eq "NULL"} { return "NULL" }
        set net [$input getNet]
    }
    return "NULL"
}

# Chains 0 to 14 hold clk registers in strips of equal count from west to
# east, chain 15 the hclk registers, and no chain takes a spare flop. Inside
# a strip the chain snakes through bands of rows. The first stage of a
# synchronizer (a register whose data come from the other clock) never ends
# a chain, because the scan output would then load it beside the second
# stage.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set band  [expr {round(5.4 * $dbu)}]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni {clk hclk}} { error "scan: [$inst getName] is clocked from '$root'" }
        dict lappend domains $root $inst
    }

    set chains {}
    set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $domains clk]]
    set strips [expr {$::scan_chains - 1}]
    set count [llength $core_flops]
    for {set strip 0} {$strip < $strips} {incr strip} {
        lappend chains [lrange $core_flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    }
    lappend chains [dict get $domains hclk]

    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        # Serpentine through bands of rows
        set ordered {}
        foreach flop [lindex $chains $chain] {
            lassign [$flop getLocation] x y
            set row_band [expr {$y / $band}]
            lappend ordered [list $row_band [expr {$row_band % 2 ? -$x : $x}] $flop]
        }
        set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]

        # A synchronizer's first stage moves away from the end of the chain.
        # Buffers placed on a long crossing hide its source, so the register
        # names of the synchronizer wrappers are trusted as well.
        set position [expr {[llength $flops] - 1}]
        while {$position > 0} {
            set flop [lindex $flops $position]
            set source [data_source [$flop findITerm D]]
            set first_stage [string match {*first_stage*} [$flop getName]]
            set foreign [expr {$source ne "NULL" && [clock_root [$source findITerm CLK]] ne [clock_root [$flop findITerm CLK]]}]
            if {!$first_stage && !$foreign} break
            incr position -1
        }
        if {$position != [llength $flops] - 1} {
            set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
        }

        # scan_in, then each output to the next scan input, then scan_out
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
            }
            set net [$output getNet]
        }
        set old_net [$scan_out getNet]
        $scan_out disconnect
        if {$old_net ne "NULL"} {
            foreach iterm [$old_net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} { odb::dbInst_destroy $inst }
            }
            if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} { odb::dbNet_destroy $old_net }
        }
        $scan_out connect $net
        puts "scan: chain $chain holds [llength $flops] flops"
    }
}

# ------------------------------------------------------------------------------
# Order by clock leaf
# ------------------------------------------------------------------------------

# The scan input behind a net, through the buffers and inverter pairs that
# repair may have placed
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set found [scan_successor [$output getNet]]
        if {$found ne "NULL"} { return $found }
    }
    return "NULL"
}

# Stitched by location, a chain crosses between gated branches of the tree
# at almost every link, and hold repair padded some 2,500 links. Once the
# tree is built, each chain keeps its flops but takes them leaf by leaf, so
# that most links join flops that share a leaf net. The first flop stays
# next to its scan input, whose hold repair is set by the port budget, and
# the last stays at the end, where the synchronizer rule put it.
proc order_scan_chains_by_leaf {} {
    set block [ord::get_db_block]
    set band  [expr {round(5.4 * [$block getDefUnits])}]
    set unchanged_links 0
    set leaf_changes 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flop [scan_successor $port_net]
        if {$flop eq "NULL"} { error "scan: chain $chain has no first flop" }
        set head_net [[$flop findITerm SI] getNet]
        set flops {}
        while {$flop ne "NULL"} {
            lappend flops $flop
            set flop [scan_successor [[$flop findITerm QN] getNet]]
        }

        # Leaf groups up the strip, each a serpentine through bands of rows
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set groups {}
        foreach flop [lrange $flops 1 end-1] {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set keyed {}
        dict for {leaf members} $groups {
            set sum 0
            set ordered {}
            foreach flop $members {
                lassign [$flop getLocation] x y
                set sum [expr {$sum + $y}]
                set row_band [expr {$y / $band}]
                lappend ordered [list $row_band [expr {$row_band % 2 ? -$x : $x}] $flop]
            }
            set members [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
            lappend keyed [list [expr {$sum / [llength $members]}] $members]
        }
        set order [list $first]
        foreach entry [lsort -integer -index 0 $keyed] { lappend order {*}[lindex $entry 1] }
        lappend order $last

        # Rewire, then remove buffers and inverters left without a load
        set net $head_net
        set previous_leaf ""
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            if {[$scan_input getNet] eq $net} {
                incr unchanged_links
            } else {
                $scan_input disconnect
                $scan_input connect $net
            }
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
            set previous_leaf $leaf
            set net [[$flop findITerm QN] getNet]
        }
        if {[llength $order] != [llength $flops]} { error "scan: chain $chain lost flops" }
    }

    # Spare buffers and inverters have no load either, and stay
    set removed 1
    set buffers_removed 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            incr buffers_removed
        }
    }
    puts "scan: chains ordered by clock leaf, $leaf_changes links between leaves, $unchanged_links links kept, $buffers_removed buffers removed"
}
