Flat timing of xp_top, shift mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss        3832.5       0.0      27.4       0.0
ff        4433.1       0.0       9.6       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs     4607.6      15.9
u_port_e   outputs    4570.8      53.7
u_port_n   inputs     4635.7      52.7
u_port_n   outputs    4607.6      47.3
u_port_s   inputs     4625.3      70.7
u_port_s   outputs    4637.5      81.4
u_port_w   inputs     4673.7      20.4
u_port_w   outputs    4682.0      38.9
u_vport    inputs     4585.3      10.5
u_vport    outputs    4592.8      44.2
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1     9265.1     173.9
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1     9259.9     224.6
u_port_e   input   cfg_x           9185.6     179.5
u_port_e   input   cfg_x_west      9351.5     185.2
u_port_e   input   cfg_y           9452.0     138.2
u_port_e   input   cfg_z           9293.6     195.2
u_port_e   input   rst_n                -         -
u_port_e   input   rx_flit         4716.2      15.9
u_port_e   input   rx_valid        4738.0      23.3
u_port_e   input   rx_vc           4721.5      20.9
u_port_e   input   sa_credit_ok    9161.7     143.9
u_port_e   input   sa_grant        9157.2     132.6
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in         4607.6      87.7
u_port_e   input   xb_in_flit      9133.7      86.6
u_port_e   input   xb_in_valid     9332.3     131.7
u_port_e   input   xb_in_vc        9503.7     104.9
u_port_e   output  err_illegal     9224.6     169.9
u_port_e   output  err_parity      9289.4     163.5
u_port_e   output  rx_credit       4728.5      53.7
u_port_e   output  sa_req_port     9134.0     150.3
u_port_e   output  sa_req_valid    9148.8     129.9
u_port_e   output  sa_req_vc       9140.9      94.9
u_port_e   output  scan_out        4570.8     139.0
u_port_e   output  tx_flit         4699.8      54.3
u_port_e   output  tx_valid        4729.2      61.5
u_port_e   output  tx_vc           4726.1      62.7
u_port_e   output  xb_out_flit     9124.7     127.1
u_port_n   input   cfg_cols_m1     9621.2      63.5
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1     9582.3      67.1
u_port_n   input   cfg_x           9588.1      64.1
u_port_n   input   cfg_x_west      9625.3      63.8
u_port_n   input   cfg_y           9591.7      57.1
u_port_n   input   cfg_z           9652.9      52.7
u_port_n   input   rst_n                -         -
u_port_n   input   rx_flit         4637.1      81.9
u_port_n   input   rx_valid        4668.4      98.3
u_port_n   input   rx_vc           4657.4      82.6
u_port_n   input   sa_credit_ok    9195.9     109.6
u_port_n   input   sa_grant        9165.7     118.9
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in         4635.7      83.3
u_port_n   input   xb_in_flit      9122.4      94.0
u_port_n   input   xb_in_valid     9391.0      96.8
u_port_n   input   xb_in_vc        9585.7      64.2
u_port_n   output  err_illegal     9386.3      50.0
u_port_n   output  err_parity      9405.7      47.3
u_port_n   output  rx_credit       4635.4     117.0
u_port_n   output  sa_req_port     9175.7     105.5
u_port_n   output  sa_req_valid    9182.3      61.4
u_port_n   output  sa_req_vc       9175.0      51.2
u_port_n   output  scan_out        4627.2     103.2
u_port_n   output  tx_flit         4607.6     107.6
u_port_n   output  tx_valid        4641.1     120.6
u_port_n   output  tx_vc           4631.3     119.8
u_port_n   output  xb_out_flit     9125.2     136.7
u_port_s   input   cfg_cols_m1     9307.3     196.9
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1     9271.1     220.9
u_port_s   input   cfg_x           9279.8     204.6
u_port_s   input   cfg_x_west      9324.4     215.8
u_port_s   input   cfg_y           9316.9     204.8
u_port_s   input   cfg_z           9272.6     220.2
u_port_s   input   rst_n                -         -
u_port_s   input   rx_flit         4625.3      70.7
u_port_s   input   rx_valid        4688.2      86.8
u_port_s   input   rx_vc           4674.5      76.8
u_port_s   input   sa_credit_ok    9135.5     157.9
u_port_s   input   sa_grant        9164.0     127.5
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in         4637.3      75.3
u_port_s   input   xb_in_flit      9122.1      96.0
u_port_s   input   xb_in_valid     9304.0     143.4
u_port_s   input   xb_in_vc        9419.1     138.3
u_port_s   output  err_illegal     9286.3     148.6
u_port_s   output  err_parity      9287.6     150.4
u_port_s   output  rx_credit       4682.4     128.6
u_port_s   output  sa_req_port     9155.9     128.6
u_port_s   output  sa_req_valid    9145.7     101.0
u_port_s   output  sa_req_vc       9151.8      81.4
u_port_s   output  scan_out        4642.1     133.3
u_port_s   output  tx_flit         4637.5     122.6
u_port_s   output  tx_valid        4677.8     131.1
u_port_s   output  tx_vc           4664.4     136.7
u_port_s   output  xb_out_flit     9161.4     124.8
u_port_w   input   cfg_cols_m1     9483.1     124.7
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1     9487.1     103.0
u_port_w   input   cfg_x           9513.0     104.3
u_port_w   input   cfg_x_west      9433.3     144.5
u_port_w   input   cfg_y           9368.7     124.6
u_port_w   input   cfg_z           9384.1     158.6
u_port_w   input   rst_n                -         -
u_port_w   input   rx_flit         4702.9      20.4
u_port_w   input   rx_valid        4713.7      54.2
u_port_w   input   rx_vc           4700.2      53.3
u_port_w   input   sa_credit_ok    9165.1     131.8
u_port_w   input   sa_grant        9157.7     116.5
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in         4673.7      75.1
u_port_w   input   xb_in_flit      9125.7      94.4
u_port_w   input   xb_in_valid     9410.8      90.5
u_port_w   input   xb_in_vc        9588.7      60.8
u_port_w   output  err_illegal     9390.8      58.9
u_port_w   output  err_parity      9400.2      62.6
u_port_w   output  rx_credit       4703.5      60.2
u_port_w   output  sa_req_port     9189.4      88.5
u_port_w   output  sa_req_valid    9196.2      56.1
u_port_w   output  sa_req_vc       9150.8      60.7
u_port_w   output  scan_out        4686.0      73.1
u_port_w   output  tx_flit         4682.0      38.9
u_port_w   output  tx_valid        4724.8      56.3
u_port_w   output  tx_vc           4717.9      63.2
u_port_w   output  xb_out_flit     9162.9     140.9
u_vport    input   cfg_cols_m1     9580.8      78.7
u_vport    input   cfg_rows_m1     9593.5      86.7
u_vport    input   cfg_x           9525.2      86.6
u_vport    input   cfg_x_west      9568.4     102.8
u_vport    input   cfg_y           9539.5      93.6
u_vport    input   cfg_z           9448.3     136.2
u_vport    input   rst_n                -         -
u_vport    input   sa_credit_ok    9137.6     156.7
u_vport    input   sa_grant        9166.4     145.4
u_vport    input   scan_en              -         -
u_vport    input   scan_in         4643.8      73.9
u_vport    input   wrp_capture     4585.3      50.9
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift       4591.4      41.2
u_vport    input   wrp_si          4710.2      54.1
u_vport    input   wrp_update      4635.9      48.8
u_vport    input   xb_in_flit      9128.4      83.9
u_vport    input   xb_in_valid     9337.7     151.4
u_vport    input   xb_in_vc        9558.2      63.8
u_vport    input   z_rx_flit       4712.3      10.5
u_vport    input   z_rx_valid      4766.0      16.2
u_vport    input   z_rx_vc         4764.3      15.0
u_vport    input   z_tx_credit     4756.1      14.2
u_vport    output  err_illegal     9307.4      55.6
u_vport    output  err_parity      9245.1      88.0
u_vport    output  sa_req_port     9153.6     138.8
u_vport    output  sa_req_valid    9160.7      87.1
u_vport    output  sa_req_vc       9157.2      67.1
u_vport    output  scan_out        4636.7      73.5
u_vport    output  tx_credit       9347.7     130.0
u_vport    output  wrp_so          4659.4      83.8
u_vport    output  xb_out_flit     9130.2     105.1
u_vport    output  z_rx_credit     4669.0      44.2
u_vport    output  z_tx_flit       4592.8      45.5
u_vport    output  z_tx_valid      4660.6      54.5
u_vport    output  z_tx_vc         4690.6      44.4
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         3832.5      21.3
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4532.2      15.6
input   apb_pstrb         4698.8      14.6
input   apb_pwdata        4797.4      11.4
input   apb_pwrite        4546.3      15.5
input   clu_rdata_in      4730.1      19.4
input   clu_req_in        4719.4      19.3
input   e_rx_flit         4716.2      15.9
input   e_rx_valid        4738.0      23.3
input   e_rx_vc           4721.5      20.9
input   e_tx_credit       4620.1      57.7
input   loc_rx_flit       4643.8      16.6
input   loc_rx_valid      4673.2      29.4
input   loc_rx_vc         4704.9      26.2
input   loc_tx_credit     4557.8      71.0
input   n_rx_flit         4637.1      81.9
input   n_rx_valid        4668.4      98.3
input   n_rx_vc           4657.4      82.6
input   n_tx_credit       4635.5      69.4
input   presetn                -         -
input   rst_n                  -         -
input   s_rx_flit         4625.3      70.7
input   s_rx_valid        4688.2      86.8
input   s_rx_vc           4674.5      76.8
input   s_tx_credit       4627.1      44.9
input   scan_en                -         -
input   scan_in           4607.6      21.8
input   scan_mode              -         -
input   w_rx_flit         4702.9      20.4
input   w_rx_valid        4713.7      54.2
input   w_rx_vc           4700.2      53.3
input   w_tx_credit       4626.0      35.1
input   wrp_capture       4585.3      50.9
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift         4591.4      41.2
input   wrp_si            4710.2      54.1
input   wrp_update        4635.9      48.8
input   z_rx_flit         4712.3      10.5
input   z_rx_valid        4766.0      16.2
input   z_rx_vc           4764.3      15.0
input   z_tx_credit       4756.1      14.2
output  apb_prdata        4767.4      50.1
output  apb_pready        4800.1      53.7
output  apb_pslverr       4804.0      53.0
output  clu_rdata_out     4672.6      36.3
output  clu_req_out       4658.8      50.4
output  e_rx_credit       4728.5      53.7
output  e_tx_flit         4699.8      54.3
output  e_tx_valid        4729.2      61.5
output  e_tx_vc           4726.1      62.7
output  loc_rx_credit     4674.6      42.9
output  loc_tx_flit       4555.1      24.5
output  loc_tx_valid      4767.2      27.6
output  loc_tx_vc         4600.8     107.9
output  n_rx_credit       4635.4     117.0
output  n_tx_flit         4607.6     107.6
output  n_tx_valid        4641.1     120.6
output  n_tx_vc           4631.3     119.8
output  s_rx_credit       4682.4     128.6
output  s_tx_flit         4637.5     122.6
output  s_tx_valid        4677.8     131.1
output  s_tx_vc           4664.4     136.7
output  scan_out          4570.8      34.1
output  w_rx_credit       4703.5      60.2
output  w_tx_flit         4682.0      38.9
output  w_tx_valid        4724.8      56.3
output  w_tx_vc           4717.9      63.2
output  wrp_so            4659.4      83.8
output  z_rx_credit       4669.0      44.2
output  z_tx_flit         4592.8      45.5
output  z_tx_valid        4660.6      54.5
output  z_tx_vc           4690.6      44.4
======  ==============  ========  ========

Verdict: pass
