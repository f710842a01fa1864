Nudibranch-XP interface
=======================

This document lists every port of the three levels and every register of
the APB block. The behaviour behind them is in :doc:`plan`.

Links
-----

Every link has the same signals. For a link prefix ``P`` (``n``, ``e``,
``s``, ``w``, ``z``, ``loc``):

======================  =========  =====  ==============================================
port                    direction  width  meaning
======================  =========  =====  ==============================================
``P_rx_valid``          in         1      a flit is offered this cycle
``P_rx_vc``             in         2      its channel
``P_rx_flit``           in         320    the flit
``P_rx_credit``         out        4      one credit per channel, one cycle each
``P_tx_valid``          out        1      a flit is sent this cycle
``P_tx_vc``             out        2      its channel
``P_tx_flit``           out        320    the flit
``P_tx_credit``         in         4      credits from downstream, one per channel per cycle
======================  =========  =====  ==============================================

A sender may offer a flit on channel ``v`` only while it holds a credit for
``v``: at most 18 flits (``16 + HOL_DEPTH``) outstanding per channel on the
planar and vertical inputs, and at most 4 on the local input. A flit offered
beyond that is not specified. ``P_rx_valid`` is sampled at every rising edge
of ``clk``; there is no back-pressure other than credits. ``P_tx_credit`` is
sampled at every edge, and a bit that is high counts as one credit.

Outputs that are low during reset: ``P_rx_credit``, ``P_tx_valid``. The
``P_tx_vc`` and ``P_tx_flit`` outputs hold the last flit sent while
``P_tx_valid`` is low.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  ==============================================
case                                           outcome
=============================================  ==============================================
two or more inputs request one output          least recently granted (input, channel) pair
                                               wins; the others retry
a channel's second entry requested before the  its request is cancelled if the first is
first is granted                               refused; order is kept
a credit arrives in the cycle of a grant on    count unchanged
the same output and channel
a credit arrives with the count at 0           ignored, underflow bit set
a dropped flit and a leaving entry on one      both credits returned, one per cycle
channel in one cycle
a buffer word written and read at one edge     never happens; the read waits an edge
a bypassing flit and a landing read on one     the landing (older) flit is placed first
channel at one edge
an APB configuration write during traffic      routing uses the new copy from the second
                                               edge after the handshake's load (each input
                                               registers it); flits already routed keep
                                               their routes
a lower credit limit during traffic            no grant until the count is below it
``rst_n`` alone                                see the specification's Resets section
``presetn`` alone                              see the specification's Resets section
=============================================  ==============================================

Top level ``xp_top``
--------------------

==============================  =========  =====  ===========================================
port                            direction  width  meaning
==============================  =========  =====  ===========================================
``clk``                         in         1      core clock
``pclk``                        in         1      APB clock
``rst_n``                       in         1      core reset, active low, asynchronous assert
``presetn``                     in         1      APB reset, active low, asynchronous assert
``n_*``, ``e_*``, ``s_*``,      link       654    planar links, as above
``w_*``
``z_*``                         link       654    bond nets, as above
``loc_*``                       link       654    local device port, as above
``clu_req_in``                  in         96     request bus from the core cluster
``clu_req_out``                 out        96     ``clu_req_in`` one cycle later
``clu_rdata_in``                in         288    read bus from the cache slice
``clu_rdata_out``               out        288    ``clu_rdata_in`` one cycle later
``apb_psel``                    in         1      APB4 select
``apb_penable``                 in         1      APB4 enable
``apb_pwrite``                  in         1      APB4 write
``apb_paddr``                   in         12     byte address
``apb_pwdata``                  in         32     write data
``apb_pstrb``                   in         4      write byte strobes
``apb_pprot``                   in         3      ignored
``apb_prdata``                  out        32     read data
``apb_pready``                  out        1      transfer done
``apb_pslverr``                 out        1      unmapped address
``scan_en``                     in         1      scan shift enable
``scan_mode``                   in         1      scan test mode
``scan_in``                     in         31     scan chain inputs
``scan_out``                    out        31     scan chain outputs
``wrp_shift``                   in         1      die wrapper shift
``wrp_capture``                 in         1      die wrapper capture
``wrp_update``                  in         1      die wrapper update
``wrp_intest``                  in         1      inward-facing test
``wrp_extest``                  in         1      outward-facing test
``wrp_si``                      in         1      wrapper serial input
``wrp_so``                      out        1      wrapper serial output
==============================  =========  =====  ===========================================

Scan chains by index: 0 to 3 ``u_port_n``, 4 to 7 ``u_port_e``, 8 to 11
``u_port_s``, 12 to 15 ``u_port_w``, 16 to 20 ``u_vport``, 21 to 29 the
top's ``clk`` logic and 30 the top's ``pclk`` logic.

Partition ``xp_port``
---------------------

All signals are on ``clk``. Inputs from the top are driven by top-level
flops or constants; outputs to the top come from flops unless noted.

