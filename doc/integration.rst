Integration notes
=================

These notes are for the team that places the crosspoint tile in the die and
connects it to its neighbours, the local device, the core cluster and the
partner die. The die places the tile 48 times. The behaviour is in
:doc:`plan` and every port and register in :doc:`interface`.

The outline and pins are those of every layout since commit ``77ca80d``,
and the bond terminals and power grid those since commit ``8d5e514``. The
clock insertion, views and open limits are of the layout of commit
``ff478c5``, built on 2026-12-24, and their figures come from that build's
sign-off runs, ``make own-checks``, ``make handoff`` and ``make
tile-model-check``. Pin and strap positions are read from the routed
tile's final DEF. Port budgets are from the constraint files, unchanged
since release 1.1. The design is not signed off. What that leaves open for
the die is listed under `Open limits`_.

Outline
-------

The tile is a 262.17 um square block, with the origin of its LEF abstract
in the south-west corner (final DEF of commit ``77ca80d``).

==============  ==============  ======================================  ===========
instance        master          placed at (um)                          orientation
==============  ==============  ======================================  ===========
``u_port_n``    ``xp_port``     (0, 174.15) to (80.89, 262.17)          R0
``u_port_e``    ``xp_port``     (181.24, 174.15) to (262.13, 262.17)    MY
``u_port_s``    ``xp_port``     (181.24, 0) to (262.13, 88.02)          R180
``u_port_w``    ``xp_port``     (0, 0) to (80.89, 88.02)                MX
``u_vport``     ``xp_vport``    (83.38, 164.93) to (178.79, 258.62)     R0
==============  ==============  ======================================  ===========

``xp_port`` is 80.892 x 88.020 um and ``xp_vport`` 95.418 x 93.690 um.
Above ``u_vport`` a strip of the tile 3.55 um high along the north edge
holds the north link's port buffers. ``u_vport`` reaches about 9 um south
into the horizontal arm.

Pins
----

Signal pins stand on the edges as placed in the routed tile. Along the
north and south edges a position is an x coordinate, along east and west
a y coordinate, both from the tile's origin. A span runs from the centre of
a group's first pin to the centre of its last.

======  ======  ===========================================  ==================
edge    layer   ports                                        span (um)
======  ======  ===========================================  ==================
north   M7      ``clu_rdata_in``, ``clu_req_out``            2.064 to 78.800
north   M7      ``n_*``                                      104.016 to 158.160
south   M7      ``clu_rdata_out``, ``clu_req_in``            2.064 to 78.800
south   M3, M5  ``loc_rx_*``                                 82.908 to 96.525
south   M3      ``scan_out``, ``scan_in``, ``scan_mode``,    97.749 to 102.573
                ``scan_en``, ``rst_n``, ``clk``
south   M7      ``s_*``                                      104.016 to 158.160
south   M3, M5  ``loc_tx_*``                                 165.609 to 179.217
east    M4, M6  ``e_*``                                      90.064 to 165.584
west    M4, M6  ``w_*``                                      90.064 to 165.584
west    M4, M6  ``pclk``, ``presetn``, ``apb_*``, ``wrp_*``  166.864 to 172.140
inside  M7      ``z_*`` (bond terminals)                     over ``u_vport``
======  ======  ===========================================  ==================

Each edge pin is as wide as its layer's wire along the edge (0.018 um on
M3, 0.024 um on M4 and M5, 0.032 um on M6 and M7) and reaches 0.038 um
(M3), 0.084 um (M4, M5) or 0.070 um (M6, M7) into the tile. The cluster
pins reach 0.6 um. The bond terminals are 0.416 um squares.

* The four planar links use the middle third of their edges in mesh order,
  so abutting tiles connect straight across with no wiring of the die's
  own. Bit ``i`` of ``n_tx_*`` stands at the same x and on the same layer
  as bit ``i`` of ``s_rx_*``, and ``n_rx_*`` faces ``s_tx_*`` likewise. On
  the east and west edges ``e_tx_*`` faces ``w_rx_*`` and ``e_rx_*`` faces
  ``w_tx_*`` in y. All 1,308 facing pairs of the routed tile match in
  position and layer.
