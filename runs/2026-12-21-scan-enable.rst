Scan enable tree of the tile
============================

The whole sign-off run of the tile read 23 pins over the kit's 320 ps of slew in both modes. The worst were
``rebuffer182/A`` at 368 ps and the scan enables of ``u_local``'s input registers (``hol_flit[1][2][304]/SE`` at
366 ps), all on ``scan_en``. The tile now builds that net as a tree of its own, and sign-off's slew items no
longer find any of its pins.

Cause
-----

``scan_en`` is held by case analysis in both modes. The layout tool computes no slew on a held net (every SE pin
reads 0 ps under the functional constraints), so no repair ever saw it. Its buffering came from the repair inside
the timing-driven global placement: 507 buffers and inverters (BUFx2 to BUFx8, INVx1 to INVx4), up to 11 deep.
With ``scan_en`` left free, the placement of the flow at ``dbe8a6d`` read::

   rebuffer140/A                                             250.00  336.02  -86.02 (VIOLATED)
   u_alloc.g_arb[1].u_arbiter.order_q[62]$_SDFFE_PP1P_/SE    250.00  335.98  -85.98 (VIOLATED)

Fix
---

``flow/tile_scan_enable.tcl`` runs in the tile's placement stage right after the chains are stitched. It takes
the repairs' buffers and inverters off the net and builds the tree that the specification's Test section
describes (Scan enable tree): leaves of at most 32 SE pins, a leaf beside each partition's ``scan_en`` pin, and
three levels of fanout 7 up to one root on the port buffer's output. The tree is legalised with the rest of the
placement, and its buffers and nets are kept from the repairs. No timing exception was added. The stage's report
(``reports/tile_scan_enable.txt``, timed with ``scan_en`` free)::

   scan enable tree: 299 buffers in 4 levels, fanout 7 above the leaves
     level 4:   1 x BUFx16f_ASAP7_75t_R  load up to  52.7 fF, slew at its loads up to 112.4 ps
     level 3:   6 x BUFx6f_ASAP7_75t_R   load up to  29.8 fF, slew at its loads up to  91.3 ps
     level 2:  37 x BUFx6f_ASAP7_75t_R   load up to  27.5 fF, slew at its loads up to  81.9 ps
     level 1:   5 x BUFx6f_ASAP7_75t_R   load up to  26.5 fF, slew at its loads up to  73.7 ps
     level 1: 250 x BUFx8_ASAP7_75t_R    load up to  44.9 fF, slew at its loads up to 101.9 ps
     port buffer: load  20.1 fF, slew at the root  99.7 ps
     worst slew at a scan enable 101.9 ps, at a partition's scan_en 73.7 ps

The root cell was chosen on the placement of ``dbe8a6d`` with the same script sourced into a separate session.
BUFx12f gave 123.7 ps at the farthest level 3 input, and BUFx16f gave 112.6 ps.

Results
-------

Both columns are ``build/next``. The first is the flow at ``dbe8a6d``, from the stage reports found in the folder,
the layout runs table (router markers after the ECO stage) and the final tile's whole sign-off run. The second is
uncommitted work on ``dbe8a6d``, run on 2026-12-21 with ``make BUILD=build/next THREADS=4 xp_top-tile_eco`` and
``xp_top-tile_groute``, then ``signoff run signoff/xp_top.toml -D build=build/next --only electrical --out
build/signoff/se``. The tree's own slews were read in separate sessions with ``scan_en`` free, from the placement
estimate and from the ECO stage's extraction.

=============================================  ==============================  ==================================
figure                                         flow at ``dbe8a6d``             with the tree
=============================================  ==============================  ==================================
cells on ``scan_en``                           507 buffers and inverters,      299 buffers, 4 levels
                                               11 deep
worst slew on the tree, placement              336.0 ps                        112.4 ps
worst slew at an SE pin, placement             336.0 ps                        101.9 ps
worst slew at a partition's ``scan_en``,       190.3 ps                        73.7 ps
placement
worst slew on the tree after the ECO stage     not read (sign-off 368 ps)      184.8 ps
worst slew at an SE pin after the ECO stage    not read (sign-off 366 ps)      107.6 ps
cells at placement                             41,963                          41,396
setup at SS, placement                         +43.2 ps                        +43.6 ps
global route of the placement                  21 tracks over, -91.5 ps        21 tracks over, -64.8 ps
setup after repair on global routes            -104.6 ps                       -382.8 ps
router markers at the end of routing           657 (654 at bond terminals)     701 (654 at bond terminals)
setup at SS, routed                            -59.1 ps                        -99.5 ps
setup at SS after the ECO stage                -42.2 ps (TNS -2.97 ns)         -49.7 ps (TNS -8.87 ns)
hold at FF after the ECO stage                 +5.6 ps                         +7.8 ps
router markers after the ECO stage             4                               19
sign-off slew, func and shift at SS            23 pins over, worst 368 ps      1 pin over, ``rebuffer18494/A``
                                                                               at 421 ps
sign-off slew, func and shift at TT and FF     pass                            the same pin, 373 and 349 ps
sign-off ``port_buffers``                      1,096 link ports                994 link ports
=============================================  ==============================  ==================================

The one pin that sign-off still finds is the input of a BUFx2 that the repair on global routes put on
``n_rx_flit[302]``, a north link input that runs over ``xp_vport`` to ``u_port_n``. It is no part of the tree::

   slew/func/SS: 1 pins over; worst rebuffer18494/A 0.4208 ns (at most 0.32)

The tree's worst routed pin is the input of ``u_port_s``'s leaf (``scan_enable_buffer_1_251/A``). Its branch
(``scan_enable_net_2_26``) reaches from the centre to the east arm and took 146 um of wire. That is 185 ps
against the repairs' 250 ps, with every other pin of the tree under 160 ps.

Failed or unchecked
-------------------

* Only the electrical item of sign-off was run. Slack, routing and LVS were not run on this layout.
* The routed tile came out worse than the flow at ``dbe8a6d``, by 40 ps of setup after routing and 15 router
  markers after the ECO stage. The markers are in the two corners that have held the tile's markers before
  (176 to 177 um by 88 um, where the south link meets ``u_port_s``, and 80 to 82 um by 162 to 164 um), and none
  is on a net of the tree. The global route of the placement is no worse (the same 21 tracks over, on bond nets,
  and fewer nets across the centre's edges). The difference appears in the repair on global routes and the
  whole route after it, which has swung by hundreds of picoseconds between the tile's runs before. No run of the
  old flow was made beside this one, so the tree's share in it is not known.
* The branch to ``u_port_s``'s leaf crosses the corner at 177 um by 88 um. A limit on the span of the branches,
  or a buffer halfway to a distant partition pin, would shorten it, and was not tried.
* The stage's stops (an inverted sink, a sink that is neither an SE pin nor a partition's ``scan_en``, no port
  buffer on ``scan_en``) were not seen to fire on a bad input.
* Equivalence, the scan shift simulation and the four-state check were not run on the new netlist.
