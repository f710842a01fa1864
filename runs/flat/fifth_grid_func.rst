Flat timing of xp_top, func mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss           5.7       0.0      25.2       0.0
ff         131.0       0.0       5.8       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs       33.5      17.1
u_port_e   outputs      31.2      41.7
u_port_n   inputs       36.0      64.9
u_port_n   outputs       5.7      55.3
u_port_s   inputs       23.8      65.9
u_port_s   outputs      17.3      77.6
u_port_w   inputs       36.6      17.4
u_port_w   outputs      26.6      57.5
u_vport    inputs       47.2       5.8
u_vport    outputs      17.8      68.1
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1      158.4     178.2
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1      136.4     238.6
u_port_e   input   cfg_x            150.7     196.3
u_port_e   input   cfg_x_west       392.7     139.5
u_port_e   input   cfg_y            130.0     191.9
u_port_e   input   cfg_z            298.1     181.1
u_port_e   input   rst_n             77.6     191.6
u_port_e   input   rx_flit          138.2      17.1
u_port_e   input   rx_valid         153.1      23.4
u_port_e   input   rx_vc            145.2      20.4
u_port_e   input   sa_credit_ok      33.5     156.3
u_port_e   input   sa_grant          71.5     123.4
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in           74.1      85.7
u_port_e   input   xb_in_flit        50.9      85.3
u_port_e   input   xb_in_valid      207.6     139.8
u_port_e   input   xb_in_vc         316.4      68.2
u_port_e   output  err_illegal      172.4     142.9
u_port_e   output  err_parity       184.9     145.8
u_port_e   output  rx_credit        102.3      48.8
u_port_e   output  sa_req_port       35.0     146.4
u_port_e   output  sa_req_valid      35.9     112.5
u_port_e   output  sa_req_vc         35.6      83.2
u_port_e   output  scan_out          31.2     123.0
u_port_e   output  tx_flit          109.1      41.7
u_port_e   output  tx_valid         143.2      48.7
u_port_e   output  tx_vc            135.5      51.0
u_port_e   output  xb_out_flit       33.9     111.4
u_port_n   input   cfg_cols_m1      493.4      70.2
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1      429.3      78.8
u_port_n   input   cfg_x            462.9      74.5
u_port_n   input   cfg_x_west       513.9      65.2
u_port_n   input   cfg_y            503.8      64.9
u_port_n   input   cfg_z            498.4      69.9
u_port_n   input   rst_n            129.5     162.3
u_port_n   input   rx_flit           36.0      78.0
u_port_n   input   rx_valid          74.6      92.5
u_port_n   input   rx_vc             59.2      82.2
u_port_n   input   sa_credit_ok      98.1     104.7
u_port_n   input   sa_grant          57.9     114.5
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in           74.6      83.5
u_port_n   input   xb_in_flit        40.1     101.6
u_port_n   input   xb_in_valid      299.9      91.2
u_port_n   input   xb_in_vc         490.4      67.3
u_port_n   output  err_illegal      284.5      58.9
u_port_n   output  err_parity       285.1      55.9
u_port_n   output  rx_credit         26.7     118.8
u_port_n   output  sa_req_port       46.6     109.9
u_port_n   output  sa_req_valid      64.4      66.4
u_port_n   output  sa_req_vc         50.3      55.3
u_port_n   output  scan_out          61.1     104.7
u_port_n   output  tx_flit            5.7     105.2
u_port_n   output  tx_valid          28.8     126.7
u_port_n   output  tx_vc             27.6     112.5
u_port_n   output  xb_out_flit       36.6     133.5
u_port_s   input   cfg_cols_m1      243.3     191.3
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1      147.5     225.0
u_port_s   input   cfg_x            177.8     210.1
u_port_s   input   cfg_x_west       268.3     197.8
u_port_s   input   cfg_y            212.8     201.8
u_port_s   input   cfg_z            209.6     224.4
u_port_s   input   rst_n            178.3     141.2
u_port_s   input   rx_flit           29.1      65.9
u_port_s   input   rx_valid          93.5      80.1
u_port_s   input   rx_vc             79.7      74.4
u_port_s   input   sa_credit_ok      23.8     157.9
u_port_s   input   sa_grant          63.1     130.7
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in           70.8      79.2
u_port_s   input   xb_in_flit        34.5     105.7
u_port_s   input   xb_in_valid      209.6     129.8
u_port_s   input   xb_in_vc         308.3      76.8
u_port_s   output  err_illegal      122.8     180.8
u_port_s   output  err_parity       221.4     140.5
u_port_s   output  rx_credit         58.4     101.6
u_port_s   output  sa_req_port       50.0     141.1
u_port_s   output  sa_req_valid      60.3      98.5
u_port_s   output  sa_req_vc         63.1      77.6
u_port_s   output  scan_out          81.1     100.7
u_port_s   output  tx_flit           17.3      97.3
u_port_s   output  tx_valid          60.0     103.8
u_port_s   output  tx_vc             43.9     109.5
u_port_s   output  xb_out_flit       40.7     119.4
u_port_w   input   cfg_cols_m1      340.9      81.9
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1      379.1      95.8
u_port_w   input   cfg_x            427.3      86.0
u_port_w   input   cfg_x_west       374.8     116.1
u_port_w   input   cfg_y            355.6     109.3
u_port_w   input   cfg_z            362.2     123.0
u_port_w   input   rst_n            120.8     158.7
u_port_w   input   rx_flit          103.1      17.4
u_port_w   input   rx_valid         112.3      45.1
u_port_w   input   rx_vc            126.0      35.1
u_port_w   input   sa_credit_ok      86.5     113.9
u_port_w   input   sa_grant          85.4     109.1
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in           98.4      62.9
u_port_w   input   xb_in_flit        36.6      81.5
u_port_w   input   xb_in_valid      257.9     106.3
u_port_w   input   xb_in_vc         472.2      62.6
u_port_w   output  err_illegal      219.1      72.7
u_port_w   output  err_parity       246.8      78.7
u_port_w   output  rx_credit         84.3      65.5
u_port_w   output  sa_req_port       57.4     104.3
u_port_w   output  sa_req_valid      59.8      85.1
u_port_w   output  sa_req_vc         35.7      66.7
u_port_w   output  scan_out         114.6      82.2
u_port_w   output  tx_flit           29.3      57.5
u_port_w   output  tx_valid          91.8      84.6
u_port_w   output  tx_vc            101.1      76.8
u_port_w   output  xb_out_flit       26.6     146.7
u_vport    input   cfg_cols_m1      410.4      88.0
u_vport    input   cfg_rows_m1      431.4      92.3
u_vport    input   cfg_x            432.4      94.8
u_vport    input   cfg_x_west       486.2      89.1
u_vport    input   cfg_y            425.8      86.4
u_vport    input   cfg_z            437.4     109.2
u_vport    input   rst_n            211.5     150.3
u_vport    input   sa_credit_ok      61.4     141.0
u_vport    input   sa_grant          57.2     120.7
u_vport    input   scan_en              -         -
u_vport    input   scan_in          115.7      64.5
u_vport    input   wrp_capture       47.7      44.1
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift         47.2      42.2
u_vport    input   wrp_si           148.7      54.6
u_vport    input   wrp_update        81.2      54.7
u_vport    input   xb_in_flit        49.0      89.8
u_vport    input   xb_in_valid      259.2     144.6
u_vport    input   xb_in_vc         485.4      45.1
u_vport    input   z_rx_flit        158.9       5.8
u_vport    input   z_rx_valid       163.2      11.9
u_vport    input   z_rx_vc          108.7       9.6
u_vport    input   z_tx_credit      165.9       9.9
u_vport    output  err_illegal      175.8      83.6
u_vport    output  err_parity       207.7      83.6
u_vport    output  sa_req_port       22.1     138.3
u_vport    output  sa_req_valid      26.6     107.2
u_vport    output  sa_req_vc         17.8      68.1
u_vport    output  scan_out         112.6      99.6
u_vport    output  tx_credit        214.8     133.8
u_vport    output  wrp_so           136.4     101.0
u_vport    output  xb_out_flit       67.0     115.3
u_vport    output  z_rx_credit      125.4      83.1
u_vport    output  z_tx_flit         73.9      81.7
u_vport    output  z_tx_valid       189.4      71.4
u_vport    output  z_tx_vc          171.1      77.1
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4056.5      29.2
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4490.0      21.5
input   apb_pstrb         4718.7      17.2
input   apb_pwdata        4809.7       6.9
input   apb_pwrite        4523.9      11.2
input   clu_rdata_in       179.4      18.1
input   clu_req_in         177.6      18.4
input   e_rx_flit          138.2      17.1
input   e_rx_valid         153.1      23.4
input   e_rx_vc            145.2      20.4
input   e_tx_credit         21.9      54.6
input   loc_rx_flit        132.6      17.9
input   loc_rx_valid       222.3      17.8
input   loc_rx_vc          212.4      21.5
input   loc_tx_credit       54.7      56.7
input   n_rx_flit           36.0      78.0
input   n_rx_valid          74.6      92.5
input   n_rx_vc             59.2      82.2
input   n_tx_credit         42.4      59.4
input   presetn           9975.6         -
input   rst_n              126.8         -
input   s_rx_flit           29.1      65.9
input   s_rx_valid          93.5      80.1
input   s_rx_vc             79.7      74.4
input   s_tx_credit         23.8      55.8
input   scan_en                -         -
input   scan_in             70.8      23.2
input   scan_mode              -         -
input   w_rx_flit          103.1      17.4
input   w_rx_valid         112.3      45.1
input   w_rx_vc            126.0      35.1
input   w_tx_credit         31.3      25.3
input   wrp_capture         47.7      44.1
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift           47.2      42.2
input   wrp_si             148.7      54.6
input   wrp_update          81.2      54.7
input   z_rx_flit          158.9       5.8
input   z_rx_valid         163.2      11.9
input   z_rx_vc            108.7       9.6
input   z_tx_credit        165.9       9.9
output  apb_prdata        4770.0      49.6
output  apb_pready        4807.7      53.0
output  apb_pslverr       4824.0      47.3
output  clu_rdata_out       78.2      36.5
output  clu_req_out        103.0      42.1
output  e_rx_credit        102.3      48.8
output  e_tx_flit          109.1      41.7
output  e_tx_valid         143.2      48.7
output  e_tx_vc            135.5      51.0
output  loc_rx_credit      125.2      42.4
output  loc_tx_flit         79.6      23.0
output  loc_tx_valid       263.0      24.7
output  loc_tx_vc          191.0      62.6
output  n_rx_credit         26.7     118.8
output  n_tx_flit            5.7     105.2
output  n_tx_valid          28.8     126.7
output  n_tx_vc             27.6     112.5
output  s_rx_credit         58.4     101.6
output  s_tx_flit           17.3      97.3
output  s_tx_valid          60.0     103.8
output  s_tx_vc             43.9     109.5
output  scan_out            31.2      40.3
output  w_rx_credit         84.3      65.5
output  w_tx_flit           29.3      57.5
output  w_tx_valid          91.8      84.6
output  w_tx_vc            101.1      76.8
output  wrp_so             136.4     101.0
output  z_rx_credit        125.4      83.1
output  z_tx_flit           73.9      81.7
output  z_tx_valid         189.4      71.4
output  z_tx_vc            171.1      77.1
======  ==============  ========  ========

Verdict: pass
