Flat timing of xp_top, func mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss           7.6       0.0      27.4       0.0
ff         130.1       0.0       9.6       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs       22.5      15.9
u_port_e   outputs      13.5      53.7
u_port_n   inputs       11.2      52.7
u_port_n   outputs       7.6      47.3
u_port_s   inputs       10.9      70.7
u_port_s   outputs      33.4      81.4
u_port_w   inputs       14.5      20.4
u_port_w   outputs      38.6      38.9
u_vport    inputs       17.2      10.5
u_vport    outputs      19.0      44.5
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1      153.9     173.9
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1      148.7     224.6
u_port_e   input   cfg_x             74.4     179.5
u_port_e   input   cfg_x_west       240.3     185.2
u_port_e   input   cfg_y            340.8     138.2
u_port_e   input   cfg_z            182.4     195.2
u_port_e   input   rst_n            182.8     141.7
u_port_e   input   rx_flit          116.2      15.9
u_port_e   input   rx_valid         137.7      23.3
u_port_e   input   rx_vc            121.5      20.9
u_port_e   input   sa_credit_ok      50.0     143.9
u_port_e   input   sa_grant          44.6     132.6
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in           52.0      87.7
u_port_e   input   xb_in_flit        22.5      86.6
u_port_e   input   xb_in_valid      221.1     131.7
u_port_e   input   xb_in_vc         392.5     104.9
u_port_e   output  err_illegal      113.2     169.8
u_port_e   output  err_parity       177.9     163.5
u_port_e   output  rx_credit        128.5      53.7
u_port_e   output  sa_req_port       21.8     150.3
u_port_e   output  sa_req_valid      36.2     129.9
u_port_e   output  sa_req_vc         28.7      94.9
u_port_e   output  scan_out          15.2     139.0
u_port_e   output  tx_flit           99.7      54.3
u_port_e   output  tx_valid         129.2      61.5
u_port_e   output  tx_vc            126.0      62.7
u_port_e   output  xb_out_flit       13.5     127.1
u_port_n   input   cfg_cols_m1      510.0      63.5
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1      471.1      67.1
u_port_n   input   cfg_x            476.9      64.1
u_port_n   input   cfg_x_west       514.1      63.8
u_port_n   input   cfg_y            480.5      57.1
u_port_n   input   cfg_z            541.7      52.7
u_port_n   input   rst_n            107.9     170.5
u_port_n   input   rx_flit           37.1      81.9
u_port_n   input   rx_valid          66.8      98.3
u_port_n   input   rx_vc             57.4      82.6
u_port_n   input   sa_credit_ok      83.8     109.6
u_port_n   input   sa_grant          53.1     118.9
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in           80.1      83.4
u_port_n   input   xb_in_flit        11.2      94.0
u_port_n   input   xb_in_valid      279.5      96.8
u_port_n   input   xb_in_vc         474.5      64.2
u_port_n   output  err_illegal      274.9      50.0
u_port_n   output  err_parity       294.3      47.3
u_port_n   output  rx_credit         35.3     117.0
u_port_n   output  sa_req_port       63.1     105.5
u_port_n   output  sa_req_valid      69.6      61.4
u_port_n   output  sa_req_vc         62.8      51.2
u_port_n   output  scan_out          71.6     103.2
u_port_n   output  tx_flit            7.6     107.6
u_port_n   output  tx_valid          41.1     120.6
u_port_n   output  tx_vc             31.3     119.8
u_port_n   output  xb_out_flit       14.0     136.7
u_port_s   input   cfg_cols_m1      196.1     196.9
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1      159.9     220.9
u_port_s   input   cfg_x            168.6     204.6
u_port_s   input   cfg_x_west       213.2     215.8
u_port_s   input   cfg_y            205.7     204.8
u_port_s   input   cfg_z            161.4     220.2
u_port_s   input   rst_n             82.5     190.3
u_port_s   input   rx_flit           25.3      70.7
u_port_s   input   rx_valid          86.6      86.8
u_port_s   input   rx_vc             74.5      76.8
u_port_s   input   sa_credit_ok      23.9     157.9
u_port_s   input   sa_grant          51.4     127.5
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in           81.7      75.3
u_port_s   input   xb_in_flit        10.9      96.0
u_port_s   input   xb_in_valid      192.8     143.4
u_port_s   input   xb_in_vc         307.9     138.3
u_port_s   output  err_illegal      174.7     148.6
u_port_s   output  err_parity       176.2     150.3
u_port_s   output  rx_credit         82.4     128.6
u_port_s   output  sa_req_port       43.7     128.6
u_port_s   output  sa_req_valid      33.4     101.0
u_port_s   output  sa_req_vc         39.6      81.4
u_port_s   output  scan_out          86.5     133.3
u_port_s   output  tx_flit           37.5     122.6
u_port_s   output  tx_valid          77.8     131.1
u_port_s   output  tx_vc             64.4     136.7
u_port_s   output  xb_out_flit       50.2     124.8
u_port_w   input   cfg_cols_m1      371.9     124.7
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1      375.9     103.0
u_port_w   input   cfg_x            401.8     104.3
u_port_w   input   cfg_x_west       322.1     144.5
u_port_w   input   cfg_y            257.5     124.6
u_port_w   input   cfg_z            272.9     158.6
u_port_w   input   rst_n             47.2     205.0
u_port_w   input   rx_flit          102.9      20.4
u_port_w   input   rx_valid         113.4      54.2
u_port_w   input   rx_vc            100.1      53.3
u_port_w   input   sa_credit_ok      53.5     131.8
u_port_w   input   sa_grant          45.1     116.5
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in          118.1      75.1
u_port_w   input   xb_in_flit        14.5      94.4
u_port_w   input   xb_in_valid      299.6      90.5
u_port_w   input   xb_in_vc         477.5      60.8
u_port_w   output  err_illegal      279.5      58.9
u_port_w   output  err_parity       288.8      62.6
u_port_w   output  rx_credit        103.4      60.2
u_port_w   output  sa_req_port       77.2      88.5
u_port_w   output  sa_req_valid      83.5      56.1
u_port_w   output  sa_req_vc         38.6      60.7
u_port_w   output  scan_out         130.4      73.1
u_port_w   output  tx_flit           81.9      38.9
u_port_w   output  tx_valid         124.7      56.3
u_port_w   output  tx_vc            117.9      63.2
u_port_w   output  xb_out_flit       51.7     140.9
u_vport    input   cfg_cols_m1      469.6      78.7
u_vport    input   cfg_rows_m1      482.3      86.7
u_vport    input   cfg_x            414.0      86.6
u_vport    input   cfg_x_west       457.2     102.8
u_vport    input   cfg_y            428.3      93.6
u_vport    input   cfg_z            337.1     136.2
u_vport    input   rst_n            117.6     161.7
u_vport    input   sa_credit_ok      26.3     156.7
u_vport    input   sa_grant          55.2     145.4
u_vport    input   scan_en              -         -
u_vport    input   scan_in           88.2      73.9
u_vport    input   wrp_capture       29.7      50.9
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift         35.8      41.2
u_vport    input   wrp_si           154.6      54.1
u_vport    input   wrp_update        80.3      48.8
u_vport    input   xb_in_flit        17.2      83.9
u_vport    input   xb_in_valid      226.4     151.4
u_vport    input   xb_in_vc         447.0      63.8
u_vport    input   z_rx_flit        147.4      10.5
u_vport    input   z_rx_valid       130.8      16.2
u_vport    input   z_rx_vc          127.0      15.0
u_vport    input   z_tx_credit      169.2      14.2
u_vport    output  err_illegal      196.0      55.4
u_vport    output  err_parity       133.4      88.0
u_vport    output  sa_req_port       42.2     138.8
u_vport    output  sa_req_valid      48.5      87.1
u_vport    output  sa_req_vc         44.6      67.1
u_vport    output  scan_out          81.1      73.5
u_vport    output  tx_credit        236.1     130.0
u_vport    output  wrp_so           103.8      83.8
u_vport    output  xb_out_flit       19.0     105.1
u_vport    output  z_rx_credit      105.1      54.1
u_vport    output  z_tx_flit         59.2      60.4
u_vport    output  z_tx_valid       160.6      44.5
u_vport    output  z_tx_vc          136.9      51.2
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         3831.1      21.3
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4532.2      15.6
input   apb_pstrb         4698.6      14.6
input   apb_pwdata        4797.4      11.3
input   apb_pwrite        4546.3      15.5
input   clu_rdata_in       174.5      19.4
input   clu_req_in         163.8      19.3
input   e_rx_flit          116.2      15.9
input   e_rx_valid         137.7      23.3
input   e_rx_vc            121.5      20.9
input   e_tx_credit         19.3      57.6
input   loc_rx_flit        132.6      16.6
input   loc_rx_valid       161.9      29.4
input   loc_rx_vc          193.7      26.2
input   loc_tx_credit       46.2      65.8
input   n_rx_flit           37.1      81.9
input   n_rx_valid          66.8      98.3
input   n_rx_vc             57.4      82.6
input   n_tx_credit         35.2      66.6
input   presetn           9972.6         -
input   rst_n              101.0         -
input   s_rx_flit           25.3      70.7
input   s_rx_valid          86.6      86.8
input   s_rx_vc             74.5      76.8
input   s_tx_credit         26.5      44.9
input   scan_en                -         -
input   scan_in             52.0      21.8
input   scan_mode              -         -
input   w_rx_flit          102.9      20.4
input   w_rx_valid         113.4      54.2
input   w_rx_vc            100.1      53.3
input   w_tx_credit         24.5      34.6
input   wrp_capture         29.7      50.9
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift           35.8      41.2
input   wrp_si             154.6      54.1
input   wrp_update          80.3      48.8
input   z_rx_flit          147.4      10.5
input   z_rx_valid         130.8      16.2
input   z_rx_vc            127.0      15.0
input   z_tx_credit        169.2      14.2
output  apb_prdata        4767.4      50.1
output  apb_pready        4800.1      53.7
output  apb_pslverr       4804.0      53.0
output  clu_rdata_out      117.0      36.3
output  clu_req_out        103.2      50.4
output  e_rx_credit        128.5      53.7
output  e_tx_flit           99.7      54.3
output  e_tx_valid         129.2      61.5
output  e_tx_vc            126.0      62.7
output  loc_rx_credit      163.4      42.9
output  loc_tx_flit         43.9      24.5
output  loc_tx_valid       256.0      27.6
output  loc_tx_vc           89.7     107.9
output  n_rx_credit         35.3     117.0
output  n_tx_flit            7.6     107.6
output  n_tx_valid          41.1     120.6
output  n_tx_vc             31.3     119.8
output  s_rx_credit         82.4     128.6
output  s_tx_flit           37.5     122.6
output  s_tx_valid          77.8     131.1
output  s_tx_vc             64.4     136.7
output  scan_out            15.2      34.1
output  w_rx_credit        103.4      60.2
output  w_tx_flit           81.9      38.9
output  w_tx_valid         124.7      56.3
output  w_tx_vc            117.9      63.2
output  wrp_so             103.8      83.8
output  z_rx_credit        105.1      54.1
output  z_tx_flit           59.2      60.4
output  z_tx_valid         160.6      44.5
output  z_tx_vc            136.9      51.2
======  ==============  ========  ========

Verdict: pass
