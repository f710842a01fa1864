The tile's fourth grid
======================

Release 1.1 (layout of commit ``78eaf1f``) left the tile's static drop at
6.79% on VDD (47.6 mV over ``u_port_w``) and 7.12% on VSS (49.8 mV in the
north strip) against the top's 1.5% share. The scripts of the denser grid of
2026-12-22 (record "The tile's denser grid, tried on the closed tile") were
lost, so this attempt started
again from the release tile and looked first for where the drop arises. The
grid that came of it is in commit ``d323613``. It meets neither rail's share;
it takes the worst drop from 6.79% and 7.12% to 2.57% and 2.43%, keeps the
release's routing and timing, and leaves the drop where sign-off's analysis
draws ``xp_vport``'s current.

Where the drop arose
--------------------

Read from sign-off's IR outputs of release 1.1 (``ir/VDD.current.csv`` and
``ir/VDD.voltage.csv`` of the clean ``make signoff`` run, binned by 20 um):

* The analysis draws a partition's current from one node on each of its M6
  supply pins, at the instance's centre line (x = 40.446 um for ``u_port_w``).
  The tile's nearest M7 straps crossed those pins 8.3 and 9.9 um away, so
  each 0.288 um pin carried about 6 mA over that length: about 37 of the
  47.6 mV at ``u_port_w``.
