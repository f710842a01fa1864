Clock tree of the partitions
============================

The first tree on ``xp_port`` was built with RVT BUFx12f cells, the macros' clock pins hung on the register
tree, and timing repaired with ``scan_en`` left open. It ended at a WNS of -32.5 ps and a TNS of -87 ns at SS.

Cause
-----

Two things were at work.

* With ``scan_en`` open, every SE pin (3,562 of them) was timed against the functional port budget of 655 ps.
  Neither sign-off mode times these pins, since both hold ``scan_en`` constant, but the repair spent its effort
  there and most of the TNS came from them.
* The port budgets count from the mean clock arrival, and the 5% derates act on the whole insertion delay. A
  crossbar input path showed the reference pin late at 203 ps against the capturing register early at 163 ps,
  which is 40 ps of the 119 ps that the budget and the setup uncertainty leave inside the partition.

::

   203.05  203.05   clock network delay (propagated)
   745.00  948.05 v input external delay
   ...
   162.85 1051.65   clock network delay (propagated)
   -32.43   slack (VIOLATED)

Fix
---

Setup is now repaired with ``scan_en`` held low, as the functional mode has it. Hold is repaired in the
functional mode and then in the shift mode, which reads the shift constraints, so that the chains are covered
without timing SE pins at the functional period. The tree cells were compared on the same placement:

==================  ==============  ===========  ===========  ===============
tree cell           latency at SS   WNS at SS    TNS at SS    hold TNS at FF
==================  ==============  ===========  ===========  ===============
BUFx12f RVT         189 to 192 ps   -36.3 ps     -2,468 ps    -14.6 ns
BUFx12f LVT         139 to 143 ps   -19.0 ps     -589 ps      -13.1 ns
BUFx12f SLVT        116 to 119 ps   -22.5 ps     -145 ps      -11.4 ns
==================  ==============  ===========  ===========  ===============

These figures are before any repair. We took SLVT, which gave the least TNS. The skew that the tree builder
reports is 3 to 6 ps on both partitions, and the largest register clock slew is 34 to 38 ps at SS.

What remained after the fix is recorded in ``2026-12-21-port-window.rst``.
