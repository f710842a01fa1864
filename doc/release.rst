Release 1.0
===========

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
  file macro has a typical view only, and the tile holds 130,391 cells
  placed with tie cells, 19% over the estimate of about 110,000.

The figures and what is open are in the README's tables and in
``signoff/pending``.
