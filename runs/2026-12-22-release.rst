Release run of 2026-12-22
=========================

``make signoff`` from a clean clone of commit ``a780193`` on a fresh build
folder and an empty home folder:
``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--release``, then
``make THREADS=4 handoff handoff-check cell-counts``. It ran from 11:28 to
12:42 UTC (74 minutes), every level rebuilt to GDS first.

Sign-off with ``--release`` (excerpts in ``runs/signoff/release_*.txt``):

========  ============  ======  ============================================
level     verdict       passed  failed
========  ============  ======  ============================================
xp_port   SIGNOFF PASS  28      none
xp_vport  SIGNOFF PASS  28      none
xp_top    SIGNOFF FAIL  27      ir (6.79% VDD, 7.08% VSS), electrical (654
                                bond ports, a 'tool:' pending row)
========  ============  ======  ============================================

Report lines::

  xp_port figures: setup_slack_ns=0.003114 hold_slack_ns=0.0045 power_mw=52.366 die_area_um2=7120.1
  xp_vport figures: setup_slack_ns=0.009367 hold_slack_ns=0.006273 power_mw=54.308 die_area_um2=8939.7
  xp_top figures: setup_slack_ns=0.011342 hold_slack_ns=0.006026 power_mw=313.54 die_area_um2=68733
  fail drop/VDD: 6.7927 % (at most 1.5), 47.5 mV at u_port_w (40.446, 44.856)
  fail drop/VSS: 7.0796 % (at most 1.5), 49.6 mV at port_buffer_2239 (128.142, 261.36)

The record check passed at every level, so the figures of the README
came out again. The tile's ECO stage logged setup +22.2 ps at SS and hold
+4.4 ps at FF, as in the layout table.

Own checks in the same run:

* scan shift on every chain and both wrapper registers, four-state,
  targets and bond ports: pass;
* flat timing, func mode: setup -5.4 ps at SS, hold -4.1 ps at FF; shift
  mode: hold -4.1 ps at FF: fail;
* clock arrival across the levels: 5 failures (the grant registers, 31.1
  to 33.0 ps after their reference): fail.

``make handoff`` and ``make handoff-check`` passed on all three levels.

Not run: ``make tile-model-check``, the rebudget from this flat run and a
second flat run.
