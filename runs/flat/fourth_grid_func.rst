Flat timing of xp_top, func mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss           8.8       0.0      27.8       0.0
ff         133.2       0.0       7.2       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs       33.8      18.1
u_port_e   outputs      22.7      43.7
u_port_n   inputs       31.1      49.5
u_port_n   outputs      12.4      50.4
u_port_s   inputs       44.2      58.6
u_port_s   outputs       8.8      85.8
u_port_w   inputs       57.1      19.1
u_port_w   outputs      18.9      74.2
u_vport    inputs       31.9       8.7
u_vport    outputs      32.4      45.9
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1      214.8     189.5
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1      173.0     186.8
u_port_e   input   cfg_x            171.2     172.6
u_port_e   input   cfg_x_west       309.2     173.0
u_port_e   input   cfg_y            192.9     168.8
u_port_e   input   cfg_z            182.7     217.2
u_port_e   input   rst_n            160.7     149.3
u_port_e   input   rx_flit          139.8      18.1
u_port_e   input   rx_valid         147.0      26.9
u_port_e   input   rx_vc            145.8      20.2
u_port_e   input   sa_credit_ok      57.0     143.0
u_port_e   input   sa_grant          51.5     132.3
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in           55.0      87.7
u_port_e   input   xb_in_flit        33.8      94.5
u_port_e   input   xb_in_valid      194.7     143.1
u_port_e   input   xb_in_vc         346.2      79.2
u_port_e   output  err_illegal      168.0     147.0
u_port_e   output  err_parity       155.7     149.1
u_port_e   output  rx_credit        100.3      45.0
u_port_e   output  sa_req_port       49.8     138.6
u_port_e   output  sa_req_valid      62.9     114.9
u_port_e   output  sa_req_vc         38.4      85.2
u_port_e   output  scan_out          22.7     107.6
u_port_e   output  tx_flit           89.7      43.7
u_port_e   output  tx_valid         150.1      44.6
u_port_e   output  tx_vc            144.2      48.0
u_port_e   output  xb_out_flit       46.3     113.7
u_port_n   input   cfg_cols_m1      486.7      61.7
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1      450.9      75.6
u_port_n   input   cfg_x            449.7      83.0
u_port_n   input   cfg_x_west       496.5      73.5
u_port_n   input   cfg_y            494.2      49.5
u_port_n   input   cfg_z            483.6      77.4
u_port_n   input   rst_n             95.0     176.6
u_port_n   input   rx_flit           41.1      80.8
u_port_n   input   rx_valid          60.4     103.4
u_port_n   input   rx_vc             53.7      89.0
u_port_n   input   sa_credit_ok      99.1     103.0
u_port_n   input   sa_grant          48.9     124.4
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in           78.4      83.8
u_port_n   input   xb_in_flit        31.1     101.8
u_port_n   input   xb_in_valid      285.0      98.4
u_port_n   input   xb_in_vc         463.6      61.3
u_port_n   output  err_illegal      141.7      56.1
u_port_n   output  err_parity       294.1      50.5
u_port_n   output  rx_credit         32.5     106.4
u_port_n   output  sa_req_port       64.3     107.5
u_port_n   output  sa_req_valid      73.2      66.8
u_port_n   output  sa_req_vc         42.3      50.4
u_port_n   output  scan_out          75.7     104.7
u_port_n   output  tx_flit           12.4     102.7
u_port_n   output  tx_valid          39.7     118.4
u_port_n   output  tx_vc             28.2     116.0
u_port_n   output  xb_out_flit       48.9     127.7
u_port_s   input   cfg_cols_m1      240.8     176.8
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1      201.1     187.6
u_port_s   input   cfg_x            203.0     199.3
u_port_s   input   cfg_x_west       293.2     188.0
u_port_s   input   cfg_y            185.2     177.7
u_port_s   input   cfg_z            174.3     225.6
u_port_s   input   rst_n            179.1     134.9
u_port_s   input   rx_flit           44.2      59.4
u_port_s   input   rx_valid         103.4      68.5
u_port_s   input   rx_vc             86.6      58.6
u_port_s   input   sa_credit_ok      55.6     144.4
u_port_s   input   sa_grant          68.5     118.4
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in          112.2      65.4
u_port_s   input   xb_in_flit        48.3     103.6
u_port_s   input   xb_in_valid      239.7     112.9
u_port_s   input   xb_in_vc         422.0      84.4
u_port_s   output  err_illegal      119.6     160.7
u_port_s   output  err_parity       129.1     181.5
u_port_s   output  rx_credit         51.2     101.2
u_port_s   output  sa_req_port       46.0     145.3
u_port_s   output  sa_req_valid      63.9     115.2
u_port_s   output  sa_req_vc         56.3      85.8
u_port_s   output  scan_out          71.6     106.4
u_port_s   output  tx_flit            8.8     103.3
u_port_s   output  tx_valid          49.9     112.7
u_port_s   output  tx_vc             37.3     117.5
u_port_s   output  xb_out_flit       36.9     120.5
u_port_w   input   cfg_cols_m1      360.5      92.7
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1      365.0      83.1
u_port_w   input   cfg_x            466.3      86.8
u_port_w   input   cfg_x_west       331.2     152.5
u_port_w   input   cfg_y            426.8      81.5
u_port_w   input   cfg_z            203.9     194.3
u_port_w   input   rst_n            189.7     131.0
u_port_w   input   rx_flit          107.8      19.1
u_port_w   input   rx_valid         122.5      40.8
u_port_w   input   rx_vc            130.0      33.7
u_port_w   input   sa_credit_ok      72.5     113.4
u_port_w   input   sa_grant          80.8     113.1
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in          135.2      61.6
u_port_w   input   xb_in_flit        57.1     106.5
u_port_w   input   xb_in_valid      297.1      89.7
u_port_w   input   xb_in_vc         476.2      71.0
u_port_w   output  err_illegal      188.0      81.9
u_port_w   output  err_parity       245.2      78.1
u_port_w   output  rx_credit        127.8      84.1
u_port_w   output  sa_req_port       64.5      95.2
u_port_w   output  sa_req_valid      41.9      93.6
u_port_w   output  sa_req_vc         18.9      74.2
u_port_w   output  scan_out         143.7      91.0
u_port_w   output  tx_flit           57.3      75.5
u_port_w   output  tx_valid         121.9      99.8
u_port_w   output  tx_vc            137.1      89.5
u_port_w   output  xb_out_flit       37.8     144.7
u_vport    input   cfg_cols_m1      440.5      88.7
u_vport    input   cfg_rows_m1      435.1      80.2
u_vport    input   cfg_x            440.7     107.3
u_vport    input   cfg_x_west       412.8     112.2
u_vport    input   cfg_y            369.8      91.7
u_vport    input   cfg_z            333.2     132.8
u_vport    input   rst_n            136.4     187.2
u_vport    input   sa_credit_ok      55.3     140.1
u_vport    input   sa_grant          71.7     126.6
u_vport    input   scan_en              -         -
u_vport    input   scan_in          115.6      70.9
u_vport    input   wrp_capture       31.9      50.9
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift         32.0      49.0
u_vport    input   wrp_si           149.8      53.1
u_vport    input   wrp_update        91.6      48.1
u_vport    input   xb_in_flit        61.8      86.9
u_vport    input   xb_in_valid      255.5     135.0
u_vport    input   xb_in_vc         414.6      62.3
u_vport    input   z_rx_flit        154.6       8.7
u_vport    input   z_rx_valid       158.9      14.8
u_vport    input   z_rx_vc          104.4      12.6
u_vport    input   z_tx_credit      161.6      12.8
u_vport    output  err_illegal      173.0      76.9
u_vport    output  err_parity       223.4      72.8
u_vport    output  sa_req_port       48.1     137.4
u_vport    output  sa_req_valid      70.2     108.5
u_vport    output  sa_req_vc         32.4      61.9
u_vport    output  scan_out          84.1      74.8
u_vport    output  tx_credit        168.2     129.1
u_vport    output  wrp_so           117.4      82.7
u_vport    output  xb_out_flit       77.8     118.2
u_vport    output  z_rx_credit       91.2      57.6
u_vport    output  z_tx_flit         40.5      60.8
u_vport    output  z_tx_valid       155.2      45.9
u_vport    output  z_tx_vc          136.8      51.6
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4082.0      25.2
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4401.7      20.7
input   apb_pstrb         4697.9      14.9
input   apb_pwdata        4805.0       7.2
input   apb_pwrite        4443.4      10.6
input   clu_rdata_in       194.4      14.2
input   clu_req_in         185.5      15.1
input   e_rx_flit          139.8      18.1
input   e_rx_valid         147.0      26.9
input   e_rx_vc            145.8      20.2
input   e_tx_credit         30.0      48.3
input   loc_rx_flit        144.7      20.6
input   loc_rx_valid       181.9      37.8
input   loc_rx_vc          157.5      34.6
input   loc_tx_credit       45.6      61.8
input   n_rx_flit           41.1      80.8
input   n_rx_valid          60.4     103.4
input   n_rx_vc             53.7      89.0
input   n_tx_credit         43.0      61.5
input   presetn           9975.6         -
input   rst_n              113.0         -
input   s_rx_flit           44.2      59.4
input   s_rx_valid         103.4      68.5
input   s_rx_vc             86.6      58.6
input   s_tx_credit         33.4      48.5
input   scan_en                -         -
input   scan_in             55.0      25.4
input   scan_mode              -         -
input   w_rx_flit          107.8      19.1
input   w_rx_valid         122.5      40.8
input   w_rx_vc            130.0      33.7
input   w_tx_credit         29.8      23.1
input   wrp_capture         31.9      50.9
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift           32.0      49.0
input   wrp_si             149.8      53.1
input   wrp_update          91.6      48.1
input   z_rx_flit          154.6       8.7
input   z_rx_valid         158.9      14.8
input   z_rx_vc            104.4      12.6
input   z_tx_credit        161.6      12.8
output  apb_prdata        4764.2      47.9
output  apb_pready        4803.1      54.2
output  apb_pslverr       4814.0      50.7
output  clu_rdata_out      104.3      36.3
output  clu_req_out        117.0      42.4
output  e_rx_credit        100.3      45.0
output  e_tx_flit           89.7      43.7
output  e_tx_valid         150.1      44.6
output  e_tx_vc            144.2      48.0
output  loc_rx_credit      108.4      45.9
output  loc_tx_flit         61.0      27.2
output  loc_tx_valid       251.9      30.0
output  loc_tx_vc          108.9     100.3
output  n_rx_credit         32.5     106.4
output  n_tx_flit           12.4     102.7
output  n_tx_valid          39.7     118.4
output  n_tx_vc             28.2     116.0
output  s_rx_credit         51.2     101.2
output  s_tx_flit            8.8     103.3
output  s_tx_valid          49.9     112.7
output  s_tx_vc             37.3     117.5
output  scan_out            22.7      39.7
output  w_rx_credit        127.8      84.1
output  w_tx_flit           57.3      75.5
output  w_tx_valid         121.9      99.8
output  w_tx_vc            137.1      89.5
output  wrp_so             117.4      82.7
output  z_rx_credit         91.2      57.6
output  z_tx_flit           40.5      60.8
output  z_tx_valid         155.2      45.9
output  z_tx_vc            136.8      51.6
======  ==============  ========  ========

Verdict: pass
