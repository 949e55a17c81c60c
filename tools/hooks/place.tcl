# ==============================================================================
# place.tcl : laypnr settings of the placement stage
# ==============================================================================

# Timing, repair and reports foretell sign-off's reading of the layout. Only
# placement takes it, because pins placed under it came out slower.
#
# The project's sign-off times by the library tables on extracted wires,
# with the constraints' derates and no coupling, and its port budgets are
# fixed times, not shares of the period. -plain takes that reading (no
# coupling, port delays that do not grow with a missed period), and -share
# keeps 3% of late data in hand on top of it. The stock aim also hastened
# early edges by the coupling of neighbours, which padded some 2,500 hold
# endpoints where the tables find 443 (runs 016 and 018).
set_signoff_aim -plain -share 1.03
