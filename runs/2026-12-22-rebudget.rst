Rebudget from the clean flat run, 2026-12-22
============================================

The release layout (commit ``a780193``) was rebuilt bit for bit from commit
``82ee2d7`` on a fresh build folder, and ``make flat-timing`` timed it across
both levels with every net extracted. This first clean flat run missed
setup at SS by 5.4 ps and hold at FF by 4.1 ps::

  ss          -5.4      -5.4       7.1       0.0
  ff         130.9       0.0      -4.1    -126.7
  u_port_s/u_input.rx_credit[1]$_SDFF_PP0_/D  853.70  859.11   -5.41 (VIOLATED)
  u_vport/g_rx_flit[88].u_cell.capture_q$_DFFE_PP_/D  208.33  204.26   -4.08 (VIOLATED)

The setup miss is the core reset's asynchronous assertion, bounded to one
period with the capture latency ignored but launched at the clock's mean
arrival (306.9 ps). The hold miss is at the bond inputs' capture cells,
clocked 20 ps after the tile's mean. The constraints were changed as the
budget record sets out (section "Rebudget from the clean flat run"), and
the levels were rebuilt in a build folder of their own, from the tree stage
of the tile on for the flow changes below.

Rebuilds
--------

Each row is one rebuild of the tile, with the ECO stage's own figures (the
partitions' views, SS and FF), flat timing in functional mode and the
offset of the partitions' reference registers from the top's at SS.

===  ===========================================  =========  ========  =========  ========  ===============
run  change                                       ECO        ECO hold  flat       flat      partitions
                                                  setup      (ps)      setup      hold      from the top
                                                  (ps)                 (ps)       (ps)      (ps)
===  ===========================================  =========  ========  =========  ========  ===============
0    release layout, old constraints              +22.2      +4.4      -5.4       -4.1      -25.8 to -17.4
1    new constraints                              -8.0       +7.3      -10.2      +3.8      -34.7 to -20.0
2    feed balance reads pins midway, ECO          +7.3       +7.5      -1.0       +7.5      -20.2 to -5.1
     repairs setup
3    feeds aimed within 6 ps                      +7.9       +7.5      +1.3       +7.5      -13.3 to -5.6
4    placement hold buffers off every input port  +6.4       +6.7      -3.0       +6.7      -21.4 to -8.3
5    partitions' mean insertion from their view   -1.0       +0.8      +2.6       +4.1      -0.5 to +7.6
     session, ECO setup margin 10 ps
6    the mean corrected to the tree's 20 ps slew  -1.0       +0.8      +2.6       +4.1      -0.5 to +7.6
7    partitions 6 ps before the top, hold         +12.3      +6.9      +9.4       +5.6      -9.9 to -0.4
     buffers off the bond inputs alone
===  ===========================================  =========  ========  =========  ========  ===============

What the rows show:

* Run 1: the top's output ports are timed from the mean arrival of every
  register in flat timing, and from the top's own registers in the tile's
  own timing. With the partitions' registers 20 to 35 ps early, flat timing
  counted ``scan_out[27]`` 25 ps short of the tile's own figure.
* Runs 2 to 4: the balance compared the partitions' clock pins at their late
  arrival with the top's mean midway between early and late, which put the
  partitions about 9 ps later than they were. Reading both midway and aiming
  within 6 ps halved the offset.
* Run 3 left ``xp_vport``'s ``z_rx_flit[145]`` without a port buffer: the
  placement's repair had put a hold buffer on the bond input, the port
  buffer step skipped the port, and the route stage's hold rework took the
  hold buffer out. Sign-off failed its port buffer check. Run 4 took such
  buffers off every input before the port buffers, which changed
  ``xp_port`` too and cost it 13 ps of setup at its link inputs (sign-off
  -9.8 ps), so run 7 takes them off the bond inputs alone and ``xp_port``
  is again the layout of the release.
* Runs 5 and 6: the view's tree paths put a partition's insertion at
  114 ps, the registers' mean at 98 ps with an ideal edge and 102.5 ps at the
  tree's slew. Aligned clocks put the north link's outputs at 0 ps in the
  tile's own timing. Run 6 added the same feed buffers as run 5, so its
  layout is the same.
* Run 7 aims the partitions 6 ps before the top, which moves 6 ps from the
  partitions' inputs (37 ps or more in flat timing) to their outputs.

Second flat run
---------------

Run 7 is the second flat run (commit ``78eaf1f``). Both modes pass::

  ss           9.4       0.0      25.7       0.0
  ff         137.2       0.0       5.6       0.0
  Verdict: pass

The reports of both runs are in ``runs/flat`` (``first_*`` and
``second_*``), and the budget record's tables are written from them. The
clock arrival check still fails on the grant registers alone (31.1 to
35.1 ps from their reference against 30 ps), which hang one buffer late by
design.

Sign-off
--------

The partitions of run 7 were signed off in whole runs (``--record``):
``xp_port`` SIGNOFF PASS (its layout is the release's, setup +3.1 ps) and
``xp_vport`` SIGNOFF PASS (setup +5.0 ps, hold +5.3 ps). Run 4's
``xp_port`` had failed setup by 9.8 ps at ``rx_vc[0]``. The tile's run in
the same build folder met setup (+20.0 ps) and hold (+7.0 ps) but failed
levels, since the partitions' runs had their own output folders, so its
power (49.6 mW) and drop left the partitions out.

``make signoff`` (``--record``) then ran from a clean clone of commit
``53e6665`` on a fresh build folder with an empty home folder. Its final
DEFs are the same files as run 7's. Verdicts: ``xp_port`` and ``xp_vport``
SIGNOFF PASS, ``xp_top`` SIGNOFF OPEN (26 passed)::

  figures: ... power_mw=313.52 period_ns=0.8888 setup_slack_ns=0.019976 hold_slack_ns=0.007031 ...
  fail drop/VDD: 6.7936 % (at most 1.5), 47.6 mV at u_port_w (40.446, 44.856)
  fail drop/VSS: 7.1197 % (at most 1.5), 49.8 mV at port_buffer_2243 (127.818, 260.82)
  SIGNOFF OPEN xp_top (not signed off): 26 passed; open: ir, electrical

``make handoff`` and ``handoff-check`` passed on every level. ``make
tile-model-check`` found the tile's views within 3.7 ps of flat timing at
every port but ``rst_n`` (238.4 ps) and ``presetn`` (71.7 ps), whose
bounds from the pin the views cannot carry. Not run: a ``--release`` run of
the new record.
