Clock arrival across the levels, func mode

Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between
early and late. Every register of a boundary group must lie within 30.0 ps of its level's
reference register, and every partition's reference within 30.0 ps of the top's.

=========  ======  =========  ========  ========  =========  =========  ======================================
level      corner  registers  clk pin   mean      reference  reference  reference register
                              (ps)      (ps)      (ps)       less the
                                                             top's (ps)
=========  ======  =========  ========  ========  =========  =========  ======================================
top        ss           7915       0.0     280.3      280.3        0.0  u_local.u_input.hol_flit[1][3][110]$_DFFE_PP_
top        ff           7915       0.0     182.4      182.4        0.0  u_local.u_input.hol_flit[1][3][110]$_DFFE_PP_
u_port_e   ss           3581     176.9     289.4      289.3        9.0  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_e   ff           3581     122.1     198.8      198.9       16.5  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ss           3581     162.8     275.8      275.8       -4.5  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ff           3581     108.1     185.4      185.4        3.0  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_s   ss           3581     153.3     281.0      281.0        0.7  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_s   ff           3581      96.7     186.6      186.6        4.3  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ss           3581     141.6     265.4      265.4      -14.9  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ff           3581      88.5     175.2      175.2       -7.2  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_vport    ss           4893     141.7     269.9      269.8      -10.5  u_vport/u_input.hol_flit[3][0][289]$_DFFE_PP_
u_vport    ff           4893      89.4     178.5      178.5       -3.9  u_vport/u_input.hol_flit[3][0][289]$_DFFE_PP_
=========  ======  =========  ========  ========  =========  =========  ======================================

