Hold and setup on input ports
=============================

After the tree, both partitions met hold but missed setup by about 50 ps, and the repair could not close it.
Every failing endpoint is a register fed straight from an input port: the output register from ``xb_in_flit``
(320 bits a partition) and ``u_input.leave`` from ``sa_grant``.

Cause
-----

These inputs have a budget of 765 ps (``xb_in_flit``) and 775 ps (``sa_grant``) at most and 0 ps at least, both
counted from the mean clock arrival. That leaves too narrow a window for one path to meet setup at SS and hold at
FF. On the routed ``xp_port``, at FF, a port path into ``u_output.tx_flit`` needs about 24 ps of its own delay to
meet hold:

=========================================  ==========
hold at FF, ``xb_in_flit[1]``               ps
=========================================  ==========
reference register, early                   65.0
capturing register, late                    77.8
hold uncertainty                            10.0
library hold time                           1.2
delay needed from the port                  24.0
=========================================  ==========

The path itself (port net and one AO22) gives about 11 ps at FF. The remaining 13 ps cost about 30 ps at SS,
since the delay cells are 2.3 to 2.6 times slower there, and the path had only about 14 ps of setup slack without
them. The registers on ``u_input.ir_flit`` take ``rx_flit`` with no logic at all and need up to 30 ps at FF.

The repair made this worse than it had to be. It sized the port buffers into HB1xp67 and HB2xp67 delay cells
(barred by the kit's list, which the layout stages did not apply) and kept hold buffers that later sizing had made
redundant. On that route, ``xb_in_flit[1]`` carried three delay cells, met hold at FF by 32 ps and missed setup by
94.6 ps.

Fix
---

The layout stages now apply the kit's list of barred cells (scan flops aside, which may be sized), and the route
stage takes out every hold buffer of the tree stage and repairs hold afresh on the global routes. The first row
is the route before the change, and the other two start from one tree database of the same scripts:

==============================================  =============  ============  ============
repair on global routes                         WNS at SS      TNS at SS     hold at FF
==============================================  =============  ============  ============
hold buffers kept, delay cells allowed          -98.6 ps       -26.7 ns      +5.1 ps
hold buffers removed, delay cells allowed       -118.5 ps      -25.7 ns      +4.2 ps
hold buffers removed, delay cells barred        -75.2 ps       -12.7 ns      +2.7 ps
==============================================  =============  ============  ============

Hold is kept met, and the miss stays on the input port paths.

Padding and port buffers
------------------------

The first whole sign-off run then found 15 ports with no buffer of their own, which the repairs had folded into
the logic, and the hold repair still padded ends that already met hold. On ``xb_in_flit[127]`` two hold buffers
(BUFx4 and BUFx2, 72 ps at SS) left hold met at FF by 23 ps. The port buffers are now kept from the repairs
(``set_dont_touch``), and the route stage repairs hold with a margin of -0.1 ps, which stops the padding. From one
tree database of ``xp_port``:

==============================  =============  ============  ============
hold margin on global routes    WNS at SS      TNS at SS     hold at FF
==============================  =============  ============  ============
0 ps                            -90.2 ps       -28.9 ns      +7.7 ps
-0.1 ps                         -59.3 ps       -21.7 ns      +2.9 ps
==============================  =============  ============  ============

Routed with RVT port buffers, ``xp_port`` ended at -58.2 ps and -21.6 ns. SLVT port buffers took the TNS to
-13.4 ns, for a WNS of -75.3 ps on one path whose hold repair chose a BUFx4. We kept SLVT, since it leaves fewer
ends failing.

With the margin under zero, sign-off found hold missed by 0.19 ps at FF on two ``xb_in_flit`` ends of the new
netlist, where the layout tool had read +0.1 ps. The route stage now repairs hold against 3 ps more hold
uncertainty than the constraints give, with the margin still under zero. That run met hold by 8.2 ps and missed
setup by 81.0 ps, against 47.6 ps with 1 ps more uncertainty, so the padding is not gone. The final figures are in
the table of runs.

Open
----

The layout can't close both checks on these ports while their minimum input delay is 0 ps. The launching register
in the top has a clock-to-output of its own, so a minimum input delay near that figure (about 20 ps at FF) would
take the delay cells off these paths. The maximum budgets were also raised from 745 to 765 ps (``xb_in_flit``) and
from 760 to 775 ps (``sa_grant``) while these stages were written, which took 20 and 15 ps of the window. Both
are for the constraints' owner, and the misses are listed in the sign-off pending list until then.
