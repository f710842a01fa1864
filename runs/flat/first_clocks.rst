Clock arrival across the levels, func mode

Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between
early and late. Every register of a boundary group must lie within 30.0 ps of its level's
reference register, and every partition's reference within 30.0 ps of the top's.

=========  ======  =========  ========  ========  =========  =========  ======================================
level      corner  registers  clk pin   mean      reference  reference  reference register
                              (ps)      (ps)      (ps)       less the
                                                             top's (ps)
=========  ======  =========  ========  ========  =========  =========  ======================================
top        ss           7914       0.0     294.2      294.2        0.0  u_local.u_input.hol_flit[0][3][77]$_DFFE_PP_
top        ff           7914       0.0     193.1      193.1        0.0  u_local.u_input.hol_flit[0][3][77]$_DFFE_PP_
u_port_e   ss           3581     163.3     272.3      272.2      -21.9  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_e   ff           3581     107.6     181.2      181.2      -11.9  u_port_e/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ss           3581     167.6     276.8      276.8      -17.4  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_n   ff           3581     110.6     184.5      184.5       -8.6  u_port_n/u_output.tx_flit[247]$_DFFE_PP_
u_port_s   ss           3581     147.9     268.4      268.4      -25.8  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_s   ff           3581      93.4     177.2      177.2      -15.9  u_port_s/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ss           3581     152.2     273.8      273.8      -20.4  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_port_w   ff           3581      95.6     180.4      180.5      -12.6  u_port_w/u_output.tx_flit[313]$_DFFE_PP_
u_vport    ss           4893     152.3     275.7      275.8      -18.4  u_vport/g_tx_flit[68].u_cell.update_q$_DFFE_PP_
u_vport    ff           4893      96.1     180.9      180.9      -12.2  u_vport/g_tx_flit[68].u_cell.update_q$_DFFE_PP_
=========  ======  =========  ========  ========  =========  =========  ======================================

