Flat timing of xp_top, func mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss          -0.9      -1.8      27.9       0.0
ff         129.7       0.0       7.5       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs       45.2      17.7
u_port_e   outputs      21.7      47.1
u_port_n   inputs       40.9      52.9
u_port_n   outputs       7.2      62.5
u_port_s   inputs       39.5      59.9
u_port_s   outputs      -0.9      71.9
u_port_w   inputs       37.7      17.5
u_port_w   outputs      34.0      58.2
u_vport    inputs       30.4       9.4
u_vport    outputs      41.6      44.9
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1      214.6     157.3
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1      202.7     173.8
u_port_e   input   cfg_x            139.4     184.1
u_port_e   input   cfg_x_west       302.0     171.4
u_port_e   input   cfg_y            143.1     191.9
u_port_e   input   cfg_z            209.6     203.8
u_port_e   input   rst_n             93.6     177.0
u_port_e   input   rx_flit          140.2      17.8
u_port_e   input   rx_valid         150.3      24.0
u_port_e   input   rx_vc            148.8      17.7
u_port_e   input   sa_credit_ok      65.8     146.7
u_port_e   input   sa_grant          66.9     133.4
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in           69.5      83.1
u_port_e   input   xb_in_flit        45.2      89.3
u_port_e   input   xb_in_valid      192.9     150.7
u_port_e   input   xb_in_vc         366.0      57.2
u_port_e   output  err_illegal      187.9     143.1
u_port_e   output  err_parity       219.2     133.3
u_port_e   output  rx_credit         86.7      63.6
u_port_e   output  sa_req_port       30.2     145.9
u_port_e   output  sa_req_valid      55.7     109.8
u_port_e   output  sa_req_vc         21.7      90.4
u_port_e   output  scan_out          31.1     123.7
u_port_e   output  tx_flit           69.5      47.1
u_port_e   output  tx_valid          88.2      71.8
u_port_e   output  tx_vc            141.9      48.3
u_port_e   output  xb_out_flit       39.7     121.1
u_port_n   input   cfg_cols_m1      477.7      52.9
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1      472.1      67.9
u_port_n   input   cfg_x            470.2      65.7
u_port_n   input   cfg_x_west       490.2      69.3
u_port_n   input   cfg_y            521.4      60.3
u_port_n   input   cfg_z            512.2      63.4
u_port_n   input   rst_n            139.3     141.6
u_port_n   input   rx_flit           54.8      72.3
u_port_n   input   rx_valid          88.4      80.3
u_port_n   input   rx_vc             68.6      76.3
u_port_n   input   sa_credit_ok     121.9      98.5
u_port_n   input   sa_grant          64.2     112.6
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in           93.2      77.0
u_port_n   input   xb_in_flit        40.9      97.8
u_port_n   input   xb_in_valid      282.3      96.8
u_port_n   input   xb_in_vc         465.0      65.6
u_port_n   output  err_illegal      291.7      65.3
u_port_n   output  err_parity       283.4      62.5
u_port_n   output  rx_credit         29.3     111.8
u_port_n   output  sa_req_port       62.9     116.5
u_port_n   output  sa_req_valid      59.9      74.8
u_port_n   output  sa_req_vc         18.7      64.9
u_port_n   output  scan_out          50.9     116.1
u_port_n   output  tx_flit            7.2     107.9
u_port_n   output  tx_valid          36.2     122.0
u_port_n   output  tx_vc             20.2     122.1
u_port_n   output  xb_out_flit       36.2     137.2
u_port_s   input   cfg_cols_m1      210.7     193.5
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1      231.5     195.2
u_port_s   input   cfg_x            193.9     194.5
u_port_s   input   cfg_x_west       295.5     183.1
u_port_s   input   cfg_y            167.7     202.1
u_port_s   input   cfg_z            198.9     218.3
u_port_s   input   rst_n             89.5     184.5
u_port_s   input   rx_flit           58.4      59.9
u_port_s   input   rx_valid         104.1      71.9
u_port_s   input   rx_vc             88.1      64.7
u_port_s   input   sa_credit_ok      61.1     152.3
u_port_s   input   sa_grant          95.5     127.9
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in          115.1      72.5
u_port_s   input   xb_in_flit        39.5     110.8
u_port_s   input   xb_in_valid      174.2     149.4
u_port_s   input   xb_in_vc         288.5     136.0
u_port_s   output  err_illegal       81.2     172.5
u_port_s   output  err_parity       195.9     159.6
u_port_s   output  rx_credit         41.6     107.5
u_port_s   output  sa_req_port       38.2     138.9
u_port_s   output  sa_req_valid      45.2     105.0
u_port_s   output  sa_req_vc         31.9      71.9
u_port_s   output  scan_out          56.6     114.6
u_port_s   output  tx_flit           -0.9     101.0
u_port_s   output  tx_valid          48.0     110.3
u_port_s   output  tx_vc             33.2     115.1
u_port_s   output  xb_out_flit       47.1     115.3
u_port_w   input   cfg_cols_m1      374.8     101.7
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1      430.4      98.8
u_port_w   input   cfg_x            377.1     100.7
u_port_w   input   cfg_x_west       344.7     132.7
u_port_w   input   cfg_y            369.6     106.4
u_port_w   input   cfg_z            363.0     128.9
u_port_w   input   rst_n            151.8     142.8
u_port_w   input   rx_flit          109.7      17.5
u_port_w   input   rx_valid         115.9      45.8
u_port_w   input   rx_vc            128.4      34.3
u_port_w   input   sa_credit_ok      71.3     126.8
u_port_w   input   sa_grant          63.3     121.7
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in          126.6      68.3
u_port_w   input   xb_in_flit        37.7     117.0
u_port_w   input   xb_in_valid      289.9      93.9
u_port_w   input   xb_in_vc         461.2      66.8
u_port_w   output  err_illegal      229.0      68.1
u_port_w   output  err_parity       222.4      66.1
u_port_w   output  rx_credit        131.0      84.7
u_port_w   output  sa_req_port       73.6      92.8
u_port_w   output  sa_req_valid      73.4      69.1
u_port_w   output  sa_req_vc         37.8      58.2
u_port_w   output  scan_out         159.2      83.0
u_port_w   output  tx_flit           95.6      67.4
u_port_w   output  tx_valid         134.1      88.9
u_port_w   output  tx_vc            140.7      85.5
u_port_w   output  xb_out_flit       34.0     144.6
u_vport    input   cfg_cols_m1      469.4      86.7
u_vport    input   cfg_rows_m1      468.8      91.6
u_vport    input   cfg_x            417.1      98.9
u_vport    input   cfg_x_west       473.0      95.9
u_vport    input   cfg_y            436.6      93.2
u_vport    input   cfg_z            339.7     134.9
u_vport    input   rst_n             90.8     179.5
u_vport    input   sa_credit_ok      48.4     153.3
u_vport    input   sa_grant          49.6     142.2
u_vport    input   scan_en              -         -
u_vport    input   scan_in           90.4      68.9
u_vport    input   wrp_capture       30.4      47.4
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift         41.5      37.1
u_vport    input   wrp_si           151.4      56.3
u_vport    input   wrp_update        85.8      44.2
u_vport    input   xb_in_flit        39.7      60.8
u_vport    input   xb_in_valid      228.4     155.0
u_vport    input   xb_in_vc         387.3     117.0
u_vport    input   z_rx_flit        148.6       9.4
u_vport    input   z_rx_valid       132.0      15.0
u_vport    input   z_rx_vc          128.3      13.8
u_vport    input   z_tx_credit      170.4      13.0
u_vport    output  err_illegal      242.8      56.8
u_vport    output  err_parity       205.9      82.5
u_vport    output  sa_req_port       44.3     133.7
u_vport    output  sa_req_valid      46.7     101.0
u_vport    output  sa_req_vc         41.6      65.7
u_vport    output  scan_out          83.2      72.4
u_vport    output  tx_credit        204.3     121.6
u_vport    output  wrp_so           116.3      87.9
u_vport    output  xb_out_flit       79.0     115.4
u_vport    output  z_rx_credit      101.5      54.5
u_vport    output  z_tx_flit         55.5      60.8
u_vport    output  z_tx_valid       156.9      44.9
u_vport    output  z_tx_vc          133.3      51.6
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4060.9      31.8
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4429.0      18.9
input   apb_pstrb         4716.6      15.9
input   apb_pwdata        4799.5       7.5
input   apb_pwrite        4473.0      10.3
input   clu_rdata_in       127.2      17.4
input   clu_req_in         155.6      18.7
input   e_rx_flit          140.2      17.8
input   e_rx_valid         150.3      24.0
input   e_rx_vc            148.8      17.7
input   e_tx_credit         29.3      44.6
input   loc_rx_flit        108.9      15.3
input   loc_rx_valid       170.4      31.6
input   loc_rx_vc          152.9      29.7
input   loc_tx_credit       54.7      60.9
input   n_rx_flit           54.8      72.3
input   n_rx_valid          88.4      80.3
input   n_rx_vc             68.6      76.3
input   n_tx_credit         29.4      60.5
input   presetn           9974.1         -
input   rst_n              148.0         -
input   s_rx_flit           58.4      59.9
input   s_rx_valid         104.1      71.9
input   s_rx_vc             88.1      64.7
input   s_tx_credit         21.6      54.7
input   scan_en                -         -
input   scan_in             69.5      23.2
input   scan_mode              -         -
input   w_rx_flit          109.7      17.5
input   w_rx_valid         115.9      45.8
input   w_rx_vc            128.4      34.3
input   w_tx_credit          7.0      34.4
input   wrp_capture         30.4      47.4
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift           41.5      37.1
input   wrp_si             151.4      56.3
input   wrp_update          85.8      44.2
input   z_rx_flit          148.6       9.4
input   z_rx_valid         132.0      15.0
input   z_rx_vc            128.3      13.8
input   z_tx_credit        170.4      13.0
output  apb_prdata        4772.6      50.3
output  apb_pready        4808.7      52.3
output  apb_pslverr       4815.5      50.5
output  clu_rdata_out      123.5      34.0
output  clu_req_out        124.7      49.4
output  e_rx_credit         86.7      63.6
output  e_tx_flit           69.5      47.1
output  e_tx_valid          88.2      71.8
output  e_tx_vc            141.9      48.3
output  loc_rx_credit      176.9      40.6
output  loc_tx_flit         80.6      26.5
output  loc_tx_valid       252.2      30.2
output  loc_tx_vc           74.4      53.6
output  n_rx_credit         29.3     111.8
output  n_tx_flit            7.2     107.9
output  n_tx_valid          36.2     122.0
output  n_tx_vc             20.2     122.1
output  s_rx_credit         41.6     107.5
output  s_tx_flit           -0.9     101.0
output  s_tx_valid          48.0     110.3
output  s_tx_vc             33.2     115.1
output  scan_out            28.7      42.1
output  w_rx_credit        131.0      84.7
output  w_tx_flit           95.6      67.4
output  w_tx_valid         134.1      88.9
output  w_tx_vc            140.7      85.5
output  wrp_so             116.3      87.9
output  z_rx_credit        101.5      54.5
output  z_tx_flit           55.5      60.8
output  z_tx_valid         156.9      44.9
output  z_tx_vc            133.3      51.6
======  ==============  ========  ========

Verdict: fail

* setup at ss misses by 0.9 ps
