Integration notes
=================

These notes are for the team that places the crosspoint tile in the die and
connects it to its neighbours, the local device, the core cluster and the
partner die. The behaviour is in :doc:`plan` and every port and register in
:doc:`interface`.

Tile and pins
-------------

* The tile is square and its outline comes from the top-level floorplan
  script. The four planar links use the middle third of their edges in mesh
  order, so a bit of the north link's transmit side sits at the same x as
  the same bit of the south link's receive side, and east and west alike in
  y. Abutting tiles then connect straight across.
* The local device port is on the south edge and the APB port on the west
  edge. The cluster buses enter and leave over the north-west and
  south-west quadrants, outside the middle thirds, on M7.
* The bond terminals are M7 pins of at most 0.5 um square on a 2.4 um grid
  over ``u_vport``. The partner die is the same crosspoint, face to face and
  flipped east to west, so each ``z_tx`` bit's terminal is the mirror of the
  matching ``z_rx`` bit about the tile's north-south centre line. No other
  shape of the tile stands in the bond window above M7.
* The tile routes signals up to M7. M8 and M9 carry the power mesh, which
  stays out of the bond window.

Clocks and resets
-----------------

* ``clk`` runs at 1.125 GHz in functional mode and at 100 MHz in scan
  shift. ``pclk`` runs at 100 MHz and is asynchronous to ``clk``.
* ``rst_n`` is the mesh's core reset. It must reach both ends of every link
  and the local device, because flits and credits inside the tile are lost
  at a reset and every count restarts at 0. Partners whose synchronizers
  release a cycle apart are safe: an output sends nothing for 4 cycles
  after its reset ends.
* ``presetn`` can be asserted alone. The core keeps its configuration copy
  and traffic is not disturbed.
* Both resets may be asserted asynchronously. Their release is synchronized
  inside the tile.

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

Views and constraints
---------------------

``make handoff`` builds the views of every level under ``build/handoff/``:
GDS, LEF, Liberty at the slow, typical and fast corners, the final netlist,
the extracted SPEF and the constraints of both modes. The constraints are
in ``constraints/``, one file per level and mode, and the budgets that the
partitions were closed to are in :doc:`budgets`.

Test
----

* ``scan_mode`` high selects scan test. It bypasses the reset
  synchronizers. In shift ``scan_en`` is also high and ``clk`` runs at
  100 MHz.
* The 31 scan chains are listed by index in :doc:`interface`. Each chain is
  on one clock and is at most about 1,000 flops long.
* The die wrapper register covers every bond net. It is controlled by the
  ``wrp_*`` ports and shifts on ``clk``.
