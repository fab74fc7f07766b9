# ============================================================================
# eco2_settings.tcl  Settings of the ECO 2 stage
# ============================================================================

# ---------------------------------------------------------------- clock leaves
# Leaves of the free-running core tree that may clock a reused spare
# flip-flop: within this distance of it and with fewer sinks, the nearest
# few timed against each other
set leaf_max_distance 150
set leaf_max_sinks    12
set leaf_candidates   4
