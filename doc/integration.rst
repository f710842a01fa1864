Integration notes
=================

.. note::

   Outline, Bond terminals and Open limits give release 1.0 (the
   262.17 um tile of commit ``a780193``). The other sections were written
   for the earlier 258.12 um tile of commit ``90ce0b3`` and are not yet
   checked against this layout: pin spans, the mesh's strap positions and
   its openings over the bond window, port budgets and clock insertion may
   be stale.

These notes are for the team that places the crosspoint tile in the die and
connects it to its neighbours, the local device, the core cluster and the
partner die. The die places the tile 48 times. The behaviour is in
:doc:`plan` and every port and register in :doc:`interface`.

Figures in Outline, Bond terminals and Open limits come from the release
run of 2026-12-22 (a clean clone of commit ``a780193``, ``make signoff``
and ``make handoff``); the other sections' figures come from build folder
``build/next`` on 2026-12-21, with the tile built by commit ``90ce0b3``.
The design is not signed off. What that leaves open for the die is listed under `Open limits`_.

Outline
-------

The tile is a 262.17 um square block, with the origin of its LEF abstract
in the south-west corner (release run of commit ``a780193``, final DEF).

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
a y coordinate, both from the tile's origin.

======  ======  ==================================================  ================
edge    layer   ports                                               span (um)
======  ======  ==================================================  ================
north   M7      ``n_rx_*``, ``n_tx_*``                              86.10 to 172.05
north   M7      ``clu_rdata_in``, ``clu_req_out``                   2.06 to 78.80
south   M7      ``s_rx_*``, ``s_tx_*``                              86.10 to 172.05
south   M7      ``clu_rdata_out``, ``clu_req_in``                   2.06 to 78.80
south   M5      ``loc_rx_*``, ``loc_tx_*``                          82.96 to 175.12
south   M3      ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,     83.57 to 174.50
                ``scan_in``, ``scan_out``
east    M4, M6  ``e_rx_*``, ``e_tx_*``                              90.06 to 168.01
west    M4, M6  ``w_rx_*``, ``w_tx_*``                              90.06 to 168.01
west    M2      ``pclk``, ``presetn``, ``apb_*``, ``wrp_*``         90.50 to 167.72
inside  M7      ``z_rx_*``, ``z_tx_*`` (bond terminals)             over ``u_vport``
======  ======  ==================================================  ================

* The four planar links use the middle third of their edges in mesh order.
  Bit ``i`` of ``n_tx_flit`` sits at the same x as bit ``i`` of
  ``s_rx_flit``, and ``n_rx_flit`` faces ``s_tx_flit`` likewise. East and
  west pair up the same way in y, on the same layer. Abutting tiles then
  connect straight across with no wiring of the die's own.
* The cluster buses enter and leave over ``u_port_n`` and ``u_port_w``,
  outside the middle thirds. The read bus runs southbound
  (``clu_rdata_in`` on the north edge, ``clu_rdata_out`` on the south
  edge), and the request bus northbound, so these also meet across
  abutting tiles.
* The local device port is on the south edge and the APB port on the west
  edge.

Bond terminals
--------------

The 654 bond nets end in top-level M7 terminals of 0.416 um square, one per
site of a 26 x 26 grid at 2.4 um pitch over ``u_vport``. ``make
check-targets`` in the release run found every terminal exactly on its site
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
* The 22 sites that the bond nets leave free are supply terminals, 12 VDD
  and 10 VSS, each with the same supply at its mirror site. Each is a feed
  point of its rail in the IR figures.
* The via stack from a terminal to the bond surface belongs to die
  integration and is not drawn in the tile's GDS.


Power grid
----------

The tile has one supply pair, VDD and VSS, at 0.63 V (SS). The partitions
end their grids in M6 straps, and the tile joins them and its own rows to a
mesh of M8 (horizontal) and M9 (vertical) straps.

============  ===========  =========================================  ============================
layer         width (um)   centre lines (um)                          extent in the routed tile
============  ===========  =========================================  ============================
M8 VSS        1.6          y = 5.0 + 20k                              edge to edge
M8 VDD        1.6          y = 7.6 + 20k                              edge to edge
M9 VSS        1.6          x = 5.0 + 20k                              y = 4.2 to 245.8
M9 VDD        1.6          x = 7.6 + 20k                              y = 6.8 to 248.4
============  ===========  =========================================  ============================

