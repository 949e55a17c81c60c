# ==============================================================================
# synth.tcl : gatesyn synthesis of prach at the slow corner
# ==============================================================================

# Words: top, output folder, constraints file, then the RTL files
lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT and SLVT logic at SS, 0.63 V, 100 C
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# RVT buffers only model the drivers that the constraints name
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Macro views of the level are in ns and pF, so they come after the cells
# that set the units
foreach macro_lib $env(MACRO_LIBS) {
    read_liberty $macro_lib
}

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and plain flops are swapped for SDFH after the
# floorplan, so synthesis takes no scan flop itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* *_ASAP7_75t_R}

# SLVT counts as larger than its LVT twin, so it is taken only where timing
# needs it (the specification's cap is 32% of cells).
set_layout_estimate -figures {leak_price 0.25}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_thread_count 4
read_rtl -top $top {*}$rtl_files
set_keep_hierarchy -all -across

# Registers keep their names and values for the equivalence and netlist checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v
report_results          > $out_dir/results.txt
report_cell_usage       > $out_dir/cells_by_unit.txt
report_estimate         > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Cells, area and SLVT cells of each top-level instance
set units [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    set slvt [string match *_ASAP7_75t_SL [get_property $cell ref_name]]
    lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0.0 0}}] count area fast
    dict set units $unit [list [incr count] [expr {$area + [get_property $cell area]}] [incr fast $slvt]]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-24s %8s %12s %8s" unit cells area_um2 slvt]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count area fast
    puts $report [format "%-24s %8d %12.1f %8d" $unit $count $area $fast]
}
close $report
