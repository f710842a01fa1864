Router markers on the first routes
==================================

The first detailed routes left markers that the router could not clear, 6 on ``xp_port`` and 1,962 on
``xp_vport``. Both came from the floorplan, not from routing.

Macro backs
-----------

Every marker on ``xp_port`` was a spacing fault between the full-size obstructions of two register files that
stand back to back, on M1, M2 and M3::

   violation type: Metal Spacing
      srcs: inst:u_input.g_ring.u_sram.u_macro1 inst:u_input.g_ring.u_sram.u_macro2
      bbox = (28.6100, 57.5520) - (28.6200, 85.5520) on Layer M1

The macro is 8.36 um wide, which is no multiple of the 0.054 um site, so the next macro, moved onto the site grid,
stood 10 nm away. The floorplan now leaves two sites between the backs of neighbouring pairs, which clears the
wide-metal spacing of 72 nm.

Bond pins
---------

On ``xp_vport`` every bond pin (654 of them) had three markers on M6: ``Width Table``, ``RightWayOnGridOnly`` and
``Min Area``. The pins were 0.192 um high, which is no width in the layer's table, and their centres lay on the
bond grid, which falls between M6 tracks on every other row. The pins were made 0.16 um high and each row was moved
to the nearest M6 track, at most 32 nm off the bond grid. The partner die uses the same scripts, so its pins move
alike.

That route was clean, but the next one, on a new netlist, left 81 markers at the bond pins: 76 ``Rect Only``,
where an M6 wire along the track ran into the side of the taller pin, and 5 ``Min Area``, which the router
explains::

   [WARNING DRT-9952] 5 violation(s) show only when the ports are taken away, as laycheck also judges
   (first: net z_rx_flit[260]). Draw metal under these ports, or move them onto their wires.

The pins are now one M6 wire high (0.032 um), so a wire along the track and the pin stay one rectangle, and each
bond pin gets a wire of its own outline on its net. Drawn after routing, that wire broke end-of-line and corner
spacing to 7 neighbours, which only sign-off saw. It is now drawn before detailed routing. The router's own check then finds nothing, but sign-off still finds 0
to 2 ``Corner_Spacing`` markers on M6 between a bond pin's wire and another net's line end, from run to run. A
blockage frame one track wide around every bond pin, tried to keep other nets off, left 6,540 router markers and
was dropped. These markers are open.

=========  ======================================  =====================
level      markers before                          markers after
=========  ======================================  =====================
xp_port    6 (macro backs)                         0
xp_vport   1,962, then 81, then 7 (bond pins)      0 at the router, 2 at sign-off
=========  ======================================  =====================