* The M8 straps run from edge to edge, so abutting tiles join east to west.
  The positions repeat with the tile, not with a die-wide 20 um grid,
  because 258.12 um is no multiple of 20 um.
* The LEF abstract gives every M8 and M9 strap as a VDD or VSS pin. The die
  connects to the tile from above on M9 and across the east and west edges
  on M8.
* Over the bond window the plan runs M8 and M9 through the gaps between
  terminal rows and columns, both rails in every gap, with an opening of
  the terminal's size plus spacing over each terminal. The mesh reaches
  ``xp_vport``'s M6 straps through via stacks in the gaps. The routed tile
  still has no M7, M8 or M9 over the window, so its M8 straps break there
  and its M9 straps end south of ``u_vport``. This will be confirmed by
  the next routed tile.
* The static drop limit is 2.5% per rail, shared as 1.0% inside each
  partition and 1.5% in the tile. The tile's drop assumes one feed point
  per rail every 20 um in both directions on the M9 straps outside the
  window, and the supply terminals inside it. The die's supply bond pads
  must be at least that dense on every tile.
* The drop in the README's table (25.6% on VDD, 45.7% on VSS) was computed
  on the routed tile with one feed per rail every 40 um and none inside the
  window, so it shows the old grid, not the plan's.

Port budgets and loads
----------------------

The constraints give every port a share of its clock's period that lies
outside the tile, counted from the tile's register nearest the mean clock
arrival.

=========================  ======================  ===========  ============  =====
ports                      share outside the tile  ``func``     ``shift``     load
=========================  ======================  ===========  ============  =====
planar links               55% of ``clk``          488.8 ps     5,000 ps      10 fF
bond nets (``z_*``)        50% of ``clk``          444.4 ps     5,000 ps      5 fF
local port (``loc_*``)     45% of ``clk``          400.0 ps     5,000 ps      5 fF
cluster buses (``clu_*``)  50% of ``clk``          444.4 ps     5,000 ps      10 fF
APB (``apb_*``)            50% of ``pclk``         5,000 ps     5,000 ps      5 fF
scan and die wrapper       50% of ``clk``          444.4 ps     5,000 ps      5 fF
=========================  ======================  ===========  ============  =====

* Every input is driven by ``BUFx4_ASAP7_75t_R``. Hold is closed with no
  delay outside the tile.
* Between two abutted tiles a link path has 863.8 ps, the period less the
  25 ps setup uncertainty. Each tile keeps its side within 45% of the
  period less that uncertainty (375.0 ps), so 113.9 ps remain for the wire
  between the pins and the difference between the two tiles' clock
  arrivals.
* Across the bond each side keeps 50% less the uncertainty (419.4 ps), so
  25.0 ps remain for the bond hop and the clock difference between the two
  dies.
* The tile's clock insertion from ``clk`` to its registers is 225 ps at
  the earliest and 346 ps at the latest at SS, depending on the edge and
  the input slew (the clock tree paths of ``clk`` in the slow view). The
  die's tree must bring each tile's ``clk`` pin to the same time, and any
  difference is taken from the margins above.

Clocks and resets
-----------------

* ``clk`` runs at 1.125 GHz (888.8 ps) in functional mode and at 100 MHz in
  scan shift. ``pclk`` runs at 100 MHz and is asynchronous to ``clk``.
* ``rst_n`` is the mesh's core reset. It must reach both ends of every link
  and the local device, because flits and credits inside the tile are lost
  at a reset and every count restarts at 0. Partners whose synchronizers
  release a cycle apart are safe, because an output sends nothing for 4
  cycles after its reset ends.
* ``presetn`` can be asserted alone. The core keeps its configuration copy
  and traffic is not disturbed.
* Both resets may be asserted asynchronously. Their release is synchronized
  inside the tile.

Test
----

* ``scan_mode`` high selects scan test. It bypasses the reset
  synchronizers. In shift ``scan_en`` is also high and ``clk`` runs at
  100 MHz.
* Each chain is on one clock and none ends on a synchronizer.