* Within a link the two directions alternate bit by bit. Along the north
  and south edges a link runs from west to east as ``credit[3]`` to
  ``credit[0]``, ``valid``, ``vc[1]``, ``vc[0]`` and ``flit[319]`` down to
  ``flit[0]``, on the M7 tracks of its span but those within 0.472 um of
  the north strip's ten supply feeds (see `Power grid`_), which the south
  link's pins leave free too. Along the east and west edges
  it runs from south to north as ``flit[0]`` up to ``flit[319]``,
  ``vc[0]``, ``vc[1]``, ``valid`` and ``credit[0]`` to ``credit[3]``, on
  every other track of M4 and M6.
* The cluster buses enter and leave over ``u_port_n`` and ``u_port_w``,
  outside the middle thirds, on M7 tracks that keep 0.6 um clear of the
  tile's M7 straps. ``clu_rdata_in`` and ``clu_req_out`` alternate bit by
  bit from the west on the north edge. Each ``clu_rdata_out`` and
  ``clu_req_in`` bit stands on the south edge at the x of the same
  ``clu_rdata_in`` and ``clu_req_out`` bit. The read bus therefore runs
  south and the request bus north across abutting tiles.
* On the south edge the groups stand west to east in this order: the local
  port's receive half, the controls, the south link and the local port's
  transmit half. The local port takes every other track of M3 and M5, in
  the order flit, vc, valid, credit. The controls take every other M3
  track, from ``scan_out[30]`` and ``scan_in[30]`` in the west down to
  chain 0, then ``scan_mode``, ``scan_en``, ``rst_n`` and ``clk``, which
  stands nearest the centre.
* On the west edge the APB and wrapper pins take the north end of the arm,
  from the south ``pclk``, ``presetn``, the APB inputs, the APB outputs and
  the wrapper controls, with ``wrp_so`` northmost.
* Pin groups on one edge stand at least 1.2 um apart.
* The bond terminals of ``z_rx_*`` fill the 13 west columns of the bond
  grid and those of ``z_tx_*`` the 13 east columns, each at the mirror site
  of its partner as given under `Bond terminals`_.

Bond terminals
--------------

The 654 bond nets end in top-level M7 terminals of 0.416 um square, one per
site of a 26 x 26 grid at 2.4 um pitch over ``u_vport``. ``make
check-targets`` found every terminal exactly on its site
(0.000 um off the grid and off its mirror site), with the grid's columns at
x = 131.085 +- (1.2 + 2.4k) um, on the tile's north-south centre line.

* Each terminal meets its ``xp_vport`` bond pin on M6 through one via,
  and that pin meets only its port buffer inside ``xp_vport`` (``make
  check-bond``, passing on both levels).
* The bond map is in the hand-off LEF, where each ``z_*`` pin is one
  terminal, and in :doc:`interface`.
* The partner die is the same crosspoint, face to face and flipped east to
  west. Each ``z_tx`` bit's terminal is at the mirror site of the matching
  ``z_rx`` bit about x = 131.085 um, so the partner's transmit terminal
  lands on our receive terminal.
* The 22 sites that the bond nets leave free are supply terminals, 10 VDD
  and 12 VSS, each with the same supply at its mirror site: eight pairs on
  the window's two centre columns and three on columns 5 and 20 (the
  plan's Bond sites table, since the sixth grid). Each is a feed
  point of its rail in the IR figures.
* The via stack from a terminal to the bond surface belongs to die
  integration and is not drawn in the tile's GDS.

Power grid
----------

The tile has one supply pair, VDD and VSS. Each partition ends its grid in
M6 straps of 0.288 um, which are its supply pins, at 5.4 um pitch in
``xp_port`` and at the 2.4 um bond pitch in ``xp_vport``. The tile adds M1
and M2 rails and M5 and M6 straps over its own rows in the arms, M7 straps
that take the partitions' M6 straps up, a mesh of M8 (horizontal) and M9
(vertical) straps, and a finer grid over the bond window.

