Flat timing of xp_top, func mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss          -2.5      -2.5      31.0       0.0
ff         119.9       0.0       6.4       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs       10.6      16.0
u_port_e   outputs       8.0      54.0
u_port_n   inputs       11.0      66.4
u_port_n   outputs      -2.5      47.2
u_port_s   inputs        8.0      77.2
u_port_s   outputs      29.1      63.0
u_port_w   inputs       16.0      20.8
u_port_w   outputs      23.6      40.4
u_vport    inputs       13.8       6.4
u_vport    outputs      26.1      48.1
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1       92.2     177.3
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1       68.6     182.7
u_port_e   input   cfg_x            103.7     189.6
u_port_e   input   cfg_x_west       151.4     216.2
u_port_e   input   cfg_y            142.4     203.5
u_port_e   input   cfg_z            246.4     185.8
u_port_e   input   rst_n            125.5     167.8
u_port_e   input   rx_flit          126.8      16.0
u_port_e   input   rx_valid         134.0      26.4
u_port_e   input   rx_vc            120.0      22.7
u_port_e   input   sa_credit_ok      37.3     151.2
u_port_e   input   sa_grant          10.6     130.6
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in           95.9      80.3
u_port_e   input   xb_in_flit        48.5      88.1
u_port_e   input   xb_in_valid      275.0      97.7
u_port_e   input   xb_in_vc         367.0     123.9
u_port_e   output  err_illegal      137.2     159.2
u_port_e   output  err_parity       187.6     142.6
u_port_e   output  rx_credit         93.7      57.0
u_port_e   output  sa_req_port       15.9     144.0
u_port_e   output  sa_req_valid      24.3     113.3
u_port_e   output  sa_req_vc         39.2      85.8
u_port_e   output  scan_out          41.0     130.3
u_port_e   output  tx_flit           72.6      54.0
u_port_e   output  tx_valid         134.5      58.4
u_port_e   output  tx_vc            130.1      60.0
u_port_e   output  xb_out_flit        8.0     123.4
u_port_n   input   cfg_cols_m1      513.3      70.2
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1      470.5      76.4
u_port_n   input   cfg_x            486.6      66.4
u_port_n   input   cfg_x_west       465.1      86.6
u_port_n   input   cfg_y            452.2      74.4
u_port_n   input   cfg_z            498.8      74.5
u_port_n   input   rst_n             99.4     178.9
u_port_n   input   rx_flit           24.8      84.8
u_port_n   input   rx_valid          58.7     103.1
u_port_n   input   rx_vc             43.1      93.6
u_port_n   input   sa_credit_ok      78.5     120.3
u_port_n   input   sa_grant          77.1     121.2
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in           81.8      82.0
u_port_n   input   xb_in_flit        11.0     118.9
u_port_n   input   xb_in_valid      300.4      91.1
u_port_n   input   xb_in_vc         476.4      76.5
u_port_n   output  err_illegal      229.2      65.1
u_port_n   output  err_parity       297.7      48.5
u_port_n   output  rx_credit         20.5     111.7
u_port_n   output  sa_req_port       45.2      84.0
u_port_n   output  sa_req_valid      52.1      61.4
u_port_n   output  sa_req_vc         35.0      47.2
u_port_n   output  scan_out          76.2     101.7
u_port_n   output  tx_flit           -2.5     107.4
u_port_n   output  tx_valid          48.6     115.3
u_port_n   output  tx_vc             34.1     121.4
u_port_n   output  xb_out_flit       15.8     135.8
u_port_s   input   cfg_cols_m1      107.8     242.7
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1       81.5     234.5
u_port_s   input   cfg_x             78.4     249.7
u_port_s   input   cfg_x_west       124.7     246.0
u_port_s   input   cfg_y            116.6     250.6
u_port_s   input   cfg_z            141.2     242.0
u_port_s   input   rst_n            138.2     164.3
u_port_s   input   rx_flit           34.3      77.2
u_port_s   input   rx_valid          88.1      85.1
u_port_s   input   rx_vc             76.8      77.9
u_port_s   input   sa_credit_ok      18.9     163.0
u_port_s   input   sa_grant          63.3     140.0
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in           53.0      95.7
u_port_s   input   xb_in_flit         8.0     113.0
u_port_s   input   xb_in_valid      100.7     171.4
u_port_s   input   xb_in_vc         307.5     146.5
u_port_s   output  err_illegal       54.3     170.0
u_port_s   output  err_parity        97.3     154.8
u_port_s   output  rx_credit         73.7     123.3
u_port_s   output  sa_req_port       31.9     119.3
u_port_s   output  sa_req_valid      41.6      91.7
u_port_s   output  sa_req_vc         39.6      63.0
u_port_s   output  scan_out          72.8     131.7
u_port_s   output  tx_flit           29.1     116.4
u_port_s   output  tx_valid          73.9     133.5
u_port_s   output  tx_vc             66.6     131.8
u_port_s   output  xb_out_flit       37.4     126.7
u_port_w   input   cfg_cols_m1      377.7     116.3
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1      340.5     125.8
u_port_w   input   cfg_x            298.7     140.4
u_port_w   input   cfg_x_west       302.0     163.1
u_port_w   input   cfg_y            285.6     136.7
u_port_w   input   cfg_z            373.3     135.5
u_port_w   input   rst_n            241.1     114.8
u_port_w   input   rx_flit          106.5      20.8
u_port_w   input   rx_valid         117.4      50.9
u_port_w   input   rx_vc            109.3      47.3
u_port_w   input   sa_credit_ok      29.2     137.2
u_port_w   input   sa_grant          46.8     133.3
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in          106.9      79.6
u_port_w   input   xb_in_flit        16.0     107.7
u_port_w   input   xb_in_valid      282.1     105.8
u_port_w   input   xb_in_vc         462.0      87.2
u_port_w   output  err_illegal      259.4      53.4
u_port_w   output  err_parity       219.0      69.9
u_port_w   output  rx_credit        106.9      54.5
u_port_w   output  sa_req_port       57.0      82.3
u_port_w   output  sa_req_valid      58.7      70.3
u_port_w   output  sa_req_vc         24.3      62.6
u_port_w   output  scan_out         135.1      58.6
u_port_w   output  tx_flit           64.0      40.4
u_port_w   output  tx_valid         107.5      70.9
u_port_w   output  tx_vc            121.0      56.3
u_port_w   output  xb_out_flit       23.6     138.6
u_vport    input   cfg_cols_m1      434.5      98.3
u_vport    input   cfg_rows_m1      405.8      93.2
u_vport    input   cfg_x            340.3     128.7
u_vport    input   cfg_x_west       460.8     104.6
u_vport    input   cfg_y            325.6     108.2
u_vport    input   cfg_z            356.6     137.2
u_vport    input   rst_n             69.3     185.3
u_vport    input   sa_credit_ok      13.8     157.0
u_vport    input   sa_grant          61.7     135.3
u_vport    input   scan_en              -         -
u_vport    input   scan_in           89.0      69.5
u_vport    input   wrp_capture       37.1      45.3
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift         43.9      36.1
u_vport    input   wrp_si           151.9      57.7
u_vport    input   wrp_update        90.1      42.2
u_vport    input   xb_in_flit        43.2      89.5
u_vport    input   xb_in_valid      125.7     182.8
u_vport    input   xb_in_vc         425.1      51.1
u_vport    input   z_rx_flit        154.0       6.4
u_vport    input   z_rx_valid       137.4      12.0
u_vport    input   z_rx_vc          133.6      10.8
u_vport    input   z_tx_credit      175.8      10.1
u_vport    output  err_illegal      226.6      68.6
u_vport    output  err_parity       232.6      65.6
u_vport    output  sa_req_port       26.1     132.7
u_vport    output  sa_req_valid      51.8      82.9
u_vport    output  sa_req_vc         28.8      64.5
u_vport    output  scan_out          88.2      80.7
u_vport    output  tx_credit        161.5     120.4
u_vport    output  wrp_so            62.7      96.7
u_vport    output  xb_out_flit       42.4     110.8
u_vport    output  z_rx_credit       96.8      57.7
u_vport    output  z_tx_flit         50.9      64.0
u_vport    output  z_tx_valid       152.3      48.1
u_vport    output  z_tx_vc          128.6      54.8
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4064.4      24.3
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4536.8      19.8
input   apb_pstrb         4684.2      13.7
input   apb_pwdata        4787.3      10.3
input   apb_pwrite        4602.5      15.7
input   clu_rdata_in       162.2      15.0
input   clu_req_in         184.3      16.9
input   e_rx_flit          126.8      16.0
input   e_rx_valid         134.0      26.4
input   e_rx_vc            120.0      22.7
input   e_tx_credit         40.4      53.5
input   loc_rx_flit        221.4      15.5
input   loc_rx_valid       170.5      22.5
input   loc_rx_vc          214.8      19.3
input   loc_tx_credit       68.2      62.0
input   n_rx_flit           24.8      84.8
input   n_rx_valid          58.7     103.1
input   n_rx_vc             43.1      93.6
input   n_tx_credit         44.2      69.2
input   presetn           9974.1         -
input   rst_n              159.3         -
input   s_rx_flit           34.3      77.2
input   s_rx_valid          88.1      85.1
input   s_rx_vc             76.8      77.9
input   s_tx_credit         43.2      46.0
input   scan_en                -         -
input   scan_in             53.0      25.4
input   scan_mode              -         -
input   w_rx_flit          106.5      20.8
input   w_rx_valid         117.4      50.9
input   w_rx_vc            109.3      47.3
input   w_tx_credit         17.7      28.4
input   wrp_capture         37.1      45.3
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift           43.9      36.1
input   wrp_si             151.9      57.7
input   wrp_update          90.1      42.2
input   z_rx_flit          154.0       6.4
input   z_rx_valid         137.4      12.0
input   z_rx_vc            133.6      10.8
input   z_tx_credit        175.8      10.1
output  apb_prdata        4773.5      49.9
output  apb_pready        4799.1      54.1
output  apb_pslverr       4803.8      53.1
output  clu_rdata_out      125.9      41.5
output  clu_req_out         95.6      53.0
output  e_rx_credit         93.7      57.0
output  e_tx_flit           72.6      54.0
output  e_tx_valid         134.5      58.4
output  e_tx_vc            130.1      60.0
output  loc_rx_credit      180.1      44.8
output  loc_tx_flit         66.9      23.5
output  loc_tx_valid       247.7      29.9
output  loc_tx_vc           65.6     105.2
output  n_rx_credit         20.5     111.7
output  n_tx_flit           -2.5     107.4
output  n_tx_valid          48.6     115.3
output  n_tx_vc             34.1     121.4
output  s_rx_credit         73.7     123.3
output  s_tx_flit           29.1     116.4
output  s_tx_valid          73.9     133.5
output  s_tx_vc             66.6     131.8
output  scan_out            23.7      37.5
output  w_rx_credit        106.9      54.5
output  w_tx_flit           64.0      40.4
output  w_tx_valid         107.5      70.9
output  w_tx_vc            121.0      56.3
output  wrp_so              62.7      96.7
output  z_rx_credit         96.8      57.7
output  z_tx_flit           50.9      64.0
output  z_tx_valid         152.3      48.1
output  z_tx_vc            128.6      54.8
======  ==============  ========  ========

Verdict: fail

* setup at ss misses by 2.5 ps
