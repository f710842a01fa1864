Clock arrival across the levels, func mode

Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between
early and late. Every register of a boundary group must lie within 30.0 ps of its level's
reference register, and every partition's reference within 30.0 ps of the top's.

=========  ======  =========  ========  ========  =========  =========  ======================================
level      corner  registers  clk pin   mean      reference  reference  reference register
                              (ps)      (ps)      (ps)       less the
                                                             top's (ps)
=========  ======  =========  ========  ========  =========  =========  ======================================
top        ss           7914       0.0     282.6      282.6        0.0  u_local.u_input.hol_flit[2][1][155]$_DFFE_PP_
top        ff           7914       0.0     185.8      185.8        0.0  u_local.u_input.hol_flit[2][1][155]$_DFFE_PP_
u_port_e   ss           3581     166.7     279.2      279.2       -3.4  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_e   ff           3581     111.3     188.1      188.1        2.3  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ss           3581     170.0     284.0      283.9        1.3  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ff           3581     112.5     190.6      190.6        4.8  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_s   ss           3581     163.4     287.3      287.3        4.7  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_s   ff           3581     103.4     190.0      190.1        4.2  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ss           3581     153.1     277.0      277.0       -5.5  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ff           3581      96.2     183.1      183.1       -2.7  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_vport    ss           4893     152.0     276.6      276.5       -6.1  u_vport/u_input.hol_flit[3][0][289]$_DFFE_PP_
u_vport    ff           4893      95.8     181.8      181.8       -4.0  u_vport/u_input.hol_flit[3][0][289]$_DFFE_PP_
=========  ======  =========  ========  ========  =========  =========  ======================================