Mesh
~~~~

This is the grid of the sixth attempt (record "The tile's sixth grid"), on
that of commit ``77ca80d`` (record "The tile's fourth grid", trial G).
Each layer of the mesh has a VSS and VDD pair every 6 um, 1.8 um wide and
1.0 um apart. One pair is centred on each of the bond window's centre
lines (x = 131.085 um and y = 211.773 um), so the positions repeat with
the tile, not with a die-wide grid.

======  ====  ==========  ===================  ===========================
layer   rail  width (um)  centre lines (um)    extent in the routed tile
======  ====  ==========  ===================  ===========================
M8      VSS   1.8         y = 0.373 + 6k       x = 0 to 262.170
M8      VDD   1.8         y = 3.173 + 6k       x = 0 to 262.170
M9      VSS   1.8         x = 3.685 + 6k       y = 5.473 to 259.273
M9      VDD   1.8         x = 6.485 + 6k       y = 2.273 to 262.073
======  ====  ==========  ===================  ===========================

* Every M8 strap outside the window's band reaches the east and west
  edges, so abutting tiles join east to west. The straps that cross the
  window's band are cut over it (from x = 87.585 um for VSS and 86.864 um
  for VDD on the west side, likewise on the east), and the window grid
  takes their place.
* The M9 straps end on the outermost M8 strap of their rail and do not
  reach the north or south edge. The die connects to them from above. The
  straps over the window's band end south of ``u_vport`` (y = 168.273 um
  for VSS, 166.073 um for VDD), and north of them the window's own M9
  straps run on to the north edge.
* M7 straps of 0.544 um stand in pairs 1.2 um apart at 18.146 um pitch,
  VSS at x = 12.264 + 18.146k um and VDD 1.744 um east of it. The pitch is
  stretched so that a pair stands 1.2 um inside each end of ``u_vport``.
  In the middle third M7 is kept for the north link from the south edge
  of ``u_vport`` northward, so the pairs there end at y = 164.9 um.
* Over the centre line of each ``xp_port`` (x = 40.446 and 221.688 um) a
  spine of four straps, VDD, VSS, VDD and VSS from west to east, 0.744 um
  apart and centred on that line, takes the place of the tile pairs
  nearest it, over the whole height of the tile. Sign-off's drop analysis
  draws a partition's current from the middle of each of its M6 pins, and
  each rail has a strap 0.372 um from that middle.
* ``u_vport`` is reached by the pairs at its ends (VSS at x = 84.848 and
  175.578 um), by one more pair in the channel west of it (VDD at
  x = 81.808 um, VSS at 82.448 um, from y = 164.6 um north) and by the
  window grid.
* Over the arms the tile's rows have M1 and M2 rails of 0.018 um, pairs
  of M5 straps (0.12 um) at 5.4 um pitch (VSS at x = 2.7 + 5.4k um, VDD
  0.192 um east of it; the north strip has only every other pair, at
  x = 2.7 + 10.8k um) and pairs of M6 straps (0.288 um) at 10.8 um pitch.
  One more M6
  pair runs under the north partitions (VSS at y = 173.322 um) and one
  across the north strip (VSS at y = 259.062 um, VDD at 259.446 um). Ten
  M7 feeds of 0.544 um on terminal columns join the strip's pair to the M8
  mesh (VDD at x = 101.085 + 14.4k um, VSS 2.4 um east of each), and the
  north pins keep 0.472 um clear of them.
* The south arm's two outer rows hold no cells: the local port's and the
  controls' pins keep the via stacks off their rails there. Hard placement
  blockages cover them between the taps.

Bond window
~~~~~~~~~~~

The terminal rows and columns of the bond grid leave 27 gaps each way,
counting the window's edges, on the lines x = 99.885 + 2.4k um and
y = 180.573 + 2.4k um (``k`` = 0 to 26). Every row gap carries an M8 pair
and every column gap an M9 pair, 0.64 um wide and 0.5 um apart, centred on
the gap with VSS on its south or west side. Two M7 tracks in each column
gap, VDD 0.8 um west of the gap's line and VSS 0.8 um east of it, drop to
the M6 straps of ``xp_vport``.