=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less
                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)
                                                              (ps)           reference (ps)
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
u_port_e   link input         ss        327   286.0 to 292.0    -3.4 to 2.6    5.7 to 11.7      0              -               -
u_port_e   link input         ff        327   195.2 to 200.8    -3.6 to 1.9   12.8 to 18.4      0              -               -
u_port_e   link output        ss        327   287.3 to 296.0    -2.0 to 6.7    7.0 to 15.7      0              -               -
u_port_e   link output        ff        327   197.5 to 204.5    -1.4 to 5.6   15.1 to 22.1      0              -               -
u_port_e   crossbar input     ss        323   287.3 to 296.0    -2.0 to 6.7    7.0 to 15.7   5132    -6.4 to 6.2     0.8 to 22.2
u_port_e   crossbar input     ff        323   197.5 to 204.5    -1.4 to 5.6   15.1 to 22.1   5132    -6.7 to 9.5     5.6 to 28.9
u_port_e   crossbar output    ss       2563   283.9 to 295.5    -5.4 to 6.2    3.6 to 15.2    320    -6.5 to 6.0    -21.7 to 2.3
u_port_e   crossbar output    ff       2563   193.7 to 204.2    -5.2 to 5.3   11.3 to 21.8    320    -4.9 to 8.5   -26.7 to -2.9
u_port_e   allocator grant    ss          4   320.5 to 320.6   31.2 to 31.2   40.2 to 40.3    371    -2.6 to 5.1    35.1 to 42.9
u_port_e   allocator grant    ff          4   215.9 to 216.0   17.1 to 17.1   33.5 to 33.6    371    -4.4 to 3.6    29.9 to 38.0
u_port_e   allocator request  ss          6   285.6 to 285.9   -3.8 to -3.5     5.3 to 5.6   1012    -2.9 to 5.1    -8.5 to -0.1
u_port_e   allocator request  ff          6   197.6 to 197.9   -1.3 to -0.9   15.2 to 15.5   1012    -5.2 to 6.5   -20.8 to -8.7
u_port_n   link input         ss        327   272.4 to 278.4    -3.4 to 2.6   -7.9 to -1.9      0              -               -
u_port_n   link input         ff        327   181.8 to 187.3    -3.6 to 1.9    -0.6 to 5.0      0              -               -
u_port_n   link output        ss        327   273.8 to 282.5    -2.0 to 6.7    -6.5 to 2.2      0              -               -
u_port_n   link output        ff        327   184.0 to 191.0    -1.4 to 5.6     1.6 to 8.7      0              -               -
u_port_n   crossbar input     ss        323   273.8 to 282.5    -2.0 to 6.7    -6.5 to 2.2   5132    -6.4 to 6.2    -12.7 to 8.6
u_port_n   crossbar input     ff        323   184.0 to 191.0    -1.4 to 5.6     1.6 to 8.7   5132    -6.7 to 9.5    -7.8 to 15.4
u_port_n   crossbar output    ss       2563   270.4 to 282.0    -5.4 to 6.2    -9.9 to 1.7    320    -6.5 to 6.0    -8.2 to 15.9
u_port_n   crossbar output    ff       2563   180.2 to 190.7    -5.1 to 5.3    -2.1 to 8.3    320    -4.9 to 8.5   -13.3 to 10.6
u_port_n   allocator grant    ss          4   307.0 to 307.0   31.2 to 31.2   26.7 to 26.7    371    -2.6 to 5.1    21.6 to 29.3
u_port_n   allocator grant    ff          4   202.5 to 202.5   17.1 to 17.1   20.1 to 20.1    371    -4.9 to 3.5    16.5 to 25.1
u_port_n   allocator request  ss          6   272.0 to 272.3   -3.8 to -3.5   -8.3 to -8.0   1012    -2.9 to 5.1     5.1 to 13.4
u_port_n   allocator request  ff          6   184.1 to 184.5   -1.3 to -0.9     1.7 to 2.1   1012    -5.2 to 6.5     -7.3 to 4.8
u_port_s   link input         ss        327   277.6 to 283.6    -3.4 to 2.6    -2.7 to 3.3      0              -               -
u_port_s   link input         ff        327   183.0 to 188.6    -3.6 to 1.9     0.6 to 6.2      0              -               -
u_port_s   link output        ss        327   278.9 to 287.6    -2.0 to 6.7    -1.3 to 7.4      0              -               -
u_port_s   link output        ff        327   185.3 to 192.3    -1.4 to 5.6     2.9 to 9.9      0              -               -
u_port_s   crossbar input     ss        323   278.9 to 287.6    -2.0 to 6.7    -1.3 to 7.4   5132    -6.4 to 6.2    -7.5 to 13.8
u_port_s   crossbar input     ff        323   185.3 to 192.3    -1.4 to 5.6     2.9 to 9.9   5132    -6.7 to 9.5    -6.6 to 16.6
u_port_s   crossbar output    ss       2563   275.5 to 287.1    -5.5 to 6.2    -4.8 to 6.9    320    -6.5 to 6.0   -13.4 to 10.7
u_port_s   crossbar output    ff       2563   181.5 to 192.0    -5.1 to 5.3    -0.9 to 9.6    320    -4.9 to 8.5    -14.5 to 9.3
u_port_s   allocator grant    ss          4   312.1 to 312.2   31.2 to 31.2   31.8 to 31.9    371    -2.6 to 5.0    26.9 to 34.5
u_port_s   allocator grant    ff          4   203.7 to 203.8   17.1 to 17.1   21.3 to 21.4    371    -4.8 to 3.4    17.9 to 26.2
u_port_s   allocator request  ss          6   277.2 to 277.5   -3.8 to -3.5   -3.1 to -2.8   1012    -2.9 to 5.1     -0.1 to 8.2
u_port_s   allocator request  ff          6   185.4 to 185.7   -1.3 to -0.9     3.0 to 3.3   1012    -5.2 to 6.5     -8.6 to 3.5
u_port_w   link input         ss        327   262.0 to 268.0    -3.4 to 2.6  -18.3 to -12.3      0              -               -
u_port_w   link input         ff        327   171.6 to 177.2    -3.6 to 1.9  -10.8 to -5.2      0              -               -
u_port_w   link output        ss        327   263.4 to 272.1    -2.0 to 6.7  -16.9 to -8.2      0              -               -
u_port_w   link output        ff        327   173.8 to 180.9    -1.4 to 5.6   -8.6 to -1.5      0              -               -
u_port_w   crossbar input     ss        323   263.4 to 272.1    -2.0 to 6.7  -16.9 to -8.2   5132    -6.4 to 6.2   -23.1 to -1.8
u_port_w   crossbar input     ff        323   173.8 to 180.9    -1.4 to 5.6   -8.6 to -1.5   5132    -6.7 to 9.5    -18.1 to 5.2
u_port_w   crossbar output    ss       2563   259.9 to 271.6    -5.5 to 6.2  -20.3 to -8.7    320    -6.5 to 6.0     2.2 to 26.3
u_port_w   crossbar output    ff       2563   170.1 to 180.5    -5.1 to 5.3  -12.3 to -1.9    320    -4.9 to 8.5    -3.1 to 20.8
u_port_w   allocator grant    ss          4   296.6 to 296.6   31.1 to 31.2   16.3 to 16.3    371    -2.6 to 5.0    11.3 to 18.9
u_port_w   allocator grant    ff          4   192.3 to 192.3   17.1 to 17.1    9.9 to 10.0    371    -4.8 to 3.4     6.5 to 14.7
u_port_w   allocator request  ss          6   261.6 to 261.9   -3.8 to -3.5  -18.7 to -18.4   1012    -2.7 to 5.0    15.7 to 23.6
u_port_w   allocator request  ff          6   174.0 to 174.3   -1.3 to -0.9   -8.4 to -8.1   1012    -4.9 to 6.5     3.2 to 14.9
u_vport    link input         ss        658   264.2 to 277.8    -5.6 to 8.0  -16.1 to -2.5      0              -               -
u_vport    link input         ff        658   172.2 to 185.9    -6.3 to 7.3   -10.2 to 3.5      0              -               -
u_vport    link output        ss        327   266.0 to 269.9    -3.8 to 0.1  -14.2 to -10.4      0              -               -
u_vport    link output        ff        327   174.7 to 179.7    -3.9 to 1.1   -7.7 to -2.7      0              -               -
u_vport    crossbar input     ss        323   266.0 to 269.9    -3.8 to 0.1  -14.2 to -10.4   5132    -6.4 to 6.2   -20.4 to -3.9
u_vport    crossbar input     ff        323   174.7 to 179.7    -3.9 to 1.1   -7.7 to -2.7   5132    -6.7 to 9.5    -17.2 to 4.0
u_vport    crossbar output    ss       2563   264.2 to 275.7    -5.6 to 5.9  -16.1 to -4.6    320    -6.5 to 6.0    -1.9 to 22.0
u_vport    crossbar output    ff       2563   172.6 to 183.5    -5.9 to 4.9    -9.8 to 1.1    320    -4.9 to 8.5    -6.0 to 18.2
u_vport    allocator grant    ss          4   301.9 to 302.0   32.1 to 32.1   21.6 to 21.7    371    -2.6 to 5.1    16.5 to 24.3
u_vport    allocator grant    ff          4   196.8 to 196.9   18.3 to 18.4   14.4 to 14.5    371    -4.9 to 3.6    10.8 to 19.4
u_vport    allocator request  ss          6   267.5 to 268.0   -2.3 to -1.8  -12.8 to -12.2   1012    -2.9 to 5.1     9.4 to 17.9
u_vport    allocator request  ff          6   178.6 to 179.1     0.0 to 0.6   -3.8 to -3.3   1012    -5.2 to 6.5    -2.0 to 10.3
top        local input        ss        350   276.0 to 285.6    -4.3 to 5.3    -4.3 to 5.3      0              -               -
top        local input        ff        350   177.2 to 190.7    -5.2 to 8.3    -5.2 to 8.3      0              -               -
top        local output       ss        331   273.8 to 286.2    -6.5 to 6.0    -6.5 to 6.0      0              -               -
top        local output       ff        331   177.4 to 190.8    -4.9 to 8.5    -4.9 to 8.5      0              -               -
top        cluster input      ss        384   277.5 to 284.3    -2.8 to 4.0    -2.8 to 4.0      0              -               -
top        cluster input      ff        384   177.1 to 185.4    -5.3 to 3.0    -5.3 to 3.0      0              -               -
top        cluster output     ss        384   277.5 to 284.3    -2.8 to 4.0    -2.8 to 4.0      0              -               -
top        cluster output     ff        384   177.1 to 185.4    -5.3 to 3.0    -5.3 to 3.0      0              -               -
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============

Verdict: fail

* u_port_e allocator grant at ss: u_port_e/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_n allocator grant at ss: u_port_n/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_s allocator grant at ss: u_port_s/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_w allocator grant at ss: u_port_w/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_vport allocator grant at ss: u_vport/u_input.leave[0]$_SDFF_PP0_ is clocked 32.1 ps from its reference
