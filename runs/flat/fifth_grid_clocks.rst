Clock arrival across the levels, func mode

Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between
early and late. Every register of a boundary group must lie within 30.0 ps of its level's
reference register, and every partition's reference within 30.0 ps of the top's.

=========  ======  =========  ========  ========  =========  =========  ======================================
level      corner  registers  clk pin   mean      reference  reference  reference register
                              (ps)      (ps)      (ps)       less the
                                                             top's (ps)
=========  ======  =========  ========  ========  =========  =========  ======================================
top        ss           7914       0.0     279.3      279.3        0.0  u_local.u_input.hol_flit[2][1][235]$_DFFE_PP_
top        ff           7914       0.0     182.4      182.4        0.0  u_local.u_input.hol_flit[2][1][235]$_DFFE_PP_
u_port_e   ss           3581     170.1     280.5      280.5        1.2  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_e   ff           3581     113.1     187.8      187.8        5.4  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ss           3581     168.3     278.1      278.1       -1.2  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ff           3581     110.1     184.4      184.5        2.1  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_s   ss           3581     150.4     278.8      278.8       -0.5  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_s   ff           3581      94.3     184.8      184.8        2.4  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ss           3581     152.8     280.7      280.6        1.3  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ff           3581      96.0     186.6      186.6        4.2  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_vport    ss           4893     155.1     280.5      280.6        1.3  u_vport/u_input.hol_flit[2][1][31]$_DFFE_PP_
u_vport    ff           4893      97.9     184.4      184.4        2.0  u_vport/u_input.hol_flit[2][1][31]$_DFFE_PP_
=========  ======  =========  ========  ========  =========  =========  ======================================