======  ====  ==========  ===================  ===========================
layer   rail  width (um)  centre lines (um)    extent in the routed tile
======  ====  ==========  ===================  ===========================
M9      VSS   0.64        x = 99.315 + 2.4k    y = 173.473 to 262.170
M9      VDD   0.64        x = 100.455 + 2.4k   y = 170.273 to 262.170
M8      VSS   0.64        y = 180.003 + 2.4k   x = 92.785 to 172.585
M8      VDD   0.64        y = 181.143 + 2.4k   x = 89.585 to 169.385
M7      VDD   0.032       x = 99.088 + 2.4k    y = 180.621 to 243.831
M7      VSS   0.032       x = 100.688 + 2.4k   y = 179.715 to 242.925
======  ====  ==========  ===================  ===========================

* The window's M8 straps run out to the tile's nearest M9 strap of their
  rail on each side, and its M9 straps to the nearest M8 strap of their
  rail below and across the north strip to the tile's north edge, where
  they meet the strip's M8 straps; together they span x = 89.585 to
  172.585 um and y = 170.273 to 262.170 um.
* Between two pairs an opening 0.62 um wide stays over each terminal row
  and column. Over every signal terminal no supply shape on M8 or M9,
  vias included, enters a 0.576 um square (the terminal and 0.08 um on
  each side). The grid stage checks this and fails otherwise.
* Each of the 22 supply terminals is an M7 square of its rail on its site.
  An M8 patch 1.2 um wide, centred on the terminal, joins it to its
  rail's strap in the nearer row gap, VDD to the gap below and VSS to the
  gap above.

Via stacks
~~~~~~~~~~

The grid stage counts these supply vias on each rail (report
``tile_pdn.txt`` of the build of the sixth grid), as vias and their
cuts, by the lower layer and by whether the via lies in the bond window.

==========  ======================================  ===================  ===================
layers      where                                   VDD vias (cuts)      VSS vias (cuts)
==========  ======================================  ===================  ===================
M6 to M7    window: tracks on ``xp_vport``'s M6     729 (2,187)          729 (2,187)
M6 to M7    tile: straps, spines and strip feeds    510 (10,710)         527 (11,067)
M7 to M8    window: tracks and supply terminals     739 (6,082)          741 (6,132)
M7 to M8    tile                                    574 (91,973)         575 (92,575)
M8 to M9    window                                  729 (21,870)         729 (21,870)
M8 to M9    tile                                    1,838 (442,016)      1,780 (429,760)
==========  ======================================  ===================  ===================

* Over the window a rail has a via at every crossing of its M9 and M8
  straps, of its M8 straps and M7 tracks, and of its M7 tracks and
  ``xp_vport``'s M6 straps, 27 x 27 of each.
* Each ``xp_port`` is joined by 64 VDD and 64 VSS vias on 4 M7 straps of
  each rail, and ``u_vport`` by 803 VDD and
  805 VSS vias on 29 M7 straps per rail (its two end straps and the 27
  window tracks). Every M7 strap has a via on each partition pin of its
  rail that it crosses; the grid stage checks this and fails otherwise.

Feeds and static drop
~~~~~~~~~~~~~~~~~~~~~

The static drop limit is 2.5% per rail, shared as 1.0% inside each
partition and 1.5% in the tile. The tile's IR figures assume ideal supplies
at these feed points:

* One point per rail every 20 um in both directions, on a lattice from
  10 um off the die's south-west corner, each on the nearest M9 strap of
  its rail within 5 um and outside the window, the window's own M9 straps
  counted beyond the window. A piece of those straps between the window's
  south edge and the mesh, which no lattice row crosses, takes one point
  at its middle on each lattice column.
* The 22 supply terminals, 10 on VDD and 12 on VSS (see `Bond terminals`_).

