set mode func
set clk_period 888.8

# SHARES OUTSIDE THE TILE
array set share {planar 0.55 bond 0.50 local 0.45 cluster 0.50 apb 0.50 test 0.50}

source [file join [file dirname [info script]] xp_top_common.sdc]
