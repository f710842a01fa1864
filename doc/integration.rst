Integration notes
=================

.. note::

   These notes describe the earlier 258.12 um tile of commit ``90ce0b3``
   and are stale for release 1.0 (262.17 um tile of commit ``a780193``:
   north strip, exact bond grid with 22 supply terminals, mesh through the
   bond window, every port but the bond ports buffered, a SPEF for the
   tile). The README and the release note give the current figures.

These notes are for the team that places the crosspoint tile in the die and
connects it to its neighbours, the local device, the core cluster and the
partner die. The die places the tile 48 times. The behaviour is in
:doc:`plan` and every port and register in :doc:`interface`.

Figures from the layout come from build folder ``build/next`` on
2026-12-21, with the tile built by commit ``90ce0b3`` and its views written
by uncommitted work of that day (``make handoff``). The design is not signed
off. What that leaves open for the die is listed under `Open limits`_.

Outline
-------

The tile is a 258.12 um square block, with the origin of its LEF abstract
in the south-west corner.

==============  ==============  ======================================  ===========
instance        master          placed at (um)                          orientation
==============  ==============  ======================================  ===========
``u_port_n``    ``xp_port``     (0, 170.10) to (80.89, 258.12)          R0
``u_port_e``    ``xp_port``     (177.21, 170.10) to (258.10, 258.12)    MY
``u_port_s``    ``xp_port``     (177.21, 0) to (258.10, 88.02)          R180
``u_port_w``    ``xp_port``     (0, 0) to (80.89, 88.02)                MX
``u_vport``     ``xp_vport``    (81.79, 163.84) to (175.81, 255.91)     R0
==============  ==============  ======================================  ===========

The side is twice the height of ``xp_port`` (88.02 um) plus the horizontal
arm (82.08 um). The arm needs 76.59 um for the 2,706 wires that cross each
side of the centre on 55% of the tracks of M2, M4 and M6, so it keeps
5.5 um of room. The vertical arm is 96.34 um wide. It holds ``xp_vport``
with channels of 0.90 um on the west and 1.40 um on the east.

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
site of a 26 x 26 grid at 2.4 um pitch (62.4 um square) over ``u_vport``.
Each terminal meets its ``xp_vport`` bond pin on M6 through one via, and no
other shape of the tile stands in the window above M7.

* The bond map is in the hand-off LEF, where each ``z_*`` pin is one
  terminal. Receive bits fill the 13 west columns and transmit bits the 13
  east columns.
* The partner die is the same crosspoint, face to face and flipped east to
  west. Each ``z_tx`` bit's terminal is the mirror of the matching ``z_rx``
  bit about the tile's north-south centre line (x = 129.06 um), so the
  partner's transmit terminal lands on our receive terminal. Receive and
  transmit credits pair in the same way.
* The via stack from a terminal to the bond surface belongs to die
  integration and is not drawn in the tile's GDS. No bond net rises above
  M7 in the tile.
* In the routed tile the grid's centre line is at x = 128.78 um, 0.28 um
  west of the tile's, so a flipped partner's terminal lands 0.55 um east of
  ours. The terminals are within 32 nm of their grid.
* The 22 sites that the bond nets leave free become VDD and VSS terminals
  in mirror pairs (VDD mirrors VDD), spread over the window at about 20 um.
  This is the plan's bond map and will be confirmed by the next routed
  tile. In the routed tile the free sites are the middle 22 of the
  northernmost row and carry nothing.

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

* The tile misses setup at SS by 42.2 ps on the north and south link flits
  and keeps one M4 short at (177.03, 88.62) um. Flat timing across both
  levels misses by 53.2 ps at SS and 2.5 ps of hold at FF.
* The short stops the tile's extraction, so the tile has no SPEF and
  ``make handoff`` fails. The tile's timing views were written with the two
  shorted nets on approximate parasitics.
* The register file macro has one typical view (25 C, 0.7 V), which every
  corner uses. The budgets give it 10% of derate.
* The tile's timing views agree with flat timing at the data ports within
  13.5 ps. They are pessimistic on setup and up to 7.3 ps optimistic on hold
  at the inputs. At ``rst_n`` and ``presetn`` they are optimistic by 236.0
  and 81.0 ps, because they do not carry the maximum delays that bound the
  resets, so the die must time the resets from its own constraints.
* The views leave out path exceptions with ``-through`` or ``-to`` points.
* 1,096 link ports reach a partition's own port buffer with no buffer of
  the tile's between. The plan puts the north link's buffers in a strip of
  the tile along the north edge, above ``u_vport``. The routed tile has a
  2.21 um channel there with wires only, so the strip is the plan's and
  will be confirmed by the next routed tile.
* The supply terminals, the mesh over the bond window and the feed points
  of the IR figure are the plan's (see `Power grid`_).
* The bond grid is 0.28 um off the tile's centre line (see
  `Bond terminals`_).
* The abstracts carry no antenna data.
