# ==============================================================================
# spares.tcl : spare cell clusters of prach
# ==============================================================================

# Sourced by place.tcl, which adds the clusters, and by every later stage,
# which keeps them from repair.

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# The level's settings give the grid over the core, spare_columns by
# spare_rows, with one cluster at the middle of each grid cell.

# Cells of one cluster: name, master and count
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    inv   INVx1_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   1
    sdfh  SDFHx1_ASAP7_75t_L  1
}
set spare_tie TIELOx1_ASAP7_75t_L

# A grid point may move this far along its row to leave a macro, its halo
# or a placement blockage, in um. A point that cannot is dropped, so that
# no cluster lands on a neighbour's.
set spare_shift_limit 4.5

# Free room kept on each side of a cluster when its point is moved, in um
set spare_clearance   2.7

# Rectangles of the core in which no cluster stands, in database units
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set halo  [expr {round($::macro_halo * [$block getDefUnits])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Whether a point on a row keeps the clearance from the core edge and from
# every keep-out
proc spare_point_free {x row_bottom row_top keepouts clearance core} {
    lassign $core core_left core_bottom core_right core_top
    if {$x - $clearance < $core_left || $x + $clearance > $core_right} { return 0 }
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x + $clearance > $left && $x - $clearance < $right && $row_top > $bottom && $row_bottom < $top} { return 0 }
    }
    return 1
}

# Creates the clusters at their grid points, each with its inputs on one tie
# cell and its outputs open. Placement legalizes them with the rest.
proc add_spare_cells {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set site  [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    set keepouts  [spare_keepouts]
    set step      $site_width
    set limit     [expr {round($::spare_shift_limit * $dbu)}]
    set clearance [expr {round($::spare_clearance * $dbu)}]
    set pitch_x   [expr {double([$core dx]) / $::spare_columns}]
    set pitch_y   [expr {double([$core dy]) / $::spare_rows}]

    set cluster 0
    set dropped 0
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            # Grid point on a row and a site
            set y [expr {[$core yMin] + int((($row + 0.5) * $pitch_y) / $row_height) * $row_height}]
            set x [expr {[$core xMin] + int((($column + 0.5) * $pitch_x) / $site_width) * $site_width}]

            # Nearest free point along the row
            set found ""
            for {set shift 0} {$shift <= $limit && $found eq ""} {incr shift $step} {
                foreach candidate [list [expr {$x + $shift}] [expr {$x - $shift}]] {
                    if {[spare_point_free $candidate $y [expr {$y + $row_height}] $keepouts $clearance $core_box]} {
                        set found $candidate
                        break
                    }
                }
            }
            if {$found eq ""} {
                incr dropped
                continue
            }

            set prefix [format "spare_c%02d" $cluster]
            set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tielo]
            set tie_net [odb::dbNet_create $block ${prefix}_tie]
            [$tie getFirstOutput] connect $tie_net
            set members [list $tie]
            foreach {kind master_name count} $::spare_mix {
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} { error "spares: no cell $master_name" }
                for {set index 0} {$index < $count} {incr index} {
                    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                            $iterm connect $tie_net
                        }
                    }
                    lappend members $inst
                }
            }

            # Side by side on the row, centred on the point
            set width 0
            foreach inst $members { incr width [[$inst getMaster] getWidth] }
            set left [expr {$found - ($width / 2 / $site_width) * $site_width}]
            foreach inst $members {
                $inst setLocation $left $y
                $inst setPlacementStatus PLACED
                incr left [[$inst getMaster] getWidth]
            }
            incr cluster
        }
    }
    puts "spares: $cluster clusters placed, $dropped grid points in macros or blockages dropped"
}

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------

# Repair leaves dont_touch cells and nets alone. Every stage sets it again
# by name before its first repair, rather than trust the database to carry
# it. The flops stay free until the tree is built, because the tree builder
# stops on a dont_touch register.
proc keep_spare_cells {{with_flops 1}} {
    set cells [get_cells -quiet spare_*]
    if {![llength $cells]} { error "spares: the design holds no spare cells" }
    if {!$with_flops} { set cells [get_cells -filter "ref_name !~ SDFH*" spare_*] }
    set_dont_touch $cells
    set_dont_touch [get_nets spare_*]
    puts "spares: [llength $cells] cells and their tie nets set dont_touch"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# One line a cluster: its place, its cells by kind and the distance to the
# nearest register of each clock, from which a change can pick the clock
# leaf of a spare flop
proc write_spare_table {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    set registers {}
    foreach clock {clk hclk} {
        set points {}
        foreach cell [all_registers -clock $clock -cells] {
            set name [get_full_name $cell]
            if {[string match spare_* $name]} continue
            lappend points [[$block findInst $name] getLocation]
        }
        dict set registers $clock $points
    }

    set clusters {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} continue
        dict lappend clusters $cluster $inst
    }
    if {![dict size $clusters]} { error "spares: the design holds no spare cells" }

    set kinds [concat [lmap {kind master count} $::spare_mix { set kind }] tielo]
    set channel [open $file w]
    puts $channel [format "%-10s %8s %8s %s %8s %8s" cluster x_um y_um \
        [join [lmap kind $kinds { format %6s $kind }]] clk_um hclk_um]
    set total_cells 0
    set total_area 0.0
    foreach cluster [lsort [dict keys $clusters]] {
        set members [dict get $clusters $cluster]
        set counts [dict create {*}[concat {*}[lmap kind $kinds { list $kind 0 }]]]
        set left inf
        set bottom inf
        set right -inf
        set top -inf
        foreach inst $members {
            regexp {^spare_c\d+_([a-z0-9]+)} [$inst getName] -> kind
            dict incr counts $kind
            set box [$inst getBBox]
            set left   [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right  [expr {max($right, [$box xMax])}]
            set top    [expr {max($top, [$box yMax])}]
            set master [$inst getMaster]
            set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr total_cells
        }
        set x [expr {($left + $right) / 2.0}]
        set y [expr {($bottom + $top) / 2.0}]
        set distances {}
        foreach clock {clk hclk} {
            set nearest inf
            foreach point [dict get $registers $clock] {
                lassign $point register_x register_y
                set nearest [expr {min($nearest, abs($register_x - $x) + abs($register_y - $y))}]
            }
            lappend distances [format %8.1f [expr {$nearest / $dbu}]]
        }
        puts $channel [format "%-10s %8.2f %8.2f %s %s" $cluster \
            [expr {$x / $dbu}] [expr {$y / $dbu}] \
            [join [lmap kind $kinds { format %6d [dict get $counts $kind] }]] [join $distances]]
    }
    puts $channel [format "%d clusters, %d cells, %.1f um2" [dict size $clusters] $total_cells $total_area]
    close $channel
    puts [format "spares: %d clusters, %d cells, %.1f um2, table in %s" \
        [dict size $clusters] $total_cells $total_area [file tail $file]]
}
