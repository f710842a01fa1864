set mode shift
set clk_period 10000.0
source [file join [file dirname [info script]] xp_vport_common.sdc]
