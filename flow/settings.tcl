# ==============================================================================
# settings.tcl : libraries, layers and sizes of the prach layout
# ==============================================================================

set flow_dir        [file dirname [file normalize [info script]]]
set project_dir     [file dirname $flow_dir]
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set results_dir     $::env(RESULTS_DIR)
set design_top      prach

# Outline, macros, bumps and spare grid of the level being built, the 4:1
# block unless LEVEL names another
set level_name prach
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
    set level_name $::env(LEVEL)
}
source $flow_dir/levels/$level_name.tcl

set macro_masters [lsort -unique [lmap {role spec} $macro_roles {dict get $spec master}]]

# Role of a macro instance, or nothing
proc macro_role {inst} {
    set master [[$inst getMaster] getName]
    dict for {role spec} $::macro_roles {
        if {[dict get $spec master] eq $master && [string match [dict get $spec pattern] [$inst getName]]} {
            return $role
        }
    }
    return ""
}

proc sort_by_name {insts} {
    set named [lmap inst $insts { list [$inst getName] $inst }]
    lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }
}

# Macros of one role, in the order of their names
proc role_macros {role} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [macro_role $inst] eq $role} { lappend insts $inst }
    }
    sort_by_name $insts
}

# The layout is built for the 1351.68 MHz grade and signed off at both. A
# check that times it at the other grade names that grade's mode file in
# TIMING_SDC.
set func_sdc        $project_dir/constraints/prach_fast_func.sdc
if {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne ""} {
    set func_sdc [file normalize $::env(TIMING_SDC)]
}

# ------------------------------------------------------------------------------
# Libraries (SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold)
# ------------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM

# Cells of one process corner (SS or FF), then the SRAM views, which exist
# at the typical corner only and serve both
proc corner_liberty_files {process} {
    set files {}
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib.gz]] 0]
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    # RVT buffers only model the port drivers of the constraints
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
    foreach master $::macro_masters { lappend files $::lib_dir/$master.lib }
    return $files
}
set liberty_files [corner_liberty_files SS]

set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach master $macro_masters { lappend lef_files $platform_dir/lef/$master.lef }

# Fractional drives as the platform bars them, the flop without a scan twin,
# and RVT cells, which only model the port drivers
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}

proc load_libraries {} {
    foreach file $::liberty_files { read_liberty $file }
}

# From the clock tree on, setup is repaired at SS and hold at FF (0.77 V, 0 C)
# in one session
set timing_corners {slow SS fast FF}

proc load_corner_libraries {} {
    define_corners {*}[dict keys $::timing_corners]
    dict for {corner process} $::timing_corners {
        foreach file [corner_liberty_files $process] { read_liberty -corner $corner $file }
    }
}

# The layout's timer has no clear-to-output arcs, so the constraints keep
# the reset bounds on the test-mode bypass at one hclk period here
proc load_constraints {} {
    set ::reset_bounds_on_bypass 1
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    # Clock wires run on M5, whose resistance is far below the platform's
    # mixed figure for clock nets.
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
}

# This timer has no clear-to-output arcs, so it sees hresetn reach the core's
# in-reset flag synchronizer only through the AHB synchronizer's test-mode
# bypass, whose head is about 250 ps shorter at SS than that of the clear
# path, which holds the delay chain and the clear arc (243 and 251 ps on the
# two layouts of run 042). The stages from the clock tree on bound the bypass
# to the constraints' 739.8 ps less that head and 40 ps of margin, so that
# repair keeps the hrst tree fast enough for the path that sign-off times.
set reset_flag_bypass_bound 450

proc bound_reset_flag_bypass {} {
    set_max_delay $::reset_flag_bypass_bound -ignore_clock_latency -from [get_ports hresetn] \
        -to [get_pins {u_ctrl.u_level_sync.first_stage[1]*/D}]
}

# Mode func holds scan_en at 0, which leaves its paths untimed there, while
# mode shift times their hold from the same port budget. A repair session
# behind the tree therefore frees scan_en and times its hold as mode shift
# does, so that a short branch to a late-clocked scan flop gets hold cells.
# Its setup is timed in mode shift at 100 MHz, with some 5 ns to spare, and
# is left out here.
proc time_scan_enable_hold {} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay -min 0 {*}[at_mean_arrival clk] $scan_enable
    set_input_delay -min 0 {*}[at_mean_arrival hclk] -add_delay $scan_enable
    set_false_path -setup -from $scan_enable
}

proc save_stage {name} {
    write_db  $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers        M2-M7
set clock_layers         M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Four tracks of the pin layer between neighbouring pins, and one free pin
# place between two groups on an edge
set pin_pitch 0.192
set group_gap 0.384

# Groups of ports and their order along each edge
source $flow_dir/pin_groups.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name          asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# The stage estimates the routed utilization and stops when it leaves the
# band that the floorplan check allows, rather than move the outline.
set target_utilization 0.54
set utilization_band   0.01

# Growth of the standard cell area after scan, measured on the routed design
# of run 019 (6,237 um2 after scan, 6,448 um2 placed, 6,781 um2 routed):
# buffers and sizing of placement repair, then clock tree and hold buffers.
set placement_growth   1.034
set tree_growth        1.052

# Rows are kept this far from every macro, wide enough for the grid's macro
# halo so that every row keeps its rails
set macro_halo         2.16

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# 1 builds clk from a trunk of fixed buffers, from the west pin to the center
# column and on to one tap in each half. The builder's own trunk gave 76 ps
# less insertion delay and a quarter fewer hold cells (run 012), so it stays.
set clock_trunk        0
set trunk_buffer       BUFx16f_ASAP7_75t_L

# Longest stretch of the trunk between two of its buffers, in um
set trunk_spacing      170.0


# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold slack kept at both corners on top of the 8 ps of uncertainty
set hold_margin        5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to detailed routing
set routing_adjustment 0.25
set extraction_rules   $platform_dir/rcx_patterns.rules
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
