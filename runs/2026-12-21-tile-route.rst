Tile from global route to the routed database
=============================================

The tile now takes its own scan chains, a clock tree, repair on the global routes and a detailed route to M7. It
reaches a routed database with setup short by 84.4 ps at SS (extracted, the layout tool's figure), hold met at FF,
and 8,165 router markers. This record covers the runs that settled the tile's stage scripts and the changes to
its floorplan.

North link after global route
-----------------------------

The handed-over global route missed setup by 59 ps on the north link into ``u_port_n``. Its paths were read with
ideal clocks, in which a partition's pin is charged with the whole insertion delay of its view (89 ps early at
SS), and the tile's stages applied no list of barred cells. The repair had put a barred HB1xp67 behind the input
pin, and the pin itself drove the wire to it across ``xp_vport`` and beyond:

::

   Fanout  Cap    Slew    Delay    Time
      1   37.10  159.83   45.78  534.62 ^ n_rx_flit[160] (in)
      1    6.11  117.38  138.04  672.65 ^ load_slew22453/Y (HB1xp67_ASAP7_75t_L)
      1   23.59  108.90   69.29  741.95 ^ load_slew22454/Y (BUFx3_ASAP7_75t_L)
                         -88.91  799.89   clock network delay (ideal)

With the tree built, the same kind of miss came back on a credit input of the north link, whose first buffer the
repair had placed in the centre next to the counts (a 60 fF pin net, 259 ps through the buffer). We fixed both at
the cause:

* The tile's stages apply the kit's barred cells, as the partitions' do.
* Each control and credit pin of the north link (14 pins) gets a buffer of its own (BUFx6f) just below
  ``xp_vport`` at the pin's x, kept from the repairs. Only the M7 wire over the partition stays unbuffered, as the
  budget assumes. A buffer on every pin, flit bits included, put 654 buffers into a few rows below ``xp_vport``
  and more than doubled the router's markers (second route below), so the flit bits still have none.
* Timing is repaired on the router's parasitics, hold first. With hold still failing on the cluster inputs, the
  setup repair was taken back whole (``it cost hold slack``) twice.

We also held the north and south link nets to the upper layers. That left congested gcells in the north channel,
where a pin beside a strap must jog on whatever layer has a track, and gave no better slack, so the holds were
dropped:

======================================  ==============  ==================
global route of the tree's database     congested       WNS at SS before
                                        gcells          repair
======================================  ==============  ==================
links held to M6 and M7                 2               -114.3 ps
links held to M4 to M7                  1               -210.5 ps
links held, pin nets free               0               -94.4 ps
no holds                                1               -115.5 ps
======================================  ==============  ==================

Crosstalk buffers
-----------------

With the holds off, ``repair_design`` on the global routes still put 24,134 buffers into 21,955 nets (+4.9% of
area), as cures for nets into and over the partitions, which no sign-off limit asks for. Setup then started its
repair at -558 ps, and the repair was taken back. The cures are now turned off in the tool's settings
(``tools/tile_settings.tcl``), and the same repair inserts 273 buffers.

Clock tree
----------

The tree builder would put the partitions on a macro tree of their own. Their clock pins are taken off ``clk``
before the tree and fed afterwards. The aim is that a partition's registers, its pin arrival plus the insertion
of its view, see the edge with the top's registers. The clock enters on the south edge, and the far partitions'
pins lie up to 300 um from the root, so a first attempt, which hung each pin on the tree net nearest the aim,
left the pins at 167 to 182 ps against aims of 42 to 68 ps and setup at -127 ps in repair.

Each partition now has a feed of its own from the root (tree buffers 60 um apart along the arms), and the feeds
and the register tree are delayed a buffer at a time until all meet the latest. At SS, by the placement's
estimates:

==============  ===========  ==========  ==================
sinks           pin (ps)     insertion   registers (ps)
                             (ps)
==============  ===========  ==========  ==================
``u_port_e``    195.1        109.4       304.6
``u_port_n``    193.2        109.4       302.7
``u_port_s``    205.4        109.4       314.8
``u_port_w``    197.0        109.4       306.5
``u_vport``     172.9        140.9       313.8
top             n/a          n/a         313.9 (195 before)
==============  ===========  ==========  ==================

The register tree took 23 delay buffers to reach the latest partition, so the top's insertion is about 310 ps,
and the 5% derates on it cost about 15 ps on each side of a port path.

Pins off the tracks
-------------------

The first detailed route stopped before routing (DRT-0073): 3,014 pins of the partitions had no access point. The
pins of ``xp_vport`` and of the mirrored ports lay off the tile's tracks. ``xp_vport`` is now placed on a common
multiple of the pitches. A port mirrored in x turns a track offset o into its width less o, and with the kit's
offsets (M3 at 9 nm on a 36 nm pitch, M5 at 12 nm on 48 nm) no origin puts both its M3 and its M5 pins on track.
The east ports are set back from the edge (by under 36 nm) until their M3 pins are on track, and M5 gets a second
pattern of tracks through their M5 pins. Routing then started, with 23,955 markers after the first pass. The
floorplan stage now checks that every partition pin lies on a track of its layer.