=============  ========================  ==============  ===================
chains         logic                     clock           flops per chain
=============  ========================  ==============  ===================
0 to 15        four ``xp_port``, 4 each  ``clk``         894
16 to 20       ``u_vport``               ``clk``         976 to 978
21 to 29       the tile's own logic      ``clk``         878 to 879
30             the APB block             ``pclk``        90
=============  ========================  ==============  ===================

* The die wrapper register has one boundary cell on each of the 654 bond
  nets and forms one chain from ``wrp_si`` to ``wrp_so``. It is controlled
  by the other ``wrp_*`` ports and shifts on ``clk``.

Software
--------

1. Write ``MESH`` and ``COORD``. On the upper die set ``COORD.X_WEST`` to 1
   and give each crosspoint the x of the crosspoint below it.
2. Write ``CREDIT_LIMIT`` if a channel needs less than the full capacity
   (18 flits at ``HOL_DEPTH`` 2). Limits above the capacity are clamped.
3. Poll ``ERR_STATUS`` and clear it by writing ones. Write ``CNT_SNAP`` and
   then read ``PARITY_CNT`` and ``ILLEGAL_CNT``.

Configuration writes stall while ``rst_n`` is asserted and complete when the
core leaves reset. Do not write the configuration in the cycles around the
release of ``rst_n``.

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

``make handoff`` collects the views of every level into
``build/handoff/LEVEL/`` and fails if any is missing or stale.
``make handoff-check`` checks those folders again without building
anything.

========================================  ==================================================
file                                      contents
========================================  ==================================================
``final.gds``                             layout with the kit's cells, the tile's with its
                                          partitions' layouts
``LEVEL.lef``                             abstract
``LEVEL_slow.lib``, ``_typical``,         timing view at SS, TT and FF
``_fast``
``final.v``                               netlist without taps and fillers
``final.spef``                            parasitics, for every corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   constraints of both modes, with the files they
and the files that they source            source
``manifest.json``                         content hash of every file and of the final
                                          database that each view was written from
========================================  ==================================================

* Each timing view is written in a session with only its corner loaded,
  from the routed and extracted database, with constraints that leave the
  input driver out. The tile's views take the partitions' own views of the
  same corner.
* The tile's abstract closes M1 to M9 over the outline. Pins stay as
  placed, the M8 and M9 straps are supply pins, and M8 and M9 are open over
  each bond terminal (0.496 um square, the terminal grown by the 0.04 um
  spacing of M8) for the die's via stack.
* The partitions' abstracts close M1 to M6 and give their M6 straps as
  supply pins.
* The kit's extraction has one set of rules, so one SPEF serves every
  corner. A short or an open stops the extraction and no SPEF is handed
  off.
* A view is recorded with the stamp of the step that wrote it and the hash
  of the final database. The hand-off fails where a view's content is not
  the recorded one or its database is not the one its GDS came from.
* The constraints also source the sign-off command's port budget helper
  (``/opt/signoff/sdc.tcl``), which is not copied. The manifest keeps its
  hash.
* ``make tile-model-check`` compares the tile's slow and fast views with
  flat timing of the tile at its ports.

Open limits
-----------

Figures from the release run of commit ``a780193`` (2026-12-22).

* The tile's static drop is 6.79% on VDD (over ``u_port_w``) and 7.08% on
  VSS (in the north strip) against its 1.5% share, with one feed point per
  rail every 20 um on M9 outside the window and the 22 supply terminals
  (153 VDD and 164 VSS points). The partitions' own drops are 0.69% and
  0.53%. See the run record of 2026-12-22 on the tile's denser grid.
* The 654 bond ports fail the sign-off command's port buffer item, which
  counts a hardened block's pin as logic; ``make check-bond`` stands in.
* Flat timing across the levels misses setup by 5.4 ps at SS (the core
  reset's bound into ``u_port_s``'s input registers) and hold by 4.1 ps at
  FF (``u_vport``'s bond inputs inside the partition).
* The partitions' grant registers are clocked 31.1 to 33.0 ps after their
  reference register at SS, against the 30 ps of the clock arrival check.
* The register file macro has one typical view (25 C, 0.7 V), which every
  corner uses. The budgets give it 10% of derate.
* The tile's timing views were not compared with flat timing in the
  release run (``make tile-model-check`` was not run there).
* The views leave out path exceptions with ``-through`` or ``-to`` points.
* The abstracts carry no antenna data.