* The north strip (the rows from ``xp_vport``'s north edge, y = 258.618 um,
  to the tile's edge) had no M6 pair and no M7 between the pairs at
  ``xp_vport``'s ends, so its rails carried its 1.8 mW some 45 um to either
  end: 44 to 50 mV.
* The rows just south of ``u_port_n`` and ``u_port_e`` stood 9.5 um from the
  nearest M6 pair: 22 to 27 mV.
* The M8 and M9 mesh (1.6 um at 20 um) had its first pairs about 19 um from
  the south and west edges, and the south arm's first two rails had no via
  stack west of x = 110.7 um, because the local port's and controls' pins
  on M3 and M5 stand where the stacks would: 25 to 35 mV along the south
  edge.

Method
------

Each idea was first judged on the release tile's routed database by a
scratch estimate outside the project: the trial grid rebuilt on that
database and OpenROAD's own static analysis (``analyze_power_grid``) with
the instance powers of release 1.1's sign-off run. The estimate read the
top's cells within 1 to 3 mV of sign-off, but not the partitions' centre
nodes, so every candidate was then built through the whole tile flow in a
build folder of its own (THREADS=4, about 8 minutes to the ECO) and judged by
``signoff run signoff/xp_top.toml --only levels,power,ir,routing,slack``
with the feed points regenerated from its grid. The partitions were those of
release 1.1, byte for byte; a run without ``levels`` counts no partition
power (the first trials' ``power_mw`` of about 50 mW), so only runs with it
are compared for the partitions.

Trials
------

All on 2026-12-23, each a whole tile build from the floorplan.

A. Spines (a VSS, VDD, VSS trio of 0.544 um M7 straps over each
   ``xp_port``'s centre line, VDD right over the pins' middle) beside the
   tile's pairs, M8 and M9 of 1.8 um at 6 um, 14 strip feeds, and the M6
   grid moved to put a pair 0.3 um under ``xp_vport``. Routed with 31
   markers besides the bond terminals': 28 V6 cut spacing where a pdngen
   run over the existing grid for M6 to M7 set a second via array beside
   the tile's own, 2 M6 end-of-line markers under ``xp_vport``'s south edge
   and 1 short at a cluster pin. After the ECO +8.2 ps. Without partition
   power: 1.93% (VDD) and 3.77% (VSS), both on the south arm's outer rails.
B. A with the strip feeds' vias copied from the tile grid's own, 10 feeds,
   the M6 pair 0.6 um from the partitions' edges, and the south arm's two
   outer rows kept free of cells. Routing passed after the ECO, setup
   +11.6 ps, hold +1.2 ps at sign-off. Without partition power: VSS 3.51%
   at (18.71, 90.18) um, since the M6 grid, now set from ``xp_vport``'s
   edge, put the pair above ``u_port_w`` 0.036 um from its edge, where
   pdngen dropped it.
C. B with the M6 grid back on the release's offset, the extra pairs only
   under the north partitions and across the strip, and each spine in
   place of the tile pair nearest it (so that the cluster buses' pins keep
   as many M7 tracks). This is commit ``d323613``. No router marker besides
   the bond terminals' own (1,308); setup after the ECO +12.5 ps; at
   sign-off setup +16.1 ps, hold +7.2 ps, routing passes. With partition
   power (313.8 to 314.2 mW): **2.57% (18.0 mV) on VDD and 2.43% (17.0 mV)
   on VSS, both at ``u_vport``'s centre**; ``xp_port`` centres 9.6 to
   12.5 mV (VDD) and 10.1 to 13.1 mV (VSS); the tile's own cells at most
   15.5 mV (VDD) and 16.9 mV (VSS), in the south arm's west corner.
D. C with a second M5 set halfway between the first. Setup after the ECO
   +13.2 ps, at sign-off +17.1 ps, hold +6.7 ps. With partition power the
   same 2.57% and 2.43% at ``u_vport``; the tile's own cells at most
   10.4 mV, the share met everywhere but at the partitions' centre nodes.
   It left one M6 short and three M6 end-of-line markers among the north
   link's nets at the strip's west end (x = 102.8 to 105.2 um), where the
   first pair of strip feeds stands.
E. D with the strip feeds half a step further east: the north pins moved
   with them, global route lost 74 ps and routing left 830 markers besides
   the bond terminals'. Not taken.
F. D with a last step in the ECO that routes again every net named in a
   router marker: the first check named 3 nets, their new routes 149, and
   9 were left after three rounds. Not taken.

C is taken: D's gain does not move the worst figure, and its markers do.

What limits it
--------------

* ``u_vport`` (2.57% and 2.43%). The analysis draws all of ``xp_vport``'s
  54.4 mW from the middle of its M6 pins, which all lie on the bond
  window's centre line. The window's M8 and M9 straps are 0.64 um wide
  between openings held by the terminals and their stacks, and they carry
  that current from the window's edges and its 22 supply terminals to the
  centre line. The window's edges are now joined to a mesh at 6 um, and the
  figure did not move from release 1.1's 17.5 mV. The M6 pins themselves
  carry about 1.8 mV of it (1.75 mA over 0.77 um from the nearest window
  track). A sheet of one rail per layer over the window would conduct about
  twice as well, but its openings break the wide-metal spacing (the
  denser grid's trial A, 122 markers).
* The ``xp_port`` centres (up to 1.87%). All of a partition's current
  reaches its pins' middles through one VDD spine strap and two VSS spine
  straps, which carry it between M8 crossings 6 um apart.
* The tile's own cells: the second M5 set (D) meets the share, but its
  strip markers must be cleared first (see the fifth grid below).

Not checked
-----------

The trials ran sign-off's power, drop, routing, slack and levels items
only; commit ``d323613`` was then signed off whole (see the tile's sign-off
excerpt and the release note). The scratch estimate is not kept in the
project.

The fifth grid: a second M5 set outside the north strip
-------------------------------------------------------

Later on 2026-12-23, from commit ``d323613`` with the partitions of release
1.1 byte for byte, two whole tile builds (THREADS=4, floorplan to ECO),
each judged by ``signoff run signoff/xp_top.toml --only
levels,power,ir,routing,slack``. The feed points did not change (the
regenerated ``[power]`` table equals the committed one).

G. D's second M5 set, with every pair of it over the north strip taken
   out again after pdngen (9 pairs, 405 shapes: the straps with their via
   stacks from the rails and their vias to the strip's M6 pair). The router
   left one M6 short in the strip (``n_rx_flit[26]`` and ``[27]`` at
   x = 154.3 um) that the ECO cleared; sign-off's routing check passes,
   setup +16.8 ps, hold +4.8 ps at sign-off. Drop: the tile's own cells at
   most 13.2 mV (VDD) and 14.1 mV (VSS), all of it in the north strip; every
   other row of the tile at most 9.1 mV (VDD) and 10.6 mV (VSS, on the south
   edge at x = 103.3 um). ``u_vport`` 18.0 mV and 17.0 mV
   and the ``xp_port`` centres 9.6 to 13.1 mV, as in C.
H. G, but keeping the second set's pairs over the strip that stand more than
   2.4 um from a strip feed (4 of 9 left out). Sign-off's routing check
   failed: 10 M6 shorts among the north link's nets in the strip (at
   x = 104.7 to 163.2 um, near kept and removed pairs alike) and 2 M7 corner
   spacing markers at the south edge. Not taken.

G is taken (commit after ``d323613``; its whole sign-off is in the tile's
excerpt). Where the strip's 13 to 14 mV arises, read from sign-off's
current table of G at the worst rows (x = 110 to 122 um, the top rows of
the strip, midway between two M5 pairs): the strip draws about 1.8 mW,
and the rows beside ``xp_vport`` just west of it read 1.0 to 1.6 mV, so the
drop is in the strip's own path, not in the mesh. It adds up from the
rails' 5.4 um of 18 nm M1 and M2 and their single-cut stacks to M5 (about
3.6 mV by estimate), the M6 pair's run of up to 7.2 um to a feed (about
3 mV), the two-cut V5 vias (about 1.8 mV) and the M5 straps' run from the
pair at the strip's foot to its top rows (about 1.5 mV). Every remedy adds
metal on M5 or M6 in the strip, where H's shorts show that the north
link's routing has no room left, or moves the feeds, which moves the north
pins (trial E).

Two probes of the partitions' current model, scratch runs outside the
project on the tile of commit ``d323613``:

* OpenROAD's own analysis (the one that sign-off runs), with every M6
  supply pin shape of the partitions' abstracts cut into pieces of 2.4 um:
  the partitions' nodes read 4.2 to 4.9 mV and the tile's own cells 15.6 mV
  (VDD) and 17.2 mV (VSS). The analysis ties each partition's pin shapes to
  one node of the instance, so 1,443 pieces of ``xp_vport``'s pins joined
  there stand for a conductor that the partition does not have: the figure
  is optimistic, and was not kept.
* The layout tool's own analysis, which spreads each pin's current along
  the pin: ``u_vport`` 36.3 mV, the ``xp_port`` instances 11.6 to 13.1 mV
  and the tile's own cells 18.5 mV (VDD) and 19.3 mV (VSS). The currents it
  reports around ``xp_vport`` are some tens of uA a strap segment, which do
  not account for its figure at the partition; the difference was not
  resolved, and the probe was not kept as a check.

Neither probe supports a claim that sign-off's figure at ``u_vport``
overstates the partition's drop, so the pending rows keep that item as a
shortfall of the design, not of the tool.

Supply terminals on the window's centre columns
-----------------------------------------------

Two more scratch probes, on the routed tile of commit ``77ca80d`` with
OpenROAD's own analysis and the instance powers of that tile's sign-off
run, moved the 22 supply terminals' feed points (12 VDD, 10 VSS) in the
analysis only: each moved terminal is stood for by a 0.416 um feed square
on its rail's M8 strap in the row gap beside its site, where the
terminal's own M8 patch would join it. The layout was not changed.

* All 11 pairs on the two centre columns (x = 131.085 +- 1.2 um), VDD in
  rows 1, 6, 11, 15, 20 and 25 and VSS in rows 3, 8, 13, 18 and 23:
  ``u_vport`` 9.3 mV (VDD) and 9.5 mV (VSS), 1.33% and 1.36%, against
  18.0 mV and 17.0 mV with the terminals where they are. The worst drop of
  the tile then moves to the north strip (12.6 mV and 13.5 mV) and the
  ``xp_port`` centres (up to 12.5 mV and 13.1 mV).
* Each rail's terminals about 20 um apart, as the plan's bond map asks:
  VDD pairs on the centre columns in rows 3, 11 and 19 and at +- 18 um in
  rows 7, 15 and 23; VSS pairs on the centre columns in rows 7, 15 and 23
  and at +- 18 um in rows 11 and 19: ``u_vport`` 11.0 mV and 11.2 mV (1.57%
  and 1.60%).

So the supply terminals' places in the bond map, not the window's straps,
decide the figure at ``u_vport``: the analysis draws the partition's
current from the centre line, and a terminal beside that line feeds it
over 1.2 um of strap. A bond map with supply pairs on the centre columns
changes ``xp_vport``'s bond pins and the interface to the partner die, and
gives up the plan's spread of about 20 um on the centre columns. It would
also fit the bond map to the analysis' model of the partition, whose
current it draws from the centre line, rather than to the partition
itself, which draws its current over the whole window, where terminals
spread evenly serve it best. It is therefore an option to weigh, not a
fix taken; the north strip and the ``xp_port`` centres would set the
tile's figure after it.

At the ``xp_port`` centres, sign-off's current table of ``77ca80d`` shows
where the drop arises: each of the 16 VDD pins of ``u_port_n`` hands 2.9
to 5.0 mA to the spine's VDD strap through one V6 array of 6 cuts (about
1.4 ohm), some 4 to 7 mV, and the spine carries it to M8 straps 6 um
apart. More cuts need a wider spine strap, which takes M7 tracks from the
cluster buses' pins over the partition.

