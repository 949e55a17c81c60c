# ==============================================================================
# layout_picture.tcl : unit and routing pictures of a DEF
# ==============================================================================

# Inputs from the environment: DEF_FILE, PNG_FILE (units), ROUTED_PNG_FILE,
# MICRONS_PER_PIXEL, MACRO_MASTERS, and optionally CHANGE_PNG_FILE with CHANGE_CELLS, the
# name patterns of the cells that a change added

proc draw {} {
    set resolution $::env(MICRONS_PER_PIXEL)

    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $::env(MACRO_MASTERS) {
        read_lef $platform_dir/lef/$master.lef
    }
    read_def $::env(DEF_FILE)
    set block [ord::get_db_block]

    # --------------------------------------------------------------------------
    # Frame, scale and macro names
    # --------------------------------------------------------------------------

    set die [$block getDieArea]
    set units_per_micron [$block getDefUnits]
    set die_width  [expr {[$die dx] / double($units_per_micron)}]
    set die_height [expr {[$die dy] / double($units_per_micron)}]
    set frame [list -2.0 -8.0 [expr {$die_width + 2.0}] [expr {$die_height + 8.0}]]

    gui::add_ruler 0 -4 50 -4 "" scale
    add_label -position [list 56 -4] -anchor "left center" -color white -size 7 \
        [format "scale 50 um, die %.2f x %.2f um, %.1f um per pixel" $die_width $die_height $resolution]

    # Two lines a macro: the unit, then the memory within it
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_ingest\.u_ram_(\d)\.u_macro_(\d)$} $name -> pair half]} {
            set lines [list ingest "ram $pair.$half"]
        } elseif {[regexp {^u_ingest\.u_ram_(\d)\.u_macro$} $name -> pair]} {
            set lines [list ingest "ram $pair"]
        } elseif {[regexp {^gen_lane\[(\d)\]\.u_lane\.u_store_(\d)\.u_macro$} $name -> lane store]} {
            set lines [list "lane $lane" "store $store"]
        } elseif {[regexp {^u_combiner\.u_pdp\.u_macro$} $name]} {
            set lines [list combiner pdp]
        } else {
            set lines [list $name]
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_micron}]
        foreach line $lines offset {2.2 -2.2} {
            add_label -position [list $x [expr {$y + $offset}]] -anchor center -color white -size 7 $line
        }
        incr macros
    }
    if {$macros == 0} { error "no macro in $::env(DEF_FILE)" }

    # --------------------------------------------------------------------------
    # Routed picture
    # --------------------------------------------------------------------------

    # The supply grid covers M8 and M9 and hides everything below it
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution $resolution -area $frame [file normalize $::env(ROUTED_PNG_FILE)]

    # --------------------------------------------------------------------------
    # Unit picture
    # --------------------------------------------------------------------------

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false

    # Highlight groups 0 to 7 have fixed colors, which the legend repeats.
    # DEF names keep the backslash before each bracket, so the lanes are
    # matched with '??'.
    set units {
        ingest              #00ff00  u_ingest.*
        refgen              #ffff00  u_refgen.*
        "lane 0"            #00ffff  gen_lane??0*
        "lane 1"            #ff00ff  gen_lane??1*
        combiner            #ff0000  u_combiner.*
        peak                #008000  u_peak.*
        "ctrl, AHB"         #800080  u_ctrl.*
        "clock tree, other" #0000ff  {}
    }
    set group 0
    set x 0.0
    foreach {label color pattern} $units {
        if {$pattern ne ""} {
            if {[select -type Inst -name $pattern -highlight $group] == 0} { error "no instance matches $pattern" }
        }
        add_label -position [list $x [expr {$die_height + 4.0}]] -anchor "left center" -color $color -size 10 \u25a0
        add_label -position [list [expr {$x + 4.0}] [expr {$die_height + 4.0}]] -anchor "left center" -color white -size 8 $label
        set x [expr {$x + $die_width / 8.0}]
        incr group
    }

    # Cells outside the units: clock tree, port and repair buffers, reset
    # synchronizers. Fill, decap and tap cells stay dark.
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        if {[regexp {^(u_ingest|u_refgen|gen_lane|u_combiner|u_peak|u_ctrl)[.\\]} [$inst getName]]} continue
        gui::highlight_inst [$inst getName] 7
    }

    save_image -resolution $resolution -area $frame [file normalize $::env(PNG_FILE)]

    # --------------------------------------------------------------------------
    # Change picture
    # --------------------------------------------------------------------------

    # The named cells in yellow among the control unit's in purple, framed
    # with 10 um around
    if {![info exists ::env(CHANGE_PNG_FILE)]} return
    gui::clear_highlights -1
    gui::clear_selections
    select -type Inst -name u_ctrl.* -highlight 6
    set box {}
    set added_count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set added 0
        foreach pattern $::env(CHANGE_CELLS) {
            if {[string match $pattern $name]} { set added 1 }
        }
        if {!$added} continue
        incr added_count
        gui::highlight_inst [$inst getName] 1
        set cell [$inst getBBox]
        set corners [list [expr {[$cell xMin] / double($units_per_micron)}] [expr {[$cell yMin] / double($units_per_micron)}] \
                         [expr {[$cell xMax] / double($units_per_micron)}] [expr {[$cell yMax] / double($units_per_micron)}]]
        if {$box eq {}} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
    if {$box eq {}} { error "no cell matches $::env(CHANGE_CELLS)" }
    puts "change: $added_count cells drawn, box $box"
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - 10.0}] [expr {$y0 - 10.0}] [expr {$x1 + 10.0}] [expr {$y1 + 10.0}]]
    save_image -resolution [expr {$resolution / 4.0}] -area $area [file normalize $::env(CHANGE_PNG_FILE)]
}

# Display controls, selections and labels work only inside the GUI. It is
# opened offscreen for the drawing and closed again, because a script run
# under -gui always ends with status 0.
set status 1
set message "the GUI did not run the drawing"
gui::show {set status [catch draw message]} false
if {$status} {
    puts "ERROR $message"
    exit 1
}
