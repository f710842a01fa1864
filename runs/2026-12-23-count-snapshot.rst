The count snapshot on pclk, and the tile laid out again
=======================================================

The error counts' snapshot lived in the ``clk`` domain and was cleared by the core reset at any ``clk`` edge.
A count read loads ``prdata`` from it at the ``pclk`` edge that ends the read's first cycle, so a core reset
asserted less than a ``clk`` period before that edge let each of the 16 ``prdata`` flops take the old bit, the
new bit or a metastable value. The crossing had been waived on the reason that the snapshot only changes in a
handshake, which a core reset breaks. RTL simulation cannot show the tear, since every flop takes its new value
at once.

Commit ``aa901bc`` keeps the snapshot on ``pclk``. The core holds its counts at the rise of each snapshot
request, once for each request and with no reset, so they stay still until the ``pclk`` side copies them into
its snapshot when the handshake completes. The ``pclk`` snapshot clears while ``rst_n``, seen through a
two-flop ``pclk`` synchronizer, is low. The crossing is a qualified one that sign-off's crossings check
verifies. The other ``clk`` to ``pclk`` paths are the handshake's acknowledge and the sticky bits, each through
its own synchronizer, and the configuration waiver now names the third ``clk`` edge after ``rst_n`` rises, at
which the core copies the configuration without a synchronizer, and the window that the specification keeps
clear of writes and ``presetn`` around it.

The bench's ``error_counts`` run now reads a count whose transfer is decoded 3 to 5 ns after ``rst_n`` falls.
On the old RTL it failed::

    ERROR cycle 4785 (4249000): count read decoded just after rst_n fell: parity count of north reads 0, the snapshot held 1055
    BENCH FAIL: 1 errors

On the new RTL the run passes, with every count read as 0 during and after the reset and a fresh snapshot
after it. Bench 16 of 16, coverage 100% of 526 lines and 177 branches, mutants 28 of 30 and 16 of 20 with
the six survivors of ``2026-12-21-mutant-survivors.rst``.

The first layout of the new netlist
-----------------------------------

The partitions are unchanged (``xp_port``'s final DEF is release 1.2's file, and both partitions signed off
again). The tile grew by 193 scan flops, two synchronizer flops and the read multiplexers, in the west next to the APB block, and its
layout was rebuilt from synthesis with the flow of commit ``6a77efb``. For a baseline, the tile of commit
``6a77efb`` was rebuilt from the same partitions in a scratch folder. The layout tool's figures (setup at SS,
hold at FF):

=================================  =========================  =========================
stage                              ``6a77efb`` (baseline)     ``aa901bc``, first build
=================================  =========================  =========================
placement                          +64.4 ps                   +54.4 ps
tree                               +17.0 ps, +0.8 ps          +18.1 ps, +0.9 ps
global routes, after their repair  -24.8 ps, then -0.7 ps     -39.3 ps, then -28.4 ps
detailed route                     23 starts, 3 markers       5 starts, 618 markers
routed tile                        +6.5 ps, +5.9 ps           -17.0 ps, -1.4 ps
after the ECO                      +0.7 ps, +7.5 ps, none     -23.6 ps, -4.9 ps, 70 markers
=================================  =========================  =========================

Markers are counted without the bond terminals' own. What we read in the logs:

* The repair on global routes stopped early (RSZ-9960, "the target was taken to be out of reach") because its
  worst path was the north link input ``n_rx_flit[133]`` at -41.7 ps, a run of kept link buffers that no repair
  changes. The global routes put the top's registers at 328.7 ps, 40 ps later than the tree and the extraction
  do, so the path only misses there. The baseline's worst path at that point could be repaired.
* The route stage's detailed route gave up on long searches among the cluster buses over ``u_port_w``
  (DRT-9996, ``clu_rdata_out[157]``, ``[175]`` and ``[208]``) and ended after five starts.
