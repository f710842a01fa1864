Flat timing of xp_top, shift mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss        4078.0       0.0      28.7       0.0
ff        4540.5       0.0       8.3       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs     4602.8      16.8
u_port_e   outputs    4592.3      42.8
u_port_n   inputs     4603.1      64.0
u_port_n   outputs    4604.2      46.3
u_port_s   inputs     4622.2      67.9
u_port_s   outputs    4596.1      87.1
u_port_w   inputs     4688.0      17.3
u_port_w   outputs    4652.7      52.9
u_vport    inputs     4577.7       9.6
u_vport    outputs    4620.1      58.7
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1     9316.9     161.1
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1     9274.8     141.6
u_port_e   input   cfg_x           9314.3     135.5
u_port_e   input   cfg_x_west      9343.4     186.7
u_port_e   input   cfg_y           9270.1     240.5
u_port_e   input   cfg_z           9377.8     176.7
u_port_e   input   rst_n                -         -
u_port_e   input   rx_flit         4735.8      16.8
u_port_e   input   rx_valid        4749.9      20.6
u_port_e   input   rx_vc           4738.4      20.3
u_port_e   input   sa_credit_ok    9131.8     163.4
u_port_e   input   sa_grant        9148.0     132.4
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in         4602.8      96.6
u_port_e   input   xb_in_flit      9122.2      96.5
u_port_e   input   xb_in_valid     9249.3     156.9
u_port_e   input   xb_in_vc        9448.2      76.5
u_port_e   output  err_illegal     9249.3     140.2
u_port_e   output  err_parity      9241.8     137.9
u_port_e   output  rx_credit       4707.9      48.0
u_port_e   output  sa_req_port     9131.1     141.9
u_port_e   output  sa_req_valid    9144.5     118.2
u_port_e   output  sa_req_vc       9126.1      83.8
u_port_e   output  scan_out        4592.3     122.2
u_port_e   output  tx_flit         4714.3      42.8
u_port_e   output  tx_valid        4746.4      47.4
u_port_e   output  tx_vc           4738.8      49.1
u_port_e   output  xb_out_flit     9124.3     116.0
u_port_n   input   cfg_cols_m1     9567.7      77.4
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1     9557.1      75.0
u_port_n   input   cfg_x           9562.7      64.0
u_port_n   input   cfg_x_west      9576.8      83.0
u_port_n   input   cfg_y           9533.9      72.2
u_port_n   input   cfg_z           9611.1      70.4
u_port_n   input   rst_n                -         -
u_port_n   input   rx_flit         4626.6      82.0
u_port_n   input   rx_valid        4666.2      99.6
u_port_n   input   rx_vc           4653.2      87.1
u_port_n   input   sa_credit_ok    9226.6     113.8
u_port_n   input   sa_grant        9149.1     118.6
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in         4603.1      78.6
u_port_n   input   xb_in_flit      9121.3     103.1
u_port_n   input   xb_in_valid     9410.3      90.2
u_port_n   input   xb_in_vc        9575.7      78.6
u_port_n   output  err_illegal     9371.2      46.3
u_port_n   output  err_parity      9390.5      55.5
u_port_n   output  rx_credit       4634.7     110.0
u_port_n   output  sa_req_port     9168.6     107.4
u_port_n   output  sa_req_valid    9164.5      66.0
u_port_n   output  sa_req_vc       9135.3      49.4
u_port_n   output  scan_out        4635.2      97.0
u_port_n   output  tx_flit         4604.2     102.0
u_port_n   output  tx_valid        4640.0     116.7
u_port_n   output  tx_vc           4637.4     112.2
u_port_n   output  xb_out_flit     9123.1     135.4
u_port_s   input   cfg_cols_m1     9309.5     197.5
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1     9333.3     193.5
u_port_s   input   cfg_x           9308.3     192.4
u_port_s   input   cfg_x_west      9331.8     203.6
u_port_s   input   cfg_y           9298.5     206.5
u_port_s   input   cfg_z           9364.6     195.5
u_port_s   input   rst_n                -         -
u_port_s   input   rx_flit         4622.2      67.9
u_port_s   input   rx_valid        4690.6      81.5
u_port_s   input   rx_vc           4665.0      75.1
u_port_s   input   sa_credit_ok    9129.1     163.9
u_port_s   input   sa_grant        9155.9     135.4
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in         4644.2      70.8
u_port_s   input   xb_in_flit      9123.9     114.1
u_port_s   input   xb_in_valid     9319.2     132.7
u_port_s   input   xb_in_vc        9557.2      76.6
u_port_s   output  err_illegal     9326.4     146.1
u_port_s   output  err_parity      9223.1     159.0
u_port_s   output  rx_credit       4639.1     110.1
u_port_s   output  sa_req_port     9121.4     156.7
u_port_s   output  sa_req_valid    9140.9     111.7
u_port_s   output  sa_req_vc       9144.3      87.1
u_port_s   output  scan_out        4596.1     106.4
u_port_s   output  tx_flit         4597.3     100.1
u_port_s   output  tx_valid        4644.0     111.2
u_port_s   output  tx_vc           4625.0     115.3
u_port_s   output  xb_out_flit     9124.5     114.0
u_port_w   input   cfg_cols_m1     9522.8     111.6
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1     9450.7      92.1
u_port_w   input   cfg_x           9441.9      95.8
u_port_w   input   cfg_x_west      9471.5     129.8
u_port_w   input   cfg_y           9524.1      85.7
u_port_w   input   cfg_z           9492.2     126.5
u_port_w   input   rst_n                -         -
u_port_w   input   rx_flit         4693.6      17.3
u_port_w   input   rx_valid        4720.4      41.5
u_port_w   input   rx_vc           4729.0      33.2
u_port_w   input   sa_credit_ok    9161.9     120.3
u_port_w   input   sa_grant        9168.0     110.6
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in         4688.0      59.6
u_port_w   input   xb_in_flit      9121.7      95.0
u_port_w   input   xb_in_valid     9358.1     110.8
u_port_w   input   xb_in_vc        9569.3      76.5
u_port_w   output  err_illegal     9357.3      66.6
u_port_w   output  err_parity      9344.2      80.9
u_port_w   output  rx_credit       4688.9      62.0
u_port_w   output  sa_req_port     9156.3     101.7
u_port_w   output  sa_req_valid    9157.2      58.4
u_port_w   output  sa_req_vc       9123.4      62.6
u_port_w   output  scan_out        4652.7      80.3
u_port_w   output  tx_flit         4653.7      52.9
u_port_w   output  tx_valid        4693.7      75.1
u_port_w   output  tx_vc           4700.4      70.7
u_port_w   output  xb_out_flit     9123.6     133.6
u_vport    input   cfg_cols_m1     9537.6     105.7
u_vport    input   cfg_rows_m1     9540.6      81.5
u_vport    input   cfg_x           9522.6      87.8
u_vport    input   cfg_x_west      9572.0      98.1
u_vport    input   cfg_y           9513.6      96.6
u_vport    input   cfg_z           9543.5     102.6
u_vport    input   rst_n                -         -
u_vport    input   sa_credit_ok    9130.8     162.8
u_vport    input   sa_grant        9134.7     141.1
u_vport    input   scan_en              -         -
u_vport    input   scan_in         4644.5      71.4
u_vport    input   wrp_capture     4577.7      51.7
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift       4590.9      39.3
u_vport    input   wrp_si          4709.5      52.0
u_vport    input   wrp_update      4632.7      49.0
u_vport    input   xb_in_flit      9134.7      84.8
u_vport    input   xb_in_valid     9332.6     157.0
u_vport    input   xb_in_vc        9491.0      64.6
u_vport    input   z_rx_flit       4710.4       9.6
u_vport    input   z_rx_valid      4764.1      15.3
u_vport    input   z_rx_vc         4762.4      14.0
u_vport    input   z_tx_credit     4754.2      13.3
u_vport    output  err_illegal     9335.8      58.7
u_vport    output  err_parity      9330.5      69.8
u_vport    output  sa_req_port     9141.3     148.1
u_vport    output  sa_req_valid    9149.9     122.9
u_vport    output  sa_req_vc       9154.4      68.2
u_vport    output  scan_out        4680.4      88.0
u_vport    output  tx_credit       9348.7     118.0
u_vport    output  wrp_so          4700.8      94.9
u_vport    output  xb_out_flit     9165.9     101.7
u_vport    output  z_rx_credit     4696.3      59.7
u_vport    output  z_tx_flit       4620.1      61.0
u_vport    output  z_tx_valid      4687.9      70.0
u_vport    output  z_tx_vc         4717.9      59.9
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4078.0      26.8
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4528.3      22.9
input   apb_pstrb         4719.5      17.1
input   apb_pwdata        4813.7       8.3
input   apb_pwrite        4560.1      13.5
input   clu_rdata_in      4737.3      15.1
input   clu_req_in        4732.8      14.3
input   e_rx_flit         4735.8      16.8
input   e_rx_valid        4749.9      20.6
input   e_rx_vc           4738.4      20.3
input   e_tx_credit       4613.4      69.1
input   loc_rx_flit       4647.0      17.3
input   loc_rx_valid      4647.1      33.8
input   loc_rx_vc         4651.4      27.0
input   loc_tx_credit     4534.4      70.1
input   n_rx_flit         4626.6      82.0
input   n_rx_valid        4666.2      99.6
input   n_rx_vc           4653.2      87.1
input   n_tx_credit       4614.7      58.2
input   presetn                -         -
input   rst_n                  -         -
input   s_rx_flit         4622.2      67.9
input   s_rx_valid        4690.6      81.5
input   s_rx_vc           4665.0      75.1
input   s_tx_credit       4632.6      41.8
input   scan_en                -         -
input   scan_in           4602.8      20.5
input   scan_mode              -         -
input   w_rx_flit         4693.6      17.3
input   w_rx_valid        4720.4      41.5
input   w_rx_vc           4729.0      33.2
input   w_tx_credit       4619.5      26.4
input   wrp_capture       4577.7      51.7
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift         4590.9      39.3
input   wrp_si            4709.5      52.0
input   wrp_update        4632.7      49.0
input   z_rx_flit         4710.4       9.6
input   z_rx_valid        4764.1      15.3
input   z_rx_vc           4762.4      14.0
input   z_tx_credit       4754.2      13.3
output  apb_prdata        4763.5      50.2
output  apb_pready        4810.7      51.3
output  apb_pslverr       4817.6      49.7
output  clu_rdata_out     4677.2      35.6
output  clu_req_out       4673.7      50.1
output  e_rx_credit       4707.9      48.0
output  e_tx_flit         4714.3      42.8
output  e_tx_valid        4746.4      47.4
output  e_tx_vc           4738.8      49.1
output  loc_rx_credit     4612.9      47.7
output  loc_tx_flit       4584.0      26.4
output  loc_tx_valid      4763.3      28.4
output  loc_tx_vc         4683.1      46.3
output  n_rx_credit       4634.7     110.0
output  n_tx_flit         4604.2     102.0
output  n_tx_valid        4640.0     116.7
output  n_tx_vc           4637.4     112.2
output  s_rx_credit       4639.1     110.1
output  s_tx_flit         4597.3     100.1
output  s_tx_valid        4644.0     111.2
output  s_tx_vc           4625.0     115.3
output  scan_out          4564.9      35.9
output  w_rx_credit       4688.9      62.0
output  w_tx_flit         4653.7      52.9
output  w_tx_valid        4693.7      75.1
output  w_tx_vc           4700.4      70.7
output  wrp_so            4700.8      94.9
output  z_rx_credit       4696.3      59.7
output  z_tx_flit         4620.1      61.0
output  z_tx_valid        4687.9      70.0
output  z_tx_vc           4717.9      59.9
======  ==============  ========  ========

Verdict: pass