=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less
                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)
                                                              (ps)           reference (ps)
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============
u_port_e   link input         ss        327   268.9 to 274.9    -3.4 to 2.6  -25.3 to -19.3      0              -               -
u_port_e   link input         ff        327   177.6 to 183.2    -3.6 to 1.9  -15.5 to -9.9      0              -               -
u_port_e   link output        ss        327   270.2 to 278.9    -2.0 to 6.7  -23.9 to -15.2      0              -               -
u_port_e   link output        ff        327   179.9 to 186.9    -1.4 to 5.6  -13.2 to -6.2      0              -               -
u_port_e   crossbar input     ss        323   270.2 to 278.9    -2.0 to 6.7  -23.9 to -15.2   5132    -4.2 to 6.2  -30.2 to -11.1
u_port_e   crossbar input     ff        323   179.9 to 186.9    -1.4 to 5.6  -13.2 to -6.2   5132    -3.8 to 7.0   -20.2 to -2.5
u_port_e   crossbar output    ss       2563   266.8 to 278.4    -5.4 to 6.2  -27.4 to -15.7    320    -2.5 to 4.6    13.2 to 32.0
u_port_e   crossbar output    ff       2563   176.1 to 186.5    -5.2 to 5.3  -17.0 to -6.6    320    -2.6 to 5.4     4.0 to 22.4
u_port_e   allocator grant    ss          4   303.4 to 303.5   31.2 to 31.2     9.2 to 9.3    371    -3.3 to 4.9     4.3 to 12.6
u_port_e   allocator grant    ff          4   198.3 to 198.4   17.0 to 17.1     5.2 to 5.2    371    -5.3 to 4.7     0.5 to 10.5
u_port_e   allocator request  ss          6   268.5 to 268.8   -3.8 to -3.5  -25.7 to -25.4   1012    -3.4 to 5.3    22.0 to 31.0
u_port_e   allocator request  ff          6   180.0 to 180.3   -1.3 to -1.0  -13.1 to -12.8   1012    -5.3 to 5.1     7.5 to 18.3
u_port_n   link input         ss        327   273.4 to 279.4    -3.4 to 2.6  -20.8 to -14.8      0              -               -
u_port_n   link input         ff        327   180.9 to 186.4    -3.6 to 1.9  -12.3 to -6.7      0              -               -
u_port_n   link output        ss        327   274.8 to 283.5    -2.0 to 6.7  -19.4 to -10.7      0              -               -
u_port_n   link output        ff        327   183.1 to 190.1    -1.4 to 5.6  -10.0 to -3.0      0              -               -
u_port_n   crossbar input     ss        323   274.8 to 283.5    -2.0 to 6.7  -19.4 to -10.7   5132    -4.2 to 6.2   -25.6 to -6.5
u_port_n   crossbar input     ff        323   183.1 to 190.1    -1.4 to 5.6  -10.0 to -3.0   5132    -3.8 to 7.0    -17.0 to 0.8
u_port_n   crossbar output    ss       2563   271.4 to 283.0    -5.4 to 6.2  -22.8 to -11.2    320    -2.5 to 4.6     8.7 to 27.4
u_port_n   crossbar output    ff       2563   179.3 to 189.8    -5.2 to 5.3  -13.8 to -3.3    320    -2.6 to 5.4     0.7 to 19.2
u_port_n   allocator grant    ss          4   308.0 to 308.0   31.2 to 31.2   13.8 to 13.8    371    -2.9 to 4.9     8.9 to 16.7
u_port_n   allocator grant    ff          4   201.6 to 201.6   17.1 to 17.1     8.4 to 8.5    371    -4.6 to 4.7     3.7 to 13.1
u_port_n   allocator request  ss          6   273.0 to 273.3   -3.8 to -3.5  -21.1 to -20.9   1012    -3.4 to 5.3    17.5 to 26.4
u_port_n   allocator request  ff          6   183.2 to 183.5   -1.3 to -1.0   -9.9 to -9.6   1012    -5.3 to 5.1     4.2 to 15.0
u_port_s   link input         ss        327   265.0 to 271.0    -3.4 to 2.6  -29.2 to -23.2      0              -               -
u_port_s   link input         ff        327   173.6 to 179.2    -3.7 to 1.9  -19.6 to -14.0      0              -               -
u_port_s   link output        ss        327   266.4 to 275.1    -2.0 to 6.7  -27.8 to -19.1      0              -               -
u_port_s   link output        ff        327   175.8 to 182.8    -1.4 to 5.6  -17.3 to -10.3      0              -               -
u_port_s   crossbar input     ss        323   266.4 to 275.1    -2.0 to 6.7  -27.8 to -19.1   5132    -4.2 to 6.2  -34.0 to -14.9
u_port_s   crossbar input     ff        323   175.8 to 182.8    -1.4 to 5.6  -17.3 to -10.3   5132    -3.8 to 7.0   -24.3 to -6.5
u_port_s   crossbar output    ss       2563   263.0 to 274.6    -5.5 to 6.2  -31.2 to -19.6    320    -2.5 to 4.6    17.1 to 35.8
u_port_s   crossbar output    ff       2563   172.1 to 182.5    -5.2 to 5.3  -21.1 to -10.6    320    -2.6 to 5.4     8.0 to 26.4
u_port_s   allocator grant    ss          4   299.6 to 299.6   31.1 to 31.2     5.4 to 5.4    371    -3.4 to 4.9      0.5 to 8.8
u_port_s   allocator grant    ff          4   194.3 to 194.3   17.1 to 17.1     1.2 to 1.2    371    -5.3 to 4.7     -3.6 to 6.6
u_port_s   allocator request  ss          6   264.6 to 264.9   -3.8 to -3.5  -29.5 to -29.3   1012    -3.4 to 5.1    25.9 to 34.6
u_port_s   allocator request  ff          6   175.9 to 176.3   -1.3 to -1.0  -17.2 to -16.9   1012    -5.3 to 4.9    11.5 to 22.1
u_port_w   link input         ss        327   270.4 to 276.4    -3.4 to 2.6  -23.8 to -17.8      0              -               -
u_port_w   link input         ff        327   176.8 to 182.4    -3.7 to 1.9  -16.3 to -10.7      0              -               -
u_port_w   link output        ss        327   271.8 to 280.5    -2.0 to 6.7  -22.4 to -13.7      0              -               -
u_port_w   link output        ff        327   179.1 to 186.1    -1.4 to 5.6  -14.0 to -7.0      0              -               -
u_port_w   crossbar input     ss        323   271.8 to 280.5    -2.0 to 6.7  -22.4 to -13.7   5132    -4.2 to 6.2   -28.6 to -9.6
u_port_w   crossbar input     ff        323   179.1 to 186.1    -1.4 to 5.6  -14.0 to -7.0   5132    -3.8 to 7.0   -21.0 to -3.2
u_port_w   crossbar output    ss       2563   268.4 to 280.0    -5.5 to 6.2  -25.8 to -14.2    320    -2.5 to 4.6    11.7 to 30.4
u_port_w   crossbar output    ff       2563   175.3 to 185.8    -5.2 to 5.3  -17.8 to -7.3    320    -2.6 to 5.4     4.7 to 23.2
u_port_w   allocator grant    ss          4   305.0 to 305.0   31.1 to 31.2   10.8 to 10.8    371    -3.4 to 4.9     5.9 to 14.2
u_port_w   allocator grant    ff          4   197.5 to 197.6   17.1 to 17.1     4.4 to 4.5    371    -5.3 to 4.7     -0.3 to 9.8
u_port_w   allocator request  ss          6   270.0 to 270.3   -3.8 to -3.5  -24.2 to -23.9   1012    -3.4 to 5.3    20.5 to 29.4
u_port_w   allocator request  ff          6   179.2 to 179.5   -1.3 to -0.9  -13.9 to -13.6   1012    -5.3 to 5.1     8.3 to 19.1
u_vport    link input         ss        658   270.6 to 284.0    -5.2 to 8.2  -23.6 to -10.2      0              -               -
u_vport    link input         ff        658   175.8 to 188.6    -5.1 to 7.6  -17.3 to -4.6      0              -               -
u_vport    link output        ss        327   271.7 to 276.8    -4.1 to 1.0  -22.5 to -17.3      0              -               -
u_vport    link output        ff        327   178.2 to 182.8    -2.7 to 1.9  -14.9 to -10.3      0              -               -
u_vport    crossbar input     ss        323   271.7 to 276.8    -4.1 to 1.0  -22.5 to -17.3   5132    -4.2 to 6.2  -28.7 to -13.2
u_vport    crossbar input     ff        323   178.2 to 182.8    -2.7 to 1.9  -14.9 to -10.3   5132    -3.8 to 7.0   -21.9 to -6.5
u_vport    crossbar output    ss       2563   270.3 to 280.0    -5.5 to 4.2  -23.8 to -14.2    320    -2.5 to 4.6    11.6 to 28.4
u_vport    crossbar output    ff       2563   175.1 to 185.8    -5.8 to 4.8  -18.0 to -7.4    320    -2.6 to 5.4     4.7 to 23.4
u_vport    allocator grant    ss          4   308.7 to 308.8   32.9 to 33.0   14.5 to 14.6    371    -3.3 to 4.2    10.4 to 17.9
u_vport    allocator grant    ff          4   198.5 to 198.6   17.6 to 17.7     5.4 to 5.5    371    -5.3 to 3.9     1.5 to 10.8
u_vport    allocator request  ss          6   273.1 to 273.2   -2.7 to -2.6  -21.1 to -20.9   1012    -3.4 to 5.3    17.6 to 26.3
u_vport    allocator request  ff          6   179.9 to 180.0   -1.0 to -0.9  -13.2 to -13.1   1012    -5.3 to 5.1     7.8 to 18.4
top        local input        ss        350   289.7 to 296.3    -4.5 to 2.1    -4.5 to 2.1      0              -               -
top        local input        ff        350   189.2 to 196.3    -4.0 to 3.2    -4.0 to 3.2      0              -               -
top        local output       ss        331   291.5 to 298.8    -2.7 to 4.6    -2.7 to 4.6      0              -               -
top        local output       ff        331   188.7 to 198.5    -4.4 to 5.4    -4.4 to 5.4      0              -               -
top        cluster input      ss        384   290.6 to 299.9    -3.6 to 5.8    -3.6 to 5.8      0              -               -
top        cluster input      ff        384   188.0 to 198.2    -5.2 to 5.1    -5.2 to 5.1      0              -               -
top        cluster output     ss        384   290.6 to 299.9    -3.6 to 5.8    -3.6 to 5.8      0              -               -
top        cluster output     ff        384   188.0 to 198.2    -5.2 to 5.1    -5.2 to 5.1      0              -               -
=========  =================  ======  =====  ===============  =============  =============  =====  =============  ==============

Verdict: fail

* u_port_e allocator grant at ss: u_port_e/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_n allocator grant at ss: u_port_n/u_input.leave[0]$_SDFF_PP0_ is clocked 31.2 ps from its reference
* u_port_s allocator grant at ss: u_port_s/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_port_w allocator grant at ss: u_port_w/u_input.leave[0]$_SDFF_PP0_ is clocked 31.1 ps from its reference
* u_vport allocator grant at ss: u_vport/u_input.leave[0]$_SDFF_PP0_ is clocked 33.0 ps from its reference