That is 170 feed points on VDD and 172 on VSS, 160 of each on M9. They
are listed in the ``[power]`` section of the tile's sign-off configuration,
which
``scripts/power_sources.py`` writes from the tile's grid DEF. The die's
supply bond pads must be at least that dense on every tile. The drop with
these feeds is given under `Open limits`_.

Port budgets and loads
----------------------

The constraints give every port a share of its clock's period that lies
outside the tile, counted from the tile's register nearest the mean clock
arrival. The shares are set in ``constraints/xp_top_func.sdc`` and
``constraints/xp_top_shift.sdc``, and ``constraints/xp_top_common.sdc``
turns them into port delays and sets the loads. The table gives these
files as they stand at commit ``78eaf1f``. Where they change later, the
files hold and this table must be written again.

==========================================================  ===============  ========  =========  =========
ports                                                       share outside    ``func``  ``shift``  output
                                                            the tile (func)  (ps)      (ps)       load (fF)
==========================================================  ===============  ========  =========  =========
planar links (``n_*``, ``e_*``, ``s_*``, ``w_*``)           55% of ``clk``   488.8     5,000      10
bond nets (``z_*``)                                         50% of ``clk``   444.4     5,000      5
local port (``loc_*``)                                      45% of ``clk``   400.0     5,000      5
cluster buses (``clu_*``)                                   50% of ``clk``   444.4     5,000      10
APB (``apb_*``)                                             50% of ``pclk``  5,000     5,000      5
scan chains 0 to 29, ``scan_en``, ``scan_mode``, ``wrp_*``  50% of ``clk``   444.4     5,000      5
scan chain 30                                               50% of ``pclk``  5,000     5,000      5
==========================================================  ===============  ========  =========  =========

* In scan shift every share is 50%, of a 10,000 ps ``clk`` and of
  ``pclk``.
* Every input is driven by ``BUFx4_ASAP7_75t_R``. The minimum delay
  outside the tile is 0 on every port, so hold is closed with no delay
  outside.
* Both clocks have 25 ps of setup and 10 ps of hold uncertainty, and cells
  and nets take 5% early and late derates.
* ``rst_n`` and ``presetn`` have no share in functional mode (see `Clocks
  and resets`_). In scan shift they take 50% of ``clk`` and ``pclk``.
* Between two abutted tiles a link path has 863.8 ps, the period less the
  setup uncertainty. Each tile keeps its side within what its budget
  leaves, 45% of the period less that uncertainty (375.0 ps), so 113.9 ps
  remain for the wire between the pins and the difference between the two
  tiles' clock arrivals.
* Across the bond each side keeps 50% less the uncertainty (419.4 ps), so
  25.0 ps remain for the bond hop and the clock difference between the two
  dies.
* Because the budgets count from the tile's own clock arrival, the die's
  tree must bring every tile's ``clk`` pin to the same time. Any difference
  is taken from the margins above.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz (888.8 ps) in functional mode and at 100 MHz in
scan shift. ``pclk`` runs at 100 MHz and is asynchronous to ``clk``. The
constraints bound every path between the two clocks to one ``clk`` period
and check no hold between them.

The mean clock insertion from the ``clk`` pin to the registers, midway
between early and late, as the clock arrival check (``make check-clocks``)
measured it across both levels:

===========================  ========  ========
registers                    SS (ps)   FF (ps)
===========================  ========  ========
the top's own (7,915)        280.3     182.4
each ``xp_port`` (3,581)     265.4 to  175.2 to
                             289.4     198.8
``u_vport`` (4,893)          269.9     178.5
===========================  ========  ========

The tree stage aims the partitions' registers 6 ps before the top's. Its
feed buffers move a feed in steps of about 13 ps, so at SS they stand from
14.9 ps before the top's (``u_port_w``) to 9.0 ps after (``u_port_e``).
The typical corner was not measured.

* ``rst_n`` is the mesh's core reset. It must reach both ends of every link
  and the local device, because flits and credits inside the tile are lost
  at a reset and every count restarts at 0. Partners whose synchronizers
  release a cycle apart are safe, because no output is granted at the first
  4 edges at which the core acts (in functional mode the third to sixth
  rising edges of ``clk`` after ``rst_n`` rises).
