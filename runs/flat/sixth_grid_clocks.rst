Clock arrival across the levels, func mode

Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between
early and late. Every register of a boundary group must lie within 30.0 ps of its level's
reference register, and every partition's reference within 30.0 ps of the top's.

=========  ======  =========  ========  ========  =========  =========  ======================================
level      corner  registers  clk pin   mean      reference  reference  reference register
                              (ps)      (ps)      (ps)       less the
                                                             top's (ps)
=========  ======  =========  ========  ========  =========  =========  ======================================
top        ss           7914       0.0     290.9      290.9        0.0  u_local.u_input.hol_flit[3][2][63]$_DFFE_PP_
top        ff           7914       0.0     192.2      192.1        0.0  u_local.u_input.hol_flit[3][2][63]$_DFFE_PP_
u_port_e   ss           3581     175.6     285.6      285.5       -5.4  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_e   ff           3581     121.2     195.5      195.6        3.4  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ss           3581     172.9     284.9      284.9       -6.1  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ff           3581     114.4     190.7      190.8       -1.4  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_s   ss           3581     164.1     294.3      294.2        3.3  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_s   ff           3581     104.1     196.3      196.4        4.2  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ss           3581     168.3     293.4      293.4        2.4  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ff           3581     106.3     194.0      194.1        1.9  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_vport    ss           4893     156.8     281.8      281.7       -9.2  u_vport/u_input.hol_flit[3][0][289]$_DFFE_PP_
u_vport    ff           4893      99.7     186.1      186.2       -6.0  u_vport/u_input.hol_flit[3][0][289]$_DFFE_PP_
=========  ======  =========  ========  ========  =========  =========  ======================================

