Flat timing of xp_top, shift mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss        4061.9       0.0      25.4       0.0
ff        4532.1       0.0       6.1       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs     4629.7      17.1
u_port_e   outputs    4586.8      41.7
u_port_n   inputs     4630.2      64.9
u_port_n   outputs    4605.8      55.3
u_port_s   inputs     4626.4      65.9
u_port_s   outputs    4617.3      77.6
u_port_w   inputs     4654.0      17.4
u_port_w   outputs    4629.4      57.5
u_vport    inputs     4602.8       6.1
u_vport    outputs    4612.7      64.2
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1     9269.6     178.2
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1     9247.6     238.6
u_port_e   input   cfg_x           9261.9     196.3
u_port_e   input   cfg_x_west      9503.9     139.5
u_port_e   input   cfg_y           9241.2     191.9
u_port_e   input   cfg_z           9409.3     181.1
u_port_e   input   rst_n                -         -
u_port_e   input   rx_flit         4738.3      17.1
u_port_e   input   rx_valid        4753.4      23.4
u_port_e   input   rx_vc           4745.2      20.4
u_port_e   input   sa_credit_ok    9145.1     156.3
u_port_e   input   sa_grant        9183.6     123.4
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in         4629.7      85.7
u_port_e   input   xb_in_flit      9162.1      85.3
u_port_e   input   xb_in_valid     9319.1     139.8
u_port_e   input   xb_in_vc        9427.6      68.2
u_port_e   output  err_illegal     9284.8     142.9
u_port_e   output  err_parity      9297.1     145.8
u_port_e   output  rx_credit       4702.3      48.8
u_port_e   output  sa_req_port     9147.0     146.4
u_port_e   output  sa_req_valid    9147.4     112.5
u_port_e   output  sa_req_vc       9147.6      83.2
u_port_e   output  scan_out        4586.8     123.0
u_port_e   output  tx_flit         4709.1      41.7
u_port_e   output  tx_valid        4743.2      48.7
u_port_e   output  tx_vc           4735.5      51.0
u_port_e   output  xb_out_flit     9145.1     111.4
u_port_n   input   cfg_cols_m1     9604.6      70.2
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1     9540.5      78.8
u_port_n   input   cfg_x           9574.1      74.5
u_port_n   input   cfg_x_west      9625.1      65.2
u_port_n   input   cfg_y           9615.0      64.9
u_port_n   input   cfg_z           9609.6      69.9
u_port_n   input   rst_n                -         -
u_port_n   input   rx_flit         4636.1      78.0
u_port_n   input   rx_valid        4676.1      92.5
u_port_n   input   rx_vc           4659.2      82.2
u_port_n   input   sa_credit_ok    9210.3     104.7
u_port_n   input   sa_grant        9170.6     114.5
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in         4630.2      83.5
u_port_n   input   xb_in_flit      9151.3     101.6
u_port_n   input   xb_in_valid     9411.1      91.2
u_port_n   input   xb_in_vc        9601.6      67.3
u_port_n   output  err_illegal     9396.9      58.9
u_port_n   output  err_parity      9397.0      55.9
u_port_n   output  rx_credit       4626.7     118.8
u_port_n   output  sa_req_port     9159.8     109.9
u_port_n   output  sa_req_valid    9177.6      66.4
u_port_n   output  sa_req_vc       9161.8      55.3
u_port_n   output  scan_out        4616.7     104.7
u_port_n   output  tx_flit         4605.8     105.2
u_port_n   output  tx_valid        4628.9     126.7
u_port_n   output  tx_vc           4627.7     112.5
u_port_n   output  xb_out_flit     9147.8     133.5
u_port_s   input   cfg_cols_m1     9354.5     191.3
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1     9258.7     225.0
u_port_s   input   cfg_x           9289.0     210.1
u_port_s   input   cfg_x_west      9379.5     197.8
u_port_s   input   cfg_y           9324.0     201.8
u_port_s   input   cfg_z           9320.8     224.4
u_port_s   input   rst_n                -         -
u_port_s   input   rx_flit         4629.1      65.9
u_port_s   input   rx_valid        4694.9      80.1
u_port_s   input   rx_vc           4679.8      74.4
u_port_s   input   sa_credit_ok    9135.5     157.9
u_port_s   input   sa_grant        9175.7     130.7
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in         4626.4      79.1
u_port_s   input   xb_in_flit      9145.7     105.7
u_port_s   input   xb_in_valid     9320.8     129.8
u_port_s   input   xb_in_vc        9419.5      76.8
u_port_s   output  err_illegal     9234.2     180.8
u_port_s   output  err_parity      9333.5     140.5
u_port_s   output  rx_credit       4658.4     101.6
u_port_s   output  sa_req_port     9161.5     141.1
u_port_s   output  sa_req_valid    9171.8      98.5
u_port_s   output  sa_req_vc       9174.6      77.6
u_port_s   output  scan_out        4636.7     100.7
u_port_s   output  tx_flit         4617.3      97.3
u_port_s   output  tx_valid        4660.0     103.8
u_port_s   output  tx_vc           4644.0     109.5
u_port_s   output  xb_out_flit     9151.9     119.4
u_port_w   input   cfg_cols_m1     9452.1      81.9
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1     9490.3      95.8
u_port_w   input   cfg_x           9538.5      86.0
u_port_w   input   cfg_x_west      9486.0     116.1
u_port_w   input   cfg_y           9466.8     109.3
u_port_w   input   cfg_z           9473.4     123.0
u_port_w   input   rst_n                -         -
u_port_w   input   rx_flit         4703.2      17.4
u_port_w   input   rx_valid        4712.6      45.1
u_port_w   input   rx_vc           4726.0      35.1
u_port_w   input   sa_credit_ok    9198.2     113.9
u_port_w   input   sa_grant        9198.1     109.1
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in         4654.0      62.9
u_port_w   input   xb_in_flit      9147.8      81.5
u_port_w   input   xb_in_valid     9369.1     106.4
u_port_w   input   xb_in_vc        9583.4      62.6
u_port_w   output  err_illegal     9331.0      72.7
u_port_w   output  err_parity      9358.0      78.7
u_port_w   output  rx_credit       4684.4      65.5
u_port_w   output  sa_req_port     9170.6     104.3
u_port_w   output  sa_req_valid    9171.5      85.1
u_port_w   output  sa_req_vc       9147.2      66.7
u_port_w   output  scan_out        4670.2      82.2
u_port_w   output  tx_flit         4629.4      57.5
u_port_w   output  tx_valid        4691.9      84.6
u_port_w   output  tx_vc           4701.1      76.8
u_port_w   output  xb_out_flit     9137.8     146.7
u_vport    input   cfg_cols_m1     9521.6      88.0
u_vport    input   cfg_rows_m1     9542.6      92.3
u_vport    input   cfg_x           9543.6      94.8
u_vport    input   cfg_x_west      9597.4      89.1
u_vport    input   cfg_y           9537.0      86.4
u_vport    input   cfg_z           9548.6     109.2
u_vport    input   rst_n                -         -
u_vport    input   sa_credit_ok    9172.9     141.0
u_vport    input   sa_grant        9168.4     120.7
u_vport    input   scan_en              -         -
u_vport    input   scan_in         4671.3      64.5
u_vport    input   wrp_capture     4603.3      44.1
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift       4602.8      42.2
u_vport    input   wrp_si          4704.3      54.6
u_vport    input   wrp_update      4636.8      54.7
u_vport    input   xb_in_flit      9160.2      89.8
u_vport    input   xb_in_valid     9370.7     144.6
u_vport    input   xb_in_vc        9596.6      45.1
u_vport    input   z_rx_flit       4723.5       6.1
u_vport    input   z_rx_valid      4766.2      11.9
u_vport    input   z_rx_vc         4770.3       9.6
u_vport    input   z_tx_credit     4742.5       9.9
u_vport    output  err_illegal     9287.8      83.6
u_vport    output  err_parity      9318.9      83.6
u_vport    output  sa_req_port     9135.3     138.3
u_vport    output  sa_req_valid    9138.6     107.2
u_vport    output  sa_req_vc       9129.8      68.1
u_vport    output  scan_out        4668.2      99.6
u_vport    output  tx_credit       9326.6     133.8
u_vport    output  wrp_so          4692.0     101.0
u_vport    output  xb_out_flit     9178.2     115.3
u_vport    output  z_rx_credit     4691.0      64.2
u_vport    output  z_tx_flit       4612.7      66.5
u_vport    output  z_tx_valid      4710.2      75.6
u_vport    output  z_tx_vc         4715.2      67.8
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4061.9      29.2
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4491.3      22.6
input   apb_pstrb         4718.9      17.2
input   apb_pwdata        4809.7       6.9
input   apb_pwrite        4524.8      12.4
input   clu_rdata_in      4735.0      18.1
input   clu_req_in        4733.2      18.4
input   e_rx_flit         4738.3      17.1
input   e_rx_valid        4753.4      23.4
input   e_rx_vc           4745.2      20.4
input   e_tx_credit       4622.2      54.6
input   loc_rx_flit       4643.7      17.9
input   loc_rx_valid      4733.7      17.8
input   loc_rx_vc         4723.6      21.5
input   loc_tx_credit     4566.5      56.7
input   n_rx_flit         4636.1      78.0
input   n_rx_valid        4676.1      92.5
input   n_rx_vc           4659.2      82.2
input   n_tx_credit       4642.5      61.1
input   presetn                -         -
input   rst_n                  -         -
input   s_rx_flit         4629.1      65.9
input   s_rx_valid        4694.9      80.1
input   s_rx_vc           4679.8      74.4
input   s_tx_credit       4624.8      55.8
input   scan_en                -         -
input   scan_in           4626.4      23.2
input   scan_mode              -         -
input   w_rx_flit         4703.2      17.4
input   w_rx_valid        4712.6      45.1
input   w_rx_vc           4726.0      35.1
input   w_tx_credit       4632.9      27.3
input   wrp_capture       4603.3      44.1
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift         4602.8      42.2
input   wrp_si            4704.3      54.6
input   wrp_update        4636.8      54.7
input   z_rx_flit         4723.5       6.1
input   z_rx_valid        4766.2      11.9
input   z_rx_vc           4770.3       9.6
input   z_tx_credit       4742.5       9.9
output  apb_prdata        4770.0      49.6
output  apb_pready        4807.7      53.0
output  apb_pslverr       4824.0      47.3
output  clu_rdata_out     4633.8      36.5
output  clu_req_out       4658.6      42.1
output  e_rx_credit       4702.3      48.8
output  e_tx_flit         4709.1      41.7
output  e_tx_valid        4743.2      48.7
output  e_tx_vc           4735.5      51.0
output  loc_rx_credit     4636.3      42.4
output  loc_tx_flit       4590.8      23.0
output  loc_tx_valid      4774.2      24.7
output  loc_tx_vc         4702.2      62.6
output  n_rx_credit       4626.7     118.8
output  n_tx_flit         4605.8     105.2
output  n_tx_valid        4628.9     126.7
output  n_tx_vc           4627.7     112.5
output  s_rx_credit       4658.4     101.6
output  s_tx_flit         4617.3      97.3
output  s_tx_valid        4660.0     103.8
output  s_tx_vc           4644.0     109.5
output  scan_out          4581.0      40.3
output  w_rx_credit       4684.4      65.5
output  w_tx_flit         4629.4      57.5
output  w_tx_valid        4691.9      84.6
output  w_tx_vc           4701.1      76.8
output  wrp_so            4692.0     101.0
output  z_rx_credit       4691.0      64.2
output  z_tx_flit         4612.7      66.5
output  z_tx_valid        4710.2      75.6
output  z_tx_vc           4715.2      67.8
======  ==============  ========  ========

Verdict: pass
