Flat timing of xp_top, func mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss           9.4       0.0      25.7       0.0
ff         137.2       0.0       5.6       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs       48.2      15.5
u_port_e   outputs      34.5      51.9
u_port_n   inputs       39.4      67.1
u_port_n   outputs      17.2      55.5
u_port_s   inputs       35.6      63.9
u_port_s   outputs       9.4      74.3
u_port_w   inputs       44.5      16.0
u_port_w   outputs      35.5      52.0
u_vport    inputs       49.8       5.6
u_vport    outputs      36.3      66.8
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1      168.3     196.5
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1      188.3     165.8
u_port_e   input   cfg_x            135.9     183.0
u_port_e   input   cfg_x_west       226.8     200.5
u_port_e   input   cfg_y            128.3     182.1
u_port_e   input   cfg_z            302.7     181.6
u_port_e   input   rst_n            102.3     183.7
u_port_e   input   rx_flit           95.2      15.5
u_port_e   input   rx_valid         154.0      23.6
u_port_e   input   rx_vc            153.2      17.3
u_port_e   input   sa_credit_ok      72.2     151.0
u_port_e   input   sa_grant          89.4     131.3
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in           86.8      78.4
u_port_e   input   xb_in_flit        48.2      98.5
u_port_e   input   xb_in_valid      191.4     143.5
u_port_e   input   xb_in_vc         358.9      74.1
u_port_e   output  err_illegal      202.5     124.5
u_port_e   output  err_parity       203.3     140.3
u_port_e   output  rx_credit         71.4      74.1
u_port_e   output  sa_req_port       34.5     136.6
u_port_e   output  sa_req_valid      37.0     100.4
u_port_e   output  sa_req_vc         57.7      82.0
u_port_e   output  scan_out          56.4     117.1
u_port_e   output  tx_flit           39.4      51.9
u_port_e   output  tx_valid          86.3      71.6
u_port_e   output  tx_vc             73.2      74.0
u_port_e   output  xb_out_flit       35.6     110.4
u_port_n   input   cfg_cols_m1      442.0      73.8
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1      449.2      77.2
u_port_n   input   cfg_x            480.9      78.5
u_port_n   input   cfg_x_west       476.3      81.4
u_port_n   input   cfg_y            489.2      76.4
u_port_n   input   cfg_z            458.2      93.7
u_port_n   input   rst_n             97.2     175.9
u_port_n   input   rx_flit           51.0      76.6
u_port_n   input   rx_valid          75.4      92.6
u_port_n   input   rx_vc             71.9      77.3
u_port_n   input   sa_credit_ok     103.9     108.7
u_port_n   input   sa_grant          48.6     125.6
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in           78.7      79.2
u_port_n   input   xb_in_flit        39.4     118.0
u_port_n   input   xb_in_valid      295.3      95.6
u_port_n   input   xb_in_vc         485.5      67.1
u_port_n   output  err_illegal      193.5      70.5
u_port_n   output  err_parity       267.7      73.0
u_port_n   output  rx_credit         44.1     108.0
u_port_n   output  sa_req_port       72.6     101.4
u_port_n   output  sa_req_valid      71.2      69.1
u_port_n   output  sa_req_vc         70.3      55.5
u_port_n   output  scan_out          76.1     106.9
u_port_n   output  tx_flit           17.2     104.7
u_port_n   output  tx_valid          52.4     110.7
u_port_n   output  tx_vc             42.9     115.5
u_port_n   output  xb_out_flit       42.8     126.7
u_port_s   input   cfg_cols_m1      189.9     217.8
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1      206.6     219.0
u_port_s   input   cfg_x            205.4     195.3
u_port_s   input   cfg_x_west       210.4     217.9
u_port_s   input   cfg_y            149.0     197.2
u_port_s   input   cfg_z            196.8     229.8
u_port_s   input   rst_n             99.6     187.7
u_port_s   input   rx_flit           50.7      64.9
u_port_s   input   rx_valid         105.8      70.1
u_port_s   input   rx_vc             95.0      63.9
u_port_s   input   sa_credit_ok      65.5     155.2
u_port_s   input   sa_grant          79.8     123.1
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in           94.0      84.8
u_port_s   input   xb_in_flit        35.6     116.0
u_port_s   input   xb_in_valid      304.7      91.3
u_port_s   input   xb_in_vc         468.0      80.2
u_port_s   output  err_illegal      196.9     147.7
u_port_s   output  err_parity       214.2     145.7
u_port_s   output  rx_credit         58.1     102.6
u_port_s   output  sa_req_port       56.7     135.1
u_port_s   output  sa_req_valid      72.5     107.8
u_port_s   output  sa_req_vc         56.6      74.3
u_port_s   output  scan_out          83.6      97.3
u_port_s   output  tx_flit            9.4     100.3
u_port_s   output  tx_valid          52.4     107.4
u_port_s   output  tx_vc             41.4     109.1
u_port_s   output  xb_out_flit       34.4     112.2
u_port_w   input   cfg_cols_m1      376.3     108.7
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1      380.5      96.9
u_port_w   input   cfg_x            386.8      92.2
u_port_w   input   cfg_x_west       353.3     137.1
u_port_w   input   cfg_y            408.8      91.5
u_port_w   input   cfg_z            363.0     134.5
u_port_w   input   rst_n             95.2     180.1
u_port_w   input   rx_flit          112.4      16.0
u_port_w   input   rx_valid         126.3      44.5
u_port_w   input   rx_vc            125.4      39.2
u_port_w   input   sa_credit_ok      73.8     111.6
u_port_w   input   sa_grant          92.7     111.7
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in          103.2      71.3
u_port_w   input   xb_in_flit        44.5      82.6
u_port_w   input   xb_in_valid      289.2      97.0
u_port_w   input   xb_in_vc         465.0      77.5
u_port_w   output  err_illegal      183.7      83.7
u_port_w   output  err_parity       162.7      86.8
u_port_w   output  rx_credit         96.1      62.1
u_port_w   output  sa_req_port       87.2      81.0
u_port_w   output  sa_req_valid      78.2      80.9
u_port_w   output  sa_req_vc         35.5      65.7
u_port_w   output  scan_out         116.9      80.4
u_port_w   output  tx_flit           39.2      52.0
u_port_w   output  tx_valid          92.1      83.7
u_port_w   output  tx_vc            105.4      73.5
u_port_w   output  xb_out_flit       46.5     135.1
u_vport    input   cfg_cols_m1      411.2     113.4
u_vport    input   cfg_rows_m1      410.4      86.1
u_vport    input   cfg_x            485.2      86.5
u_vport    input   cfg_x_west       451.9     102.4
u_vport    input   cfg_y            416.2      99.0
u_vport    input   cfg_z            406.2     123.6
u_vport    input   rst_n            229.6     147.1
u_vport    input   sa_credit_ok      59.7     139.1
u_vport    input   sa_grant          65.2     128.6
u_vport    input   scan_en              -         -
u_vport    input   scan_in          115.9      61.9
u_vport    input   wrp_capture       51.4      40.5
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift         49.8      39.5
u_vport    input   wrp_si           144.7      56.7
u_vport    input   wrp_update        88.0      48.3
u_vport    input   xb_in_flit        72.3      81.2
u_vport    input   xb_in_valid      227.9     149.0
u_vport    input   xb_in_vc         355.2     104.5
u_vport    input   z_rx_flit        157.6       5.6
u_vport    input   z_rx_valid       161.9      11.7
u_vport    input   z_rx_vc          107.4       9.5
u_vport    input   z_tx_credit      164.7       9.7
u_vport    output  err_illegal      204.0      68.2
u_vport    output  err_parity       217.9      75.5
u_vport    output  sa_req_port       52.5     144.2
u_vport    output  sa_req_valid      48.5     106.6
u_vport    output  sa_req_vc         36.3      79.8
u_vport    output  scan_out         119.4     100.3
u_vport    output  tx_credit        217.2     111.9
u_vport    output  wrp_so           105.4     109.7
u_vport    output  xb_out_flit       62.9     121.4
u_vport    output  z_rx_credit      118.6      78.5
u_vport    output  z_tx_flit         68.0      81.7
u_vport    output  z_tx_valid       182.6      66.8
u_vport    output  z_tx_vc          164.2      72.5
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4110.7      34.2
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4422.7      20.4
input   apb_pstrb         4719.7      18.2
input   apb_pwdata        4796.8       6.9
input   apb_pwrite        4468.0      10.4
input   clu_rdata_in       189.0      10.7
input   clu_req_in         173.7      14.5
input   e_rx_flit           95.2      15.5
input   e_rx_valid         154.0      23.6
input   e_rx_vc            153.2      17.3
input   e_tx_credit         35.2      50.1
input   loc_rx_flit        197.9      16.4
input   loc_rx_valid       182.1      36.0
input   loc_rx_vc          175.6      30.6
input   loc_tx_credit       65.5      52.3
input   n_rx_flit           51.0      76.6
input   n_rx_valid          75.4      92.6
input   n_rx_vc             71.9      77.3
input   n_tx_credit         28.6      57.9
input   presetn           9975.3         -
input   rst_n              174.6         -
input   s_rx_flit           50.7      64.9
input   s_rx_valid         105.8      70.1
input   s_rx_vc             95.0      63.9
input   s_tx_credit         32.0      49.2
input   scan_en                -         -
input   scan_in             78.7      20.5
input   scan_mode              -         -
input   w_rx_flit          112.4      16.0
input   w_rx_valid         126.3      44.5
input   w_rx_vc            125.4      39.2
input   w_tx_credit         28.5      21.2
input   wrp_capture         51.4      40.5
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift           49.8      39.5
input   wrp_si             144.7      56.7
input   wrp_update          88.0      48.3
input   z_rx_flit          157.6       5.6
input   z_rx_valid         161.9      11.7
input   z_rx_vc            107.4       9.5
input   z_tx_credit        164.7       9.7
output  apb_prdata        4776.9      47.3
output  apb_pready        4806.7      53.9
output  apb_pslverr       4813.4      52.0
output  clu_rdata_out      119.7      37.5
output  clu_req_out        122.6      41.5
output  e_rx_credit         71.4      74.1
output  e_tx_flit           39.4      51.9
output  e_tx_valid          86.3      71.6
output  e_tx_vc             73.2      74.0
output  loc_rx_credit      157.7      46.0
output  loc_tx_flit         78.0      26.6
output  loc_tx_valid       253.8      30.3
output  loc_tx_vc          138.5      57.4
output  n_rx_credit         44.1     108.0
output  n_tx_flit           17.2     104.7
output  n_tx_valid          52.4     110.7
output  n_tx_vc             42.9     115.5
output  s_rx_credit         58.1     102.6
output  s_tx_flit            9.4     100.3
output  s_tx_valid          52.4     107.4
output  s_tx_vc             41.4     109.1
output  scan_out            56.4      38.4
output  w_rx_credit         96.1      62.1
output  w_tx_flit           39.2      52.0
output  w_tx_valid          92.1      83.7
output  w_tx_vc            105.4      73.5
output  wrp_so             105.4     109.7
output  z_rx_credit        118.6      78.5
output  z_tx_flit           68.0      81.7
output  z_tx_valid         182.6      66.8
output  z_tx_vc            164.2      72.5
======  ==============  ========  ========

Verdict: pass