* In the ECO the aimed feed balance (aim at the latest partition plus 6 ps) gave ``xp_vport`` one 13 ps
  buffer for a 7 ps shortfall and set its registers 6 ps after the top's. Its bond inputs then missed hold by
  4.8 ps at FF, which no repair can mend, and the setup repair was taken back for it ("RSZ-9930 The repair is
  taken back ... it cost hold slack").
* The marker repair took 1,382 markers to 6, 32, 8 and 3, and its fifth round, which routed 1,411 nets again
  for 3 markers, left 70.

The ECO stage on the same routed tile
-------------------------------------

Commit ``08756ab`` changed the ECO stage alone, so each run below started from the same routed tile.

====  ===============================================  ===============  ===============  ========  ==========
run   ECO stage                                        after the feeds  after markers    markers   final
====  ===============================================  ===============  ===============  ========  ==========
1     flow of ``6a77efb``                              -24.6, -4.8      -23.6, -4.9      70        -23.6
2     a feed buffer where it raises the worse of the   -9.3, +7.4       -12.3, +7.4      0         -12.3
      partition's input and output setup slack
3     a feed buffer only where the inputs miss setup,  +1.5, +7.8       +3.4, +7.7       0         -6.1
      the outputs keep 3 ps and input hold stays
4     3, and SLVT swaps taken back on paths under      +1.5, +7.8       +3.4, +7.7       0         +3.4, +7.7
      3 ps
====  ===============================================  ===============  ===============  ========  ==========

Figures are setup at SS and hold at FF in ps. Runs 2 and 3 ran on working trees between ``aa901bc`` and
``08756ab``, run 4 is ``08756ab``. Runs 2 to 4 also took the marker repair's neighbourhood down to the cells
that touch a marker once fewer than 50 are left, for up to eight rounds (1,205 markers to 4, 3, 1, 1 and none
in run 4). Runs 3 and 4 would run a last setup repair after the marker repair if setup missed there, which
neither needed.

* Run 2 gave ``u_port_s`` one feed buffer, which took its inputs from -17.0 to -4.5 ps and its outputs from
  +5.1 to -9.1 ps. The setup repair then mended the inputs, but the outputs leave through kept link and port
  buffers, so ``s_tx_flit[245]`` stayed at -12.3 ps.
* Run 3 gave no feed a buffer. The SLVT swaps, each on a cell with 40 ps of slack, then cost one path inside
  the local port 9.5 ps (from ``u_local.u_input.rows_m1_q[0]`` to ``hol_flit[3][0][288]``).
* Run 4 took 26 swaps back. The tile's own cells are 30.1% SLVT.

Result
------

Whole sign-off runs in the working build (THREADS=4, ``--record``), the partitions from 2026-12-23 22:27 UTC, the tile from 2026-12-24 00:10 to 00:59 UTC:

=========  ======================  ========  =======  ========  =============================================
level      verdict                 setup     hold     power     open
=========  ======================  ========  =======  ========  =============================================
xp_port    SIGNOFF PASS (28)       +3.1 ps   +4.5 ps  52.4 mW   none
xp_vport   SIGNOFF PASS (28)       +5.0 ps   +8.5 ps  54.6 mW   none
xp_top     SIGNOFF OPEN (27)       +11.5 ps  +9.4 ps  314.2 mW  ir (VSS 1.60%), electrical (bond ports)
=========  ======================  ========  =======  ========  =============================================

* The tile's crossings check passed 9 of 9 items, the qualified entry from the held counts to the ``pclk``
  snapshot and the synchroniser of ``rst_n`` into ``pclk`` among them, with no crossing taken on a reason
  alone between ``clk`` and ``pclk``.
* Static drop of the tile alone: 1.50% on VDD (10.5 mV at ``u_vport``'s centre) and 1.60% on VSS (11.2 mV at
  ``u_port_w``'s centre), as on commit ``8d5e514``. With the partitions' own drop (``make ir-combined``),
  2.03% and 2.28%, under 2.5%.
* The bond ports' port buffer item fails as before (the 'tool:' row).
* Own checks (``make own-checks``): scan shift, four-state, targets and bond pass. Flat timing misses setup at
  SS by 2.5 ps at one output, ``n_tx_flit[312]`` from ``u_port_n`` (the next is +9.3 ps); hold passes (+6.4
  ps at FF) and shift mode passes. The tile's own timing had that output at +3.5 ps: flat timing takes the
  outputs' reference 6 ps earlier, as it did on the earlier builds. The clock arrival check fails on the grant
  registers alone, as before (31.2 to 32.1 ps). Reports in ``flat/count_snapshot_*.rst``.
* Cells (``make cell-counts``): 103,816 at synthesis and 129,679 placed with tie cells in the tile, the top's
  own 29,906 and 46,880.

Left as it is: the route stage's repair on global routes still stops on the north link input, and its detailed
route still ends with markers among the cluster buses, which the ECO stage clears.
