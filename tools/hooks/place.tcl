# ==============================================================================
# place.tcl : laypnr settings of the placement stage
# ==============================================================================

# Timing, repair and reports foretell sign-off's reading of the layout. Only
# placement takes it, because pins placed under it came out slower.
set_signoff_aim
