Flat timing of xp_top, func mode

======  ========  ========  ========  ========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ========
ss          -2.7      -2.7      28.5       0.0
ff         124.2       0.0       8.3       0.0
======  ========  ========  ========  ========

=========  =======  ========  ========
instance   ports    setup at  hold at
                    SS (ps)   FF (ps)
=========  =======  ========  ========
u_port_e   inputs       11.0      16.8
u_port_e   outputs      13.1      42.8
u_port_n   inputs       10.1      64.0
u_port_n   outputs       4.1      46.3
u_port_s   inputs       12.7      67.9
u_port_s   outputs      -2.7      87.1
u_port_w   inputs       10.5      17.3
u_port_w   outputs      11.6      52.9
u_vport    inputs       19.6       9.6
u_vport    outputs      28.9      58.7
=========  =======  ========  ========

=========  ======  ============  ========  ========
instance   side    ports         setup at  hold at
                                 SS (ps)   FF (ps)
=========  ======  ============  ========  ========
u_port_e   input   cfg_cols_m1      205.7     161.1
u_port_e   input   cfg_port             -         -
u_port_e   input   cfg_rows_m1      163.6     141.6
u_port_e   input   cfg_x            203.1     135.5
u_port_e   input   cfg_x_west       232.2     186.7
u_port_e   input   cfg_y            158.9     240.5
u_port_e   input   cfg_z            266.6     176.7
u_port_e   input   rst_n            115.1     179.6
u_port_e   input   rx_flit          135.8      16.8
u_port_e   input   rx_valid         149.6      20.6
u_port_e   input   rx_vc            138.3      20.3
u_port_e   input   sa_credit_ok      20.1     163.4
u_port_e   input   sa_grant          35.4     132.4
u_port_e   input   scan_en              -         -
u_port_e   input   scan_in           47.2      96.6
u_port_e   input   xb_in_flit        11.0      96.5
u_port_e   input   xb_in_valid      138.1     156.9
u_port_e   input   xb_in_vc         337.0      76.5
u_port_e   output  err_illegal      137.4     140.2
u_port_e   output  err_parity       130.0     137.9
u_port_e   output  rx_credit        107.8      48.0
u_port_e   output  sa_req_port       19.4     141.9
u_port_e   output  sa_req_valid      32.2     118.2
u_port_e   output  sa_req_vc         13.8      83.8
u_port_e   output  scan_out          36.7     122.2
u_port_e   output  tx_flit          114.3      42.8
u_port_e   output  tx_valid         146.4      47.4
u_port_e   output  tx_vc            138.7      49.1
u_port_e   output  xb_out_flit       13.1     116.0
u_port_n   input   cfg_cols_m1      456.5      77.4
u_port_n   input   cfg_port             -         -
u_port_n   input   cfg_rows_m1      445.9      75.0
u_port_n   input   cfg_x            451.5      64.0
u_port_n   input   cfg_x_west       465.6      83.0
u_port_n   input   cfg_y            422.7      72.2
u_port_n   input   cfg_z            499.9      70.4
u_port_n   input   rst_n            107.8     166.6
u_port_n   input   rx_flit           26.6      82.0
u_port_n   input   rx_valid          64.7      99.6
u_port_n   input   rx_vc             53.2      87.1
u_port_n   input   sa_credit_ok     114.9     113.8
u_port_n   input   sa_grant          36.5     118.6
u_port_n   input   scan_en              -         -
u_port_n   input   scan_in           47.5      78.6
u_port_n   input   xb_in_flit        10.1     103.1
u_port_n   input   xb_in_valid      299.1      90.2
u_port_n   input   xb_in_vc         464.5      78.6
u_port_n   output  err_illegal      258.7      46.3
u_port_n   output  err_parity       278.6      55.5
u_port_n   output  rx_credit         34.7     110.0
u_port_n   output  sa_req_port       55.9     107.4
u_port_n   output  sa_req_valid      52.9      66.0
u_port_n   output  sa_req_vc         23.6      49.4
u_port_n   output  scan_out          79.6      97.0
u_port_n   output  tx_flit            4.1     102.0
u_port_n   output  tx_valid          40.0     116.7
u_port_n   output  tx_vc             37.4     112.2
u_port_n   output  xb_out_flit       11.9     135.4
u_port_s   input   cfg_cols_m1      198.3     197.5
u_port_s   input   cfg_port             -         -
u_port_s   input   cfg_rows_m1      222.1     193.5
u_port_s   input   cfg_x            197.1     192.4
u_port_s   input   cfg_x_west       220.6     203.6
u_port_s   input   cfg_y            187.3     206.5
u_port_s   input   cfg_z            253.4     195.5
u_port_s   input   rst_n            128.2     174.6
u_port_s   input   rx_flit           22.2      67.9
u_port_s   input   rx_valid          89.0      81.5
u_port_s   input   rx_vc             64.9      75.1
u_port_s   input   sa_credit_ok      17.4     163.9
u_port_s   input   sa_grant          43.8     135.4
u_port_s   input   scan_en              -         -
u_port_s   input   scan_in           88.6      70.8
u_port_s   input   xb_in_flit        12.7     114.1
u_port_s   input   xb_in_valid      208.0     132.7
u_port_s   input   xb_in_vc         446.0      76.6
u_port_s   output  err_illegal      215.0     146.1
u_port_s   output  err_parity       111.3     159.0
u_port_s   output  rx_credit         39.1     110.1
u_port_s   output  sa_req_port        9.6     156.7
u_port_s   output  sa_req_valid      28.6     111.7
u_port_s   output  sa_req_vc         32.5      87.1
u_port_s   output  scan_out          40.5     106.4
u_port_s   output  tx_flit           -2.7     100.1
u_port_s   output  tx_valid          44.0     111.2
u_port_s   output  tx_vc             24.9     115.3
u_port_s   output  xb_out_flit       13.3     114.0
u_port_w   input   cfg_cols_m1      411.6     111.6
u_port_w   input   cfg_port             -         -
u_port_w   input   cfg_rows_m1      339.5      92.1
u_port_w   input   cfg_x            330.7      95.8
u_port_w   input   cfg_x_west       360.3     129.8
u_port_w   input   cfg_y            412.9      85.7
u_port_w   input   cfg_z            381.0     126.5
u_port_w   input   rst_n            153.2     150.6
u_port_w   input   rx_flit           93.5      17.3
u_port_w   input   rx_valid         120.1      41.5
u_port_w   input   rx_vc            129.0      33.2
u_port_w   input   sa_credit_ok      50.2     120.3
u_port_w   input   sa_grant          55.8     110.6
u_port_w   input   scan_en              -         -
u_port_w   input   scan_in          132.4      59.6
u_port_w   input   xb_in_flit        10.5      95.0
u_port_w   input   xb_in_valid      246.9     110.8
u_port_w   input   xb_in_vc         458.1      76.5
u_port_w   output  err_illegal      245.5      66.6
u_port_w   output  err_parity       233.0      80.9
u_port_w   output  rx_credit         88.8      62.0
u_port_w   output  sa_req_port       43.8     101.7
u_port_w   output  sa_req_valid      44.9      58.4
u_port_w   output  sa_req_vc         11.6      62.6
u_port_w   output  scan_out          97.1      80.3
u_port_w   output  tx_flit           53.7      52.9
u_port_w   output  tx_valid          93.6      75.1
u_port_w   output  tx_vc            100.3      70.7
u_port_w   output  xb_out_flit       12.4     133.6
u_vport    input   cfg_cols_m1      426.4     105.7
u_vport    input   cfg_rows_m1      429.4      81.5
u_vport    input   cfg_x            411.4      87.8
u_vport    input   cfg_x_west       460.8      98.1
u_vport    input   cfg_y            402.4      96.6
u_vport    input   cfg_z            432.3     102.6
u_vport    input   rst_n            130.1     166.3
u_vport    input   sa_credit_ok      19.6     162.8
u_vport    input   sa_grant          23.5     141.1
u_vport    input   scan_en              -         -
u_vport    input   scan_in           88.9      71.4
u_vport    input   wrp_capture       22.1      51.7
u_vport    input   wrp_extest           -         -
u_vport    input   wrp_intest           -         -
u_vport    input   wrp_shift         35.3      39.3
u_vport    input   wrp_si           153.9      52.0
u_vport    input   wrp_update        77.1      49.0
u_vport    input   xb_in_flit        23.5      84.8
u_vport    input   xb_in_valid      221.4     157.0
u_vport    input   xb_in_vc         379.8      64.6
u_vport    input   z_rx_flit        145.4       9.6
u_vport    input   z_rx_valid       128.8      15.3
u_vport    input   z_rx_vc          125.1      14.0
u_vport    input   z_tx_credit      167.3      13.3
u_vport    output  err_illegal      223.8      58.7
u_vport    output  err_parity       219.3      69.8
u_vport    output  sa_req_port       28.9     148.1
u_vport    output  sa_req_valid      38.3     122.9
u_vport    output  sa_req_vc         42.0      68.2
u_vport    output  scan_out         124.8      88.0
u_vport    output  tx_credit        237.0     118.0
u_vport    output  wrp_so           145.2      94.9
u_vport    output  xb_out_flit       54.7     101.7
u_vport    output  z_rx_credit      132.4      69.6
u_vport    output  z_tx_flit         86.5      75.9
u_vport    output  z_tx_valid       187.9      60.0
u_vport    output  z_tx_vc          164.2      66.7
=========  ======  ============  ========  ========

