Clock arrival across the levels, func mode

Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between
early and late. Every register of a boundary group must lie within 30.0 ps of its level's
reference register, and every partition's reference within 30.0 ps of the top's.

=========  ======  =========  ========  ========  =========  =========  ======================================
level      corner  registers  clk pin   mean      reference  reference  reference register
                              (ps)      (ps)      (ps)       less the
                                                             top's (ps)
=========  ======  =========  ========  ========  =========  =========  ======================================
top        ss           7914       0.0     287.6      287.7        0.0  u_local.u_input.hol_flit[2][3][99]$_DFFE_PP_
top        ff           7914       0.0     188.6      188.5        0.0  u_local.u_input.hol_flit[2][3][99]$_DFFE_PP_
u_port_e   ss           3581     170.7     281.4      281.4       -6.3  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_e   ff           3581     114.0     188.9      189.0        0.4  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ss           3581     167.9     277.7      277.6      -10.0  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ff           3581     110.0     184.2      184.3       -4.2  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_s   ss           3581     149.3     288.6      288.5        0.9  u_port_s/u_output.tx_flit[283]$_DFFE_PP_
u_port_s   ff           3581      93.7     194.1      194.1        5.6  u_port_s/u_output.tx_flit[283]$_DFFE_PP_
u_port_w   ss           3581     168.0     287.9      287.8        0.2  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ff           3581     106.1     189.3      189.4        0.9  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_vport    ss           4893     155.7     281.2      281.2       -6.5  u_vport/u_input.hol_flit[2][1][31]$_DFFE_PP_
u_vport    ff           4893      98.5     185.0      185.0       -3.5  u_vport/u_input.hol_flit[2][1][31]$_DFFE_PP_
=========  ======  =========  ========  ========  =========  =========  ======================================

