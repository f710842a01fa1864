Clock arrival across the levels, func mode

Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between
early and late. Every register of a boundary group must lie within 30.0 ps of its level's
reference register, and every partition's reference within 30.0 ps of the top's.

=========  ======  =========  ========  ========  =========  =========  ======================================
level      corner  registers  clk pin   mean      reference  reference  reference register
                              (ps)      (ps)      (ps)       less the
                                                             top's (ps)
=========  ======  =========  ========  ========  =========  =========  ======================================
top        ss           7915       0.0     284.1      284.1        0.0  u_local.u_input.hol_flit[0][3][152]$_DFFE_PP_
top        ff           7915       0.0     185.8      185.8        0.0  u_local.u_input.hol_flit[0][3][152]$_DFFE_PP_
u_port_e   ss           3581     171.3     286.0      285.9        1.8  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_e   ff           3581     118.0     196.8      196.8       11.0  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ss           3581     156.7     271.2      271.1      -13.0  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ff           3581     104.3     182.9      182.9       -2.9  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_s   ss           3581     149.1     277.2      277.1       -7.0  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_s   ff           3581      94.1     184.2      184.2       -1.6  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ss           3581     137.7     262.5      262.5      -21.7  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ff           3581      85.7     173.2      173.2      -12.6  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_vport    ss           4893     153.6     278.2      278.1       -6.0  u_vport/u_input.hol_flit[3][0][289]$_DFFE_PP_
u_vport    ff           4893      97.2     183.2      183.2       -2.6  u_vport/u_input.hol_flit[3][0][289]$_DFFE_PP_
=========  ======  =========  ========  ========  =========  =========  ======================================

