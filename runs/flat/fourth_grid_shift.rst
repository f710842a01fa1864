Flat timing of xp_top, shift mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss        4086.7       0.0      27.8       0.0
ff        4547.1       0.0       7.2       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs     4610.6      18.1
u_port_e   outputs    4578.3      43.7
u_port_n   inputs     4634.0      49.5
u_port_n   outputs    4612.4      50.4
u_port_s   inputs     4644.2      58.6
u_port_s   outputs    4608.9      85.8
u_port_w   inputs     4690.8      19.1
u_port_w   outputs    4657.3      74.2
u_vport    inputs     4587.5       9.0
u_vport    outputs    4578.4      42.3
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1     9326.0     189.5
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1     9284.2     186.8
u_port_e   input   cfg_x           9282.4     172.6
u_port_e   input   cfg_x_west      9420.4     173.0
u_port_e   input   cfg_y           9304.1     168.8
u_port_e   input   cfg_z           9293.9     217.2
u_port_e   input   rst_n                -         -
u_port_e   input   rx_flit         4739.9      18.1
u_port_e   input   rx_valid        4747.3      26.9
u_port_e   input   rx_vc           4745.8      20.2
u_port_e   input   sa_credit_ok    9169.2     143.0
u_port_e   input   sa_grant        9164.2     132.3
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in         4610.6      87.7
u_port_e   input   xb_in_flit      9145.0      94.5
u_port_e   input   xb_in_valid     9305.9     143.1
u_port_e   input   xb_in_vc        9457.4      79.2
u_port_e   output  err_illegal     9280.2     147.0
u_port_e   output  err_parity      9268.0     149.1
u_port_e   output  rx_credit       4700.3      45.0
u_port_e   output  sa_req_port     9162.1     138.6
u_port_e   output  sa_req_valid    9175.0     114.9
u_port_e   output  sa_req_vc       9150.5      85.2
u_port_e   output  scan_out        4578.3     107.6
u_port_e   output  tx_flit         4689.8      43.7
u_port_e   output  tx_valid        4750.1      44.6
u_port_e   output  tx_vc           4744.2      48.0
u_port_e   output  xb_out_flit     9157.5     113.7
u_port_n   input   cfg_cols_m1     9597.9      61.7
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1     9562.1      75.6
u_port_n   input   cfg_x           9560.9      83.0
u_port_n   input   cfg_x_west      9607.7      73.5
u_port_n   input   cfg_y           9605.4      49.5
u_port_n   input   cfg_z           9594.8      77.4
u_port_n   input   rst_n                -         -
u_port_n   input   rx_flit         4641.1      80.8
u_port_n   input   rx_valid        4662.0     103.4
u_port_n   input   rx_vc           4653.8      89.0
u_port_n   input   sa_credit_ok    9210.7     103.0
u_port_n   input   sa_grant        9161.6     124.4
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in         4634.0      83.8
u_port_n   input   xb_in_flit      9142.3     101.8
u_port_n   input   xb_in_valid     9396.2      98.4
u_port_n   input   xb_in_vc        9574.8      61.3
u_port_n   output  err_illegal     9253.5      56.1
u_port_n   output  err_parity      9406.1      50.5
u_port_n   output  rx_credit       4632.5     106.4
u_port_n   output  sa_req_port     9175.6     107.5
u_port_n   output  sa_req_valid    9184.8      66.8
u_port_n   output  sa_req_vc       9154.6      50.4
u_port_n   output  scan_out        4631.3     104.7
u_port_n   output  tx_flit         4612.4     102.7
u_port_n   output  tx_valid        4639.7     118.4
u_port_n   output  tx_vc           4628.2     116.0
u_port_n   output  xb_out_flit     9160.1     127.7
u_port_s   input   cfg_cols_m1     9352.0     176.8
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1     9312.3     187.6
u_port_s   input   cfg_x           9314.2     199.3
u_port_s   input   cfg_x_west      9404.4     188.0
u_port_s   input   cfg_y           9296.4     177.7
u_port_s   input   cfg_z           9285.5     225.6
u_port_s   input   rst_n                -         -
u_port_s   input   rx_flit         4644.2      59.4
u_port_s   input   rx_valid        4703.7      68.5
u_port_s   input   rx_vc           4686.6      58.6
u_port_s   input   sa_credit_ok    9167.2     144.4
u_port_s   input   sa_grant        9181.2     118.4
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in         4667.8      65.4
u_port_s   input   xb_in_flit      9159.5     103.6
u_port_s   input   xb_in_valid     9350.9     112.9
u_port_s   input   xb_in_vc        9533.2      84.4
u_port_s   output  err_illegal     9231.0     160.7
u_port_s   output  err_parity      9241.6     181.5
u_port_s   output  rx_credit       4651.3     101.2
u_port_s   output  sa_req_port     9158.1     145.3
u_port_s   output  sa_req_valid    9175.5     115.2
u_port_s   output  sa_req_vc       9169.2      85.8
u_port_s   output  scan_out        4627.2     106.4
u_port_s   output  tx_flit         4608.9     103.3
u_port_s   output  tx_valid        4650.0     112.7
u_port_s   output  tx_vc           4637.3     117.5
u_port_s   output  xb_out_flit     9148.1     120.5
u_port_w   input   cfg_cols_m1     9471.7      92.7
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1     9476.2      83.1
u_port_w   input   cfg_x           9577.5      86.8
u_port_w   input   cfg_x_west      9442.4     152.5
u_port_w   input   cfg_y           9538.0      81.5
u_port_w   input   cfg_z           9315.1     194.3
u_port_w   input   rst_n                -         -
u_port_w   input   rx_flit         4707.8      19.1
u_port_w   input   rx_valid        4722.8      40.8
u_port_w   input   rx_vc           4730.1      33.7
u_port_w   input   sa_credit_ok    9184.2     113.4
u_port_w   input   sa_grant        9193.5     113.1
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in         4690.8      61.6
u_port_w   input   xb_in_flit      9168.3     106.5
u_port_w   input   xb_in_valid     9408.3      89.7
u_port_w   input   xb_in_vc        9587.4      71.0
u_port_w   output  err_illegal     9300.0      81.9
u_port_w   output  err_parity      9356.4      78.1
u_port_w   output  rx_credit       4727.8      84.1
u_port_w   output  sa_req_port     9176.4      95.2
u_port_w   output  sa_req_valid    9154.2      93.6
u_port_w   output  sa_req_vc       9130.2      74.2
u_port_w   output  scan_out        4699.3      91.0
u_port_w   output  tx_flit         4657.3      75.5
u_port_w   output  tx_valid        4721.9      99.8
u_port_w   output  tx_vc           4737.2      89.5
u_port_w   output  xb_out_flit     9149.0     144.7
u_vport    input   cfg_cols_m1     9551.7      88.7
u_vport    input   cfg_rows_m1     9546.3      80.2
u_vport    input   cfg_x           9551.9     107.3
u_vport    input   cfg_x_west      9524.0     112.2
u_vport    input   cfg_y           9481.0      91.7
u_vport    input   cfg_z           9444.4     132.8
u_vport    input   rst_n                -         -
u_vport    input   sa_credit_ok    9166.8     140.1
u_vport    input   sa_grant        9182.9     126.6
u_vport    input   scan_en              -         -
u_vport    input   scan_in         4671.2      70.9
u_vport    input   wrp_capture     4587.5      50.9
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift       4587.6      49.0
u_vport    input   wrp_si          4705.4      53.1
u_vport    input   wrp_update      4647.2      48.1
u_vport    input   xb_in_flit      9173.0      86.9
u_vport    input   xb_in_valid     9367.0     135.0
u_vport    input   xb_in_vc        9525.8      62.3
u_vport    input   z_rx_flit       4719.2       9.0
u_vport    input   z_rx_valid      4761.9      14.8
u_vport    input   z_rx_vc         4766.0      12.6
u_vport    input   z_tx_credit     4738.2      12.8
u_vport    output  err_illegal     9284.8      76.9
u_vport    output  err_parity      9334.6      72.8
u_vport    output  sa_req_port     9160.2     137.4
u_vport    output  sa_req_valid    9181.5     108.5
u_vport    output  sa_req_vc       9144.5      61.9
u_vport    output  scan_out        4639.8      74.8
u_vport    output  tx_credit       9280.0     129.1
u_vport    output  wrp_so          4673.0      82.7
u_vport    output  xb_out_flit     9189.0     118.2
u_vport    output  z_rx_credit     4656.8      43.3
u_vport    output  z_tx_flit       4578.4      45.6
u_vport    output  z_tx_valid      4676.0      50.1
u_vport    output  z_tx_vc         4681.0      42.3
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4086.7      25.3
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4402.6      21.8
input   apb_pstrb         4698.0      14.9
input   apb_pwdata        4805.0       7.2
input   apb_pwrite        4444.2      11.8
input   clu_rdata_in      4750.0      14.2
input   clu_req_in        4741.1      15.1
input   e_rx_flit         4739.9      18.1
input   e_rx_valid        4747.3      26.9
input   e_rx_vc           4745.8      20.2
input   e_tx_credit       4630.1      48.3
input   loc_rx_flit       4655.9      20.6
input   loc_rx_valid      4693.3      37.8
input   loc_rx_vc         4668.7      34.6
input   loc_tx_credit     4557.2      63.2
input   n_rx_flit         4641.1      80.8
input   n_rx_valid        4662.0     103.4
input   n_rx_vc           4653.8      89.0
input   n_tx_credit       4643.0      61.5
input   presetn                -         -
input   rst_n                  -         -
input   s_rx_flit         4644.2      59.4
input   s_rx_valid        4703.7      68.5
input   s_rx_vc           4686.6      58.6
input   s_tx_credit       4634.1      50.4
input   scan_en                -         -
input   scan_in           4610.6      25.4
input   scan_mode              -         -
input   w_rx_flit         4707.8      19.1
input   w_rx_valid        4722.8      40.8
input   w_rx_vc           4730.1      33.7
input   w_tx_credit       4630.6      24.8
input   wrp_capture       4587.5      50.9
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift         4587.6      49.0
input   wrp_si            4705.4      53.1
input   wrp_update        4647.2      48.1
input   z_rx_flit         4719.2       9.0
input   z_rx_valid        4761.9      14.8
input   z_rx_vc           4766.0      12.6
input   z_tx_credit       4738.2      12.8
output  apb_prdata        4764.2      47.9
output  apb_pready        4803.1      54.2
output  apb_pslverr       4814.0      50.7
output  clu_rdata_out     4659.9      36.3
output  clu_req_out       4672.6      42.4
output  e_rx_credit       4700.3      45.0
output  e_tx_flit         4689.8      43.7
output  e_tx_valid        4750.1      44.6
output  e_tx_vc           4744.2      48.0
output  loc_rx_credit     4619.6      45.9
output  loc_tx_flit       4572.2      27.2
output  loc_tx_valid      4763.0      30.0
output  loc_tx_vc         4620.0     100.3
output  n_rx_credit       4632.5     106.4
output  n_tx_flit         4612.4     102.7
output  n_tx_valid        4639.7     118.4
output  n_tx_vc           4628.2     116.0
output  s_rx_credit       4651.3     101.2
output  s_tx_flit         4608.9     103.3
output  s_tx_valid        4650.0     112.7
output  s_tx_vc           4637.3     117.5
output  scan_out          4510.6      39.7
output  w_rx_credit       4727.8      84.1
output  w_tx_flit         4657.3      75.5
output  w_tx_valid        4721.9      99.8
output  w_tx_vc           4737.2      89.5
output  wrp_so            4673.0      82.7
output  z_rx_credit       4656.8      43.3
output  z_tx_flit         4578.4      45.6
output  z_tx_valid        4676.0      50.1
output  z_tx_vc           4681.0      42.3
======  ==============  ========  ========

Verdict: pass
