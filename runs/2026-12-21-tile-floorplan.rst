Tile floorplan and pins
=======================

The tile's floorplan changed in four ways, all on today's partitions and all
uncommitted work in ``build/next`` on 2026-12-21:

* A north strip of the top's rows replaces the 2.16 um channel over
  ``xp_vport``, for a buffer beside each north link pin, and ``xp_vport``
  stands that much further south.
* ``xp_vport`` stands exactly on the tile's centre line, and each bond
  terminal exactly on its site of the 2.4 um grid.
* The side is searched in whole rows for the tracks of every partition pin,
  with all four ``xp_port`` corners flush.
* Pin groups on an edge no longer stand among each other.

The derivations are in the specification, section "Floorplan".

Runs
----

``make BUILD=build/next THREADS=4 xp_top-tile`` ran the floorplan, power
grid, placement and global route and drew both pictures. The floorplan
stage reports::

   tile: 261.63 um square, 969 rows
   xp_port 80.892 x 88.020 um, xp_vport 94.014 x 92.070 um at (83.808, 166.016)
   vertical arm 99.846 um, channels beside xp_vport 2.916 um
   horizontal arm 85.590 um, centre 77.996 um up to xp_vport (2706 wires a side need 76.59 um)
   north strip 3.544 um above xp_vport, 9 rows for 654 buffers under the links' 103.83 to 157.80 um

The placement stage has no north strip buffers yet (another stage will place
them), so its repairs filled the strip with their own buffers at other x
than the pins, and the cluster buses' port buffers took its west end. Their
wires then ran sideways over ``u_port_n`` and ``xp_vport``. A soft
placement blockage over the strip took the overflow from 14,040 to 8,619
tracks, none of it at the centre::

   overflow: 8619 tracks in all
     centre          0
     north        5870
     strip         679
     east            0
     south           4
     west            1
     partitions   2065

To judge the strip itself we ran a trial copy of the placement stage (kept
outside the repository) in ``build/exp``. It put one ``BUFx4f_ASAP7_75t_R``
at each of the 654 north link pins, in the 9 rows in turn, fixed, and kept
the nets on both sides from the repairs. The global route then had no
overflow anywhere, and the router rated its tightest area, at the west end
of the strip, at 142% of what detailed routing can fill (8.1% of the die
over 100%, against 5% before).

=================================  ===================  ====================  ====================
figure                             before               after, flow            after, trial strip
=================================  ===================  ====================  ====================
side                               258.12 um            261.63 um             261.63 um
area                               66,626 um2           68,450 um2            68,450 um2
``xp_vport`` at                    (81.792, 163.840)    (83.808, 166.016)     (83.808, 166.016)
``xp_vport`` off the centre line   0.261 um             0                     0
east ports off the edge            0.018 um             0                     0
over ``xp_vport``                  2.16 um, no rows     3.544 um, 9 rows      3.544 um, 9 rows
centre height                      75.82 um             77.996 um             77.996 um
west side of the centre            2,639 nets on        2,257 nets on         2,447 nets on
                                   4,729 tracks         4,865 tracks          4,865 tracks
overflow at the centre             0                    0                     0
overflow elsewhere                 21 (north channel)   8,619                 0
setup at SS, placement             not kept             +34.5 ps              -3.1 ps
setup at SS, global route          -91.5 ps             -214.1 ps             -223.7 ps
bond terminals off the grid        up to 0.032 um       0                     0
transmit terminals off the mirror  up to 0.28 um        0                     0
=================================  ===================  ====================  ====================

The before column is the floorplan of commit ``dbe8a6d`` and the global route
report that ``build/next`` held from an earlier placement of the same day.
The trial's setup after global route is low because its 654 inner link nets,
about 92 um of M7 over ``xp_vport`` each, were kept from the repairs.

Side and tracks
---------------

The old floorplan set the east ports 0.018 um back from the edge to keep
their M3 pins on track, and moved ``xp_vport`` in steps of 0.576 um, which
left its centre line 0.261 um west of the tile's. The real step of
``xp_vport`` is 0.144 um, the common multiple of the M3 and M5 pitches. A
flush east port meets the M3 tracks on an odd number of rows, and never the
kit's M5 tracks, so M5 keeps its second pattern, now 6 nm from the first.
The search found 261.63 um. Every partition pin is on a track, the
terminals are exactly on the grid and mirrored, and every terminal overlaps
its pin with room for a V6 via on an M7 track.

The grown ``xp_vport`` must come in one of the widths that the
specification lists, or the floorplan stage stops. 94.878 um keeps the side.

Pins
----

The 4 M7 corner-spacing markers of the signed-off tile stood where
``scan_in[14]`` and ``scan_in[15]`` (M3) had been spread over the whole south
arm, among the south link's M7 pins. The local port (M5) was spread the same
way. Each group now has its own span on its edge, at least 1.2 um (two
gcells) from the next. The smallest gap in the new floorplan is 1.224 um, on
the south edge between the local port's receive half and the controls. The
stage checks the gaps on every run, and ``tests/cases/tile_pins_bad.tcl``
shows the check failing.

The first try put the APB pins on M2 at the arm's north end. The pin placer
snaps to M2's first track pattern only, so pins aimed at the other six
stacked up and were pushed up to 24 um south among the west link's pins. The
slots now use only each layer's first pattern, and APB moved to M4 and M6.

The short at ``u_port_s``
-------------------------

The short of the signed-off tile is on M4 at y = 88.62 um, between
``net32219`` (``rebuffer32994`` to ``u_port_s/rx_flit[302]``, a south link
input, 170.13 to 177.39 um) and ``net33092`` (``rebuffer33867`` to
``rebuffer33868``, the path of ``u_port_s/tx_flit[185]``, 176.78 to
177.27 um). Both run in the 1.08 um lane between the south arm's last cells
and the west edge of ``u_port_s`` (177.21 um), 0.6 um above its pin edge.

The cause is not in the floorplan or the pins:

* every pin of ``u_port_s`` is on a track (the floorplan stage stops
  otherwise), and the nearest, ``sa_credit_ok[23]``, is 1.0 um from the
  corner;
* no blockage, obstruction or supply wire lies within 176.0 to 178.6 um by
  88.0 to 89.3 um.

The corner is crowded. In a 4 x 3 um window there we counted 170 nets, with
every M2 and M4 track taken. All 654 south link wires turn here: their pins
stand at 86 to 172 um on the south edge, west of ``u_port_s``, while its
link pins are at its far end (219.8 to 257.0 um), beyond its 640 crossbar
pins (180.2 to 217.4 um). The detailed route of the signed-off tile left its
3 shorts at this corner, and the earlier route of run C's flow left its one
short here too (M2, 177.24 by 88.44 um). The ECO stage rerouted them and,
after putting 3 cells back with their old wires, ended with this one.

A wider halo at the corner or another order of the partition's pins might
help. Neither was tried.

Not checked
-----------

* No detailed route was run on the new floorplan, so the corner at
  ``u_port_s`` and the new pin spans are unproven in routing.
* The trial strip placement is not the flow. The stage that places the
  north link's buffers has yet to keep the repairs' own buffers out of the
  strip, or the overflow above returns.
* The power grid was left as it is. It still leaves M7 pieces in the strip
  under four pairs of the link's pin columns.
* The target check counts 338 terminals as "not over an M6 pin", since it
  asks for the terminal's centre inside the 0.032 um pin. The terminals now
  stand on the exact rows, up to 0.019 um off their pins' tracks, and do
  overlap them.
