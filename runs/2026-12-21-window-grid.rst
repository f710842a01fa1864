Power grid over the bond window
===============================

The tile's whole sign-off run read 25.6% (179 mV) of static drop on VDD and 45.7% (320 mV) on VSS at the centre of
``u_vport``, against the top's 1.5%. No strap above M6 crossed the bond window, so the partition's M6 straps there
were fed from their ends alone. The top's M8 and M9 mesh now crosses the window, as the plan's Power section
describes, and VSS reaches ``xp_vport`` through as many vias as VDD. The drop at ``u_vport`` fell to about 4% on
both rails. The top still misses its share at the centres of the four ``xp_port`` instances and along the south
edge.

VSS at half the vias of VDD
---------------------------

VSS dropped nearly twice as far as VDD because the tile's M7 pair at the west end of ``xp_vport`` put its VSS
strap beside the partition's M6 pins instead of on them. The end pairs were placed 0.6 um inside the partition's
outline, but its M6 pins start 1.08 um in, and pdngen takes the M7 offset to the centre of the first strap where
the script gave its edge. The west VSS strap ran from 82.12 to 82.66 um and the pins from 82.87 um, so VSS was
fed from the east end of ``xp_vport`` only. The M6 vias on ``u_vport`` in the grid database of that build:

=========  =========================  ===========================
rail       west end pair              east end pair
=========  =========================  ===========================
VDD        19 vias (3 x 2 cuts)       19 vias (3 x 1 cuts, the
                                      strap partly off the pins)
VSS        none                       19 vias (3 x 2 cuts)
=========  =========================  ===========================

We moved the end pairs to 1.2 um inside the outline and give pdngen the centre of the first strap. The power grid
stage now counts the M6 vias on every partition and stops when the two rails differ. On the old placement it
stops with ``grid: VDD and VSS reach u_vport through different numbers of vias`` (389 against 370, the window
grid included).

Window grid
-----------

The window has a VSS and a VDD strap of 0.64 um in each of the 27 row gaps (M8) and column gaps (M9), the edges
included. Two M7 tracks of 0.032 um in each column gap drop to the partition's M6 straps, and the window's straps
run out to the nearest pair of the tile's mesh on each side (M8 from 84.2 to 168.4 um, M9 from 164.2 to
248.4 um). The 22 free sites of today's ``xp_vport`` all lie in the top row, and became six VDD and five VSS
pairs. The grid stage's report (``build/next/xp_top/reports/tile_pdn.txt``) gives the vias of each rail:

======================  ===================  ===================
vias (cuts)             VDD                  VSS
======================  ===================  ===================
V6 in the window        351 (1,053)          351 (1,053)
V7 in the window        741 (6,132)          739 (6,082)
V8 in the window        729 (21,870)         729 (21,870)
V6 elsewhere            448 (2,688)          448 (2,688)
V7 elsewhere            186 (24,885)         159 (23,373)
V8 elsewhere            256 (37,324)         256 (37,324)
M6 vias on ``u_vport``  389                  389
======================  ===================  ===================

The V7 count of the window includes the 12 and 10 vias under the supply terminals. VDD has 27 more V7 vias
elsewhere because its west end strap on M7 meets the window's M8 straps, and VSS's does not.

Runs
----

All runs were made on 2026-12-21 on uncommitted work in the worktree of this change, with ``build/next``.

* ``make BUILD=build/next THREADS=4 xp_top-tile_groute`` rebuilt the tile from its floorplan through global route.
* ``signoff run signoff/xp_port.toml -D build=build/next --only power,ir`` and the same for ``xp_vport`` gave the
  partitions' own drops and power (51.92 and 54.08 mW).
* The sign-off IR check needs a routed layout, and an unrouted one stops it at extraction (``extraction found no
  routed net``). We therefore took the routed tile of the last whole run (``build/next/xp_top/final.def``, built
  by commit 90ce0b3) and replaced its VDD and VSS pins and special nets with those of the new
  ``tile_groute.def``, adding the grid's via definitions. The signal wires are those of the old grid, which the
  IR check does not read.
* With ``--only ir`` the partitions' power was not loaded (0 mW on every partition in ``power/instances.tsv``), so
  both tile runs took a copy of ``signoff/xp_top.toml`` whose ``[power]`` adds ``macro_mw`` from the partitions'
  own runs. The run on the old layout, with the old feed points, gave 25.62% (179.3 mV) and 45.67% (319.7 mV), as
  the whole run did.
* ``signoff run COPY -D build=FOLDER --only ir -j 4 --out build/signoff/xp_top_before`` (old layout) and
  ``.../xp_top_after`` (new grid). Each took about 20 minutes.
* ``scripts/ir_combined.py`` on the new grid's run and the partitions' runs gave the combined drop. ``make
  ir-combined`` runs it on the folders of the whole runs.

Results
-------

The drop is in % of the 0.70 V supply at sign-off's IR corner. "Before" is the old routed tile with its 40 um feed
points, "after" the new grid with feeds every 20 um and the supply terminals.

