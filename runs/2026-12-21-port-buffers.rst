Tile port buffers and link repeater stations
============================================

Every port of the tile but the bond ports, the clocks and ``scan_en`` now has a buffer of the top's own beside
its pin, and the north and south links have designed repeater stations. The placement stage inserts and fixes
them before global placement (``flow/tile_ports.tcl``, called from ``flow/tile_place.tcl``) and keeps them from
the repairs. Sizes, places and the track counts behind them are derived in the budgets' Repeater stations
section. All runs were on 2026-12-21 in ``build/next``, uncommitted work, with the north strip of a local
floorplan change (3.78 um between the north edge and ``xp_vport``, ten rows).

Why the first trial failed
--------------------------

Run 6a of the reroute record buffered every east, south and west link port and ended 151 ps short with 194
router markers. Its buffers were ``BUFx6f`` on every port, placed by the global placer with the rest. A link
port's net runs from the tile's edge to a partition's pins over 100 to 250 um, so the placer left each buffer
somewhere along that run: the outside driver and the buffer each drove part of it, nothing was sized for the
longer part, and the nets it cut were free for the repairs to cut again. We fixed the places and the sizes
instead, and kept the nets between the fixed cells from the repairs.

Cause of the north and south misses
-----------------------------------

On the routed tile of commit ``90ce0b3`` the north link inputs reach ``u_port_n`` through a pin net over
``xp_vport`` and two small repair buffers. A fresh global route of that tile's placement read, before any
repair:

::

   n_rx in        -91.5 ps  n_rx_flit[83] -> u_port_n/rx_flit[83]
   n_tx out       -47.1 ps  u_port_n/tx_flit[115] -> n_tx_flit[115]
   s_rx in        -28.0 ps  s_rx_flit[153] -> u_port_s/rx_flit[153]
   s_tx out        -5.6 ps  u_port_s/tx_flit[174] -> s_tx_flit[174]

Runs at global route
--------------------

Each row is ``make BUILD=build/next THREADS=4 xp_top-tile_groute`` after the change named, read at global
route with ideal clocks and no repair, as the stage's own report does. The link figures are the worst slack
of each group, and detours count the north runs over ``xp_vport`` whose route strays over 3 um from its column.

=====  ====================================  =======  =======  =======  =======  ========  =========  =======
run    change                                n_rx     n_tx     s_rx     s_tx     WNS (ps)  TNS (ns)   detours
=====  ====================================  =======  =======  =======  =======  ========  =========  =======
base   tile of commit 90ce0b3                -91.5    -47.1    -28.0    -5.6     -91.5     -0.73      n/a
1      buffers and stations, half-full       40.6     -32.3    37.4     46.7     -115.0    -0.30      n/a
       bands
2      the buffers' long-run pin over the    13.4     -90.3    9.7      30.4     -157.1    -14.17     129
       port pin's x
3      bands at 30%                          -39.8    -31.8    31.3     44.1     -100.7    -2.23      107
4      length limit on the north runs        24.6     35.0     -2.6     46.8     -69.5     -1.95      2
       over ``xp_vport``
5      length limit on every kept link net   38.4     39.2     48.9     39.6     -118.4    -1.31      n/a
6      5 with M4 to M7 and the terminal      36.9     3.1      80.3     40.0     -30.3     -0.09      n/a
       columns blocked for the router
=====  ====================================  =======  =======  =======  =======  ========  =========  =======

The worst path outside the links moved between runs: ``u_local``'s parity tree in run 1 (the south turn band
split ``u_local`` and pushed part of it into the east arm), the crossbar from ``u_port_n`` and ``u_local`` to
``u_port_s`` and ``u_port_n`` in runs 2 to 6. Those paths take repair buffers in the route stage.

Run 3's detours were the cause of its north misses. One run of ``n_tx_flit[203]`` went from its turn station
down to 134 um, west to the channel beside ``u_port_n``, up that channel on M3 to the strip and back east, where
the straight run was 100 um:

::

     1   30.5   15.9   22.2  145.8 v link_repeater_567/Y (BUFx12f_ASAP7_75t_SL)
     1   41.1   22.5   87.4  233.2 v link_repeater_566/Y (BUFx12f_ASAP7_75t_SL)
     1   10.3   34.3  172.0  405.2 v port_buffer_2596/Y (BUFx6f_ASAP7_75t_SL)

The M7 tracks clear of terminals over ``xp_vport`` were not short (1,162 of them for 654 runs). The router
simply had the freedom to wander once both ends of a run were cells, and these nets cannot take repair
buffers. The router's own length limit (``tools/link_routing.tcl``) took the detours from 107 to 2.

Route of run 5
--------------

Run 5 went on through the tree and the route stage. Its global route needed no repair buffers on the links
(-118.6 ps before repair, -32.9 ps after, against -451.7 and -104.6 ps in the tile of commit ``90ce0b3``), but
detailed routing stopped after one round with 3,881 markers: 1,295 M7 shorts and 528 M7 spacing markers over
``xp_vport``, nearly all between link runs and bond terminals. The global router counts the terminals, which are
pins of other nets, as free track, and with cells at both ends of each run it packed runs into the terminal
columns. Extracted, the tile read -59.2 ps at SS, on ``u_port_n/rx_flit[28]``, whose turn-to-pin run came out
at 48 fF and 344 ps of slew. Run 6 blocks each terminal column on M7 between its terminals for the routers (680
obstructions, taken out before the routed database is written) and holds the kept link nets to M4 to M7.

