A core reset between two pclk edges, and the tile laid out again
================================================================

The ``pclk`` snapshot of the error counts cleared from a two-flop ``pclk`` synchronizer that sampled ``rst_n``
itself. A core reset that held no rising ``pclk`` edge never reached it, while the core's own reset synchronizer,
which asserts at once, took the same pulse as a full reset. So after a pulse of 4 ``clk`` cycles a count read
with no new snapshot still returned the count from before the reset, and at a short power-up the snapshot kept
its power-up value. Nothing else on the ``pclk`` side acts on ``rst_n``.

Commit ``ff478c5`` puts a ``pclk`` flop ahead of the synchronizer. ``rst_n`` clears it at once, and it sets again
at the first ``pclk`` edge after ``rst_n`` rises, so every pulse holds its output low across at least one rising
``pclk`` edge. The snapshot still changes only at a ``pclk`` edge, from the synchronizer's output, and it still
clears at the third or fourth ``pclk`` edge after ``rst_n`` falls. The flop holds the clear one edge longer after
the release, where a snapshot write that was waiting for the core may already complete, so a completing write now
loads ahead of the clear. Commit ``a76cf9e`` gives the flop a reset entry of its own in the crossings list: the
synchronizer behind it samples a ``pclk`` register, and the synchroniser entry that named ``rst_n`` into its first
stage matched nothing in the first sign-off run of this layout.

The ``error_counts`` run now takes a snapshot of 20 parity errors on every input and then pulses ``rst_n``
alone, and in a second round both resets, for 3 to 4 ns between two rising ``pclk`` edges; every count is read 10
``pclk`` cycles later with no new snapshot. On the RTL of commit ``8513710`` it failed::

    ERROR cycle 7352 (6529000): count read after a short core reset, no new snapshot:  parity count of north reads 20
    ERROR cycle 8906 (7909000): count read after a short reset of both domains, no new snapshot:  parity count of north reads 20
    BENCH FAIL: 12 errors

(two of its twelve error lines, one for each input and round; the illegal route counts were 0 before the reset).
On the new RTL the run passes.
Bench 16 of 16 and coverage pass; mutants 28 of 30 and 16 of 20 with the six survivors of
``2026-12-21-mutant-survivors.rst``.

The layout
----------

The partitions' layouts are release 1.3's, unchanged, and were signed off again (below). The tile was laid out again from
synthesis with the flow of commit ``08756ab``, unchanged. The layout tool's figures (setup at SS, hold at FF):

=================================  =========================  =========================
stage                              ``08756ab``                ``ff478c5``
=================================  =========================  =========================
placement                          +54.4 ps                   +50.4 ps
tree                               +18.1 ps, +0.9 ps          +9.8 ps, -4.1 ps
global routes, after their repair  -39.3 ps, then -28.4 ps    -19.6 ps, then -3.7 ps
detailed route                     618 markers                none
routed tile                        -17.0 ps, -1.4 ps          +6.5 ps, -5.9 ps
after the ECO                      +3.4 ps, +7.7 ps, none     +9.6 ps, +9.5 ps, none
=================================  =========================  =========================

Markers are counted without the bond terminals' own. The ECO gave no feed a delay buffer, and its detailed routes
left no marker. The SLVT share of the tile's own cells is 30.0%.

Flat timing
-----------

Flat timing across the levels (``make flat-timing``) passes in both modes: setup +7.6 ps at SS and hold +9.6 ps at
FF in func mode, setup +3,832.5 ps and hold +9.6 ps in shift mode. The worst output is still on the north link:

=====================  ===============  ===============  ===========  ===========
layout                 worst output     tile's own       flat         turn station
                                        timing           timing       to port buffer
=====================  ===============  ===============  ===========  ===========
``08756ab``            n_tx_flit[312]   +3.5 ps          -2.5 ps      109.6 ps
``ff478c5``            n_tx_flit[315]   +10.9 ps         +7.6 ps      90.3 ps
=====================  ===============  ===============  ===========  ===========

