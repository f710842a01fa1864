Flat timing of xp_top, shift mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss        4115.6       0.0      25.9       0.0
ff        4555.3       0.0       5.9       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs     4642.4      15.5
u_port_e   outputs    4612.0      51.9
u_port_n   inputs     4634.3      67.1
u_port_n   outputs    4617.2      55.5
u_port_s   inputs     4649.6      63.9
u_port_s   outputs    4609.4      74.3
u_port_w   inputs     4658.8      16.0
u_port_w   outputs    4639.2      52.0
u_vport    inputs     4605.4       5.9
u_vport    outputs    4605.9      63.3
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1     9279.5     196.5
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1     9299.5     165.8
u_port_e   input   cfg_x           9247.1     183.0
u_port_e   input   cfg_x_west      9338.0     200.5
u_port_e   input   cfg_y           9239.5     182.1
u_port_e   input   cfg_z           9413.9     181.6
u_port_e   input   rst_n                -         -
u_port_e   input   rx_flit         4695.3      15.5
u_port_e   input   rx_valid        4754.3      23.6
u_port_e   input   rx_vc           4753.2      17.3
u_port_e   input   sa_credit_ok    9183.8     151.0
u_port_e   input   sa_grant        9202.1     131.3
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in         4642.4      78.4
u_port_e   input   xb_in_flit      9159.4      98.5
u_port_e   input   xb_in_valid     9302.6     143.5
u_port_e   input   xb_in_vc        9470.1      74.1
u_port_e   output  err_illegal     9314.9     124.5
u_port_e   output  err_parity      9314.7     140.3
u_port_e   output  rx_credit       4671.4      74.1
u_port_e   output  sa_req_port     9146.0     136.6
u_port_e   output  sa_req_valid    9148.5     100.4
u_port_e   output  sa_req_vc       9169.1      82.0
u_port_e   output  scan_out        4612.0     117.1
u_port_e   output  tx_flit         4639.4      51.9
u_port_e   output  tx_valid        4686.3      71.6
u_port_e   output  tx_vc           4673.2      74.0
u_port_e   output  xb_out_flit     9146.8     110.4
u_port_n   input   cfg_cols_m1     9553.2      73.8
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1     9560.4      77.2
u_port_n   input   cfg_x           9592.1      78.5
u_port_n   input   cfg_x_west      9587.5      81.4
u_port_n   input   cfg_y           9600.4      76.4
u_port_n   input   cfg_z           9569.4      93.7
u_port_n   input   rst_n                -         -
u_port_n   input   rx_flit         4651.0      76.6
u_port_n   input   rx_valid        4676.9      92.6
u_port_n   input   rx_vc           4671.9      77.3
u_port_n   input   sa_credit_ok    9215.6     108.7
u_port_n   input   sa_grant        9160.7     125.6
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in         4634.3      79.2
u_port_n   input   xb_in_flit      9150.6     118.0
u_port_n   input   xb_in_valid     9406.5      95.6
u_port_n   input   xb_in_vc        9596.7      67.1
u_port_n   output  err_illegal     9305.6      70.5
u_port_n   output  err_parity      9379.7      73.0
u_port_n   output  rx_credit       4644.1     108.0
u_port_n   output  sa_req_port     9184.3     101.4
u_port_n   output  sa_req_valid    9183.1      69.1
u_port_n   output  sa_req_vc       9182.2      55.5
u_port_n   output  scan_out        4631.7     106.9
u_port_n   output  tx_flit         4617.2     104.7
u_port_n   output  tx_valid        4652.4     110.7
u_port_n   output  tx_vc           4643.0     115.5
u_port_n   output  xb_out_flit     9154.0     126.7
u_port_s   input   cfg_cols_m1     9301.1     217.8
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1     9317.8     219.0
u_port_s   input   cfg_x           9316.6     195.3
u_port_s   input   cfg_x_west      9321.6     217.9
u_port_s   input   cfg_y           9260.2     197.2
u_port_s   input   cfg_z           9308.0     229.8
u_port_s   input   rst_n                -         -
u_port_s   input   rx_flit         4650.7      64.9
u_port_s   input   rx_valid        4706.1      70.1
u_port_s   input   rx_vc           4695.0      63.9
u_port_s   input   sa_credit_ok    9177.2     155.2
u_port_s   input   sa_grant        9192.3     123.1
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in         4649.6      84.8
u_port_s   input   xb_in_flit      9146.8     116.0
u_port_s   input   xb_in_valid     9415.9      91.3
u_port_s   input   xb_in_vc        9579.2      80.2
u_port_s   output  err_illegal     9308.4     147.9
u_port_s   output  err_parity      9326.5     145.8
u_port_s   output  rx_credit       4658.1     102.6
u_port_s   output  sa_req_port     9168.1     135.1
u_port_s   output  sa_req_valid    9184.2     107.8
u_port_s   output  sa_req_vc       9168.1      74.3
u_port_s   output  scan_out        4639.2      97.3
u_port_s   output  tx_flit         4609.4     100.3
u_port_s   output  tx_valid        4652.5     107.4
u_port_s   output  tx_vc           4641.4     109.1
u_port_s   output  xb_out_flit     9145.6     112.2
u_port_w   input   cfg_cols_m1     9487.5     108.7
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1     9491.7      96.9
u_port_w   input   cfg_x           9498.0      92.2
u_port_w   input   cfg_x_west      9464.5     137.1
u_port_w   input   cfg_y           9520.0      91.5
u_port_w   input   cfg_z           9474.2     134.5
u_port_w   input   rst_n                -         -
u_port_w   input   rx_flit         4712.4      16.0
u_port_w   input   rx_valid        4726.6      44.5
u_port_w   input   rx_vc           4725.4      39.2
u_port_w   input   sa_credit_ok    9185.5     111.6
u_port_w   input   sa_grant        9205.3     111.7
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in         4658.8      71.3
u_port_w   input   xb_in_flit      9155.7      82.6
u_port_w   input   xb_in_valid     9400.7      97.0
u_port_w   input   xb_in_vc        9576.2      77.5
u_port_w   output  err_illegal     9295.6      83.8
u_port_w   output  err_parity      9273.9      86.8
u_port_w   output  rx_credit       4696.2      62.1
u_port_w   output  sa_req_port     9198.8      81.0
u_port_w   output  sa_req_valid    9189.8      80.9
u_port_w   output  sa_req_vc       9147.3      65.7
u_port_w   output  scan_out        4672.5      80.4
u_port_w   output  tx_flit         4639.2      52.0
u_port_w   output  tx_valid        4692.1      83.7
u_port_w   output  tx_vc           4705.4      73.5
u_port_w   output  xb_out_flit     9157.7     135.1
u_vport    input   cfg_cols_m1     9522.4     113.4
u_vport    input   cfg_rows_m1     9521.6      86.1
u_vport    input   cfg_x           9596.4      86.5
u_vport    input   cfg_x_west      9563.1     102.4
u_vport    input   cfg_y           9527.4      99.0
u_vport    input   cfg_z           9517.4     123.6
u_vport    input   rst_n                -         -
u_vport    input   sa_credit_ok    9171.2     139.1
u_vport    input   sa_grant        9176.4     128.6
u_vport    input   scan_en              -         -
u_vport    input   scan_in         4671.5      61.9
u_vport    input   wrp_capture     4607.0      40.5
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift       4605.4      39.5
u_vport    input   wrp_si          4700.3      56.7
u_vport    input   wrp_update      4643.6      48.3
u_vport    input   xb_in_flit      9183.5      81.2
u_vport    input   xb_in_valid     9339.5     149.0
u_vport    input   xb_in_vc        9466.4     104.5
u_vport    input   z_rx_flit       4722.2       5.9
u_vport    input   z_rx_valid      4764.9      11.7
u_vport    input   z_rx_vc         4769.0       9.5
u_vport    input   z_tx_credit     4741.2       9.7
u_vport    output  err_illegal     9315.8      68.2
u_vport    output  err_parity      9329.1      75.5
u_vport    output  sa_req_port     9164.0     144.2
u_vport    output  sa_req_valid    9159.9     106.6
u_vport    output  sa_req_vc       9148.0      79.8
u_vport    output  scan_out        4675.0     100.3
u_vport    output  tx_credit       9328.9     111.9
u_vport    output  wrp_so          4661.0     109.7
u_vport    output  xb_out_flit     9174.1     121.4
u_vport    output  z_rx_credit     4684.2      64.2
u_vport    output  z_tx_flit       4605.9      66.5
u_vport    output  z_tx_valid      4703.4      71.0
u_vport    output  z_tx_vc         4708.4      63.3
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4115.6      34.2
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4423.8      21.5
input   apb_pstrb         4719.9      18.2
input   apb_pwdata        4796.8       6.9
input   apb_pwrite        4468.9      11.6
input   clu_rdata_in      4744.6      10.7
input   clu_req_in        4729.3      14.5
input   e_rx_flit         4695.3      15.5
input   e_rx_valid        4754.3      23.6
input   e_rx_vc           4753.2      17.3
input   e_tx_credit       4635.2      50.2
input   loc_rx_flit       4709.1      16.4
input   loc_rx_valid      4693.7      36.0
input   loc_rx_vc         4686.8      30.6
input   loc_tx_credit     4577.2      52.4
input   n_rx_flit         4651.0      76.6
input   n_rx_valid        4676.9      92.6
input   n_rx_vc           4671.9      77.3
input   n_tx_credit       4629.3      59.1
input   presetn                -         -
input   rst_n                  -         -
input   s_rx_flit         4650.7      64.9
input   s_rx_valid        4706.1      70.1
input   s_rx_vc           4695.0      63.9
input   s_tx_credit       4632.1      49.4
input   scan_en                -         -
input   scan_in           4634.3      20.5
input   scan_mode              -         -
input   w_rx_flit         4712.4      16.0
input   w_rx_valid        4726.6      44.5
input   w_rx_vc           4725.4      39.2
input   w_tx_credit       4628.9      21.2
input   wrp_capture       4607.0      40.5
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift         4605.4      39.5
input   wrp_si            4700.3      56.7
input   wrp_update        4643.6      48.3
input   z_rx_flit         4722.2       5.9
input   z_rx_valid        4764.9      11.7
input   z_rx_vc           4769.0       9.5
input   z_tx_credit       4741.2       9.7
output  apb_prdata        4776.9      47.3
output  apb_pready        4806.7      53.9
output  apb_pslverr       4813.4      52.0
output  clu_rdata_out     4675.3      37.5
output  clu_req_out       4678.2      41.5
output  e_rx_credit       4671.4      74.1
output  e_tx_flit         4639.4      51.9
output  e_tx_valid        4686.3      71.6
output  e_tx_vc           4673.2      74.0
output  loc_rx_credit     4668.9      46.0
output  loc_tx_flit       4589.2      26.6
output  loc_tx_valid      4764.9      30.3
output  loc_tx_vc         4649.6      57.4
output  n_rx_credit       4644.1     108.0
output  n_tx_flit         4617.2     104.7
output  n_tx_valid        4652.4     110.7
output  n_tx_vc           4643.0     115.5
output  s_rx_credit       4658.1     102.6
output  s_tx_flit         4609.4     100.3
output  s_tx_valid        4652.5     107.4
output  s_tx_vc           4641.4     109.1
output  scan_out          4562.0      38.4
output  w_rx_credit       4696.2      62.1
output  w_tx_flit         4639.2      52.0
output  w_tx_valid        4692.1      83.7
output  w_tx_vc           4705.4      73.5
output  wrp_so            4661.0     109.7
output  z_rx_credit       4684.2      64.2
output  z_tx_flit         4605.9      66.5
output  z_tx_valid        4703.4      71.0
output  z_tx_vc           4708.4      63.3
======  ==============  ========  ========

Verdict: pass
