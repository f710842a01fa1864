Flat timing of xp_top, shift mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss        4065.4       0.0      28.1       0.0
ff        4535.7       0.0       7.5       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs     4625.1      17.7
u_port_e   outputs    4586.7      47.1
u_port_n   inputs     4648.8      52.9
u_port_n   outputs    4606.5      62.5
u_port_s   inputs     4658.5      59.9
u_port_s   outputs    4599.1      71.9
u_port_w   inputs     4682.2      17.5
u_port_w   outputs    4695.7      58.2
u_vport    inputs     4586.0       9.4
u_vport    outputs    4589.1      44.6
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1     9325.8     157.3
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1     9313.9     173.8
u_port_e   input   cfg_x           9250.6     184.1
u_port_e   input   cfg_x_west      9413.2     171.4
u_port_e   input   cfg_y           9254.3     191.9
u_port_e   input   cfg_z           9320.8     203.8
u_port_e   input   rst_n                -         -
u_port_e   input   rx_flit         4740.2      17.8
u_port_e   input   rx_valid        4750.6      24.0
u_port_e   input   rx_vc           4748.8      17.7
u_port_e   input   sa_credit_ok    9177.5     146.7
u_port_e   input   sa_grant        9179.6     133.4
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in         4625.1      83.1
u_port_e   input   xb_in_flit      9156.4      89.3
u_port_e   input   xb_in_valid     9304.1     150.7
u_port_e   input   xb_in_vc        9477.2      57.2
u_port_e   output  err_illegal     9300.1     143.1
u_port_e   output  err_parity      9331.6     133.3
u_port_e   output  rx_credit       4686.7      63.6
u_port_e   output  sa_req_port     9141.6     145.9
u_port_e   output  sa_req_valid    9167.7     109.8
u_port_e   output  sa_req_vc       9133.8      90.4
u_port_e   output  scan_out        4586.7     123.7
u_port_e   output  tx_flit         4669.5      47.1
u_port_e   output  tx_valid        4688.3      71.8
u_port_e   output  tx_vc           4741.9      48.3
u_port_e   output  xb_out_flit     9150.9     121.1
u_port_n   input   cfg_cols_m1     9588.9      52.9
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1     9583.3      67.9
u_port_n   input   cfg_x           9581.4      65.7
u_port_n   input   cfg_x_west      9601.4      69.3
u_port_n   input   cfg_y           9632.6      60.3
u_port_n   input   cfg_z           9623.4      63.4
u_port_n   input   rst_n                -         -
u_port_n   input   rx_flit         4654.8      72.3
u_port_n   input   rx_valid        4690.0      80.3
u_port_n   input   rx_vc           4668.6      76.3
u_port_n   input   sa_credit_ok    9233.6      98.5
u_port_n   input   sa_grant        9176.8     112.6
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in         4648.8      77.0
u_port_n   input   xb_in_flit      9152.1      97.8
u_port_n   input   xb_in_valid     9393.5      96.8
u_port_n   input   xb_in_vc        9576.2      65.6
u_port_n   output  err_illegal     9403.6      65.3
u_port_n   output  err_parity      9395.3      62.5
u_port_n   output  rx_credit       4629.3     111.8
u_port_n   output  sa_req_port     9174.7     116.5
u_port_n   output  sa_req_valid    9171.3      74.8
u_port_n   output  sa_req_vc       9130.7      64.9
u_port_n   output  scan_out        4606.5     116.1
u_port_n   output  tx_flit         4607.2     107.9
u_port_n   output  tx_valid        4636.3     122.0
u_port_n   output  tx_vc           4620.3     122.1
u_port_n   output  xb_out_flit     9147.4     137.2
u_port_s   input   cfg_cols_m1     9321.9     193.5
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1     9342.7     195.2
u_port_s   input   cfg_x           9305.1     194.5
u_port_s   input   cfg_x_west      9406.7     183.1
u_port_s   input   cfg_y           9278.9     202.1
u_port_s   input   cfg_z           9310.1     218.3
u_port_s   input   rst_n                -         -
u_port_s   input   rx_flit         4658.5      59.9
u_port_s   input   rx_valid        4704.4      71.9
u_port_s   input   rx_vc           4688.1      64.7
u_port_s   input   sa_credit_ok    9172.8     152.3
u_port_s   input   sa_grant        9208.1     127.9
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in         4670.7      72.5
u_port_s   input   xb_in_flit      9150.7     110.8
u_port_s   input   xb_in_valid     9285.4     149.4
u_port_s   input   xb_in_vc        9399.7     136.0
u_port_s   output  err_illegal     9192.7     172.5
u_port_s   output  err_parity      9308.1     159.6
u_port_s   output  rx_credit       4641.7     107.5
u_port_s   output  sa_req_port     9150.2     138.9
u_port_s   output  sa_req_valid    9157.3     105.0
u_port_s   output  sa_req_vc       9143.9      71.9
u_port_s   output  scan_out        4612.2     114.6
u_port_s   output  tx_flit         4599.1     101.0
u_port_s   output  tx_valid        4648.1     110.3
u_port_s   output  tx_vc           4633.3     115.1
u_port_s   output  xb_out_flit     9158.3     115.3
u_port_w   input   cfg_cols_m1     9486.0     101.7
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1     9541.6      98.8
u_port_w   input   cfg_x           9488.3     100.7
u_port_w   input   cfg_x_west      9455.9     132.7
u_port_w   input   cfg_y           9480.8     106.4
u_port_w   input   cfg_z           9474.2     128.9
u_port_w   input   rst_n                -         -
u_port_w   input   rx_flit         4709.8      17.5
u_port_w   input   rx_valid        4716.2      45.8
u_port_w   input   rx_vc           4728.4      34.3
u_port_w   input   sa_credit_ok    9183.0     126.8
u_port_w   input   sa_grant        9175.4     121.7
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in         4682.2      68.3
u_port_w   input   xb_in_flit      9148.9     117.0
u_port_w   input   xb_in_valid     9401.1      93.9
u_port_w   input   xb_in_vc        9572.4      66.8
u_port_w   output  err_illegal     9340.9      68.1
u_port_w   output  err_parity      9333.6      66.1
u_port_w   output  rx_credit       4731.0      84.7
u_port_w   output  sa_req_port     9184.8      92.8
u_port_w   output  sa_req_valid    9185.2      69.1
u_port_w   output  sa_req_vc       9149.2      58.2
u_port_w   output  scan_out        4714.8      83.0
u_port_w   output  tx_flit         4695.7      67.4
u_port_w   output  tx_valid        4734.2      88.9
u_port_w   output  tx_vc           4740.7      85.5
u_port_w   output  xb_out_flit     9145.2     144.6
u_vport    input   cfg_cols_m1     9580.6      86.7
u_vport    input   cfg_rows_m1     9580.0      91.6
u_vport    input   cfg_x           9528.3      98.9
u_vport    input   cfg_x_west      9584.2      95.9
u_vport    input   cfg_y           9547.8      93.2
u_vport    input   cfg_z           9450.9     134.9
u_vport    input   rst_n                -         -
u_vport    input   sa_credit_ok    9159.7     153.3
u_vport    input   sa_grant        9160.8     142.2
u_vport    input   scan_en              -         -
u_vport    input   scan_in         4646.0      68.9
u_vport    input   wrp_capture     4586.0      47.4
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift       4597.1      37.1
u_vport    input   wrp_si          4707.0      56.3
u_vport    input   wrp_update      4641.4      44.2
u_vport    input   xb_in_flit      9150.9      60.8
u_vport    input   xb_in_valid     9339.6     155.1
u_vport    input   xb_in_vc        9498.5     117.0
u_vport    input   z_rx_flit       4713.6       9.4
u_vport    input   z_rx_valid      4767.3      15.0
u_vport    input   z_rx_vc         4765.5      13.8
u_vport    input   z_tx_credit     4757.4      13.0
u_vport    output  err_illegal     9354.8      56.8
u_vport    output  err_parity      9317.1      82.5
u_vport    output  sa_req_port     9155.6     133.7
u_vport    output  sa_req_valid    9158.4     101.0
u_vport    output  sa_req_vc       9153.1      65.7
u_vport    output  scan_out        4638.8      72.4
u_vport    output  tx_credit       9316.1     121.9
u_vport    output  wrp_so          4671.9      87.9
u_vport    output  xb_out_flit     9190.2     115.4
u_vport    output  z_rx_credit     4665.4      44.6
u_vport    output  z_tx_flit       4589.1      45.9
u_vport    output  z_tx_valid      4657.0      54.9
u_vport    output  z_tx_vc         4687.0      44.8
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4065.4      31.9
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4429.9      19.9
input   apb_pstrb         4716.7      15.9
input   apb_pwdata        4799.5       7.5
input   apb_pwrite        4473.8      11.3
input   clu_rdata_in      4682.8      17.4
input   clu_req_in        4711.2      18.7
input   e_rx_flit         4740.2      17.8
input   e_rx_valid        4750.6      24.0
input   e_rx_vc           4748.8      17.7
input   e_tx_credit       4631.0      44.6
input   loc_rx_flit       4620.1      15.3
input   loc_rx_valid      4681.8      31.6
input   loc_rx_vc         4664.0      29.7
input   loc_tx_credit     4567.9      62.7
input   n_rx_flit         4654.8      72.3
input   n_rx_valid        4690.0      80.3
input   n_rx_vc           4668.6      76.3
input   n_tx_credit       4629.6      60.8
input   presetn                -         -
input   rst_n                  -         -
input   s_rx_flit         4658.5      59.9
input   s_rx_valid        4704.4      71.9
input   s_rx_vc           4688.1      64.7
input   s_tx_credit       4622.7      55.3
input   scan_en                -         -
input   scan_in           4625.1      23.2
input   scan_mode              -         -
input   w_rx_flit         4709.8      17.5
input   w_rx_valid        4716.2      45.8
input   w_rx_vc           4728.4      34.3
input   w_tx_credit       4607.9      34.5
input   wrp_capture       4586.0      47.4
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift         4597.1      37.1
input   wrp_si            4707.0      56.3
input   wrp_update        4641.4      44.2
input   z_rx_flit         4713.6       9.4
input   z_rx_valid        4767.3      15.0
input   z_rx_vc           4765.5      13.8
input   z_tx_credit       4757.4      13.0
output  apb_prdata        4772.6      50.3
output  apb_pready        4808.7      52.3
output  apb_pslverr       4815.5      50.5
output  clu_rdata_out     4679.1      34.0
output  clu_req_out       4680.3      49.4
output  e_rx_credit       4686.7      63.6
output  e_tx_flit         4669.5      47.1
output  e_tx_valid        4688.3      71.8
output  e_tx_vc           4741.9      48.3
output  loc_rx_credit     4688.1      40.6
output  loc_tx_flit       4591.7      26.5
output  loc_tx_valid      4763.3      30.2
output  loc_tx_vc         4585.6      53.6
output  n_rx_credit       4629.3     111.8
output  n_tx_flit         4607.2     107.9
output  n_tx_valid        4636.3     122.0
output  n_tx_vc           4620.3     122.1
output  s_rx_credit       4641.7     107.5
output  s_tx_flit         4599.1     101.0
output  s_tx_valid        4648.1     110.3
output  s_tx_vc           4633.3     115.1
output  scan_out          4575.0      42.1
output  w_rx_credit       4731.0      84.7
output  w_tx_flit         4695.7      67.4
output  w_tx_valid        4734.2      88.9
output  w_tx_vc           4740.7      85.5
output  wrp_so            4671.9      87.9
output  z_rx_credit       4665.4      44.6
output  z_tx_flit         4589.1      45.9
output  z_tx_valid        4657.0      54.9
output  z_tx_vc           4687.0      44.8
======  ==============  ========  ========

Verdict: pass
