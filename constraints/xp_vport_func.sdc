set mode func
set clk_period 888.8
source [file join [file dirname [info script]] xp_vport_common.sdc]