=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less
                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)
                                                              (ps)           reference (ps)
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
u_port_e   link input         ss        327   282.1 to 288.1    -3.4 to 2.6   -8.8 to -2.8      0              -               -
u_port_e   link input         ff        327   191.9 to 197.5    -3.6 to 1.9    -0.2 to 5.4      0              -               -
u_port_e   link output        ss        327   283.5 to 292.2    -2.0 to 6.7    -7.4 to 1.3      0              -               -
u_port_e   link output        ff        327   194.2 to 201.2    -1.4 to 5.6     2.1 to 9.1      0              -               -
u_port_e   crossbar input     ss        323   283.5 to 292.2    -2.0 to 6.7    -7.4 to 1.3   5132    -4.7 to 9.0    -16.4 to 6.0
u_port_e   crossbar input     ff        323   194.2 to 201.2    -1.4 to 5.6     2.1 to 9.1   5132    -4.0 to 8.4    -6.3 to 13.1
u_port_e   crossbar output    ss       2563   280.1 to 291.7    -5.4 to 6.2   -10.9 to 0.8    320    -2.3 to 5.2    -3.1 to 16.1
u_port_e   crossbar output    ff       2563   190.4 to 200.9    -5.2 to 5.3    -1.7 to 8.7    320    -1.8 to 6.6    -10.6 to 8.3
u_port_e   allocator grant    ss          4   316.7 to 316.7   31.2 to 31.2   25.7 to 25.8    371    -3.6 to 2.8    23.0 to 29.4
u_port_e   allocator grant    ff          4   212.6 to 212.7   17.1 to 17.1   20.5 to 20.6    371    -4.7 to 2.2    18.3 to 25.2
u_port_e   allocator request  ss          6   281.7 to 282.0   -3.8 to -3.5   -9.2 to -8.9   1012    -3.7 to 7.1     5.2 to 16.3
u_port_e   allocator request  ff          6   194.3 to 194.6   -1.3 to -1.0     2.2 to 2.5   1012    -4.8 to 6.9     -7.3 to 4.7
u_port_n   link input         ss        327   281.5 to 287.5    -3.4 to 2.6   -9.4 to -3.4      0              -               -
u_port_n   link input         ff        327   187.1 to 192.7    -3.6 to 1.9    -5.0 to 0.6      0              -               -
u_port_n   link output        ss        327   282.9 to 291.6    -2.0 to 6.7    -8.1 to 0.6      0              -               -
u_port_n   link output        ff        327   189.4 to 196.4    -1.4 to 5.6    -2.7 to 4.3      0              -               -
u_port_n   crossbar input     ss        323   282.9 to 291.6    -2.0 to 6.7    -8.1 to 0.6   5132    -4.7 to 9.0    -17.0 to 5.3
u_port_n   crossbar input     ff        323   189.4 to 196.4    -1.4 to 5.6    -2.7 to 4.3   5132    -4.0 to 8.4    -11.1 to 8.3
u_port_n   crossbar output    ss       2563   279.4 to 291.1    -5.4 to 6.2   -11.5 to 0.1    320    -2.3 to 5.2    -2.4 to 16.7
u_port_n   crossbar output    ff       2563   185.6 to 196.1    -5.2 to 5.3    -6.5 to 3.9    320    -1.8 to 6.6    -5.8 to 13.1
u_port_n   allocator grant    ss          4   316.0 to 316.1   31.2 to 31.2   25.1 to 25.2    371    -3.7 to 2.8    22.3 to 28.9
u_port_n   allocator grant    ff          4   207.8 to 207.9   17.1 to 17.1   15.7 to 15.8    371    -4.8 to 2.2    13.5 to 20.6
u_port_n   allocator request  ss          6   281.1 to 281.4   -3.8 to -3.5   -9.8 to -9.5   1012    -3.7 to 7.1     5.8 to 16.9
u_port_n   allocator request  ff          6   189.5 to 189.8   -1.3 to -1.0   -2.6 to -2.3   1012    -4.8 to 6.9     -2.5 to 9.5
u_port_s   link input         ss        327   290.8 to 296.8    -3.4 to 2.6    -0.1 to 5.9      0              -               -
u_port_s   link input         ff        327   192.7 to 198.3    -3.6 to 2.0     0.6 to 6.2      0              -               -
u_port_s   link output        ss        327   292.2 to 300.9    -2.0 to 6.7    1.3 to 10.0      0              -               -
u_port_s   link output        ff        327   195.0 to 202.0    -1.4 to 5.6     2.8 to 9.9      0              -               -
u_port_s   crossbar input     ss        323   292.2 to 300.9    -2.0 to 6.7    1.3 to 10.0   5132    -4.7 to 9.0    -7.7 to 14.7
u_port_s   crossbar input     ff        323   195.0 to 202.0    -1.4 to 5.6     2.8 to 9.9   5132    -4.0 to 8.4    -5.5 to 13.9
u_port_s   crossbar output    ss       2563   288.8 to 300.4    -5.4 to 6.2    -2.2 to 9.5    320    -2.3 to 5.2    -11.8 to 7.4
u_port_s   crossbar output    ff       2563   191.2 to 201.7    -5.1 to 5.3    -0.9 to 9.6    320    -1.8 to 6.6    -11.4 to 7.5
u_port_s   allocator grant    ss          4   325.4 to 325.4   31.2 to 31.2   34.4 to 34.5    371    -3.7 to 2.8    31.7 to 38.2
u_port_s   allocator grant    ff          4   213.5 to 213.5   17.1 to 17.1   21.3 to 21.4    371    -4.8 to 2.2    19.1 to 26.2
u_port_s   allocator request  ss          6   290.4 to 290.7   -3.8 to -3.5   -0.5 to -0.2   1012    -3.7 to 4.2     -3.5 to 4.7
u_port_s   allocator request  ff          6   195.1 to 195.4   -1.2 to -0.9     3.0 to 3.3   1012    -4.8 to 4.8     -8.1 to 1.8
u_port_w   link input         ss        327   290.0 to 296.0    -3.4 to 2.6    -1.0 to 5.0      0              -               -
u_port_w   link input         ff        327   190.4 to 196.0    -3.6 to 1.9    -1.7 to 3.9      0              -               -
u_port_w   link output        ss        327   291.3 to 300.0    -2.0 to 6.7     0.4 to 9.1      0              -               -
u_port_w   link output        ff        327   192.7 to 199.7    -1.4 to 5.6     0.5 to 7.6      0              -               -
u_port_w   crossbar input     ss        323   291.3 to 300.0    -2.0 to 6.7     0.4 to 9.1   5132    -4.7 to 9.0    -8.6 to 13.8
u_port_w   crossbar input     ff        323   192.7 to 199.7    -1.4 to 5.6     0.5 to 7.6   5132    -4.0 to 8.4    -7.8 to 11.6
u_port_w   crossbar output    ss       2563   287.9 to 299.5    -5.5 to 6.2    -3.0 to 8.6    320    -2.3 to 5.2    -10.9 to 8.2
u_port_w   crossbar output    ff       2563   188.9 to 199.4    -5.1 to 5.3    -3.2 to 7.3    320    -1.8 to 6.6     -9.1 to 9.8
u_port_w   allocator grant    ss          4   324.5 to 324.6   31.2 to 31.2   33.6 to 33.6    371    -3.6 to 2.1    31.5 to 37.2
u_port_w   allocator grant    ff          4   211.2 to 211.2   17.1 to 17.1   19.0 to 19.1    371    -4.7 to 1.5    17.5 to 23.8
u_port_w   allocator request  ss          6   289.6 to 289.9   -3.8 to -3.5   -1.4 to -1.1   1012    -3.7 to 7.1     -2.7 to 8.5
u_port_w   allocator request  ff          6   192.8 to 193.1   -1.3 to -0.9     0.7 to 1.0   1012    -4.8 to 6.9     -5.8 to 6.2
u_vport    link input         ss        658   276.2 to 289.7    -5.6 to 8.0  -14.8 to -1.2      0              -               -
u_vport    link input         ff        658   179.8 to 193.5    -6.3 to 7.3   -12.3 to 1.4      0              -               -
u_vport    link output        ss        327   278.0 to 281.9    -3.8 to 0.1  -13.0 to -9.1      0              -               -
u_vport    link output        ff        327   182.3 to 187.3    -3.9 to 1.1   -9.9 to -4.8      0              -               -
u_vport    crossbar input     ss        323   278.0 to 281.9    -3.8 to 0.1  -13.0 to -9.1   5132    -4.7 to 9.0   -21.9 to -4.4
u_vport    crossbar input     ff        323   182.3 to 187.3    -3.9 to 1.1   -9.9 to -4.8   5132    -4.0 to 8.4   -18.2 to -0.8
u_vport    crossbar output    ss       2563   276.2 to 287.6    -5.6 to 5.9  -14.8 to -3.3    320    -2.3 to 5.2     1.0 to 20.0
u_vport    crossbar output    ff       2563   180.2 to 191.1    -5.9 to 4.9  -11.9 to -1.0    320    -1.8 to 6.6    -0.8 to 18.5
u_vport    allocator grant    ss          4   313.8 to 313.9   32.1 to 32.1   22.9 to 22.9    371    -3.0 to 2.7    20.1 to 25.9
u_vport    allocator grant    ff          4   204.5 to 204.5   18.3 to 18.4   12.3 to 12.4    371    -4.0 to 2.2    10.1 to 16.4
u_vport    allocator request  ss          6   279.4 to 280.0   -2.3 to -1.8  -11.5 to -11.0   1012    -3.7 to 7.1     7.3 to 18.6
u_vport    allocator request  ff          6   186.2 to 186.8     0.0 to 0.6   -5.9 to -5.4   1012    -4.8 to 6.9     0.5 to 12.8
top        local input        ss        350   286.9 to 294.3    -4.1 to 3.4    -4.1 to 3.4      0              -               -
top        local input        ff        350   188.3 to 196.6    -3.8 to 4.4    -3.8 to 4.4      0              -               -
top        local output       ss        331   287.6 to 296.1    -3.3 to 5.2    -3.3 to 5.2      0              -               -
top        local output       ff        331   187.8 to 198.7    -4.3 to 6.6    -4.3 to 6.6      0              -               -
top        cluster input      ss        384   287.3 to 293.6    -3.6 to 2.7    -3.6 to 2.7      0              -               -
top        cluster input      ff        384   187.4 to 194.1    -4.7 to 2.0    -4.7 to 2.0      0              -               -
top        cluster output     ss        384   287.3 to 293.6    -3.6 to 2.7    -3.6 to 2.7      0              -               -
top        cluster output     ff        384   187.4 to 194.1    -4.7 to 2.0    -4.7 to 2.0      0              -               -
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============

Verdict: fail

* u_port_e allocator grant at ss: u_port_e/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_n allocator grant at ss: u_port_n/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_s allocator grant at ss: u_port_s/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_w allocator grant at ss: u_port_w/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_vport allocator grant at ss: u_vport/u_input.leave[0]$_SDFF_PP0_ is clocked 32.1 ps from its reference
