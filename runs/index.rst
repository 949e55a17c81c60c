.. =============================================================================
.. index.rst : table of the layout runs of prach
.. =============================================================================

Runs
====

Each run of the layout that decided something is listed below, the failed
ones too. Setup is the worst slack at SS and hold the worst at FF, both in
mode func. Figures marked *flow* come from the flow's own timing on the stage
named (estimated wires before routing, its own extraction after it), the
others from the sign-off command. Overflow counts gcell edges over their full
capacity, and DRC the router's violations at the end of detailed routing.
Area is the standard-cell area with taps and buffers, SRAMs included. From
run 016 on, setup is read at the 1351.68 MHz grade (739.8 ps), and TNS is
the total of the negative slacks in ns. Runs 022 and 023 are release 1.2's
change on release 1.1's routed layout, runs 024 to 026 are release 1.3,
runs 027 and 028 are release 1.4's metal-only change on release 1.3's
layout, runs 029 to 031 are release 1.5 (run 029 rebuilt the 4:1 block from
the mainline RTL, and the rows of run 030 give derivative B's figures), and
runs 032 to 035 are release 1.6, runs 036 to 038 are release 1.7's
metal-only change on both of release 1.6's layouts, and runs 039 on are
release 1.8, a new build of both layouts, run 042 on the build with
the bound from ``hresetn`` to the core's in-reset flag, and run 043 the
same layouts under the bounds on the reach of both reset pins. A row with two
figures gives the 4:1 block's, then B's.

===  ==========================  ==================  ==============  =====  =============  ========  ===  ==================
Run  Record                      Stage reached       Setup WNS (ps)  TNS    Hold WNS (ps)  Overflow  DRC  Area (utilization)
===  ==========================  ==================  ==============  =====  =============  ========  ===  ==================
001  001_first_synthesis         synthesis           0, estimate     0      not run        \-        \-   9,603 um2 of cells
002  002_placement_trial         placement           +29.4 flow      0      not run        \-        \-   52.4% placed
003  003_clock_tree_sram_clocks  clock tree          +2.7 flow       0      -164.4 flow    \-        \-   11,642 um2 (58%)
003  003_clock_tree_sram_clocks  clock tree, fixed   +4.0 flow       0      met, flow      \-        \-   11,210 um2 (56%)
004  004_route_sram_pins         detailed route      \-              \-     \-             0         382  \-
005  005_signoff_timing_ports    sign-off timing     +98.7           0      +10.6          0         0    11,172 um2 (55.4%)
006  006_full_signoff            whole sign-off run  +102.7          0      +10.6          0         0    11,218 um2 (55.6%)
007  007_reset_chains            sign-off timing     +122.1          0      +10.7          0         0    11,179 um2 (55.4%)
008  008_rebuild_scan_order      sign-off timing     +108.4          0      +11.6          0         0    11,335 um2 (56.2%)
008  008_rebuild_scan_order      routed, leaf order  +26.0 flow      0      +4.4 flow      0         0    11,222 um2 (55.7%)
009  009_sram_grids              power and drop      +32.9 flow      0      +4.3 flow      0         0    11,236 um2 (55.7%)
010  010_outline_sram_pins       detailed route      \-              \-     \-             0         749  \-
010  010_outline_sram_pins       routed, final       +5.8 flow       0      +4.7 flow      0         0    11,169 um2 (53.7%)
011  011_full_signoff            whole sign-off run  +55.0           0      +10.7          0         0    11,169 um2 (53.7%)
012  012_clock_trunk             sign-off timing     +66.7           0      +11.3          0         0    11,463 um2 (55.2%)
013  013_views_readback          views read back     \-              \-     \-             \-        \-   \-
014  014_closure                 whole sign-off run  +98.5           0      +10.1          0         0    11,217 um2 (54.0%)
015  015_release                 whole sign-off run  +98.5           0      +10.1          0         0    11,217 um2 (54.0%)
016  016_fast_diagnosis          run 015 at 739.8    -65.9           -3.39  +10.1          0         0    11,217 um2 (54.0%)
017  017_fast_build              sign-off timing     -10.9           -0.02  +9.5           0         0    11,590 um2 (55.8%)
018  018_signoff_reading         sign-off timing     -9.9            -0.13  +7.6           0         0    11,045 um2 (53.1%)
019  019_port_paths              sign-off timing     +13.3           0      +7.1           0         0    11,112 um2 (53.5%)
020  020_closure_fast            whole sign-off run  +13.3           0      +7.1           0         0    11,112 um2 (53.5%)
021  021_release_1_1             whole sign-off run  +13.3           0      +7.1           0         0    11,112 um2 (53.5%)
022  022_eco_change              change, patch 1     +13.2           0      +7.1           0         0    \-
022  022_eco_change              change, patch 2     +13.2           0      +7.1           0         0    11,114 um2 (53.5%)
023  023_release_1_2             whole sign-off run  +13.2           0      +7.1           0         0    11,114 um2 (53.5%)
024  024_power_breakdown         power of run 023    +13.2           0      +7.1           0         0    11,114 um2 (53.5%)
025  025_power_build             whole sign-off run  +14.2           0      +7.8           0         0    11,277 um2 (54.3%)
026  026_release_1_3             whole sign-off run  +14.2           0      +7.8           0         0    11,277 um2 (54.3%)
027  027_metal_change            change, trial       +14.1           0      +7.8           0         0    11,277 um2 (54.3%)
028  028_release_1_4             whole sign-off run  +14.1           0      +7.8           0         0    11,277 um2 (54.3%)
029  029_mainline_rebuild        global route, stop  -71.4 flow      \-     +6.9 flow      0         \-   \-
029  029_mainline_rebuild        whole sign-off run  +32.9           0      +8.7           0         0    11,353 um2 (54.6%)
030  030_derivative_b            routed, first       +5.0 flow       0      +7.0 flow      0         0    \-
030  030_derivative_b            whole sign-off run  +38.2           0      +7.3           0         0    11,330 um2 (54.4%)
030  030_derivative_b            trial 2, routed     +10.4 flow      0      +6.3 flow      0         0    \-
030  030_derivative_b            trial 3, routed     +10.2 flow      0      +6.4 flow      0         0    \-
031  031_release_1_5             whole sign-off run  +32.9, +38.2    0      +8.7, +7.3     0         0    11,353, 11,330 um2
032  032_clock_measurement       run 031 measured    \-              \-     \-             \-        \-   \-
033  033_pin_order_floorplan     routed, first       +8.6 flow       0      +5.7 flow      0         0    \-
033  033_pin_order_floorplan     B routed, first     +7.9 flow       0      +6.0 flow      0         0    \-
033  033_pin_order_floorplan     4:1 trial, routed   +7.8 flow       0      +6.5 flow      0         0    \-
033  033_pin_order_floorplan     slew limit, timing  +34.7, +35.7    0      +5.5, +5.2     0         0    \-
033  033_pin_order_floorplan     scan_en hold        +8.9, +13.2     0      +6.2, +7.7     0         0    \-
                                 build, flow
034  034_signoff_1_6             whole sign-off run  +26.2, +37.9    0      +5.7, +7.8     0         0    11,300, 11,316 um2
035  035_release_1_6             whole sign-off run  +26.2, +37.9    0      +5.7, +7.8     0         0    11,300, 11,316 um2
036  036_metal_change_1_7        change, trial       +10.1, +13.1    0      +7.5, +7.9     0         0    11,300, 11,316 um2
                                 flow
037  037_signoff_1_7             whole sign-off run  +26.5, +37.9    0      +5.7, +7.4     0         0    11,300, 11,316 um2
038  038_release_1_7             whole sign-off run  +26.5, +37.9    0      +5.7, +7.4     0         0    11,300, 11,316 um2
039  039_placement_base          whole sign-off run  +4.7, +25.5     0      +5.0, +7.9     0         0    11,318, 11,251 um2
040  040_gate_sharing            cts, first          +73.2 ps late   \-     \-             \-        \-   \-
                                 clk arrival, flow
040  040_gate_sharing            whole sign-off run  +31.9, +36.5    0      +4.6, +7.2     0         0    11,192, 11,129 um2
041  041_release_1_8             whole sign-off run  +31.9, +36.5    0      +4.6, +7.2     0         0    11,192, 11,129 um2
042  042_reset_flag_bound        1.8 timed, flag     -33.5, +15.1    \-     \-             \-        \-   11,192, 11,129 um2
                                 path
042  042_reset_flag_bound        cts, hclk arrival,  +12.4 ps late   \-     \-             \-        \-   \-
                                 flow
042  042_reset_flag_bound        sign-off, c49db9b   -24.2, +39.2    -0.02  \-, +7.2       0         0    \-
042  042_reset_flag_bound        whole sign-off run  +13.8, +25.9    0      +7.8, +7.4     0         0    11,180, 11,066 um2
043  043_reset_reach             cts, bypass at      clk > 10 ps     \-     \-             \-        \-   \-
                                 1479.6 ps, flow     off the table
043  043_reset_reach             sign-off, 807032f   +13.8, +25.9    0      +7.8, +7.4     0         0    11,180, 11,066 um2
043  043_reset_reach             whole sign-off run  +13.8, +25.9    0      +7.8, +7.4     0         0    11,180, 11,066 um2
===  ==========================  ==================  ==============  =====  =============  ========  ===  ==================
