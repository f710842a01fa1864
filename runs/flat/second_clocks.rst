Clock arrival across the levels, func mode

Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between
early and late. Every register of a boundary group must lie within 30.0 ps of its level's
reference register, and every partition's reference within 30.0 ps of the top's.

=========  ======  =========  ========  ========  =========  =========  ======================================
level      corner  registers  clk pin   mean      reference  reference  reference register
                              (ps)      (ps)      (ps)       less the
                                                             top's (ps)
=========  ======  =========  ========  ========  =========  =========  ======================================
top        ss           7914       0.0     283.5      283.5        0.0  u_local.u_input.hol_flit[3][2][233]$_DFFE_PP_
top        ff           7914       0.0     186.5      186.5        0.0  u_local.u_input.hol_flit[3][2][233]$_DFFE_PP_
u_port_e   ss           3581     174.0     282.8      282.7       -0.8  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_e   ff           3581     114.8     188.2      188.3        1.8  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ss           3581     164.4     273.6      273.6       -9.9  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ff           3581     107.8     181.7      181.7       -4.8  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_s   ss           3581     161.1     283.1      283.1       -0.4  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_s   ff           3581     101.7     186.8      186.8        0.3  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ss           3581     152.9     276.5      276.5       -7.0  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ff           3581      96.0     182.5      182.6       -3.9  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_vport    ss           4893     154.9     280.4      280.4       -3.1  u_vport/u_input.hol_flit[2][1][31]$_DFFE_PP_
u_vport    ff           4893      98.6     185.2      185.1       -1.3  u_vport/u_input.hol_flit[2][1][31]$_DFFE_PP_
=========  ======  =========  ========  ========  =========  =========  ======================================