=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less
                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)
                                                              (ps)           reference (ps)
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
u_port_e   link input         ss        327   275.8 to 281.8    -3.4 to 2.6   -6.8 to -0.7      0              -               -
u_port_e   link input         ff        327   184.5 to 190.1    -3.6 to 1.9    -1.3 to 4.3      0              -               -
u_port_e   link output        ss        327   277.2 to 285.9    -2.0 to 6.7    -5.4 to 3.3      0              -               -
u_port_e   link output        ff        327   186.8 to 193.8    -1.4 to 5.6     1.0 to 8.0      0              -               -
u_port_e   crossbar input     ss        323   277.2 to 285.9    -2.0 to 6.7    -5.4 to 3.3   5132    -5.0 to 7.5    -12.9 to 8.4
u_port_e   crossbar input     ff        323   186.8 to 193.8    -1.4 to 5.6     1.0 to 8.0   5132    -5.2 to 5.7    -4.7 to 13.1
u_port_e   crossbar output    ss       2563   273.8 to 285.4    -5.4 to 6.2    -8.8 to 2.8    320    -3.5 to 1.6    -6.3 to 10.4
u_port_e   crossbar output    ff       2563   183.0 to 193.4    -5.2 to 5.3    -2.8 to 7.6    320    -3.2 to 2.4    -10.8 to 5.2
u_port_e   allocator grant    ss          4   310.4 to 310.4   31.2 to 31.2   27.8 to 27.9    371    -4.5 to 7.8    20.0 to 32.4
u_port_e   allocator grant    ff          4   205.2 to 205.3   17.1 to 17.1   19.4 to 19.4    371    -6.0 to 6.0    13.4 to 25.4
u_port_e   allocator request  ss          6   275.4 to 275.7   -3.8 to -3.5   -7.1 to -6.8   1012    -4.5 to 7.8     2.3 to 15.0
u_port_e   allocator request  ff          6   186.9 to 187.2   -1.3 to -0.9     1.0 to 1.4   1012    -6.0 to 6.0     -7.4 to 5.0
u_port_n   link input         ss        327   280.5 to 286.5    -3.4 to 2.6    -2.0 to 4.0      0              -               -
u_port_n   link input         ff        327   187.0 to 192.6    -3.6 to 2.0     1.2 to 6.8      0              -               -
u_port_n   link output        ss        327   281.9 to 290.6    -2.0 to 6.7    -0.7 to 8.0      0              -               -
u_port_n   link output        ff        327   189.3 to 196.3    -1.4 to 5.6    3.4 to 10.5      0              -               -
u_port_n   crossbar input     ss        323   281.9 to 290.6    -2.0 to 6.7    -0.7 to 8.0   5132    -5.0 to 4.8    -5.4 to 13.1
u_port_n   crossbar input     ff        323   189.3 to 196.3    -1.4 to 5.6    3.4 to 10.5   5132    -5.2 to 4.6    -1.2 to 15.6
u_port_n   crossbar output    ss       2563   278.5 to 290.1    -5.4 to 6.2    -4.1 to 7.5    320    -3.5 to 1.6    -11.0 to 5.7
u_port_n   crossbar output    ff       2563   185.5 to 195.9    -5.1 to 5.3   -0.3 to 10.1    320    -3.2 to 2.4    -13.3 to 2.7
u_port_n   allocator grant    ss          4   315.1 to 315.2   31.2 to 31.2   32.5 to 32.6    371    -4.2 to 8.1    24.4 to 36.8
u_port_n   allocator grant    ff          4   207.7 to 207.8   17.1 to 17.1   21.9 to 21.9    371    -5.8 to 6.3    15.6 to 27.8
u_port_n   allocator request  ss          6   280.2 to 280.5   -3.7 to -3.5   -2.4 to -2.1   1012    -4.5 to 8.1    -2.4 to 10.5
u_port_n   allocator request  ff          6   189.4 to 189.7   -1.3 to -0.9     3.5 to 3.9   1012    -6.0 to 6.3     -9.9 to 2.8
u_port_s   link input         ss        327   283.9 to 289.9    -3.4 to 2.6     1.3 to 7.3      0              -               -
u_port_s   link input         ff        327   186.4 to 192.0    -3.6 to 1.9     0.6 to 6.2      0              -               -
u_port_s   link output        ss        327   285.2 to 294.0    -2.0 to 6.7    2.7 to 11.4      0              -               -
u_port_s   link output        ff        327   188.7 to 195.7    -1.4 to 5.6     2.8 to 9.9      0              -               -
u_port_s   crossbar input     ss        323   285.2 to 294.0    -2.0 to 6.7    2.7 to 11.4   5132    -5.0 to 4.8    -2.1 to 16.4
u_port_s   crossbar input     ff        323   188.7 to 195.7    -1.4 to 5.6     2.8 to 9.9   5132    -5.2 to 4.6    -1.8 to 15.0
u_port_s   crossbar output    ss       2563   281.8 to 293.5    -5.5 to 6.2   -0.7 to 10.9    320    -3.5 to 1.6    -14.3 to 2.4
u_port_s   crossbar output    ff       2563   184.9 to 195.4    -5.1 to 5.3    -0.9 to 9.5    320    -3.2 to 2.4    -12.7 to 3.3
u_port_s   allocator grant    ss          4   318.4 to 318.5   31.1 to 31.2   35.9 to 35.9    371    -4.5 to 8.1    27.7 to 40.5
u_port_s   allocator grant    ff          4   207.1 to 207.2   17.1 to 17.1   21.3 to 21.4    371    -6.0 to 6.3    15.0 to 27.4
u_port_s   allocator request  ss          6   283.5 to 283.8   -3.8 to -3.5     0.9 to 1.2   1012    -4.5 to 8.1     -5.8 to 7.2
u_port_s   allocator request  ff          6   188.8 to 189.1   -1.3 to -0.9     3.0 to 3.3   1012    -6.0 to 6.3     -9.3 to 3.4
u_port_w   link input         ss        327   273.6 to 279.6    -3.4 to 2.6   -9.0 to -2.9      0              -               -
u_port_w   link input         ff        327   179.5 to 185.1    -3.6 to 1.9   -6.3 to -0.8      0              -               -
u_port_w   link output        ss        327   275.0 to 283.7    -2.0 to 6.7    -7.6 to 1.1      0              -               -
u_port_w   link output        ff        327   181.7 to 188.8    -1.4 to 5.6    -4.1 to 2.9      0              -               -
u_port_w   crossbar input     ss        323   275.0 to 283.7    -2.0 to 6.7    -7.6 to 1.1   5132    -5.0 to 4.8    -12.4 to 6.2
u_port_w   crossbar input     ff        323   181.7 to 188.8    -1.4 to 5.6    -4.1 to 2.9   5132    -5.2 to 4.6     -8.7 to 8.1
u_port_w   crossbar output    ss       2563   271.6 to 283.2    -5.5 to 6.2   -11.0 to 0.6    320    -3.5 to 1.6    -4.1 to 12.6
u_port_w   crossbar output    ff       2563   178.0 to 188.4    -5.1 to 5.3    -7.8 to 2.6    320    -3.2 to 2.4    -5.8 to 10.2
u_port_w   allocator grant    ss          4   308.2 to 308.2   31.1 to 31.2   25.6 to 25.7    371    -4.5 to 8.1    17.5 to 30.2
u_port_w   allocator grant    ff          4   200.2 to 200.3   17.1 to 17.1   14.4 to 14.4    371    -6.0 to 6.3     8.1 to 20.4
u_port_w   allocator request  ss          6   273.2 to 273.5   -3.8 to -3.5   -9.3 to -9.0   1012    -4.5 to 8.1     4.5 to 17.5
u_port_w   allocator request  ff          6   181.9 to 182.2   -1.3 to -0.9   -4.0 to -3.6   1012    -6.0 to 6.3    -2.4 to 10.3
u_vport    link input         ss        658   270.9 to 284.4    -5.6 to 7.9   -11.7 to 1.8      0              -               -
u_vport    link input         ff        658   175.5 to 189.2    -6.3 to 7.3   -10.3 to 3.3      0              -               -
u_vport    link output        ss        327   272.7 to 276.6    -3.8 to 0.1   -9.9 to -6.0      0              -               -
u_vport    link output        ff        327   177.9 to 183.0    -3.9 to 1.1   -7.9 to -2.8      0              -               -
u_vport    crossbar input     ss        323   272.7 to 276.6    -3.8 to 0.1   -9.9 to -6.0   5132    -5.0 to 4.8   -14.6 to -1.0
u_vport    crossbar input     ff        323   177.9 to 183.0    -3.9 to 1.1   -7.9 to -2.8   5132    -5.2 to 4.6    -12.5 to 2.3
u_vport    crossbar output    ss       2563   270.9 to 282.3    -5.6 to 5.9  -11.7 to -0.2    320    -3.5 to 1.6    -3.2 to 13.3
u_vport    crossbar output    ff       2563   175.9 to 186.7    -5.9 to 4.9    -9.9 to 0.9    320    -3.2 to 2.4    -4.1 to 12.3
u_vport    allocator grant    ss          4   308.5 to 308.6   32.1 to 32.1   26.0 to 26.0    371    -3.7 to 8.1    17.9 to 29.7
u_vport    allocator grant    ff          4   200.1 to 200.2   18.3 to 18.4   14.3 to 14.4    371    -5.1 to 6.2     8.0 to 19.4
u_vport    allocator request  ss          6   274.2 to 274.7   -2.3 to -1.8   -8.4 to -7.9   1012    -4.5 to 8.1     3.4 to 16.5
u_vport    allocator request  ff          6   181.9 to 182.4     0.0 to 0.6   -4.0 to -3.4   1012    -6.0 to 6.3    -2.6 to 10.3
top        local input        ss        350   278.2 to 286.3    -4.4 to 3.7    -4.4 to 3.7      0              -               -
top        local input        ff        350   179.9 to 190.2    -5.9 to 4.4    -5.9 to 4.4      0              -               -
top        local output       ss        331   279.1 to 284.2    -3.5 to 1.6    -3.5 to 1.6      0              -               -
top        local output       ff        331   182.6 to 188.2    -3.2 to 2.4    -3.2 to 2.4      0              -               -
top        cluster input      ss        384   276.4 to 289.3    -6.1 to 6.7    -6.1 to 6.7      0              -               -
top        cluster input      ff        384   180.6 to 190.2    -5.2 to 4.3    -5.2 to 4.3      0              -               -
top        cluster output     ss        384   276.4 to 289.3    -6.1 to 6.7    -6.1 to 6.7      0              -               -
top        cluster output     ff        384   180.6 to 190.2    -5.2 to 4.3    -5.2 to 4.3      0              -               -
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============

Verdict: fail

* u_port_e allocator grant at ss: u_port_e/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_n allocator grant at ss: u_port_n/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_s allocator grant at ss: u_port_s/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_port_w allocator grant at ss: u_port_w/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_vport allocator grant at ss: u_vport/u_input.leave[0]$_SDFF_PP0_ is clocked 32.1 ps from its reference