Routes of runs 6 and 7
----------------------

Run 6 routed to 4,613 markers after seven rounds, and then stopped on an error in its own clean-up of the
obstructions, so it wrote no database. 1,280 of its markers were M7 spacing between terminals and the
obstructions, which stood one M7 spacing (32 nm) off them where wide metal needs 72 nm, and 1,636 lay between
link nets in the station bands, where nets that never give way could not settle. Run 7 places the
obstructions two pitches off the terminals and as wide as them, drops the length limits before detailed
routing, and rounds each cell to the nearest site:

=================================  ====================  ====================
route stage (layout tool)          tile of ``90ce0b3``   run 7
=================================  ====================  ====================
setup at SS, global route          -451.7 ps             -46.2 ps
setup at SS after its repair       -104.6 ps             -54.9 ps
router markers                     657                   924
setup at SS, extracted             -59.1 ps              -78.1 ps
hold at FF, extracted              +5.0 ps               +0.7 ps
SLVT share                         20.5%                 27.8%
=================================  ====================  ====================

654 of the markers are the terminals' M7 minimum area, as before. The other 270 are M6 shorts (96) and
end-of-line and cut markers on M4 to M6 in the arms and the centre. Over ``xp_vport`` none is left.

The worst extracted paths are the horizontal runs, each one stage between a turn station and a partition:

::

     1   47.10   16.58   43.53  881.96 v link_repeater_86/Y (BUFx12f_ASAP7_75t_SL)
                349.43  116.32  998.28 v u_port_n/rx_flit[16] (xp_port)
     1   57.54   16.30   21.84  481.70 v link_repeater_1802/Y (BUFx12f_ASAP7_75t_SL)
     1   14.42   36.92  204.91  686.61 v link_repeater_1801/Y (BUFx12f_ASAP7_75t_SL)

``link_net_86`` spans 181 um and is routed in 199 um. ``link_net_1802`` spans 135 um but is routed in 219 um,
a detour that the detailed router made once the limits were dropped. Both carry 0.24 to 0.26 fF/um among their
parallel neighbours, against the 0.176 fF/um of the wire delay table, so the longest single stages give 116 ps
of wire and 350 to 430 ps of slew where the budget expected 39 ps.

Sign-off
--------

``signoff run signoff/xp_top.toml -D build=build/next --only slack,electrical --out build/signoff/bufs`` on run
7's ``final.def``, the route stage's layout without the ECO stage:

==========================  ================================  ==========================================
item                        tile of ``90ce0b3``, after ECO    run 7, route stage
==========================  ================================  ==========================================
port_buffers                1,096 ports                       654 ports, the bond ports alone
setup/func/SS               -42.2 ps, 184 ends, 2.43 ns       -52.9 ps, 44 ends, 0.66 ns
output_setup/func/SS        passes                            -33.1 ps, 2 ends (``s_tx_flit[318]``)
hold/func/FF                +5.9 ps                           -5.6 ps, 47 ends (``e_rx_flit`` into
                                                              ``u_port_e``)
slew/func/SS                23 pins                           12 pins, worst ``u_port_s/rx_flit[231]``
                                                              at 434 ps
slew at TT and FF           passes                            9 pins, the same link runs
==========================  ================================  ==========================================

The port buffer item now fails on the bond ports only, which the plan's Port buffers section leaves to a
'tool:' row and an own check. The setup misses are the north and south link runs above. The hold misses are
new: the east link's inputs now pass a strong buffer at the edge on their way into ``u_port_e``, whose pins
time hold against their own budget alone.

Buffers by edge
---------------

By query on run 6's placed tile (``check_port_buffers``, which ends the placement stage and stops it on any
port that meets more than its own buffer):

======  =======  ===============================================
edge    ports    held out
======  =======  ===============================================
north   1,038
south   1,756    ``clk`` and ``scan_en``
west    736      ``pclk`` and 14 APB inputs that nothing reads
east    654
======  =======  ===============================================

The 654 bond ports stay without a buffer of the top's own. Besides them the link stations add 1,962
``BUFx12f_ASAP7_75t_SL``: 654 turn stations and 327 partition repeaters on each link. The port buffers and
repeaters take about 1,320 um2, against 224 um2 for the 1,536 buffers before.

Open
----

* The horizontal runs need a second station about halfway before the links close: the longest (181 to 219 um
  routed, at 0.26 fF/um) are too long for one stage. The east link's inputs need their hold repaired on the
  partition side of the port buffer.
* The north strip is the local floorplan change of this run; the floorplan's own strip replaces it. The
  stations need at least nine rows there.
* ``scan_en`` is left to its own tree, whose first buffer must stand beside its pin for the port buffer item.
  ``clk`` and ``pclk`` count on their trees' first buffers.
* The south turn band crosses ``u_local``, which the placer then spreads into the east arm.
* The repair at placement still works on nets past the port buffers. The cluster inputs' nets from pin to
  buffer are kept, so the hold repair's release of ``clu_*_in`` in ``repair_tile_hold`` no longer serves.
* Flat timing, the ECO stage, the GDS and the sign-off checks other than slack and electrical were not run.
  Run 7's global route was not read with the group script, only through the route stage's own figures.
