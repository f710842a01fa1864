Hold in the tile's ECO stage
============================

With the new link stations (commit ``c591f2a``) the tile routed with no
router marker besides the bond terminals' and met setup by 26.0 ps after
routing. Its ECO stage then ended at +11.5 ps of setup and -1.4 ps of hold at
FF in the layout tool, and flat timing across the levels (``make
flat-timing``) missed hold by 14.0 ps at FF and 20.3 ps at SS on the cluster
inputs (``clu_rdata_in[74]`` into ``u_cluster``).

Causes
------

* The ECO balances the partitions' clock feeds on the extraction. Aimed within
  4 ps of the latest partition (``u_vport``, 300.9 ps at SS), it moved the
  top's registers from 293.1 to 307.1 ps, which took 15 ps of setup and made
  the port inputs' hold worse by as much.
* The routed repair that follows did nothing. The bond terminals leave 654
  router markers that no route clears (one off-grid wire at each terminal),
  the router rests after three such starts (``DRT-9976``), and the repair
  refuses a layout whose route it reads as far from closing::

     [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.

  The earlier tiles' ECO rounds were all taken back for the same reason.

Fix
---

The feeds are aimed within 12 ps, inside sign-off's 30 ps window for the
registers on port paths, and hold buffers on the extracted parasitics are
placed and routed together with the feed buffers, in both modes, with a 3 ps
margin (commit ``f9258cb``).

=========================================  ============  ============
layout tool, same routed tile              before        after
=========================================  ============  ============
top registers after the feeds, SS          307.1 ps      293.1 ps
setup at SS after the ECO                  +11.5 ps      +22.2 ps
hold at FF after the ECO                   -1.4 ps       +4.4 ps
cells added and resized                    6, 0          19, 17
flat timing, setup at SS                   -14.6 ps      -5.7 ps
flat timing, hold at SS                    -20.3 ps      +7.1 ps
flat timing, hold at FF                    -14.0 ps      -4.1 ps
=========================================  ============  ============

Flat timing still misses: setup at SS by 5.7 ps on the core reset into
``u_port_s``'s input registers (a ``set_max_delay`` path through the
partition's own reset tree), and hold at FF by 4.1 ps on inputs of ``u_vport``
inside the partition, which its own run meets with the partition's margin.
Neither was repaired here.

SLVT share
----------

``make check-targets`` then failed on the tile's SLVT share, 35.2% of its own
50,308 cells against the requirements' 32% (25.3% before the new stations).
The 1,300 middle stations are SLVT by design, and the placement's and repairs'
sizing took the rest. The ECO stage now ends by giving SLVT cells with at least
40 ps of setup slack at SS their LVT twin, which has the same footprint and
pins, until 30% are left (commit ``5377457``). Clock cells and the kept port
and link buffers stay. On the tile of commit ``f9258cb`` that swapped 2,621 of
9,826 such cells, and setup (+22.2 ps) and hold (+4.4 ps) in the layout tool
stayed as they were.

Sign-off
--------

The whole sign-off run on the tile of commit ``5377457`` met setup by
11.3 ps and hold by 6.0 ps at every corner and in both modes, with no pin
over the slew limit (``runs/signoff/xp_top.txt``).

Not checked
-----------

The routed repair still refuses the layout, so setup is not repaired after the
feeds. The bond terminals' markers are the router's own and do not appear in
sign-off's routing check.