=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less
                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)
                                                              (ps)           reference (ps)
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
u_port_e   link input         ss        327   282.6 to 288.6    -3.4 to 2.6    -1.6 to 4.4      0              -               -
u_port_e   link input         ff        327   193.2 to 198.7    -3.6 to 2.0    7.4 to 12.9      0              -               -
u_port_e   link output        ss        327   283.9 to 292.6    -2.0 to 6.7    -0.2 to 8.5      0              -               -
u_port_e   link output        ff        327   195.4 to 202.4    -1.4 to 5.6    9.6 to 16.6      0              -               -
u_port_e   crossbar input     ss        323   283.9 to 292.6    -2.0 to 6.7    -0.2 to 8.5   5132    -5.4 to 8.2    -8.4 to 13.9
u_port_e   crossbar input     ff        323   195.4 to 202.4    -1.4 to 5.6    9.6 to 16.6   5132    -5.9 to 8.0     1.6 to 22.5
u_port_e   crossbar output    ss       2563   280.5 to 292.1    -5.4 to 6.2    -3.6 to 8.0    320    -2.4 to 6.0    -10.4 to 9.6
u_port_e   crossbar output    ff       2563   191.7 to 202.1    -5.1 to 5.3    5.8 to 16.3    320    -3.9 to 5.9    -20.2 to 0.0
u_port_e   allocator grant    ss          4   317.1 to 317.2   31.2 to 31.2   33.0 to 33.0    371    -3.4 to 4.8    28.2 to 36.4
u_port_e   allocator grant    ff          4   213.9 to 213.9   17.1 to 17.1   28.1 to 28.1    371    -1.7 to 5.6    22.4 to 29.8
u_port_e   allocator request  ss          6   282.2 to 282.5   -3.7 to -3.5   -1.9 to -1.7   1012    -4.8 to 7.8     -3.2 to 9.7
u_port_e   allocator request  ff          6   195.5 to 195.9   -1.3 to -0.9    9.7 to 10.0   1012    -4.0 to 8.0   -14.0 to -1.7
u_port_n   link input         ss        327   267.8 to 273.8    -3.4 to 2.6  -16.4 to -10.3      0              -               -
u_port_n   link input         ff        327   179.3 to 184.9    -3.6 to 2.0   -6.5 to -0.9      0              -               -
u_port_n   link output        ss        327   269.1 to 277.8    -2.0 to 6.7  -15.0 to -6.3      0              -               -
u_port_n   link output        ff        327   181.6 to 188.6    -1.4 to 5.6    -4.2 to 2.8      0              -               -
u_port_n   crossbar input     ss        323   269.1 to 277.8    -2.0 to 6.7  -15.0 to -6.3   5132    -5.4 to 8.2   -23.2 to -0.9
u_port_n   crossbar input     ff        323   181.6 to 188.6    -1.4 to 5.6    -4.2 to 2.8   5132    -5.9 to 8.0    -12.3 to 8.7
u_port_n   crossbar output    ss       2563   265.7 to 277.3    -5.4 to 6.2  -18.4 to -6.8    320    -2.4 to 6.0     4.3 to 24.4
u_port_n   crossbar output    ff       2563   177.8 to 188.2    -5.1 to 5.3    -8.0 to 2.4    320    -3.9 to 5.9    -6.3 to 13.9
u_port_n   allocator grant    ss          4   302.3 to 302.4   31.2 to 31.2   18.2 to 18.3    371    -2.6 to 5.2    13.0 to 20.9
u_port_n   allocator grant    ff          4   200.0 to 200.1   17.1 to 17.1   14.2 to 14.3    371    -2.0 to 5.5     8.7 to 16.2
u_port_n   allocator request  ss          6   267.4 to 267.7   -3.7 to -3.5  -16.7 to -16.4   1012    -4.8 to 7.8    11.6 to 24.5
u_port_n   allocator request  ff          6   181.7 to 182.0   -1.3 to -0.9   -4.1 to -3.8   1012    -4.0 to 8.0    -0.2 to 12.1
u_port_s   link input         ss        327   273.7 to 279.7    -3.4 to 2.6  -10.4 to -4.4      0              -               -
u_port_s   link input         ff        327   180.6 to 186.2    -3.6 to 1.9    -5.2 to 0.4      0              -               -
u_port_s   link output        ss        327   275.1 to 283.8    -2.0 to 6.7   -9.0 to -0.3      0              -               -
u_port_s   link output        ff        327   182.9 to 189.9    -1.4 to 5.6    -3.0 to 4.1      0              -               -
u_port_s   crossbar input     ss        323   275.1 to 283.8    -2.0 to 6.7   -9.0 to -0.3   5132    -5.4 to 8.2    -17.2 to 5.1
u_port_s   crossbar input     ff        323   182.9 to 189.9    -1.4 to 5.6    -3.0 to 4.1   5132    -5.9 to 8.0   -11.0 to 10.0
u_port_s   crossbar output    ss       2563   271.7 to 283.3    -5.5 to 6.2  -12.4 to -0.8    320    -2.4 to 6.0    -1.6 to 18.4
u_port_s   crossbar output    ff       2563   179.1 to 189.6    -5.1 to 5.3    -6.7 to 3.8    320    -3.9 to 5.9    -7.7 to 12.5
u_port_s   allocator grant    ss          4   308.3 to 308.3   31.2 to 31.2   24.2 to 24.2    371    -3.4 to 5.2    19.0 to 27.6
u_port_s   allocator grant    ff          4   201.3 to 201.4   17.1 to 17.1   15.5 to 15.6    371    -2.6 to 5.6     9.9 to 18.2
u_port_s   allocator request  ss          6   273.4 to 273.7   -3.8 to -3.5  -10.8 to -10.5   1012    -4.8 to 7.8     5.6 to 18.6
u_port_s   allocator request  ff          6   183.0 to 183.3   -1.3 to -0.9   -2.8 to -2.5   1012    -4.0 to 8.0    -1.5 to 10.8
u_port_w   link input         ss        327   259.1 to 265.1    -3.4 to 2.6  -25.1 to -19.1      0              -               -
u_port_w   link input         ff        327   169.6 to 175.2    -3.6 to 1.9  -16.2 to -10.6      0              -               -
u_port_w   link output        ss        327   260.4 to 269.1    -2.0 to 6.7  -23.7 to -15.0      0              -               -
u_port_w   link output        ff        327   171.8 to 178.9    -1.4 to 5.6  -14.0 to -6.9      0              -               -
u_port_w   crossbar input     ss        323   260.4 to 269.1    -2.0 to 6.7  -23.7 to -15.0   5132    -5.4 to 8.2   -31.9 to -9.6
u_port_w   crossbar input     ff        323   171.8 to 178.9    -1.4 to 5.6  -14.0 to -6.9   5132    -5.9 to 8.0   -22.0 to -1.1
u_port_w   crossbar output    ss       2563   257.0 to 268.6    -5.5 to 6.2  -27.1 to -15.5    320    -2.4 to 6.0    13.1 to 33.1
u_port_w   crossbar output    ff       2563   168.1 to 178.5    -5.1 to 5.3  -17.7 to -7.3    320    -3.9 to 5.9     3.4 to 23.6
u_port_w   allocator grant    ss          4   293.6 to 293.7   31.2 to 31.2     9.5 to 9.5    371    -3.4 to 5.2     4.3 to 12.9
u_port_w   allocator grant    ff          4   190.3 to 190.4   17.1 to 17.1     4.5 to 4.6    371    -1.5 to 5.5     -1.0 to 6.1
u_port_w   allocator request  ss          6   258.7 to 259.0   -3.8 to -3.5  -25.4 to -25.2   1012    -4.8 to 7.8    20.3 to 33.2
u_port_w   allocator request  ff          6   172.0 to 172.3   -1.3 to -0.9  -13.8 to -13.5   1012    -4.0 to 8.0     9.5 to 21.8
u_vport    link input         ss        658   272.5 to 286.1    -5.6 to 7.9   -11.6 to 1.9      0              -               -
u_vport    link input         ff        658   176.9 to 190.6    -6.3 to 7.3    -8.9 to 4.8      0              -               -
u_vport    link output        ss        327   274.3 to 278.2    -3.8 to 0.1   -9.8 to -5.9      0              -               -
u_vport    link output        ff        327   179.3 to 184.4    -3.9 to 1.1   -6.5 to -1.4      0              -               -
u_vport    crossbar input     ss        323   274.3 to 278.2    -3.8 to 0.1   -9.8 to -5.9   5132    -5.4 to 8.2   -18.0 to -0.5
u_vport    crossbar input     ff        323   179.3 to 184.4    -3.9 to 1.1   -6.5 to -1.4   5132    -5.9 to 8.0    -14.5 to 4.5
u_vport    crossbar output    ss       2563   272.5 to 284.0    -5.6 to 5.9  -11.6 to -0.1    320    -2.4 to 6.0    -2.3 to 17.6
u_vport    crossbar output    ff       2563   177.3 to 188.1    -5.9 to 4.9    -8.5 to 2.3    320    -3.9 to 5.9    -6.2 to 14.4
u_vport    allocator grant    ss          4   310.2 to 310.2   32.1 to 32.1   26.1 to 26.1    371    -3.4 to 5.2    20.9 to 29.5
u_vport    allocator grant    ff          4   201.5 to 201.6   18.3 to 18.3   15.7 to 15.8    371    -1.7 to 5.6    10.1 to 17.4
u_vport    allocator request  ss          6   275.8 to 276.3   -2.3 to -1.8   -8.3 to -7.8   1012    -4.8 to 7.0     3.0 to 15.3
u_vport    allocator request  ff          6   183.3 to 183.8     0.0 to 0.6   -2.5 to -2.0   1012    -4.0 to 6.9     -2.0 to 9.5
top        local input        ss        350   279.6 to 287.6    -4.5 to 3.4    -4.5 to 3.4      0              -               -
top        local input        ff        350   182.1 to 189.9    -3.7 to 4.1    -3.7 to 4.1      0              -               -
top        local output       ss        331   279.3 to 290.1    -4.8 to 6.0    -4.8 to 6.0      0              -               -
top        local output       ff        331   181.8 to 191.7    -4.0 to 5.9    -4.0 to 5.9      0              -               -
top        cluster input      ss        384   279.7 to 289.4    -4.4 to 5.3    -4.4 to 5.3      0              -               -
top        cluster input      ff        384   182.3 to 190.8    -3.5 to 5.0    -3.5 to 5.0      0              -               -
top        cluster output     ss        384   279.7 to 289.4    -4.4 to 5.3    -4.4 to 5.3      0              -               -
top        cluster output     ff        384   182.3 to 190.8    -3.5 to 5.0    -3.5 to 5.0      0              -               -
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============

Verdict: fail

* u_port_e allocator grant at ss: u_port_e/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_n allocator grant at ss: u_port_n/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_s allocator grant at ss: u_port_s/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_w allocator grant at ss: u_port_w/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_vport allocator grant at ss: u_vport/u_input.leave[0]$_SDFF_PP0_ is clocked 32.1 ps from its reference
