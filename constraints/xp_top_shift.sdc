set mode shift
set clk_period 10000.0

# SHARES OUTSIDE THE TILE
# Scan shift holds every port to half its period.
array set share {planar 0.50 bond 0.50 local 0.50 cluster 0.50 apb 0.50 test 0.50}

source [file join [file dirname [info script]] xp_top_common.sdc]
