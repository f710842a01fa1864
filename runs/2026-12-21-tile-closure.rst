The tile on the new floorplan, grid and port buffers
====================================================

This run put together the day's changes to the tile (commit ``5a33afd`` and
the documents after it, ``make BUILD=build/next THREADS=4 xp_top``): the
north strip and exact bond grid, the M8 and M9 mesh through the bond
window with its supply terminals, a buffer at every port but the bond
ports and clocks, the link repeater stations, the scan enable tree, and the
clock feeds balanced again in the ECO stage. The partitions were those of
the day's passing whole runs.

Two tries stopped before detailed routing
-----------------------------------------

* On the 261.63 um side (``xp_vport`` at 1,717 sites) the detailed router
  found no access point for 1,162 M5 pins of ``u_port_e`` and ``u_port_s``
  (``DRT-0073``). Their second M5 track pattern lay 18 nm after the kit's.
  Moving both ports 0.144 um west changed nothing, since every pattern
  moves with them. Moving them 0.036 um west and putting the second
  pattern 30 nm after the kit's, as in the tiles routed before, let pin
  access pass. The side search now demands that.
* The same pin access then found no access point for 24 north link pins:
  an M7 strap of the tile's grid ran up through the north strip and stood
  26 nm from ``n_rx_flit[112]``. The grid's M7 keep-out over the middle
  third now reaches the north edge.

The routed tile
---------------

=====================================  ==================  ==================
figure (layout tool, SS and FF)        global route        after the ECO
=====================================  ==================  ==================
setup at SS                            -113.8 ps           -50.6 ps
after the repair on global routes      -60.4 ps            n/a
hold at FF                             -9.8 ps             +1.9 ps
overflow                               0                   n/a
router markers                         n/a                 2,123 (4,067 after
                                                           the route stage)
cells (scan flops), taps               46,202 (8,000)      4,022 taps
=====================================  ==================  ==================

The detailed route left 4,067 markers, against 657 on the earlier
floorplan: 864 shorts, 863 M6 end-of-line keep-outs, 655 minimum area and
656 off-grid wires at the bond terminals (one of each for each terminal),
355 end-of-line spacing, 350 metal spacing and 224 cut spacing. The shorts
and end-of-line markers gather at the north-west corner of ``u_port_s``
(where the south link turns past the crossbar pins, 611 markers within
20 um), at the south-west corner of ``xp_vport`` (343), and at the cluster
bus pins over ``u_port_n`` on the north edge, where the router dropped to
M6 over the partition. The global route had put 12% of the die over what
detailed routing can fill, up to 194% at (148.2, 201.8) um over the bond
window. The ECO stage balanced the clock feeds (4 delay buffers), but its
repair took back every round against the markers and left them at 2,123.

The terminal markers are new with the exact grid: a terminal now stands
off the M7 tracks, and the router counts the via's landing on it as an
off-grid wire and a small area until the terminal's metal is drawn after
routing. Their cause is known; the other markers' are not yet.

Partial sign-off
----------------

Sign-off ran slack, electrical, power, IR and routing on this layout
(``build/signoff/xp_top_session3``), and power and IR again in a run of
their own (``build/signoff/xp_top_ir3``), since the first read the feed
points of an earlier grid from the tile's configuration and stopped with
"lies on no wire of VDD". The configuration now holds this grid's feed
points (``scripts/power_sources.py``).

======================  ==============================  ==============================
item                    first full pass (``90ce0b3``)   this tile
======================  ==============================  ==============================
setup at SS             -42.2 ps, 184 endpoints         -54.6 ps, 138 endpoints
                                                        (``n_rx_flit[25]`` into
                                                        ``u_port_n``)
hold                    passes                          passes
slew at SS              23 pins (scan enables)          5 pins (north link repeater
                                                        stations), 4 to 5 at TT and FF
port buffers            1,096 ports                     654 bond ports only
routing markers         1 short, 4 corner spacing       1,544 (365 shorts), 1,077 of
                                                        them at the north-west corner
                                                        of ``u_port_s``
IR drop, VDD            25.6% at ``u_vport``            7.85% in the north strip,
                                                        2.5% at ``u_vport``
IR drop, VSS            45.7% at ``u_vport``            8.27% in the north strip,
                                                        2.5% at ``u_vport``
======================  ==============================  ==============================

``make ir-combined`` on these runs and the partitions' own gives the same
worst places, 7.85% and 8.27% against 2.5%, since the partitions add
nothing there. ``make check-targets`` passes on this tile (terminals
exactly on their sites and mirrored, 22 supply terminals), and ``make
check-bond`` passes inside ``xp_vport`` but fails on the tile, where 327
bond nets carry an M6 piece of up to 54 nm beside their one via.

Not run or not checked
----------------------

The tile's whole sign-off was not run, nor were LVS, DRC, the clock audit,
flat timing, the clock arrival check and the hand-off views, since the
layout has shorts and its extraction would be approximate on them.
