Flat timing of xp_top, func mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss          -5.4      -5.4       7.1       0.0
ff         130.9       0.0      -4.1    -126.7
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs       15.3      10.9
u_port_e   outputs      32.0      54.5
u_port_n   inputs       26.5      71.4
u_port_n   outputs       8.0      64.4
u_port_s   inputs       -5.4      67.1
u_port_s   outputs      20.0      60.9
u_port_w   inputs       10.3       7.7
u_port_w   outputs       8.5      53.4
u_vport    inputs       16.4      -4.1
u_vport    outputs      37.1      57.7
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1      161.8     171.3
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1      133.9     236.4
u_port_e   input   cfg_x            158.6     206.9
u_port_e   input   cfg_x_west       248.5     203.3
u_port_e   input   cfg_y            192.8     205.5
u_port_e   input   cfg_z            272.9     197.6
u_port_e   input   rst_n             15.3     129.0
u_port_e   input   rx_flit          151.7      14.8
u_port_e   input   rx_valid         178.9      15.6
u_port_e   input   rx_vc            175.9      10.9
u_port_e   input   sa_credit_ok      57.2     148.0
u_port_e   input   sa_grant          83.7     140.2
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in           72.8      85.4
u_port_e   input   xb_in_flit        54.2     112.3
u_port_e   input   xb_in_valid      209.5     147.9
u_port_e   input   xb_in_vc         298.0     108.1
u_port_e   output  err_illegal      110.2     126.5
u_port_e   output  err_parity       165.4     129.5
u_port_e   output  rx_credit         44.6      83.6
u_port_e   output  sa_req_port       54.8     127.4
u_port_e   output  sa_req_valid      59.4     102.9
u_port_e   output  sa_req_vc         34.7      78.5
u_port_e   output  scan_out          41.0     114.6
u_port_e   output  tx_flit           32.0      54.5
u_port_e   output  tx_valid          47.5      86.1
u_port_e   output  tx_vc             44.1      87.5
u_port_e   output  xb_out_flit       32.8     103.6
u_port_n   input   cfg_cols_m1      474.1      78.3
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1      424.2      89.4
u_port_n   input   cfg_x            379.4      82.0
u_port_n   input   cfg_x_west       490.3      78.0
u_port_n   input   cfg_y            479.9      84.2
u_port_n   input   cfg_z            470.7      85.3
u_port_n   input   rst_n             26.5     120.5
u_port_n   input   rx_flit           53.9      74.2
u_port_n   input   rx_valid          85.5      83.9
u_port_n   input   rx_vc             77.4      73.9
u_port_n   input   sa_credit_ok      92.2     108.1
u_port_n   input   sa_grant          71.9     117.9
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in           91.6      78.6
u_port_n   input   xb_in_flit        36.7     113.4
u_port_n   input   xb_in_valid      288.2      99.5
u_port_n   input   xb_in_vc         501.5      71.4
u_port_n   output  err_illegal      158.3      85.2
u_port_n   output  err_parity       255.2      80.6
u_port_n   output  rx_credit         32.8     105.7
u_port_n   output  sa_req_port       82.9      99.9
u_port_n   output  sa_req_valid      94.6      71.4
u_port_n   output  sa_req_vc         38.4      64.4
u_port_n   output  scan_out          69.6     103.3
u_port_n   output  tx_flit            8.0     104.7
u_port_n   output  tx_valid          34.7     122.3
u_port_n   output  tx_vc             26.1     118.2
u_port_n   output  xb_out_flit       37.7     137.1
u_port_s   input   cfg_cols_m1      170.8     216.7
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1      177.6     214.3
u_port_s   input   cfg_x            141.3     227.4
u_port_s   input   cfg_x_west       229.2     221.5
u_port_s   input   cfg_y            172.2     222.0
u_port_s   input   cfg_z            249.1     220.2
u_port_s   input   rst_n             -5.4     141.5
u_port_s   input   rx_flit           47.9      67.1
u_port_s   input   rx_valid          90.5      80.2
u_port_s   input   rx_vc             88.7      68.0
u_port_s   input   sa_credit_ok      50.8     159.7
u_port_s   input   sa_grant          64.0     147.6
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in           83.7      84.7
u_port_s   input   xb_in_flit        37.6     121.3
u_port_s   input   xb_in_valid      254.0     116.9
u_port_s   input   xb_in_vc         368.1     131.9
u_port_s   output  err_illegal      152.1     159.5
u_port_s   output  err_parity       192.3     139.9
u_port_s   output  rx_credit         61.9      99.4
u_port_s   output  sa_req_port       66.8     121.8
u_port_s   output  sa_req_valid      83.0      98.6
u_port_s   output  sa_req_vc         78.9      60.9
u_port_s   output  scan_out          88.6      97.2
u_port_s   output  tx_flit           20.0      91.0
u_port_s   output  tx_valid          66.8      99.7
u_port_s   output  tx_vc             53.1     106.7
u_port_s   output  xb_out_flit       52.9     102.1
u_port_w   input   cfg_cols_m1      416.4     110.1
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1      441.6      94.2
u_port_w   input   cfg_x            296.1     127.0
u_port_w   input   cfg_x_west       325.2     149.7
u_port_w   input   cfg_y            314.5     136.3
u_port_w   input   cfg_z            331.8     146.5
u_port_w   input   rst_n             10.3     126.0
u_port_w   input   rx_flit          119.3       7.7
u_port_w   input   rx_valid         129.9      41.1
u_port_w   input   rx_vc            124.5      34.8
u_port_w   input   sa_credit_ok      65.9     125.4
u_port_w   input   sa_grant          76.4     127.3
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in          116.8      61.8
u_port_w   input   xb_in_flit        46.3     122.3
u_port_w   input   xb_in_valid      283.4     100.2
u_port_w   input   xb_in_vc         454.3      86.8
u_port_w   output  err_illegal      143.4      93.0
u_port_w   output  err_parity       181.9      74.5
u_port_w   output  rx_credit         35.1      79.5
u_port_w   output  sa_req_port       85.5      76.7
u_port_w   output  sa_req_valid      80.3      75.1
u_port_w   output  sa_req_vc         48.3      53.4
u_port_w   output  scan_out         123.5      79.1
u_port_w   output  tx_flit            8.5      56.8
u_port_w   output  tx_valid         114.0      61.9
u_port_w   output  tx_vc            113.1      63.3
u_port_w   output  xb_out_flit       44.7     127.0
u_vport    input   cfg_cols_m1      463.5      85.9
u_vport    input   cfg_rows_m1      432.8     105.3
u_vport    input   cfg_x            393.1      95.3
u_vport    input   cfg_x_west       486.6      92.3
u_vport    input   cfg_y            388.1     111.8
u_vport    input   cfg_z            485.3      95.6
u_vport    input   rst_n             16.4     145.0
u_vport    input   sa_credit_ok      37.9     151.9
u_vport    input   sa_grant          74.9     142.8
u_vport    input   scan_en              -         -
u_vport    input   scan_in          121.1      67.4
u_vport    input   wrp_capture       46.1      46.6
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift         41.8      35.6
u_vport    input   wrp_si           189.9      37.6
u_vport    input   wrp_update        98.6      40.8
u_vport    input   xb_in_flit        58.7      71.0
u_vport    input   xb_in_valid      178.4     166.6
u_vport    input   xb_in_vc         463.8      83.9
u_vport    input   z_rx_flit        174.3      -4.1
u_vport    input   z_rx_valid       182.6      -3.6
u_vport    input   z_rx_vc           92.8      -1.2
u_vport    input   z_tx_credit      199.5       1.2
u_vport    output  err_illegal      205.0      64.3
u_vport    output  err_parity       146.8      82.8
u_vport    output  sa_req_port       37.1     123.5
u_vport    output  sa_req_valid      56.2      93.6
u_vport    output  sa_req_vc         61.1      57.7
u_vport    output  scan_out         122.5      92.9
u_vport    output  tx_credit        215.2     115.2
u_vport    output  wrp_so           151.6      96.6
u_vport    output  xb_out_flit       70.3     118.1
u_vport    output  z_rx_credit      125.6      75.6
u_vport    output  z_tx_flit         77.3      81.1
u_vport    output  z_tx_valid       180.2      64.2
u_vport    output  z_tx_vc          164.8      66.8
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4129.9      28.7
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4431.0      23.0
input   apb_pstrb         4722.4      16.7
input   apb_pwdata        4805.8       7.0
input   apb_pwrite        4476.3      10.9
input   clu_rdata_in       185.8       4.0
input   clu_req_in         183.5       4.7
input   e_rx_flit          151.7      14.8
input   e_rx_valid         178.9      15.6
input   e_rx_vc            175.9      10.9
input   e_tx_credit         48.3      45.1
input   loc_rx_flit        229.2       7.3
input   loc_rx_valid       182.4      27.7
input   loc_rx_vc          204.5      12.3
input   loc_tx_credit       72.0      50.8
input   n_rx_flit           53.9      74.2
input   n_rx_valid          85.5      83.9
input   n_rx_vc             77.4      73.9
input   n_tx_credit         47.7      51.0
input   presetn           9912.8         -
input   rst_n               -5.4         -
input   s_rx_flit           47.9      67.1
input   s_rx_valid          90.5      80.2
input   s_rx_vc             88.7      68.0
input   s_tx_credit         49.4      39.8
input   scan_en                -         -
input   scan_in             72.8      10.3
input   scan_mode              -         -
input   w_rx_flit          119.3       7.7
input   w_rx_valid         129.9      41.1
input   w_rx_vc            124.5      34.8
input   w_tx_credit         43.4      18.6
input   wrp_capture         46.1      46.6
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift           41.8      35.6
input   wrp_si             189.9      37.6
input   wrp_update          98.6      40.8
input   z_rx_flit          174.3      -4.1
input   z_rx_valid         182.6      -3.6
input   z_rx_vc             92.8      -1.2
input   z_tx_credit        199.5       1.2
output  apb_prdata        4766.5      48.1
output  apb_pready        4801.9      55.4
output  apb_pslverr       4803.6      55.7
output  clu_rdata_out      105.5      43.4
output  clu_req_out        106.3      55.5
output  e_rx_credit         44.6      83.6
output  e_tx_flit           32.0      54.5
output  e_tx_valid          47.5      86.1
output  e_tx_vc             44.1      87.5
output  loc_rx_credit      117.5      66.5
output  loc_tx_flit         52.0      32.3
output  loc_tx_valid       235.6      38.5
output  loc_tx_vc          102.7      90.5
output  n_rx_credit         32.8     105.7
output  n_tx_flit            8.0     104.7
output  n_tx_valid          34.7     122.3
output  n_tx_vc             26.1     118.2
output  s_rx_credit         61.9      99.4
output  s_tx_flit           20.0      91.0
output  s_tx_valid          66.8      99.7
output  s_tx_vc             53.1     106.7
output  scan_out            36.3      39.7
output  w_rx_credit         35.1      79.5
output  w_tx_flit            8.5      56.8
output  w_tx_valid         114.0      61.9
output  w_tx_vc            113.1      63.3
output  wrp_so             151.6      96.6
output  z_rx_credit        125.6      75.6
output  z_tx_flit           77.3      81.1
output  z_tx_valid         180.2      64.2
output  z_tx_vc            164.8      66.8
======  ==============  ========  ========

Verdict: fail

* setup at ss misses by 5.4 ps
* hold at ff misses by 4.1 ps
