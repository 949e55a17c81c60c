# ==============================================================================
# views.tcl : laypnr settings of the hand-off views
# ==============================================================================

# The database keeps the sign-off aim of placement, which scales every arc of
# the timing model by its forecast (res_tready setup grew from 20 to 82 ps at
# SS). The views are written from the library tables alone, as sign-off and
# the parent read them.
set_signoff_aim -off
