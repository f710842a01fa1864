Flat timing of xp_top, shift mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss        4064.7       0.0      31.0       0.0
ff        4538.1       0.0       6.4       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs     4651.5      16.0
u_port_e   outputs    4596.6      54.0
u_port_n   inputs     4624.8      66.4
u_port_n   outputs    4597.5      47.2
u_port_s   inputs     4608.6      77.2
u_port_s   outputs    4628.4      63.0
u_port_w   inputs     4662.5      20.8
u_port_w   outputs    4664.0      40.4
u_vport    inputs     4592.7       6.4
u_vport    outputs    4584.5      47.8
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1     9203.4     177.3
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1     9179.8     182.7
u_port_e   input   cfg_x           9214.9     189.6
u_port_e   input   cfg_x_west      9262.6     216.2
u_port_e   input   cfg_y           9253.6     203.5
u_port_e   input   cfg_z           9357.6     185.8
u_port_e   input   rst_n                -         -
u_port_e   input   rx_flit         4726.8      16.0
u_port_e   input   rx_valid        4734.2      26.4
u_port_e   input   rx_vc           4720.0      22.7
u_port_e   input   sa_credit_ok    9148.8     151.2
u_port_e   input   sa_grant        9122.7     130.6
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in         4651.5      80.3
u_port_e   input   xb_in_flit      9159.7      88.1
u_port_e   input   xb_in_valid     9386.2      97.7
u_port_e   input   xb_in_vc        9478.2     123.9
u_port_e   output  err_illegal     9248.6     159.2
u_port_e   output  err_parity      9299.0     142.6
u_port_e   output  rx_credit       4693.7      57.0
u_port_e   output  sa_req_port     9127.4     144.2
u_port_e   output  sa_req_valid    9135.8     113.3
u_port_e   output  sa_req_vc       9151.3      85.8
u_port_e   output  scan_out        4596.6     130.3
u_port_e   output  tx_flit         4672.6      54.0
u_port_e   output  tx_valid        4734.5      58.4
u_port_e   output  tx_vc           4730.1      60.0
u_port_e   output  xb_out_flit     9119.2     123.4
u_port_n   input   cfg_cols_m1     9624.5      70.2
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1     9581.7      76.4
u_port_n   input   cfg_x           9597.8      66.4
u_port_n   input   cfg_x_west      9576.3      86.6
u_port_n   input   cfg_y           9563.4      74.4
u_port_n   input   cfg_z           9610.0      74.5
u_port_n   input   rst_n                -         -
u_port_n   input   rx_flit         4624.8      84.8
u_port_n   input   rx_valid        4660.3     103.1
u_port_n   input   rx_vc           4643.1      93.6
u_port_n   input   sa_credit_ok    9190.2     120.3
u_port_n   input   sa_grant        9189.7     121.2
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in         4637.4      82.0
u_port_n   input   xb_in_flit      9122.2     118.9
u_port_n   input   xb_in_valid     9411.6      91.1
u_port_n   input   xb_in_vc        9587.6      76.5
u_port_n   output  err_illegal     9340.5      65.1
u_port_n   output  err_parity      9409.3      48.5
u_port_n   output  rx_credit       4620.6     111.7
u_port_n   output  sa_req_port     9157.4      84.0
u_port_n   output  sa_req_valid    9164.3      61.4
u_port_n   output  sa_req_vc       9147.7      47.2
u_port_n   output  scan_out        4631.8     101.7
u_port_n   output  tx_flit         4597.5     107.4
u_port_n   output  tx_valid        4648.6     115.3
u_port_n   output  tx_vc           4634.2     121.4
u_port_n   output  xb_out_flit     9127.0     135.8
u_port_s   input   cfg_cols_m1     9219.0     242.7
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1     9192.7     234.5
u_port_s   input   cfg_x           9189.6     249.7
u_port_s   input   cfg_x_west      9235.9     246.0
u_port_s   input   cfg_y           9227.8     250.6
u_port_s   input   cfg_z           9252.4     242.0
u_port_s   input   rst_n                -         -
u_port_s   input   rx_flit         4634.3      77.2
u_port_s   input   rx_valid        4689.7      85.1
u_port_s   input   rx_vc           4676.8      77.9
u_port_s   input   sa_credit_ok    9130.4     163.0
u_port_s   input   sa_grant        9176.0     140.0
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in         4608.6      95.7
u_port_s   input   xb_in_flit      9119.2     113.0
u_port_s   input   xb_in_valid     9212.2     171.4
u_port_s   input   xb_in_vc        9418.7     146.5
u_port_s   output  err_illegal     9165.7     170.0
u_port_s   output  err_parity      9209.0     154.8
u_port_s   output  rx_credit       4673.7     123.3
u_port_s   output  sa_req_port     9144.1     119.3
u_port_s   output  sa_req_valid    9153.8      91.7
u_port_s   output  sa_req_vc       9151.7      63.0
u_port_s   output  scan_out        4628.4     131.7
u_port_s   output  tx_flit         4629.1     116.4
u_port_s   output  tx_valid        4673.9     133.5
u_port_s   output  tx_vc           4666.7     131.8
u_port_s   output  xb_out_flit     9148.6     126.7
u_port_w   input   cfg_cols_m1     9488.9     116.3
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1     9451.7     125.8
u_port_w   input   cfg_x           9409.9     140.4
u_port_w   input   cfg_x_west      9413.2     163.1
u_port_w   input   cfg_y           9396.8     136.7
u_port_w   input   cfg_z           9484.5     135.5
u_port_w   input   rst_n                -         -
u_port_w   input   rx_flit         4706.6      20.8
u_port_w   input   rx_valid        4717.7      50.9
u_port_w   input   rx_vc           4709.3      47.3
u_port_w   input   sa_credit_ok    9140.9     137.2
u_port_w   input   sa_grant        9159.4     133.3
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in         4662.5      79.6
u_port_w   input   xb_in_flit      9127.2     107.7
u_port_w   input   xb_in_valid     9393.3     105.8
u_port_w   input   xb_in_vc        9573.2      87.2
u_port_w   output  err_illegal     9370.7      53.4
u_port_w   output  err_parity      9330.4      69.9
u_port_w   output  rx_credit       4707.0      54.5
u_port_w   output  sa_req_port     9169.2      82.3
u_port_w   output  sa_req_valid    9170.9      70.3
u_port_w   output  sa_req_vc       9136.5      62.6
u_port_w   output  scan_out        4690.7      58.6
u_port_w   output  tx_flit         4664.0      40.4
u_port_w   output  tx_valid        4707.5      70.9
u_port_w   output  tx_vc           4721.0      56.3
u_port_w   output  xb_out_flit     9134.8     138.6
u_vport    input   cfg_cols_m1     9545.7      98.3
u_vport    input   cfg_rows_m1     9517.0      93.2
u_vport    input   cfg_x           9451.5     128.7
u_vport    input   cfg_x_west      9572.0     104.6
u_vport    input   cfg_y           9436.8     108.2
u_vport    input   cfg_z           9467.8     137.2
u_vport    input   rst_n                -         -
u_vport    input   sa_credit_ok    9125.1     157.0
u_vport    input   sa_grant        9172.9     135.3
u_vport    input   scan_en              -         -
u_vport    input   scan_in         4644.6      69.5
u_vport    input   wrp_capture     4592.7      45.3
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift       4599.5      36.1
u_vport    input   wrp_si          4707.5      57.7
u_vport    input   wrp_update      4645.7      42.2
u_vport    input   xb_in_flit      9154.4      89.5
u_vport    input   xb_in_valid     9236.9     182.9
u_vport    input   xb_in_vc        9536.3      51.1
u_vport    input   z_rx_flit       4718.9       6.4
u_vport    input   z_rx_valid      4772.6      12.0
u_vport    input   z_rx_vc         4770.9      10.8
u_vport    input   z_tx_credit     4762.7      10.1
u_vport    output  err_illegal     9338.0      68.6
u_vport    output  err_parity      9344.0      65.6
u_vport    output  sa_req_port     9138.8     132.7
u_vport    output  sa_req_valid    9163.9      82.9
u_vport    output  sa_req_vc       9141.4      64.5
u_vport    output  scan_out        4643.8      80.7
u_vport    output  tx_credit       9273.3     120.7
u_vport    output  wrp_so          4618.3      96.7
u_vport    output  xb_out_flit     9153.6     110.8
u_vport    output  z_rx_credit     4660.7      47.8
u_vport    output  z_tx_flit       4584.5      49.1
u_vport    output  z_tx_valid      4652.3      58.1
u_vport    output  z_tx_vc         4682.3      48.0
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4064.7      24.4
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4536.8      19.8
input   apb_pstrb         4684.3      13.7
input   apb_pwdata        4787.3      10.3
input   apb_pwrite        4602.7      15.7
input   clu_rdata_in      4717.8      15.0
input   clu_req_in        4739.9      16.9
input   e_rx_flit         4726.8      16.0
input   e_rx_valid        4734.2      26.4
input   e_rx_vc           4720.0      22.7
input   e_tx_credit       4640.6      53.6
input   loc_rx_flit       4732.6      15.5
input   loc_rx_valid      4682.1      22.5
input   loc_rx_vc         4726.0      19.3
input   loc_tx_credit     4579.4      66.8
input   n_rx_flit         4624.8      84.8
input   n_rx_valid        4660.3     103.1
input   n_rx_vc           4643.1      93.6
input   n_tx_credit       4645.3      69.4
input   presetn                -         -
input   rst_n                  -         -
input   s_rx_flit         4634.3      77.2
input   s_rx_valid        4689.7      85.1
input   s_rx_vc           4676.8      77.9
input   s_tx_credit       4643.3      47.3
input   scan_en                -         -
input   scan_in           4608.6      25.4
input   scan_mode              -         -
input   w_rx_flit         4706.6      20.8
input   w_rx_valid        4717.7      50.9
input   w_rx_vc           4709.3      47.3
input   w_tx_credit       4618.1      28.6
input   wrp_capture       4592.7      45.3
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift         4599.5      36.1
input   wrp_si            4707.5      57.7
input   wrp_update        4645.7      42.2
input   z_rx_flit         4718.9       6.4
input   z_rx_valid        4772.6      12.0
input   z_rx_vc           4770.9      10.8
input   z_tx_credit       4762.7      10.1
output  apb_prdata        4773.5      49.9
output  apb_pready        4799.1      54.1
output  apb_pslverr       4803.8      53.1
output  clu_rdata_out     4681.5      41.5
output  clu_req_out       4651.2      53.0
output  e_rx_credit       4693.7      57.0
output  e_tx_flit         4672.6      54.0
output  e_tx_valid        4734.5      58.4
output  e_tx_vc           4730.1      60.0
output  loc_rx_credit     4691.3      44.8
output  loc_tx_flit       4578.1      23.5
output  loc_tx_valid      4758.9      29.9
output  loc_tx_vc         4576.8     105.2
output  n_rx_credit       4620.6     111.7
output  n_tx_flit         4597.5     107.4
output  n_tx_valid        4648.6     115.3
output  n_tx_vc           4634.2     121.4
output  s_rx_credit       4673.7     123.3
output  s_tx_flit         4629.1     116.4
output  s_tx_valid        4673.9     133.5
output  s_tx_vc           4666.7     131.8
output  scan_out          4560.3      37.5
output  w_rx_credit       4707.0      54.5
output  w_tx_flit         4664.0      40.4
output  w_tx_valid        4707.5      70.9
output  w_tx_vc           4721.0      56.3
output  wrp_so            4618.3      96.7
output  z_rx_credit       4660.7      47.8
output  z_tx_flit         4584.5      49.1
output  z_tx_valid        4652.3      58.1
output  z_tx_vc           4682.3      48.0
======  ==============  ========  ========

Verdict: pass