======  ==============  ========  ========
tile    ports           setup at  hold at
                        SS (ps)   FF (ps)
======  ==============  ========  ========
input   apb_paddr         4073.7      26.8
input   apb_penable            -         -
input   apb_pprot              -         -
input   apb_psel          4527.6      22.0
input   apb_pstrb         4719.4      17.1
input   apb_pwdata        4813.7       8.3
input   apb_pwrite        4559.4      12.3
input   clu_rdata_in       181.7      15.1
input   clu_req_in         177.2      14.3
input   e_rx_flit          135.8      16.8
input   e_rx_valid         149.6      20.6
input   e_rx_vc            138.3      20.3
input   e_tx_credit         12.2      65.8
input   loc_rx_flit        135.9      17.3
input   loc_rx_valid       135.6      33.8
input   loc_rx_vc          140.3      27.0
input   loc_tx_credit       22.9      69.9
input   n_rx_flit           26.6      82.0
input   n_rx_valid          64.7      99.6
input   n_rx_vc             53.2      87.1
input   n_tx_credit         14.1      58.2
input   presetn           9973.9         -
input   rst_n              184.6         -
input   s_rx_flit           22.2      67.9
input   s_rx_valid          89.0      81.5
input   s_rx_vc             64.9      75.1
input   s_tx_credit         31.3      41.8
input   scan_en                -         -
input   scan_in             47.2      20.5
input   scan_mode              -         -
input   w_rx_flit           93.5      17.3
input   w_rx_valid         120.1      41.5
input   w_rx_vc            129.0      33.2
input   w_tx_credit         18.8      26.3
input   wrp_capture         22.1      51.7
input   wrp_extest             -         -
input   wrp_intest             -         -
input   wrp_shift           35.3      39.3
input   wrp_si             153.9      52.0
input   wrp_update          77.1      49.0
input   z_rx_flit          145.4       9.6
input   z_rx_valid         128.8      15.3
input   z_rx_vc            125.1      14.0
input   z_tx_credit        167.3      13.3
output  apb_prdata        4763.5      50.2
output  apb_pready        4810.7      51.3
output  apb_pslverr       4817.6      49.7
output  clu_rdata_out      121.6      35.6
output  clu_req_out        118.1      50.1
output  e_rx_credit        107.8      48.0
output  e_tx_flit          114.3      42.8
output  e_tx_valid         146.4      47.4
output  e_tx_vc            138.7      49.1
output  loc_rx_credit      101.7      47.7
output  loc_tx_flit         72.8      26.4
output  loc_tx_valid       252.1      28.4
output  loc_tx_vc          171.9      46.3
output  n_rx_credit         34.7     110.0
output  n_tx_flit            4.1     102.0
output  n_tx_valid          40.0     116.7
output  n_tx_vc             37.4     112.2
output  s_rx_credit         39.1     110.1
output  s_tx_flit           -2.7     100.1
output  s_tx_valid          44.0     111.2
output  s_tx_vc             24.9     115.3
output  scan_out             9.3      35.9
output  w_rx_credit         88.8      62.0
output  w_tx_flit           53.7      52.9
output  w_tx_valid          93.6      75.1
output  w_tx_vc            100.3      70.7
output  wrp_so             145.2      94.9
output  z_rx_credit        132.4      69.6
output  z_tx_flit           86.5      75.9
output  z_tx_valid         187.9      60.0
output  z_tx_vc            164.2      66.7
======  ==============  ========  ========

Verdict: fail

* setup at ss misses by 2.7 ps
