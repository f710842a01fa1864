Releases
========

Release 1.3
-----------

Release 1.3 of the Nudibranch-XP tile is the layout built by commit
``08756ab`` (2026-12-24): the error count snapshot held on ``pclk``
(commit ``aa901bc``), release 1.2's partitions and the tile laid out again
from synthesis with the ECO stage of ``08756ab`` (run record "The count
snapshot on pclk, and the tile laid out again"). It is **not signed off**.

* Built and signed off by ``make signoff`` (``--release``) from a clean
  clone of commit ``a3c95c5`` on a fresh build folder, THREADS=4, empty
  home folder, on 2026-12-24 from 01:01 to 02:34 UTC, then ``make handoff
  handoff-check cell-counts tile-model-check``. Its final DEFs are the
  same files as those of the working build, and ``xp_port``'s is release
  1.2's.
* ``xp_port``: SIGNOFF PASS (28 passed). ``xp_vport``: SIGNOFF PASS (28
  passed). ``xp_top``: SIGNOFF FAIL (27 passed; ir and electrical fail,
  both in ``signoff/pending``). The record check passed at every level,
  so the figures of the README were reproduced. Lock was not applicable
  in the clone's folder; it passed in the working build's runs.
* Tile: setup +11.5 ps at SS, hold +9.4 ps at FF, power 314.2 mW; static
  drop 1.50% (VDD, ``u_vport``'s centre) and 1.60% (VSS, ``u_port_w``'s
  centre) against the 1.5% share, 2.03% and 2.28% with the partitions'
  own drop; the 654 bond ports fail the port buffer item, which ``make
  check-bond`` stands in for.
* Own checks: scan shift, four-state, targets and bond ports pass. Flat
  timing misses setup at SS by 2.5 ps at ``n_tx_flit[312]`` (its reports
  equal those of ``runs/flat/count_snapshot_*.rst``), and the clock
  arrival check fails on the grant registers alone, by design. ``make
  handoff``, ``handoff-check``, ``cell-counts`` and ``tile-model-check``
  pass (129,679 cells placed with ties; the tile's views agree with flat
  timing within 3.6 ps at every port but ``rst_n``, 231.1 ps, and
  ``presetn``, 87.3 ps, whose pin bounds the views cannot carry).
* Excerpts: ``runs/signoff/release_1.3_*.txt``.

Release 1.2
-----------

Release 1.2 of the Nudibranch-XP tile is the layout built by commit
``77ca80d`` (2026-12-23): release 1.1's partitions with the tile's fifth
power grid (below). It is **not signed off**.

* Built and signed off by ``make signoff`` (``--release``) from a clean
  clone of commit ``f472611`` on a fresh build folder, THREADS=4, empty
  home folder, on 2026-12-23 from 04:58 to 06:18 UTC. Its final DEFs are
  the same files as those of the working build.
* ``xp_port``: SIGNOFF PASS (28 passed). ``xp_vport``: SIGNOFF PASS (28
  passed). ``xp_top``: SIGNOFF FAIL (27 passed; ir and electrical fail,
  both in ``signoff/pending``). The record check passed at every level,
  so the figures of the README were reproduced. Lock was not applicable
  in the clone's folder.
* Tile: setup +16.8 ps at SS, hold +4.8 ps at FF, power 314.0 mW; static
  drop 2.57% (VDD) and 2.43% (VSS) at ``u_vport``'s centre against the
  1.5% share; the 654 bond ports fail the port buffer item, which
  ``make check-bond`` stands in for.
* Own checks: scan shift, four-state, targets, bond ports and flat timing
  pass; the clock arrival check fails on the grant registers alone, by
  design. ``make handoff``, ``handoff-check``, ``cell-counts`` and
  ``tile-model-check`` pass (128,721 cells placed with ties).
* Excerpts: ``runs/signoff/release_1.2_*.txt``.

After release 1.1: the fourth and fifth grids
---------------------------------------------

Commits ``d323613`` and ``77ca80d`` (2026-12-23) rebuild the tile's power
grid (run record "The tile's fourth grid"). They are no release: they were
built in the working build, not by ``make signoff`` from a clean checkout,
and they are **not signed off**.

* ``d323613``: rebuilt from scratch with THREADS=4 (``make xp_top``); the
  partitions' layouts are byte for byte those of release 1.1 and the
  tile's final DEF is that of the grid's trial build. ``xp_port`` and
  ``xp_vport``: SIGNOFF PASS, both whole runs (``--record``) of 2026-12-23
  in the working folder, lock included. ``xp_top``: SIGNOFF OPEN (27
  passed; ir and electrical open), setup +16.1 ps, hold +7.2 ps, power
  314.2 mW, static drop 2.57% (VDD) and 2.43% (VSS) at ``u_vport``'s
  centre. Own checks as below; flat timing setup +8.8 ps, hold +7.2 ps.
* ``77ca80d`` adds a second set of M5 pairs outside the north strip. Its
  tile (final DEF the same file as its trial build's) reads SIGNOFF OPEN
  in a whole run (``--record``, 27 passed; ir and electrical open in
  ``signoff/pending``), setup +16.8 ps at SS, hold +4.8 ps at FF, power
  314.0 mW. The static drop is unchanged at ``u_vport``'s centre (2.57%
  and 2.43%); the tile's own cells read at most 13.2 mV (VDD) and 14.1 mV
  (VSS) in the north strip and 9.1 mV and 10.6 mV elsewhere, against
  15.5 mV and 16.9 mV before. The 654 bond ports fail the port buffer item
  as before (tried again with sign-off 1.6d).
* Own checks of ``77ca80d``: scan shift, four-state, targets, bond ports
  and flat timing pass (setup +5.7 ps at SS, hold +5.8 ps at FF, hold
  +6.1 ps in scan shift); the clock arrival check fails on the grant
  registers alone, by design (31.2 to 35.1 ps).
* Views of ``77ca80d``: ``make handoff``, ``handoff-check`` and
  ``tile-model-check`` pass; the tile's views agree with flat timing within
  3.6 ps at every port but ``rst_n`` (232.7 ps) and ``presetn``
  (71.5 ps).

Release 1.1
-----------

Release 1.1 of the Nudibranch-XP tile is the layout built by commit
``78eaf1f`` (2026-12-22): release 1.0 on the rebudgeted constraint set,
with the clock feeds balanced so that flat timing across the levels
passes. It is **not signed off**.

* Built and signed off by ``make signoff`` (``--record``) from a clean clone
  of commit ``53e6665`` on a fresh build folder, THREADS=4, on 2026-12-22.
  Its final layouts are the same as those of the rebudget's own build.
* ``xp_port``: SIGNOFF PASS. ``xp_vport``: SIGNOFF PASS (setup +5.0 ps,
  hold +5.3 ps).
* ``xp_top``: SIGNOFF OPEN on two items, both in ``signoff/pending``.
  Setup is +20.0 ps at SS and hold +7.0 ps at FF. The static drop is
  6.79% (VDD) and 7.12% (VSS) against the tile's 1.5% share, after three
  attempts at the grid. The 654 bond ports fail the port buffer item, which
  counts a hardened block's pin as logic, and the bond port check of
  ``make own-checks`` stands in and passes.
* Own checks: scan shift, four-state, targets, bond ports and flat timing
  pass (setup +9.4 ps at SS, hold +5.6 ps at FF). The clock arrival check
  finds the partitions' grant registers 31.1 to 35.1 ps after their
  reference against 30 ps, by design.
* Views: ``make handoff`` and ``make handoff-check`` pass on every level,
  and the tile's views agree with flat timing within 3.7 ps at every port
  but the two resets, whose bounds the views cannot carry.
* Open for the hand-off: the static drop, the typical-only register file
  view, and 128,336 cells placed, tie cells in, 17% over the estimate of
  about 110,000.

Release 1.0
-----------

Release 1.0 of the Nudibranch-XP tile is the layout built by commit
``a780193`` (2026-12-22). It is **not signed off**.

* Built and checked by ``make signoff`` with ``--release`` from a clean
  clone on a fresh build folder, THREADS=4, on 2026-12-22.
* ``xp_port``: SIGNOFF PASS. ``xp_vport``: SIGNOFF PASS.
* ``xp_top``: SIGNOFF FAIL on two items. The static drop is 6.79% (VDD)
  and 7.08% (VSS) against the tile's 1.5% share, after three attempts at
  the grid. The 654 bond ports fail the port buffer item, which counts a
  hardened block's pin as logic; the bond port check of ``make
  own-checks`` stands in and passes.
* Own checks: scan shift, four-state, targets and bond ports pass. Flat
  timing across the levels misses setup by 5.4 ps at SS and hold by
  4.1 ps at FF, and the clock arrival check finds the partitions' grant
  registers 31.1 to 33.0 ps after their reference against 30 ps.
* Views: ``make handoff`` builds GDS, LEF, Liberty at SS, TT and FF, the
  netlist, SPEF and both modes' SDC of every level, and passes its
  staleness check.
* Open for the hand-off: the integration notes are only partly rewritten for
  this layout, the rebudget from flat timing was not done, the register
  file macro has a typical view only, and the tile holds 128,773 cells
  placed, tie cells in (17% over the estimate of about 110,000). This note
  first gave 130,391, which counted the 1,618 tie cells twice.

The figures and what is open are in the README's tables and in
``signoff/pending``.