* ``presetn`` can be asserted alone outside the window around the release
  of ``rst_n`` that Software gives. The core keeps its configuration copy
  and traffic is not disturbed.
* Both resets may be asserted asynchronously and for any width. Each is
  released through two flops of its own clock inside the tile, ``rst_n`` on
  ``clk`` and ``presetn`` on ``pclk``.
* In functional mode the constraints bound each reset from its pin to one
  period of its clock (888.8 ps for ``rst_n``, 10,000 ps for ``presetn``),
  ignoring the clock latency, and check no hold on them. The tile's timing
  views do not carry these bounds, so the die must time both resets from
  its own constraints.

Test
----

* ``scan_mode`` high selects scan test. It bypasses the reset
  synchronizers. In shift ``scan_en`` is also high, ``clk`` runs at
  100 MHz and the tester holds ``rst_n`` and ``presetn`` high.
* Chains are stitched by location after the first placement of each level.
  Each chain is on one clock. The reset synchronizers' flops are not scan
  flops and stay off the chains.
* The scan flops chain from their inverted outputs, so a chain of odd
  length (chains 21 to 29) shifts out the complement of what was shifted
  in.

=============  =============================  ==========  =====================
chains         logic                          clock       flops per chain
=============  =============================  ==========  =====================
0 to 3         ``u_port_n``                   ``clk``     894
4 to 7         ``u_port_e``                   ``clk``     894
8 to 11        ``u_port_s``                   ``clk``     894
12 to 15       ``u_port_w``                   ``clk``     894
16 to 20       ``u_vport``                    ``clk``     978 (16 to 19), 976
21 to 29       the tile's own ``clk`` logic   ``clk``     879
30             the APB block                  ``pclk``    282
=============  =============================  ==========  =====================

* The tile has 31 chains with 27,385 scan flops, of which the top's own
  logic holds 8,193.
* The die wrapper register has one boundary cell on each of the 654 bond
  nets and forms one chain from ``wrp_si`` to ``wrp_so``, in this order:
  ``z_rx_valid``, ``z_rx_vc``, ``z_rx_flit``, ``z_tx_credit``,
  ``z_tx_valid``, ``z_tx_vc``, ``z_tx_flit`` and ``z_rx_credit``, each bus
  from bit 0 up. ``wrp_so`` is the last cell's shift flop, so a bit reaches
  it at the 654th shift edge. It is controlled
  by the other ``wrp_*`` ports and shifts on ``clk``. The constraints hold
  ``wrp_intest`` and ``wrp_extest`` low in functional mode and high in
  scan shift.

Software
--------

1. Write ``MESH`` and ``COORD``. On the upper die set ``COORD.X_WEST`` to 1
   and give each crosspoint the x of the crosspoint below it.
2. Write ``CREDIT_LIMIT`` if a channel needs less than the full capacity
   (18 flits at ``HOL_DEPTH`` 2). A limit above the capacity reads back as written and acts as the
   capacity.
3. Poll ``ERR_STATUS`` and clear it by writing ones. Write ``CNT_SNAP`` and
   then read ``PARITY_CNT`` and ``ILLEGAL_CNT``.

Configuration writes stall while ``rst_n`` is asserted and complete when the
core leaves reset. No configuration write may begin in the two ``pclk``
cycles before the release of ``rst_n``, and ``presetn`` must not be asserted
from two ``pclk`` cycles before that release until four ``clk`` cycles after
it.

Local device
------------

* The device may hold at most 4 flits per channel outstanding towards the
  tile, and must take at least 4 flits per channel from it.
* It must return a credit at the latest in the cycle after it takes a flit
  to keep one channel at full rate.
* The tile's credit to the device leaves from its grant register, so a
  device that sends in the cycle after a credit arrives sends one flit per
  cycle on one channel.

Views
-----

