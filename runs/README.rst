Layout runs
===========

Each row is one run of the partition flow past placement, on the committed flow (e91a3b5) with the stages after
placement in the working tree. WNS, TNS and hold are the layout tool's own figures at SS and FF, from estimates
after the tree and from extraction after routing. Area is that of the standard cells and taps, without fill and
macros. Overflow counts congested gcells at global route, and DRC counts the router's markers.

==========  ========  ======  ========  ==========  ========  ========  =====  ======  ==========================
date        level     stage   WNS (ps)  TNS (ns)    hold      overflow  DRC    area    what changed
                                                    (ps)                       (um2)
==========  ========  ======  ========  ==========  ========  ========  =====  ======  ==========================
2026-12-21  xp_port   cts     -32.5     -87.0       -4.6      n/a       n/a    2589    first tree, RVT cells,
                                                                                       ``scan_en`` open
2026-12-21  xp_port   cts     -48.1     -6.4        0.0       n/a       n/a    2552    SLVT tree, ``scan_en``
                                                                                       held for setup
2026-12-21  xp_port   route   n/a       n/a         n/a       0         6      n/a     first route, stopped at
                                                                                       fill (no SLVT filler)
2026-12-21  xp_port   route   -95.6     -27.2       +5.2      0         0      2610    macro backs apart, port
                                                                                       buffers
2026-12-21  xp_port   route   -97.4     -26.7       +4.8      0         0      2679    BUFx2 port buffers
2026-12-21  xp_port   route   -117.4    -24.7       +5.1      0         0      2645    hold buffers redone at
                                                                                       global route
2026-12-21  xp_vport  route   -73.0     -16.3       +1.9      0         1962   3379    first route
2026-12-21  xp_port   route   -70.0     -17.4       +2.6      0         0      2718    barred cells applied, now
                                                                                       in the flow
2026-12-21  xp_vport  route   -87.2     -14.5       +4.1      0         0      3460    bond pins on M6 tracks,
                                                                                       now in the flow
==========  ========  ======  ========  ==========  ========  ========  =====  ======  ==========================

Records
-------

* ``2026-12-21-tree.rst``: the tree cells and the repair order.
* ``2026-12-21-port-window.rst``: hold and setup on the input ports.
* ``2026-12-21-route-markers.rst``: the router markers of the first routes.
