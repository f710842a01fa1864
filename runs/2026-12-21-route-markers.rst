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
bond grid, which falls between M6 tracks on every other row. The pins are now 0.16 um high and each row is moved
to the nearest M6 track, at most 32 nm off the bond grid. The partner die uses the same scripts, so its pins move
alike.

=========  ==========================  =====================
level      markers before              markers after
=========  ==========================  =====================
xp_port    6 (macro backs)             0
xp_vport   1,962 (bond pins)           0
=========  ==========================  =====================