=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less
                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)
                                                              (ps)           reference (ps)
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
u_port_e   link input         ss        327   279.3 to 285.3    -3.4 to 2.6    -4.1 to 1.9      0              -               -
u_port_e   link input         ff        327   184.6 to 190.2    -3.6 to 1.9    -1.9 to 3.7      0              -               -
u_port_e   link output        ss        327   280.7 to 289.4    -2.0 to 6.7    -2.8 to 5.9      0              -               -
u_port_e   link output        ff        327   186.9 to 193.9    -1.4 to 5.6     0.4 to 7.4      0              -               -
u_port_e   crossbar input     ss        323   280.7 to 289.4    -2.0 to 6.7    -2.8 to 5.9   5132    -4.0 to 4.4     -7.2 to 9.9
u_port_e   crossbar input     ff        323   186.9 to 193.9    -1.4 to 5.6     0.4 to 7.4   5132    -4.0 to 3.3    -2.9 to 11.4
u_port_e   crossbar output    ss       2563   277.3 to 288.9    -5.4 to 6.2    -6.2 to 5.4    320    -3.3 to 2.9     -8.7 to 9.0
u_port_e   crossbar output    ff       2563   183.1 to 193.6    -5.2 to 5.3    -3.4 to 7.1    320    -3.8 to 2.8    -10.8 to 6.1
u_port_e   allocator grant    ss          4   313.9 to 313.9   31.2 to 31.2   30.4 to 30.5    371    -2.7 to 3.9    26.5 to 33.2
u_port_e   allocator grant    ff          4   205.3 to 205.4   17.0 to 17.1   18.8 to 18.9    371    -3.5 to 3.0    15.8 to 22.4
u_port_e   allocator request  ss          6   278.9 to 279.2   -3.8 to -3.5   -4.5 to -4.2   1012    -2.8 to 4.0      1.4 to 8.5
u_port_e   allocator request  ff          6   187.0 to 187.3   -1.3 to -1.0     0.5 to 0.8   1012    -3.8 to 3.1     -4.7 to 2.6
u_port_n   link input         ss        327   270.2 to 276.2    -3.4 to 2.6  -13.3 to -7.3      0              -               -
u_port_n   link input         ff        327   178.1 to 183.6    -3.6 to 1.9   -8.4 to -2.8      0              -               -
u_port_n   link output        ss        327   271.6 to 280.3    -2.0 to 6.7  -11.9 to -3.2      0              -               -
u_port_n   link output        ff        327   180.3 to 187.3    -1.4 to 5.6    -6.2 to 0.8      0              -               -
u_port_n   crossbar input     ss        323   271.6 to 280.3    -2.0 to 6.7  -11.9 to -3.2   5132    -4.0 to 3.6    -15.5 to 0.8
u_port_n   crossbar input     ff        323   180.3 to 187.3    -1.4 to 5.6    -6.2 to 0.8   5132    -4.0 to 3.3     -9.5 to 4.8
u_port_n   crossbar output    ss       2563   268.1 to 279.8    -5.4 to 6.2  -15.3 to -3.7    320    -3.3 to 2.9     0.4 to 18.2
u_port_n   crossbar output    ff       2563   176.5 to 187.0    -5.2 to 5.3    -9.9 to 0.5    320    -3.8 to 2.8    -4.3 to 12.7
u_port_n   allocator grant    ss          4   304.7 to 304.8   31.2 to 31.2   21.3 to 21.3    371    -2.8 to 4.0    17.3 to 24.2
u_port_n   allocator grant    ff          4   198.8 to 198.8   17.0 to 17.1   12.3 to 12.3    371    -4.1 to 3.3     9.0 to 16.4
u_port_n   allocator request  ss          6   269.8 to 270.1   -3.8 to -3.5  -13.7 to -13.4   1012    -2.8 to 4.4    10.5 to 18.1
u_port_n   allocator request  ff          6   180.4 to 180.7   -1.3 to -1.0   -6.1 to -5.7   1012    -4.1 to 3.3      1.7 to 9.3
u_port_s   link input         ss        327   279.7 to 285.7    -3.4 to 2.6    -3.8 to 2.2      0              -               -
u_port_s   link input         ff        327   183.2 to 188.8    -3.7 to 1.9    -3.3 to 2.3      0              -               -
u_port_s   link output        ss        327   281.1 to 289.8    -2.0 to 6.7    -2.4 to 6.3      0              -               -
u_port_s   link output        ff        327   185.4 to 192.4    -1.4 to 5.6    -1.1 to 6.0      0              -               -
u_port_s   crossbar input     ss        323   281.1 to 289.8    -2.0 to 6.7    -2.4 to 6.3   5132    -4.0 to 3.6    -6.1 to 10.3
u_port_s   crossbar input     ff        323   185.4 to 192.4    -1.4 to 5.6    -1.1 to 6.0   5132    -4.0 to 3.3     -4.4 to 9.9
u_port_s   crossbar output    ss       2563   277.6 to 289.3    -5.5 to 6.2    -5.8 to 5.8    320    -3.3 to 2.9     -9.1 to 8.7
u_port_s   crossbar output    ff       2563   181.7 to 192.1    -5.2 to 5.3    -4.8 to 5.6    320    -3.8 to 2.8     -9.4 to 7.6
u_port_s   allocator grant    ss          4   314.2 to 314.3   31.1 to 31.2   30.8 to 30.8    371    -2.7 to 4.0    26.8 to 33.6
u_port_s   allocator grant    ff          4   203.9 to 203.9   17.1 to 17.1   17.4 to 17.4    371    -4.0 to 3.2    14.2 to 21.4
u_port_s   allocator request  ss          6   279.3 to 279.6   -3.8 to -3.5   -4.2 to -3.9   1012    -2.8 to 4.4      1.0 to 8.6
u_port_s   allocator request  ff          6   185.5 to 185.9   -1.3 to -0.9   -0.9 to -0.6   1012    -4.1 to 3.3     -3.4 to 4.2
u_port_w   link input         ss        327   273.1 to 279.1    -3.4 to 2.6  -10.4 to -4.4      0              -               -
u_port_w   link input         ff        327   179.0 to 184.5    -3.6 to 1.9   -7.5 to -1.9      0              -               -
u_port_w   link output        ss        327   274.4 to 283.1    -2.0 to 6.7   -9.0 to -0.3      0              -               -
u_port_w   link output        ff        327   181.2 to 188.2    -1.4 to 5.6    -5.3 to 1.8      0              -               -
u_port_w   crossbar input     ss        323   274.4 to 283.1    -2.0 to 6.7   -9.0 to -0.3   5132    -4.0 to 3.6    -12.7 to 3.7
u_port_w   crossbar input     ff        323   181.2 to 188.2    -1.4 to 5.6    -5.3 to 1.8   5132    -4.0 to 3.3     -8.6 to 5.7
u_port_w   crossbar output    ss       2563   271.0 to 282.6    -5.5 to 6.2  -12.5 to -0.8    320    -3.3 to 2.9    -2.4 to 15.3
u_port_w   crossbar output    ff       2563   177.5 to 187.9    -5.1 to 5.3    -9.0 to 1.4    320    -3.8 to 2.8    -5.2 to 11.8
u_port_w   allocator grant    ss          4   307.6 to 307.7   31.1 to 31.2   24.2 to 24.2    371    -2.8 to 3.9    20.2 to 27.0
u_port_w   allocator grant    ff          4   199.7 to 199.7   17.1 to 17.1   13.2 to 13.2    371    -3.9 to 3.3     9.9 to 17.1
u_port_w   allocator request  ss          6   272.7 to 273.0   -3.8 to -3.5  -10.8 to -10.5   1012    -2.8 to 4.4     7.7 to 15.2
u_port_w   allocator request  ff          6   181.3 to 181.7   -1.3 to -0.9   -5.2 to -4.8   1012    -4.1 to 3.3      0.8 to 8.4
u_vport    link input         ss        658   275.0 to 289.5    -5.4 to 9.1    -8.5 to 6.0      0              -               -
u_vport    link input         ff        658   180.3 to 193.8    -4.8 to 8.6    -6.2 to 7.3      0              -               -
u_vport    link output        ss        327   276.4 to 280.3   -4.0 to -0.1   -7.1 to -3.2      0              -               -
u_vport    link output        ff        327   181.8 to 186.2    -3.4 to 1.1   -4.7 to -0.3      0              -               -
u_vport    crossbar input     ss        323   276.7 to 280.3   -3.7 to -0.1   -6.8 to -3.2   5132    -4.0 to 3.6    -10.4 to 0.8
u_vport    crossbar input     ff        323   182.6 to 186.2    -2.6 to 1.1   -3.9 to -0.3   5132    -4.0 to 3.3     -7.2 to 3.7
u_vport    crossbar output    ss       2563   276.5 to 284.9    -3.9 to 4.5    -7.0 to 1.4    320    -3.3 to 2.9     -4.7 to 9.9
u_vport    crossbar output    ff       2563   180.9 to 189.1    -4.2 to 3.9    -5.6 to 2.6    320    -3.8 to 2.8     -6.3 to 8.3
u_vport    allocator grant    ss          4   315.5 to 315.5   35.1 to 35.1   32.0 to 32.0    371    -2.8 to 3.9    28.1 to 34.8
u_vport    allocator grant    ff          4   204.4 to 204.5   19.3 to 19.3   17.9 to 18.0    371    -3.5 to 3.0    14.9 to 21.5
u_vport    allocator request  ss          6   278.5 to 278.7   -1.9 to -1.7   -5.0 to -4.8   1012    -2.8 to 4.4      1.9 to 9.4
u_vport    allocator request  ff          6   184.9 to 185.1   -0.2 to -0.0   -1.6 to -1.4   1012    -4.1 to 3.3     -2.7 to 4.8
top        local input        ss        350   281.0 to 287.1    -2.4 to 3.6    -2.4 to 3.6      0              -               -
top        local input        ff        350   184.3 to 190.0    -2.2 to 3.5    -2.2 to 3.5      0              -               -
top        local output       ss        331   280.2 to 286.3    -3.3 to 2.9    -3.3 to 2.9      0              -               -
top        local output       ff        331   182.7 to 189.2    -3.8 to 2.8    -3.8 to 2.8      0              -               -
top        cluster input      ss        384   281.0 to 287.2    -2.5 to 3.7    -2.5 to 3.7      0              -               -
top        cluster input      ff        384   182.8 to 190.0    -3.7 to 3.5    -3.7 to 3.5      0              -               -
top        cluster output     ss        384   281.0 to 287.2    -2.5 to 3.7    -2.5 to 3.7      0              -               -
top        cluster output     ff        384   182.8 to 190.0    -3.7 to 3.5    -3.7 to 3.5      0              -               -
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============

Verdict: fail

* u_port_e allocator grant at ss: u_port_e/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_n allocator grant at ss: u_port_n/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_s allocator grant at ss: u_port_s/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_port_w allocator grant at ss: u_port_w/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_vport allocator grant at ss: u_vport/u_input.leave[0]$_SDFF_PP0_ is clocked 35.1 ps from its reference