The second pattern is a workaround. If ``xp_port`` used an M5 offset 3 nm off the kit's (9 nm, a multiple of 6 apart
from the M3 offset), both layers would line up in every orientation and the tile would need one pattern only. That
is a change to the partition flow, and we propose it there.

Bond terminals
--------------

The route with the second pattern ended at 2,265 markers, 1,962 of them three on each bond terminal (654): Width
Table, RightWayOnGridOnly and Min Area on M7. A terminal of 0.5 um is no width in M7's table (0.032, 0.16, 0.288,
0.416, 0.544 um), and wide M7 must be centred on a track. The terminals are now 0.416 um square on the M7 track
nearest their pin, up to 32 nm off the bond grid. The partner die runs the same scripts, but the tile's M7 tracks
are not symmetric about its centre line, so a mirrored pair of terminals can sit up to 64 nm apart.

Results
-------

The routes below start from trees of the same scripts, on the partitions' views of their time. Setup and hold are
the layout tool's figures at SS and FF, on the global routes and then extracted from the detailed route.

==============================  =========  ==========  ==========  ==========  ==========  =======  =========
route                           congested  WNS before  WNS after   WNS final   TNS final   hold     router
                                gcells     repair      repair                              final    markers
==============================  =========  ==========  ==========  ==========  ==========  =======  =========
second M5 pattern, 0.5 um       0          -48.7 ps    -171.0 ps   -111.3 ps   -0.90 ns    +0.4 ps  2,265
terminals, setup repair
taken back
a buffer at every north link    21 (bond)  -101.8 ps   -64.2 ps    n/a         n/a         n/a      16,677 at
pin, hold first                                                                                     round 4
14 north link buffers, hold     1 and 22   -332.0 ps   -197.8 ps   -84.4 ps    -8.82 ns    +4.6 ps  8,165
first, 0.416 um terminals       (bond)
==============================  =========  ==========  ==========  ==========  ==========  =======  =========

The second run was stopped after four passes of detailed routing. In the last, the router gave up after three
passes, with markers at obstructions, pins and supply wires that did not move: 1,267 shorts on M7 over
``xp_vport``, 654 Min Area markers (one at each bond terminal's via) and about 4,800 end-of-line, short and cut
markers on M2 to M6 in the arms. Its setup misses are on the north link (``n_tx_flit`` -84.4 ps,
``u_port_n/rx_flit`` -56 ps), the crossbar (``u_port_s/xb_in_flit`` -61.7 ps) and the wrapper controls into
``xp_vport`` (-49 ps).

The final database holds 41,868 cells of the top's own (8,000 scan flops), 3,259 taps and 6,622 um2 of cells and
taps. Its scan chains are 21 to 29 on ``clk`` (879 flops at most) and 30 on ``pclk`` (90 flops), listed in
``reports/tile_scan_chains.txt``; the 40 synchronizer flops are not swapped.

Sign-off
--------

``signoff run signoff/xp_top.toml --only slack,electrical,clocks`` on the final database, with the partitions
timed by their views:

==========  =========================================================================================
check       result
==========  =========================================================================================
slack       fails: setup at SS -91.3 ps (``n_rx_flit[101]`` to ``u_port_n``), 278 of 19,504 ends,
            -3.89 ns in all; output setup -40.7 ps (``n_tx_flit[299]``), 6 ends; hold met
electrical  fails: one pin over the slew limit (``load_slew21846/Y``, 354 ps against 320 ps) and 1,502
            ports with no buffer of their own
clocks      not judged: its audit sessions ran 31 minutes without a result, and the run was stopped
==========  =========================================================================================

At sign-off the north link inputs still reach ``u_port_n`` through a pin net of 45 fF and two small repair
buffers, and the partition's registers see the edge about 55 ps before the top's reference register: the
partition feeds came out faster and the register tree slower than the placement's estimates that balanced them.

Open
----

* The north link's flit bits need their first buffer below ``xp_vport`` too, spread over more rows than the
  first try used, and the partition feeds need balancing again on the routed clock nets.
* The route does not close: the M7 tracks over ``xp_vport`` between the terminal columns, and the arms' lower
  layers, need the next round of floorplan work.
* The register tree is delayed by about 115 ps to meet the partitions, because the clock enters on the south edge
  and the far partitions' feeds take about 200 ps. A clock pin nearer the centre would shorten both trees.
* The partitions' views and GDS changed while the tile ran (the last views at 09:35 and 09:40). The tile was built
  on those, and the GDS merges the partitions' ``final.gds`` as it found them.
* The shift of the top's chains was not simulated here, and the markers were not checked with KLayout's deck.