The last column is the delay of the port buffer with its input wire, from the turn station below ``xp_vport``
across the M7 run to the north edge. On the new layout that run of ``n_tx_flit[312]`` takes 92.4 ps, against
109.6 ps before at about the same wire capacitance (41.6 and 43.2 fF), and that is most of the gain; the layers of
the old run were not read. Flat timing's reference, the register nearest the mean arrival of every register, came
3.4 ps before the tile's own (6.1 ps on ``08756ab``), since the partitions' registers lie from 14.9 ps before
(``u_port_w``) to 9.0 ps after (``u_port_e``) the top's at SS (``flat/short_reset_clocks.rst``).

The flow does not aim at flat timing's reference. The gain is this layout's, not a change of the flow, and another
layout can lose it. A timing-only trial of the ECO's feed balance (its moves neither placed nor routed) that judged
each partition's link outputs less an estimated offset between the two references (a register-weighted mean, 8.6 ps on ``08756ab`` where flat timing read 6.1 ps)
moved ``u_port_n``'s feed 10 ps earlier on the old routed tile and put ``n_tx_flit[312]`` at +13.7 ps in the tile's
own timing. It also moved ``u_port_s`` earlier for outputs that the tile read at +4.7 ps and flat timing at +29.1
ps, and so took its inputs to -0.8 ps. The gap at ``u_port_s`` may be the view's charge for the 73 ps clock
slew at that partition's pin, which was not checked. It was not taken into the flow.

Result
------

Whole sign-off runs in the working build (THREADS=4, ``--record``), the partitions from 2026-12-24 04:34 UTC and
the tile from 04:49 to 05:37 UTC:

=========  ======================  ========  =======  ========  =============================================
level      verdict                 setup     hold     power     open
=========  ======================  ========  =======  ========  =============================================
xp_port    SIGNOFF PASS (28)       +3.1 ps   +4.5 ps  52.4 mW   none
xp_vport   SIGNOFF PASS (28)       +5.0 ps   +8.5 ps  54.6 mW   none
xp_top     SIGNOFF OPEN (27)       +14.7 ps  +9.1 ps  313.9 mW  ir (VSS 1.60%), electrical (bond ports)
=========  ======================  ========  =======  ========  =============================================

The partitions ran again since their runs of 2026-12-23 count the RTL among their inputs: the tile's first whole
run, from 03:50 UTC, failed its levels check on them ("says PASS, but changed since: rtl/xp_apb_regs.sv") and
passed every other check but the two open ones. Their figures are the same as before.

* The crossings check passed 9 of 9 items, the reset entry of the new flop among them. The first run of this
  layout, stopped after its crossings check, failed the synchroniser entry that named ``rst_n`` into the
  synchronizer's first stage ("matches no crossing"), which commit ``a76cf9e`` removed.
* Static drop of the tile alone: 1.50% on VDD (10.5 mV at ``u_vport``'s centre) and 1.60% on VSS (11.2 mV at
  ``u_port_w``'s centre), as before. With the partitions' own drop (``make ir-combined``), 2.03% and 2.28%.
* The bond ports' port buffer item fails as before (the 'tool:' row), tried again at 04:58 UTC.
* Own checks: scan shift, four-state, targets, bond and flat timing pass. The clock arrival check fails on the
  grant registers alone (31.1 to 32.1 ps), now listed in ``signoff/pending`` under ``check-clocks``.
* ``make handoff``, ``handoff-check`` and ``tile-model-check`` pass: the tile's views agree with flat timing
  within 3.5 ps at every port but ``rst_n`` (225.0 ps) and ``presetn`` (87.9 ps).
* Cells (``make cell-counts``): 103,870 at synthesis and 129,870 placed with tie cells in the tile.

No release was built of this layout from a clean clone.