``make handoff`` builds the views of every level (``make handoff-views``)
and collects them into ``build/handoff/LEVEL/``. It fails if a view is
missing or stale. ``make handoff-check`` checks those folders again without
building anything. Both passed on all three levels for the layout of
commit ``ff478c5``, so the tile comes with its own abstract, timing views
and parasitics, as the partitions do.

=====================  ================================================
file                   contents
=====================  ================================================
``final.gds``          layout with the kit's cells, the tile's with its
                       partitions' layouts
``LEVEL.lef``          abstract
``LEVEL_slow.lib``     timing view at SS
``LEVEL_typical.lib``  timing view at TT
``LEVEL_fast.lib``     timing view at FF
``final.v``            netlist without taps and fillers
``final.spef``         parasitics, for every corner
``LEVEL_func.sdc``     functional constraints
``LEVEL_shift.sdc``    scan shift constraints
``LEVEL_common.sdc``   the part of both modes that they source
``xp_partition.sdc``   the partitions' shared part, which their common
                       file sources
``manifest.json``      content hash of every file and of the final
                       database that each view was written from
=====================  ================================================

* The register file macro has no layout in the kit and stays an empty
  cell in every GDS.
* Each timing view is written in a session with only its corner loaded,
  from the routed database extracted for timing, with constraints that
  leave the input driver out. The tile's views take the partitions' own
  views of the same corner.
* The tile's abstract closes M1 to M9 over the outline. The signal pins and
  bond terminals stay as placed. Every M8 and M9 strap of the mesh and of
  the window grid, and every supply terminal with its M8 patch, is a VDD or
  VSS pin. M8 and M9 are open over each of the 654 signal terminals for
  the die's via stack, in a 0.496 um square (the terminal grown by the
  0.04 um spacing of M8). The supply terminals get no opening, because
  their stack meets their own rail.
* The partitions' abstracts close M1 to M6 and give their M6 straps as
  supply pins.
* The kit's extraction has one set of rules, so one SPEF serves every
  corner. A short or an open stops the extraction and no SPEF is handed
  off. The extraction also fails if ``final.v`` is not the netlist of the
  final database.
* A view is recorded with the stamp of the step that wrote it and the hash
  of the final database. The hand-off fails where a view's content is not
  the recorded one or its database is not the one its GDS came from.
* The constraints also source the sign-off command's port budget helper
  from that command's installation. The helper is not copied, and the
  manifest keeps its hash.
* ``make tile-model-check`` compares the tile's slow and fast views with
  flat timing of the tile at its ports.

Open limits
-----------

Figures of the layout of commit ``ff478c5`` (2026-12-24, whole sign-off
runs of every level in the working build; the partitions' layouts are
those of release 1.3).

* The tile's static drop meets its 1.5% share on VDD (10.5 mV at
  ``u_vport``'s centre) and misses it on VSS, 1.60% (11.2 mV) at
  ``u_port_w``'s centre line, with the feed points given under `Power
  grid`_ (2.43% in release 1.2). The partitions' own drops are 0.69% and 0.53%, and the worst sums with
  the tile's at the same place are 2.03% (VDD) and 2.28% (VSS) against the
  2.5% per rail. See the run
  record "The tile's sixth grid".
* The 654 bond ports fail the sign-off command's port buffer item, which
  counts a hardened block's pin as logic. ``make check-bond`` stands in
  for it.
* The partitions' grant registers are clocked 31.1 to 32.1 ps after their
  reference register at SS, against the 30 ps of the clock arrival check.
  They hang one buffer late by design, for the allocator loop.
* The register file macro has one typical view (25 C, 0.7 V), which every
  corner uses. The budgets give it 10% of derate.
* The tile's timing views agree with flat timing at its ports within
  3.5 ps (``clu_req_in`` setup at SS), except at ``rst_n`` (225.0 ps) and
  ``presetn`` (87.9 ps), whose bounds from the pin (see `Clocks and
  resets`_) the views cannot carry (``make tile-model-check``).
* The views leave out path exceptions with ``-through`` or ``-to`` points.
* The abstracts carry no antenna data.
