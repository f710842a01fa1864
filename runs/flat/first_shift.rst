Flat timing of xp_top, shift mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss        4134.7       0.0       7.1       0.0
ff        4565.8       0.0      -4.1    -103.5
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs     4628.4      10.9
u_port_e   outputs    4596.6      54.5
u_port_n   inputs     4647.2      71.4
u_port_n   outputs    4608.0      64.4
u_port_s   inputs     4639.3      67.1
u_port_s   outputs    4620.0      60.9
u_port_w   inputs     4672.4       7.7
u_port_w   outputs    4608.6      53.4
u_vport    inputs     4597.4      -4.1
u_vport    outputs    4615.0      57.7
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1     9273.0     171.3
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1     9245.1     236.4
u_port_e   input   cfg_x           9269.8     206.9
u_port_e   input   cfg_x_west      9359.7     203.3
u_port_e   input   cfg_y           9304.0     205.5
u_port_e   input   cfg_z           9384.1     197.6
u_port_e   input   rst_n                -         -
u_port_e   input   rx_flit         4751.7      14.8
u_port_e   input   rx_valid        4779.2      15.6
u_port_e   input   rx_vc           4776.0      10.9
u_port_e   input   sa_credit_ok    9168.9     148.0
u_port_e   input   sa_grant        9196.4     140.2
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in         4628.4      85.4
u_port_e   input   xb_in_flit      9165.4     112.3
u_port_e   input   xb_in_valid     9320.7     147.9
u_port_e   input   xb_in_vc        9409.2     108.1
u_port_e   output  err_illegal     9221.8     126.6
u_port_e   output  err_parity      9277.1     129.6
u_port_e   output  rx_credit       4644.6      83.6
u_port_e   output  sa_req_port     9166.6     127.4
u_port_e   output  sa_req_valid    9170.9     103.0
u_port_e   output  sa_req_vc       9146.3      78.6
u_port_e   output  scan_out        4596.6     114.6
u_port_e   output  tx_flit         4632.1      54.5
u_port_e   output  tx_valid        4647.6      86.1
u_port_e   output  tx_vc           4644.1      87.5
u_port_e   output  xb_out_flit     9144.0     103.6
u_port_n   input   cfg_cols_m1     9585.3      78.3
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1     9535.4      89.4
u_port_n   input   cfg_x           9490.6      82.0
u_port_n   input   cfg_x_west      9601.5      78.0
u_port_n   input   cfg_y           9591.1      84.2
u_port_n   input   cfg_z           9581.9      85.3
u_port_n   input   rst_n                -         -
u_port_n   input   rx_flit         4654.0      74.2
u_port_n   input   rx_valid        4687.1      83.9
u_port_n   input   rx_vc           4677.4      73.9
u_port_n   input   sa_credit_ok    9203.8     108.1
u_port_n   input   sa_grant        9184.5     117.9
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in         4647.2      78.6
u_port_n   input   xb_in_flit      9147.9     113.4
u_port_n   input   xb_in_valid     9399.4      99.5
u_port_n   input   xb_in_vc        9612.7      71.4
u_port_n   output  err_illegal     9270.0      85.2
u_port_n   output  err_parity      9366.9      80.6
u_port_n   output  rx_credit       4632.9     105.7
u_port_n   output  sa_req_port     9194.6      99.9
u_port_n   output  sa_req_valid    9206.5      71.4
u_port_n   output  sa_req_vc       9150.3      64.4
u_port_n   output  scan_out        4625.2     103.3
u_port_n   output  tx_flit         4608.0     104.7
u_port_n   output  tx_valid        4634.8     122.3
u_port_n   output  tx_vc           4626.1     118.2
u_port_n   output  xb_out_flit     9149.0     137.1
u_port_s   input   cfg_cols_m1     9282.0     216.7
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1     9288.8     214.3
u_port_s   input   cfg_x           9252.5     227.4
u_port_s   input   cfg_x_west      9340.4     221.5
u_port_s   input   cfg_y           9283.4     222.0
u_port_s   input   cfg_z           9360.3     220.2
u_port_s   input   rst_n                -         -
u_port_s   input   rx_flit         4647.9      67.1
u_port_s   input   rx_valid        4690.8      80.2
u_port_s   input   rx_vc           4688.7      68.0
u_port_s   input   sa_credit_ok    9163.0     159.7
u_port_s   input   sa_grant        9176.6     147.6
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in         4639.3      84.7
u_port_s   input   xb_in_flit      9148.8     121.3
u_port_s   input   xb_in_valid     9365.4     116.9
u_port_s   input   xb_in_vc        9479.3     131.9
u_port_s   output  err_illegal     9263.7     159.5
u_port_s   output  err_parity      9304.8     139.9
u_port_s   output  rx_credit       4661.9      99.4
u_port_s   output  sa_req_port     9178.7     121.8
u_port_s   output  sa_req_valid    9194.6      98.7
u_port_s   output  sa_req_vc       9190.7      60.9
u_port_s   output  scan_out        4644.2      97.2
u_port_s   output  tx_flit         4620.0      91.0
u_port_s   output  tx_valid        4666.8      99.7
u_port_s   output  tx_vc           4653.2     106.7
u_port_s   output  xb_out_flit     9164.1     102.1
u_port_w   input   cfg_cols_m1     9527.6     110.1
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1     9552.8      94.2
u_port_w   input   cfg_x           9407.3     127.0
u_port_w   input   cfg_x_west      9436.4     149.7
u_port_w   input   cfg_y           9425.7     136.3
u_port_w   input   cfg_z           9443.0     146.5
u_port_w   input   rst_n                -         -
u_port_w   input   rx_flit         4719.4       7.7
u_port_w   input   rx_valid        4730.2      41.1
u_port_w   input   rx_vc           4724.5      34.8
u_port_w   input   sa_credit_ok    9178.0     125.4
u_port_w   input   sa_grant        9189.1     127.3
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in         4672.4      61.8
u_port_w   input   xb_in_flit      9157.5     122.3
u_port_w   input   xb_in_valid     9394.6     100.2
u_port_w   input   xb_in_vc        9565.5      86.8
u_port_w   output  err_illegal     9255.4      93.0
u_port_w   output  err_parity      9293.1      74.5
u_port_w   output  rx_credit       4635.2      79.5
u_port_w   output  sa_req_port     9197.4      76.7
u_port_w   output  sa_req_valid    9192.2      75.1
u_port_w   output  sa_req_vc       9159.5      53.4
u_port_w   output  scan_out        4679.1      79.1
u_port_w   output  tx_flit         4608.6      56.8
u_port_w   output  tx_valid        4714.1      61.9
u_port_w   output  tx_vc           4713.2      63.3
u_port_w   output  xb_out_flit     9155.9     127.0
u_vport    input   cfg_cols_m1     9574.7      85.9
u_vport    input   cfg_rows_m1     9544.0     105.3
u_vport    input   cfg_x           9504.3      95.3
u_vport    input   cfg_x_west      9597.8      92.3
u_vport    input   cfg_y           9499.3     111.8
u_vport    input   cfg_z           9596.5      95.6
u_vport    input   rst_n                -         -
u_vport    input   sa_credit_ok    9149.5     151.9
u_vport    input   sa_grant        9186.1     142.8
u_vport    input   scan_en              -         -
u_vport    input   scan_in         4676.7      67.4
u_vport    input   wrp_capture     4601.7      46.6
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift       4597.4      35.6
u_vport    input   wrp_si          4745.5      37.6
u_vport    input   wrp_update      4654.2      40.8
u_vport    input   xb_in_flit      9169.9      71.0
u_vport    input   xb_in_valid     9290.0     166.6
u_vport    input   xb_in_vc        9575.0      83.9
u_vport    input   z_rx_flit       4750.6      -4.1
u_vport    input   z_rx_valid      4806.1      -3.6
u_vport    input   z_rx_vc         4796.4      -1.2
u_vport    input   z_tx_credit     4774.1       1.2
u_vport    output  err_illegal     9317.1      64.3
u_vport    output  err_parity      9258.0      82.8
u_vport    output  sa_req_port     9148.3     123.5
u_vport    output  sa_req_valid    9167.4      93.6
u_vport    output  sa_req_vc       9172.3      57.7
u_vport    output  scan_out        4678.1      92.9
u_vport    output  tx_credit       9327.0     115.6
u_vport    output  wrp_so          4707.2      96.6
u_vport    output  xb_out_flit     9181.5     118.1
u_vport    output  z_rx_credit     4684.6      58.6
u_vport    output  z_tx_flit       4615.0      64.0
u_vport    output  z_tx_valid      4708.4      65.3
u_vport    output  z_tx_vc         4710.6      61.2
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4134.7      28.7
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4432.0      23.0
input   apb_pstrb         4722.5      16.7
input   apb_pwdata        4805.8       7.0
input   apb_pwrite        4477.0      12.1
input   clu_rdata_in      4741.4       4.0
input   clu_req_in        4739.1       4.7
input   e_rx_flit         4751.7      14.8
input   e_rx_valid        4779.2      15.6
input   e_rx_vc           4776.0      10.9
input   e_tx_credit       4648.3      45.3
input   loc_rx_flit       4740.4       7.3
input   loc_rx_valid      4694.0      27.7
input   loc_rx_vc         4715.6      12.3
input   loc_tx_credit     4584.8      52.3
input   n_rx_flit         4654.0      74.2
input   n_rx_valid        4687.1      83.9
input   n_rx_vc           4677.4      73.9
input   n_tx_credit       4647.9      53.0
input   presetn                -         -
input   rst_n                  -         -
input   s_rx_flit         4647.9      67.1
input   s_rx_valid        4690.8      80.2
input   s_rx_vc           4688.7      68.0
input   s_tx_credit       4649.4      40.7
input   scan_en                -         -
input   scan_in           4628.4      10.3
input   scan_mode              -         -
input   w_rx_flit         4719.4       7.7
input   w_rx_valid        4730.2      41.1
input   w_rx_vc           4724.5      34.8
input   w_tx_credit       4644.2      21.1
input   wrp_capture       4601.7      46.6
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift         4597.4      35.6
input   wrp_si            4745.5      37.6
input   wrp_update        4654.2      40.8
input   z_rx_flit         4750.6      -4.1
input   z_rx_valid        4806.1      -3.6
input   z_rx_vc           4796.4      -1.2
input   z_tx_credit       4774.1       1.2
output  apb_prdata        4766.5      48.1
output  apb_pready        4801.9      55.4
output  apb_pslverr       4803.6      55.7
output  clu_rdata_out     4661.1      43.4
output  clu_req_out       4661.9      55.5
output  e_rx_credit       4644.6      83.6
output  e_tx_flit         4632.1      54.5
output  e_tx_valid        4647.6      86.1
output  e_tx_vc           4644.1      87.5
output  loc_rx_credit     4628.7      66.5
output  loc_tx_flit       4563.2      32.3
output  loc_tx_valid      4746.8      38.5
output  loc_tx_vc         4613.9      90.5
output  n_rx_credit       4632.9     105.7
output  n_tx_flit         4608.0     104.7
output  n_tx_valid        4634.8     122.3
output  n_tx_vc           4626.1     118.2
output  s_rx_credit       4661.9      99.4
output  s_tx_flit         4620.0      91.0
output  s_tx_valid        4666.8      99.7
output  s_tx_vc           4653.2     106.7
output  scan_out          4578.7      39.7
output  w_rx_credit       4635.2      79.5
output  w_tx_flit         4608.6      56.8
output  w_tx_valid        4714.1      61.9
output  w_tx_vc           4713.2      63.3
output  wrp_so            4707.2      96.6
output  z_rx_credit       4684.6      58.6
output  z_tx_flit         4615.0      64.0
output  z_tx_valid        4708.4      65.3
output  z_tx_vc           4710.6      61.2
======  ==============  ========  ========

Verdict: fail

* hold at ff misses by 4.1 ps
