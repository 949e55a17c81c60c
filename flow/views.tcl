# ==============================================================================
# views.tcl : hand-off views of the final prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count 4
set view      $::env(VIEW)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The final database, then the settings of the layout program for views
proc read_final_database {} {
    read_db $::final_dir/$::design_top.odb
    if {[info exists ::env(VIEWS_HOOK)]} { source $::env(VIEWS_HOOK) }
}

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

# The parent routes nothing across the block, so every layer in use is
# blocked over the whole outline and only the pins stay open.
if {$view eq "abstract"} {
    load_libraries
    read_final_database
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    write_verilog -include_pwr_gnd $views_dir/${design_top}_physical.v
    write_verilog -remove_cells [list $tap_master {*}$fill_cells] $views_dir/${design_top}_logic.v
    exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode (func and fast_func, the two grades of func; shift)
# ------------------------------------------------------------------------------

# Written behind the tree with both corners loaded, so that each port budget
# counts from a register whose clock arrives near the mean at every corner,
# exactly as sign-off reads the committed file.
if {$view in {func fast_func shift}} {
    load_corner_libraries
    read_final_database
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/prach_$view.sdc
    set_propagated_clock [all_clocks]
    set sdc_file $views_dir/${design_top}_$view.sdc
    write_sdc -no_timestamp $sdc_file

    # The writer names the slow library in every set_driving_cell, which the
    # fast corner lacks. The name is taken out, so that a timer takes the
    # driver from the corner that it times.
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
    set channel [open $sdc_file w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# ------------------------------------------------------------------------------
# Parasitics and timing model of one corner (slow, fast) in mode func, or
# timing model of one corner in mode shift (shift_slow, shift_fast)
# ------------------------------------------------------------------------------

# Each corner has a session of its own, because with both corners loaded the
# model writer gives the fast model the slow clock-to-output times, which
# would hide hold misses at the parent.
set mode func
if {[regexp {^shift_(\S+)$} $view -> corner]} {
    set mode shift
    set view $corner
}
set process [dict get $timing_corners $view]
set suffix  [string tolower $process]
foreach file [corner_liberty_files $process] { read_liberty $file }
read_final_database

# The model writer adds the clock port's driving cell to every arc, so the
# drivers of the mode's constraints are dropped in this session only.
proc set_driving_cell {args} {}
set ::clock_tree_built 1

# load_constraints reads the mode file named here
if {$mode eq "shift"} {
    set func_sdc $project_dir/constraints/prach_shift.sdc
}
load_constraints
set_propagated_clock [all_clocks]

# The func session extracts the corner's parasitics view, and the shift
# session reads it back, so that the models of both modes share one
# extraction.
set spef_file $views_dir/${design_top}_$suffix.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef_file
    read_spef $spef_file
    write_timing_model -library_name ${design_top}_$suffix $views_dir/${design_top}_$suffix.lib
} else {
    read_spef $spef_file
    write_timing_model -library_name ${design_top}_shift_$suffix $views_dir/${design_top}_shift_$suffix.lib
}