============================  ===================  ===================  ===================  ===================
worst static drop             VDD before           VDD after            VSS before           VSS after
============================  ===================  ===================  ===================  ===================
top, whole tile               25.62% (179.3 mV)    8.81% (61.7 mV)      45.67% (319.7 mV)    15.11% (105.8 mV)
top, at ``u_vport``           25.62% (179.3 mV)    4.13% (28.9 mV)      45.67% (319.7 mV)    4.26% (29.8 mV)
top, at an ``xp_port``        11.13% (77.9 mV)     8.81% (61.7 mV)      11.09% (77.6 mV)     8.24% (57.7 mV)
top, south edge row           5.01% (35.1 mV)      4.36% (30.5 mV)      15.32% (107.2 mV)    15.11% (105.8 mV)
``xp_port``, own run          0.69% (4.80 mV)      same                 0.69% (4.80 mV)      same
``xp_vport``, own run         0.63% (4.44 mV)      same                 0.62% (4.36 mV)      same
combined (own script)         not run              9.50% (66.5 mV)      not run              15.11% (105.8 mV)
============================  ===================  ===================  ===================  ===================

::

   fail drop/VDD: 8.8109 % (at most 1.5), 61.7 mV at u_port_w (40.446, 44.856)
   fail drop/VSS: 15.11 % (at most 1.5), 106 mV at clkbuf_feed_15 (84.51, 0)

Both rails now drop alike at ``u_vport``. Three causes stand between the top and its 1.5%, none of them in the
window:

* The top's run draws each partition's current from the middle of its M6 pins: on every pin of ``u_port_w`` the
  current flows from the M7 straps at 31.4 and 49.3 um to the partition's centre line at 40.4 um. The nearest M7
  straps are 9 um away, and the drop at the four ``xp_port`` centres is 56 to 62 mV. An M7 pair over each
  partition's centre line would shorten that path, and the cluster buses' M7 pins over ``u_port_n`` and
  ``u_port_w`` would then have to keep clear of it.
* The VSS rail along the south edge (y = 0) lies half outside the die, so pdngen puts no via on it but one at its
  east end. It drops 106 mV at its west end, by the south arm's edge at 84.5 um. A core inset of half a row, or no
  cells in the bottom row, would mend it.
* The arms drop 10 to 33 mV between the mesh and the rows, worst just below ``xp_vport``.

Global route
------------

With the window grid in, global route missed setup at SS by 257.3 ps (5.05 ns in all), against 91.5 ps before,
with 23 congested gcells in the north channel (21 before). The worst path is a north link flit,
``n_rx_flit[126]``, whose pin at 139.97 um stands on the track of the VDD strap in that column gap. Its global
route leaves the window and runs down the channel west of ``xp_vport``:

::

   n_rx_flit[126] guides M2 13 M3 17 M4 12 M5 10 M6 17 M7 13, span x 80.94 to 140.22 um
        1   25.31  130.22  342.64  852.46 v rebuffer18608/Y (BUFx2_ASAP7_75t_SL)
                                 -257.34   slack (VIOLATED)

The pins of the north link are placed clear of the terminal columns and of the tile's M7 straps, but not yet of
the window's M7 tracks. In a trial floorplan whose column keep-out in ``flow/tile_pins.tcl`` reached past those
tracks (0.416 um and one M7 pitch from the column's centre line, in place of half a terminal and one pitch),
global route missed by 162.1 ps (3.37 ns in all), still on north link flits into ``u_port_n``.

``make xp_top-window`` reports the window's M7 from the router's gcells in ``tile_groute.window.txt``:

::

   M7 over the bond window (97.599 178.656 to 159.999 241.088 um), 110 x 110 gcells of 0.57 um
     tracks used 47514 of 107800 (44.1%), 58 gcells full, 0 over
     673 of the 975 tracks across the window are free over its whole height
     signal nets on the bond layer through a gcell row: 376 to 403, 59.9% of the free tracks at most

The full gcells are those of the supply terminals, whose metal the router counts as used. The two tracks of
each column gap and the supply terminals leave 673 free tracks through the window, against 741 with the old grid.
The old grid's global route used about 437 M7 tracks in a gcell row of the window, and none of them were supply
wires, so about 35 fewer north link nets now cross the window straight. The trial floorplan gave 381 to 408.

Open
----

* The top misses 1.5% on both rails, at the ``xp_port`` centres and the south edge (above). The combined drop is
  9.50% on VDD and 15.11% on VSS, against 2.5%.
* The north link pins must keep clear of the window's M7 tracks, and the setup miss at global route grew from
  91.5 ps to 162.1 ps even with them clear.
* Routing, DRC and LVS of the window grid are unchecked, since the tile was not routed with it. The spliced layout
  carries the old signal wires over the new M7 tracks.
* The free sites of today's ``xp_vport`` are all in the top row, so the supply terminals feed only the window's
  north edge. A partition with its free sites spread over the window will feed its middle too.