======================  =========  =====  ==========================================================
port                    direction  width  meaning
======================  =========  =====  ==========================================================
``clk``                 in         1      core clock
``rst_n``               in         1      synchronized core reset, active low, used synchronously
``rx_valid``            in         1      link input
``rx_vc``               in         2
``rx_flit``             in         320
``rx_credit``           out        4      credits to the upstream sender
``tx_valid``            out        1      link output, from the output register
``tx_vc``               out        2
``tx_flit``             out        320
``xb_out_flit``         out        320    the granted entry's flit, in the cycle after the grant
                                          (from the head-of-line entries through a mux)
``xb_in_valid``         in         1      from the crossbar into the output register
``xb_in_vc``            in         2
``xb_in_flit``          in         320
``sa_req_valid``        out        1      winner register: a request
``sa_req_vc``           out        2      its channel
``sa_req_port``         out        3      its output port index
``sa_grant``            in         1      from the top's arbiter, not registered: this cycle's
                                          request is granted; loaded into the grant flop
``sa_credit_ok``        in         24     credit hint, bit ``4*port + vc``
``cfg_port``            in         3      this input's port index (constant)
``cfg_x``               in         3      own x
``cfg_y``               in         3      own y
``cfg_z``               in         1      own z
``cfg_x_west``          in         1      x rises towards west
``cfg_cols_m1``         in         3      mesh columns minus one
``cfg_rows_m1``         in         3      mesh rows minus one
``err_parity``          out        1      one cycle per flit with bad parity
``err_illegal``         out        1      one cycle per dropped flit
``scan_en``             in         1
``scan_in``             in         4
``scan_out``            out        4      tied low in the RTL; stitched after placement
======================  =========  =====  ==========================================================

``sa_req_valid`` is the raw winner register. The top applies the
cancellation rule itself from its own copies of the previous request and
grant, so ``sa_grant`` is low for a cancelled request, and the partition
keeps the same rule for its own bookkeeping. The allocator loop runs from
the winner flop through the top's arbiter back to the grant flop in one
cycle.

Partition ``xp_vport``
----------------------

``xp_vport`` has the ports of ``xp_port`` with these changes.

* The link ports are the bond nets, named as at the top: ``z_rx_valid``,
  ``z_rx_vc``, ``z_rx_flit``, ``z_rx_credit``, ``z_tx_valid``, ``z_tx_vc``,
  ``z_tx_flit`` and ``z_tx_credit``. Each passes one boundary cell.
* ``tx_credit`` (out, 4) carries ``z_tx_credit`` to the top's counts after
  the boundary cell and one register stage.
* ``cfg_port`` is absent (the port index is 4).
* ``scan_in`` and ``scan_out`` are 5 bits wide.
* ``wrp_shift``, ``wrp_capture``, ``wrp_update``, ``wrp_intest``,
  ``wrp_extest``, ``wrp_si`` (in) and ``wrp_so`` (out) control the die
  wrapper register.

Registers
---------

The APB block decodes ``apb_paddr[11:2]``. Accesses complete with
``apb_pready`` high; configuration, clear and snapshot writes wait for the
handshake. An unmapped address returns ``apb_pslverr`` high, reads 0 and
changes nothing. ``apb_pstrb`` selects the bytes written; ``apb_pprot`` is
ignored.

=======  ================  ======  ===========================================================
offset   name              access  fields (reset value)
=======  ================  ======  ===========================================================
0x000    ``ID``            RO      [31:8] 0x585031 ("XP1"), [3:0] ``HOL_DEPTH``
0x004    ``COORD``         RW      [2:0] X (0), [6:4] Y (0), [8] Z (0), [12] X_WEST (0)
0x008    ``MESH``          RW      [2:0] COLS_M1 (7), [6:4] ROWS_M1 (7)
0x00C    ``CREDIT_LIMIT``  RW      [4:0] channel 0, [12:8] channel 1, [20:16] channel 2,
                                   [28:24] channel 3 (each ``16 + HOL_DEPTH``). A field reads
                                   back as written, and a value above the capacity acts as
                                   the capacity.
0x010    ``ERR_STATUS``    RW1C    [5:0] parity error by input, [13:8] illegal route by
                                   input, [21:16] credit underflow by output (0)
0x014    ``CNT_SNAP``      WO      any write takes a snapshot of the counts; reads 0
0x020    ``PARITY_CNT0``   RO      [15:0] parity errors of input 0, as at the last snapshot
...      ...               ...     one word per input, 0x020 to 0x034
0x040    ``ILLEGAL_CNT0``  RO      [15:0] illegal routes of input 0, as at the last snapshot
...      ...               ...     one word per input, 0x040 to 0x054
=======  ================  ======  ===========================================================

Bits not listed read 0 and ignore writes. ``ERR_STATUS`` bits are set in the
``clk`` domain and read through synchronizers, so a bit is seen on ``pclk``
a few cycles after its event. A read that begins after an ``ERR_STATUS``
write has completed shows the bits that it cleared as 0, unless their event
has come again. Counts saturate at 0xFFFF and clear only at a
core reset.

The snapshot is held on ``pclk``. It clears at the third or fourth ``pclk``
edge after ``rst_n`` falls, however short the reset, and reads 0 until the
first snapshot write that completes after the reset. A count read that overlaps a core reset returns
the snapshot from before the reset or 0, never a mix of the two. A snapshot
write that a core reset interrupts leaves the counts from before the reset
or 0.
