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
# east, chain 15 the hclk registers. Inside a strip the chain snakes through
# bands of rows. The first stage of a synchronizer (a register whose data come
# from the other clock) never ends a chain, because the scan output would then
# load it beside the second stage.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set band  [expr {round(5.4 * $dbu)}]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