=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less
                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)
                                                              (ps)           reference (ps)
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
u_port_e   link input         ss        327   278.0 to 284.0    -3.4 to 2.6   -9.7 to -3.7      0              -               -
u_port_e   link input         ff        327   185.3 to 190.9    -3.6 to 1.9    -3.2 to 2.4      0              -               -
u_port_e   link output        ss        327   279.4 to 288.1    -2.0 to 6.7    -8.3 to 0.4      0              -               -
u_port_e   link output        ff        327   187.6 to 194.6    -1.4 to 5.6    -0.9 to 6.1      0              -               -
u_port_e   crossbar input     ss        323   279.4 to 288.1    -2.0 to 6.7    -8.3 to 0.4   5132    -4.9 to 4.7    -13.1 to 5.3
u_port_e   crossbar input     ff        323   187.6 to 194.6    -1.4 to 5.6    -0.9 to 6.1   5132    -5.2 to 4.9    -5.8 to 11.3
u_port_e   crossbar output    ss       2563   275.9 to 287.6    -5.4 to 6.2  -11.7 to -0.1    320    -4.6 to 4.6    -4.5 to 16.4
u_port_e   crossbar output    ff       2563   183.8 to 194.3    -5.2 to 5.3    -4.7 to 5.7    320    -3.6 to 4.3     -9.3 to 9.0
u_port_e   allocator grant    ss          4   312.5 to 312.6   31.2 to 31.2   24.9 to 24.9    371    -3.8 to 2.4    22.5 to 28.8
u_port_e   allocator grant    ff          4   206.0 to 206.1   17.1 to 17.1   17.5 to 17.6    371    -4.7 to 1.4    16.1 to 22.3
u_port_e   allocator request  ss          6   277.6 to 277.9   -3.8 to -3.5  -10.1 to -9.8   1012    -3.9 to 4.0     5.9 to 14.1
u_port_e   allocator request  ff          6   187.7 to 188.0   -1.3 to -1.0   -0.8 to -0.5   1012    -4.7 to 3.9     -4.2 to 4.8
u_port_n   link input         ss        327   274.3 to 280.3    -3.4 to 2.6  -13.4 to -7.4      0              -               -
u_port_n   link input         ff        327   180.6 to 186.2    -3.6 to 1.9   -7.9 to -2.3      0              -               -
u_port_n   link output        ss        327   275.6 to 284.3    -2.0 to 6.7  -12.1 to -3.3      0              -               -
u_port_n   link output        ff        327   182.9 to 189.9    -1.4 to 5.6    -5.6 to 1.4      0              -               -
u_port_n   crossbar input     ss        323   275.6 to 284.3    -2.0 to 6.7  -12.1 to -3.3   5132    -4.9 to 4.7    -16.8 to 1.5
u_port_n   crossbar input     ff        323   182.9 to 189.9    -1.4 to 5.6    -5.6 to 1.4   5132    -5.2 to 4.9    -10.5 to 6.6
u_port_n   crossbar output    ss       2563   272.2 to 283.8    -5.4 to 6.2  -15.5 to -3.8    320    -4.6 to 4.6    -0.8 to 20.1
u_port_n   crossbar output    ff       2563   179.1 to 189.6    -5.2 to 5.3    -9.4 to 1.1    320    -3.6 to 4.3    -4.7 to 13.7
u_port_n   allocator grant    ss          4   308.8 to 308.9   31.2 to 31.2   21.1 to 21.2    371    -3.8 to 2.5    18.7 to 25.0
u_port_n   allocator grant    ff          4   201.3 to 201.4   17.1 to 17.1   12.8 to 12.9    371    -4.7 to 1.4    11.4 to 17.6
u_port_n   allocator request  ss          6   273.9 to 274.2   -3.8 to -3.5  -13.8 to -13.5   1012    -3.8 to 4.0     9.7 to 17.8
u_port_n   allocator request  ff          6   183.0 to 183.3   -1.3 to -1.0   -5.5 to -5.2   1012    -4.7 to 3.9      0.4 to 9.5
u_port_s   link input         ss        327   285.1 to 291.1    -3.4 to 2.6    -2.5 to 3.5      0              -               -
u_port_s   link input         ff        327   190.5 to 196.1    -3.6 to 2.0     2.0 to 7.6      0              -               -
u_port_s   link output        ss        327   286.5 to 295.2    -2.0 to 6.7    -1.2 to 7.5      0              -               -
u_port_s   link output        ff        327   192.7 to 199.8    -1.4 to 5.6    4.2 to 11.3      0              -               -
u_port_s   crossbar input     ss        323   286.5 to 295.2    -2.0 to 6.7    -1.2 to 7.5   5132    -4.9 to 4.7    -5.9 to 12.4
u_port_s   crossbar input     ff        323   192.7 to 199.8    -1.4 to 5.6    4.2 to 11.3   5132    -5.2 to 4.9    -0.6 to 16.5
u_port_s   crossbar output    ss       2563   283.1 to 294.7    -5.5 to 6.2    -4.6 to 7.0    320    -4.6 to 4.6    -11.7 to 9.2
u_port_s   crossbar output    ff       2563   189.0 to 199.5    -5.1 to 5.3    0.5 to 11.0    320    -3.6 to 4.3    -14.6 to 3.8
u_port_s   allocator grant    ss          4   319.7 to 319.7   31.1 to 31.2   32.0 to 32.1    371    -3.6 to 2.5    29.5 to 35.7
u_port_s   allocator grant    ff          4   211.2 to 211.3   17.1 to 17.2   22.7 to 22.8    371    -4.5 to 1.4    21.3 to 27.2
u_port_s   allocator request  ss          6   284.8 to 285.1   -3.8 to -3.5   -2.9 to -2.6   1012    -3.9 to 3.7     -1.3 to 6.6
u_port_s   allocator request  ff          6   192.9 to 193.2   -1.2 to -0.9     4.4 to 4.7   1012    -4.6 to 3.9    -9.3 to -0.4
u_port_w   link input         ss        327   284.4 to 290.4    -3.4 to 2.6    -3.2 to 2.8      0              -               -
u_port_w   link input         ff        327   185.7 to 191.3    -3.7 to 1.9    -2.8 to 2.8      0              -               -
u_port_w   link output        ss        327   285.8 to 294.5    -2.0 to 6.7    -1.9 to 6.8      0              -               -
u_port_w   link output        ff        327   188.0 to 195.0    -1.4 to 5.6    -0.5 to 6.5      0              -               -
u_port_w   crossbar input     ss        323   285.8 to 294.5    -2.0 to 6.7    -1.9 to 6.8   5132    -4.9 to 4.7    -6.6 to 11.7
u_port_w   crossbar input     ff        323   188.0 to 195.0    -1.4 to 5.6    -0.5 to 6.5   5132    -5.2 to 4.9    -5.4 to 11.7
u_port_w   crossbar output    ss       2563   282.4 to 294.0    -5.5 to 6.2    -5.3 to 6.3    320    -4.6 to 4.6    -11.0 to 9.9
u_port_w   crossbar output    ff       2563   184.2 to 194.7    -5.2 to 5.3    -4.3 to 6.1    320    -3.6 to 4.3     -9.7 to 8.6
u_port_w   allocator grant    ss          4   319.0 to 319.0   31.1 to 31.2   31.3 to 31.4    371    -3.9 to 2.5    28.8 to 35.2
u_port_w   allocator grant    ff          4   206.4 to 206.5   17.0 to 17.1   17.9 to 18.0    371    -4.5 to 1.4    16.5 to 22.4
u_port_w   allocator request  ss          6   284.0 to 284.3   -3.8 to -3.5   -3.6 to -3.3   1012    -3.9 to 4.0     -0.5 to 7.6
u_port_w   allocator request  ff          6   188.1 to 188.4   -1.3 to -1.0   -0.4 to -0.1   1012    -4.7 to 3.8     -4.6 to 4.3
u_vport    link input         ss        658   275.8 to 290.3    -5.4 to 9.1   -11.9 to 2.6      0              -               -
u_vport    link input         ff        658   180.2 to 193.6    -4.8 to 8.6    -8.3 to 5.1      0              -               -
u_vport    link output        ss        327   277.2 to 281.1   -4.0 to -0.1  -10.5 to -6.6      0              -               -
u_vport    link output        ff        327   181.7 to 186.1    -3.3 to 1.1   -6.9 to -2.4      0              -               -
u_vport    crossbar input     ss        323   277.5 to 281.1   -3.7 to -0.1  -10.1 to -6.6   5132    -4.9 to 4.7   -14.9 to -1.7
u_vport    crossbar input     ff        323   182.5 to 186.1    -2.6 to 1.1   -6.1 to -2.4   5132    -5.2 to 4.9    -10.9 to 2.8
u_vport    crossbar output    ss       2563   277.3 to 285.7    -3.9 to 4.5  -10.4 to -2.0    320    -4.6 to 4.6    -2.6 to 15.0
u_vport    crossbar output    ff       2563   180.8 to 188.9    -4.2 to 3.9    -7.7 to 0.4    320    -3.6 to 4.3    -4.0 to 12.0
u_vport    allocator grant    ss          4   316.3 to 316.3   35.1 to 35.1   28.6 to 28.6    371    -3.8 to 2.5    26.1 to 32.5
u_vport    allocator grant    ff          4   204.3 to 204.3   19.3 to 19.3   15.8 to 15.8    371    -4.7 to 1.4    14.3 to 20.5
u_vport    allocator request  ss          6   279.3 to 279.5   -1.9 to -1.7   -8.3 to -8.2   1012    -3.9 to 4.0     4.3 to 12.3
u_vport    allocator request  ff          6   184.8 to 185.0   -0.2 to -0.0   -3.7 to -3.5   1012    -4.7 to 3.9     -1.2 to 7.7
top        local input        ss        350   284.4 to 291.6    -3.3 to 3.9    -3.3 to 3.9      0              -               -
top        local input        ff        350   184.7 to 193.5    -3.8 to 5.0    -3.8 to 5.0      0              -               -
top        local output       ss        331   283.0 to 292.3    -4.6 to 4.6    -4.6 to 4.6      0              -               -
top        local output       ff        331   184.2 to 192.8    -4.3 to 4.3    -4.3 to 4.3      0              -               -
top        cluster input      ss        384   283.9 to 290.4    -3.7 to 2.8    -3.7 to 2.8      0              -               -
top        cluster input      ff        384   183.9 to 190.3    -4.6 to 1.8    -4.6 to 1.8      0              -               -
top        cluster output     ss        384   283.9 to 290.4    -3.7 to 2.8    -3.7 to 2.8      0              -               -
top        cluster output     ff        384   183.9 to 190.3    -4.6 to 1.8    -4.6 to 1.8      0              -               -
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============

Verdict: fail

* u_port_e allocator grant at ss: u_port_e/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_n allocator grant at ss: u_port_n/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_s allocator grant at ss: u_port_s/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_port_w allocator grant at ss: u_port_w/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_vport allocator grant at ss: u_vport/u_input.leave[0]$_SDFF_PP0_ is clocked 35.1 ps from its reference
