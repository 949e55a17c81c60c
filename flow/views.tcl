# ==============================================================================
# views.tcl : hand-off views of the final prach
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count 8
set view      $::env(VIEW)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Constraints of one mode (func, shift)
# ------------------------------------------------------------------------------

# Written without the tree, so that port delays count from the clock ports
# as the parent sees them
if {$view in {func shift}} {
    load_libraries
    read_db $final_dir/$design_top.odb
    read_sdc $project_dir/constraints/prach_$view.sdc
    write_sdc -no_timestamp $views_dir/${design_top}_$view.sdc
    exit
}

# ------------------------------------------------------------------------------
# Timing at one corner (slow, fast)
# ------------------------------------------------------------------------------

# Each corner has a session of its own: with both loaded, the fast view took
# the slow clock-to-output times, which hides hold misses at the parent.
set process [dict get $timing_corners $view]
foreach file [corner_liberty_files $process] { read_liberty $file }
read_db $final_dir/$design_top.odb

# The timing model would add the clock ports' driving cell to every arc, so
# the drivers of the functional constraints are left out here.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set suffix [string tolower $process]
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/${design_top}_$suffix.spef
read_spef $views_dir/${design_top}_$suffix.spef
write_timing_model -library_name ${design_top}_$suffix $views_dir/${design_top}_$suffix.lib

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$view eq "slow"} {
    write_abstract_lef $views_dir/$design_top.lef
    write_verilog -remove_cells [list $tap_master {*}$fill_cells] $views_dir/$design_top.v
}