=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less
                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)
                                                              (ps)           reference (ps)
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
u_port_e   link input         ss        327   277.1 to 283.1    -3.4 to 2.6    -2.2 to 3.8      0              -               -
u_port_e   link input         ff        327   184.2 to 189.8    -3.6 to 1.9     1.8 to 7.4      0              -               -
u_port_e   link output        ss        327   278.4 to 287.2    -2.0 to 6.7    -0.9 to 7.9      0              -               -
u_port_e   link output        ff        327   186.4 to 193.4    -1.4 to 5.6    4.0 to 11.1      0              -               -
u_port_e   crossbar input     ss        323   278.4 to 287.2    -2.0 to 6.7    -0.9 to 7.9   5132    -5.1 to 7.9    -8.8 to 12.9
u_port_e   crossbar input     ff        323   186.4 to 193.4    -1.4 to 5.6    4.0 to 11.1   5132    -4.9 to 6.7    -2.7 to 15.9
u_port_e   crossbar output    ss       2563   275.0 to 286.7    -5.4 to 6.2    -4.3 to 7.4    320    -3.7 to 7.7   -11.0 to 12.0
u_port_e   crossbar output    ff       2563   182.7 to 193.1    -5.2 to 5.3    0.3 to 10.7    320    -2.9 to 6.6    -13.6 to 6.4
u_port_e   allocator grant    ss          4   311.6 to 311.7   31.2 to 31.2   32.3 to 32.4    371    -2.9 to 4.5    27.8 to 35.3
u_port_e   allocator grant    ff          4   204.9 to 204.9   17.1 to 17.1   22.5 to 22.5    371    -2.9 to 4.1    18.4 to 25.4
u_port_e   allocator request  ss          6   276.7 to 277.0   -3.8 to -3.5   -2.6 to -2.3   1012    -3.1 to 5.9     -0.8 to 8.5
u_port_e   allocator request  ff          6   186.5 to 186.9   -1.3 to -1.0     4.1 to 4.5   1012    -3.0 to 4.9     -7.5 to 0.8
u_port_n   link input         ss        327   274.7 to 280.7    -3.4 to 2.6    -4.6 to 1.4      0              -               -
u_port_n   link input         ff        327   180.8 to 186.4    -3.6 to 1.9    -1.6 to 4.0      0              -               -
u_port_n   link output        ss        327   276.1 to 284.8    -2.0 to 6.7    -3.2 to 5.5      0              -               -
u_port_n   link output        ff        327   183.1 to 190.1    -1.4 to 5.6     0.7 to 7.7      0              -               -
u_port_n   crossbar input     ss        323   276.1 to 284.8    -2.0 to 6.7    -3.2 to 5.5   5132    -5.1 to 7.9   -11.2 to 10.5
u_port_n   crossbar input     ff        323   183.1 to 190.1    -1.4 to 5.6     0.7 to 7.7   5132    -4.9 to 6.7    -6.0 to 12.6
u_port_n   crossbar output    ss       2563   272.7 to 284.3    -5.4 to 6.2    -6.7 to 5.0    320    -3.7 to 7.7    -8.6 to 14.4
u_port_n   crossbar output    ff       2563   179.3 to 189.8    -5.2 to 5.3    -3.1 to 7.4    320    -2.9 to 6.6    -10.3 to 9.7
u_port_n   allocator grant    ss          4   309.3 to 309.3   31.2 to 31.2   29.9 to 30.0    371    -3.1 to 4.7    25.2 to 33.1
u_port_n   allocator grant    ff          4   201.5 to 201.6   17.0 to 17.1   19.1 to 19.2    371    -3.0 to 4.3    14.8 to 22.2
u_port_n   allocator request  ss          6   274.3 to 274.6   -3.8 to -3.5   -5.0 to -4.7   1012    -3.1 to 5.5     1.6 to 10.5
u_port_n   allocator request  ff          6   183.2 to 183.5   -1.3 to -1.0     0.8 to 1.1   1012    -3.0 to 4.4     -4.2 to 3.6
u_port_s   link input         ss        327   275.4 to 281.4    -3.4 to 2.6    -3.9 to 2.1      0              -               -
u_port_s   link input         ff        327   181.2 to 186.7    -3.6 to 1.9    -1.2 to 4.3      0              -               -
u_port_s   link output        ss        327   276.7 to 285.4    -2.0 to 6.7    -2.6 to 6.1      0              -               -
u_port_s   link output        ff        327   183.4 to 190.4    -1.4 to 5.6     1.0 to 8.0      0              -               -
u_port_s   crossbar input     ss        323   276.7 to 285.4    -2.0 to 6.7    -2.6 to 6.1   5132    -5.1 to 7.9   -10.5 to 11.2
u_port_s   crossbar input     ff        323   183.4 to 190.4    -1.4 to 5.6     1.0 to 8.0   5132    -4.9 to 6.7    -5.7 to 12.9
u_port_s   crossbar output    ss       2563   273.3 to 284.9    -5.5 to 6.2    -6.0 to 5.6    320    -3.7 to 7.7    -9.3 to 13.7
u_port_s   crossbar output    ff       2563   179.7 to 190.1    -5.1 to 5.3    -2.7 to 7.7    320    -2.9 to 6.6    -10.6 to 9.3
u_port_s   allocator grant    ss          4   309.9 to 310.0   31.2 to 31.2   30.6 to 30.7    371    -2.8 to 4.7    25.9 to 33.5
u_port_s   allocator grant    ff          4   201.9 to 201.9   17.1 to 17.1   19.5 to 19.5    371    -2.8 to 4.4    15.1 to 22.3
u_port_s   allocator request  ss          6   275.0 to 275.3   -3.8 to -3.5   -4.3 to -4.0   1012    -3.1 to 5.9     0.9 to 10.2
u_port_s   allocator request  ff          6   183.5 to 183.9   -1.2 to -0.9     1.2 to 1.5   1012    -3.0 to 4.9     -4.5 to 3.8
u_port_w   link input         ss        327   277.2 to 283.2    -3.4 to 2.6    -2.1 to 3.9      0              -               -
u_port_w   link input         ff        327   183.0 to 188.5    -3.6 to 1.9     0.6 to 6.1      0              -               -
u_port_w   link output        ss        327   278.6 to 287.3    -2.0 to 6.7    -0.7 to 8.0      0              -               -
u_port_w   link output        ff        327   185.2 to 192.2    -1.4 to 5.6     2.8 to 9.8      0              -               -
u_port_w   crossbar input     ss        323   278.6 to 287.3    -2.0 to 6.7    -0.7 to 8.0   5132    -5.1 to 7.9    -8.7 to 13.1
u_port_w   crossbar input     ff        323   185.2 to 192.2    -1.4 to 5.6     2.8 to 9.8   5132    -4.9 to 6.7    -3.9 to 14.7
u_port_w   crossbar output    ss       2563   275.2 to 286.8    -5.5 to 6.2    -4.1 to 7.5    320    -3.7 to 7.7   -11.2 to 11.8
u_port_w   crossbar output    ff       2563   181.5 to 191.9    -5.1 to 5.3    -0.9 to 9.5    320    -2.9 to 6.6    -12.4 to 7.5
u_port_w   allocator grant    ss          4   311.8 to 311.8   31.2 to 31.2   32.5 to 32.5    371    -3.1 to 4.7    27.7 to 35.6
u_port_w   allocator grant    ff          4   203.7 to 203.7   17.1 to 17.1   21.3 to 21.3    371    -3.0 to 4.3    16.9 to 24.4
u_port_w   allocator request  ss          6   276.9 to 277.1   -3.8 to -3.5   -2.5 to -2.2   1012    -3.1 to 5.9     -0.9 to 8.3
u_port_w   allocator request  ff          6   185.3 to 185.7   -1.2 to -0.9     3.0 to 3.3   1012    -3.0 to 4.9     -6.3 to 2.0
u_vport    link input         ss        658   275.2 to 289.7    -5.4 to 9.1   -4.1 to 10.4      0              -               -
u_vport    link input         ff        658   179.6 to 193.0    -4.8 to 8.6   -2.8 to 10.6      0              -               -
u_vport    link output        ss        327   276.6 to 280.5   -4.0 to -0.1    -2.7 to 1.2      0              -               -
u_vport    link output        ff        327   181.1 to 185.5    -3.3 to 1.1    -1.3 to 3.1      0              -               -
u_vport    crossbar input     ss        323   276.9 to 280.5   -3.7 to -0.1    -2.4 to 1.2   5132    -5.1 to 7.9    -10.3 to 6.2
u_vport    crossbar input     ff        323   181.9 to 185.5    -2.6 to 1.1    -0.5 to 3.1   5132    -4.9 to 6.7     -7.3 to 8.0
u_vport    crossbar output    ss       2563   276.7 to 285.1    -3.9 to 4.5    -2.6 to 5.8    320    -3.7 to 7.7    -9.4 to 10.3
u_vport    crossbar output    ff       2563   180.2 to 188.3    -4.2 to 3.9    -2.2 to 5.9    320    -2.9 to 6.6     -8.9 to 8.8
u_vport    allocator grant    ss          4   315.6 to 315.7   35.1 to 35.1   36.3 to 36.4    371    -2.7 to 4.7    31.6 to 39.1
u_vport    allocator grant    ff          4   203.7 to 203.7   19.3 to 19.3   21.3 to 21.3    371    -2.6 to 4.4    16.9 to 23.9
u_vport    allocator request  ss          6   278.7 to 278.9   -1.9 to -1.7   -0.6 to -0.4   1012    -2.8 to 5.9     -2.4 to 6.5
u_vport    allocator request  ff          6   184.2 to 184.4   -0.2 to -0.0     1.8 to 2.0   1012    -2.7 to 4.9     -4.7 to 3.1
top        local input        ss        350   275.0 to 281.9    -4.3 to 2.6    -4.3 to 2.6      0              -               -
top        local input        ff        350   178.4 to 185.5    -4.0 to 3.1    -4.0 to 3.1      0              -               -
top        local output       ss        331   275.6 to 287.0    -3.7 to 7.7    -3.7 to 7.7      0              -               -
top        local output       ff        331   179.5 to 189.0    -2.9 to 6.6    -2.9 to 6.6      0              -               -
top        cluster input      ss        384   276.7 to 284.7    -2.6 to 5.3    -2.6 to 5.3      0              -               -
top        cluster input      ff        384   179.1 to 186.8    -3.2 to 4.4    -3.2 to 4.4      0              -               -
top        cluster output     ss        384   276.7 to 284.7    -2.6 to 5.3    -2.6 to 5.3      0              -               -
top        cluster output     ff        384   179.1 to 186.8    -3.2 to 4.4    -3.2 to 4.4      0              -               -
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============

Verdict: fail

* u_port_e allocator grant at ss: u_port_e/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_n allocator grant at ss: u_port_n/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_s allocator grant at ss: u_port_s/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_w allocator grant at ss: u_port_w/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_vport allocator grant at ss: u_vport/u_input.leave[0]$_SDFF_PP0_ is clocked 35.1 ps from its reference
