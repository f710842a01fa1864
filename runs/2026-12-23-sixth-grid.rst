The tile's sixth grid
=====================

Release 1.2 (layout of commit ``77ca80d``) left the tile's static drop at
2.57% on VDD and 2.43% on VSS at ``u_vport``'s centre, 9.6 to 13.1 mV at
the ``xp_port`` centres and 13.2 to 14.1 mV in the north strip, against the
top's 1.5% share (10.5 mV). Sign-off's IR tables of that release and four
probes of its feed points showed three causes, each fixed here.

* The feed points stood on the tile mesh's 1.8 um M9 straps alone, on
  columns 24 um apart from the west edge, and none over the window's band
  north of the window. The east partitions' centres lay 0.8 um from a
  column and the west ones 10 to 14 um, which is why ``u_port_n`` and
  ``u_port_w`` read 2.5 to 3 mV more than the east pair; the north strip's
  M8 straps were fed from columns 25 um and more away. VSS had feed
  points on the window's westmost strap, VDD none.
* Each ``xp_port`` VDD pin handed 3.5 to 4.9 mA to its spine through one
  V6 array of 6 cuts (about 1.4 ohm): 58.6 of the 75 mA of ``u_port_n``
  passed 17 such arrays. The cut pitch of 0.34 um across the 0.544 um
  strap left two columns of cuts.
* The supply terminals stood 8.4 um and more east and west of the window's
  centre line, on which the analysis draws all of ``xp_vport``'s current.

Probes
------

Sign-off's own IR check (``--only levels,power,ir``) on the routed tile of
``77ca80d`` in the release 1.2 build, with scratch copies of the tile's
configuration whose feed points were changed; the layout was not. The
supply terminals of P3 and P4 are stood for by a 0.416 um feed square on
their rail's M8 strap in the row gap beside each site. Worst drop in mV,
VDD / VSS.

====  ==========================================  ===========  ===========  ===========
run   feed points                                 ``u_vport``  ``xp_port``  north strip
====  ==========================================  ===========  ===========  ===========
R1.2  as released                                 18.0 / 17.0  12.5 / 13.1  13.2 / 14.1
P1    R1.2 and five points at y = 250 um on the   16.5 / 16.3  12.5 / 13.1  12.5 / 13.9
      window's M9 straps north of the window
P2    a 20 um lattice both ways, on the nearest   15.6 / 16.6  11.5 / 12.9  11.6 / 13.4
      strap within 5 um, window straps counted
      beyond the window
P3    P2, supply pairs on the centre columns in   10.4 / 11.1  11.5 / 12.9  11.5 / 13.0
      rows 3, 11, 19 (VDD) and 7, 15, 23 (VSS),
      on columns 5 and 20 in rows 7, 15, 23
      (VDD) and 11, 19 (VSS)
P4    P2, the bond map taken here (plan, Bond     9.8 / 9.8    11.5 / 12.9  11.5 / 12.9
      sites)
====  ==========================================  ===========  ===========  ===========

The tile's own cells outside the strip read 8.7 / 9.7 mV from P2 on.

Changes
-------

* ``scripts/power_sources.py`` writes the lattice of P2: points every 20 um
  in both directions from 10 um off the die's south-west corner, each on
  the nearest M9 strap of its rail within 5 um, outside the window, and
  one point at the middle of any piece of strap beyond the window that no
  lattice row crosses (the window's straps south of the window).
* The V6 arrays where the tile's M7 straps cross M6 take cuts at 0.08 um
  in both directions: 21 cuts in each 0.544 by 0.288 um crossing, on the
  partitions' pins, the spines and the strip feeds.
* The window's M9 straps run north across the strip to the die's edge,
  where the tile had short M9 pieces on VDD and none on VSS.
* The bond map of P4: ``xp_vport`` leaves the sites of the plan's table
  free, and the tile gives each free pair the rail of its table
  (``supply_sites``), stopping if a free pair has none.
* The ECO stage routes again the signal nets of every router marker that
  the route stage left besides the bond terminals', with the nets of the
  cells within 2 um, for up to five rounds. The first build of these
  changes (bond map of P3) kept 6 markers among the north link's nets in
  the strip after the routed repair, which took back every route that it
  tried; one round took them to 814 and the next to none.

Two faults of the flow met on the way
-------------------------------------

* The partitions' route stage wrote the level's final database, DEF and
  netlist, which the ECO stage then replaces. When a change to the route
  script left the route as it was, the stamps judged the ECO stage up to
  date, and the final files were the route stage's, without the ECO's
  repairs: ``xp_port``'s final DEF changed although its route had not.
  The route stage now writes only its own stage files. A clean build was
  never affected.
* ``xp_vport`` rebuilt with the new bond map failed sign-off's slew item
  at SS in both modes: ``rebuffer2``, an ``INVx1`` on the scan enable,
  drove twelve ``INVx3`` at 340 ps (limit 320 ps). The functional
  constraints hold ``scan_en`` low, so the repairs took its nets as
  constant and left them, and the layout tool read 24 ps there; neither a
  slew margin at the route stage nor one in the ECO's repair changed it.
  The route stage now repairs the enable's nets once more with
  ``scan_en`` left open where the level asks for it (``xp_vport``), which
  made ``rebuffer2`` an ``INVx8``. ``xp_port``'s layout is unchanged (the
  same final DEF as release 1.2).

Result
------

Whole sign-off runs on the build of commit ``a837dd4`` (THREADS=4,
2026-12-23): ``xp_vport`` with ``--record`` in a working tree of the same
commit (SIGNOFF PASS, 27 passed; setup +5.0 ps, hold +8.5 ps, 54.6 mW; its
lock item, not applicable there, passed in a run of its own in the project
folder), ``xp_port`` unchanged since release 1.2 (its final DEF is the same
file), and the tile with ``--record`` (SIGNOFF OPEN, 27 passed; ir and
electrical open). Worst static drop of the tile in mV, from sign-off's IR
tables (VDD / VSS):

======================  ===========  ===========
place                   ``77ca80d``  ``a837dd4``
======================  ===========  ===========
``u_vport``'s centre    18.0 / 17.0  12.1 / 12.2
``xp_port`` centres     12.5 / 13.1  8.3 / 11.2
north strip             13.2 / 14.1  10.2 / 11.0
tile's other cells      9.1 / 10.6   8.3 / 10.1
======================  ===========  ===========

* The top's share is still missed: 1.72% on VDD and 1.74% on VSS, both at
  ``u_vport``'s centre. Added to the partitions' own drop at the same
  place (``make ir-combined``), the worst is 2.25% on VDD and 2.29% on
  VSS, under the requirement's 2.5% per rail.
* ``u_vport`` read 12.1 mV, not the 9.8 mV of probe P4, because P4 fed
  each supply terminal on its M8 strap. In the layout each terminal
  feeds through its V7 array and a 0.416 um M8 patch, about 4 mV at the
  4.5 mA that each carries (the current table: 4.48 mA from the VDD
  terminal at 129.885, 215.165 um).
* The VSS drop at the ``xp_port`` centres (11.2 mV at ``u_port_w``) stays
  2.9 mV above VDD's: the VSS feed points on the lattice stand 11 to 14 um
  east and west of the partitions' centre lines, the VDD ones 7 to 11 um.
* Setup +10.2 ps and hold +8.5 ps at sign-off, 313.6 mW; routing, DRC,
  LVS and every other item pass. Flat timing (``make own-checks``) misses
  setup at SS by 2.7 ps at one output, ``s_tx_flit[257]`` from
  ``u_port_s``, whose clock the ECO's feed balance set 13.5 ps later (one
  delay buffer for a 4.1 ps shortfall); the next endpoint has +0.8 ps.
  Hold passes in both modes. The clock arrival check fails on the grant
  registers alone, as before (31.2 to 32.1 ps). Reports in
  ``runs/flat/sixth_grid_*.rst``.

Second build: a four-strap spine and wider terminal patches
-----------------------------------------------------------

Commit ``8d5e514`` puts four straps over each ``xp_port``'s centre line
(VDD, VSS, VDD, VSS, centred on the pins' middle, each rail 0.372 um from
it) in place of the VDD strap between two VSS straps, and widens each
supply terminal's M8 patch from 0.416 to 1.2 um. A first try also drew an
M9 patch from each terminal to its rail's column strap, but the grid tool
set no via between the two patches, so it was taken out before this
build. Whole tile sign-off with ``--record`` on the working build
(2026-12-23): 26 passed, ir failed because nothing failed under the
pending VDD row any more (the row is removed since), electrical open on
the bond ports alone. Setup +11.1 ps, hold +7.7 ps, 313.4 mW; routing,
DRC and LVS pass.

======================  ===========  ===========
place                   ``a837dd4``  ``8d5e514``
======================  ===========  ===========
``u_vport``'s centre    12.1 / 12.2  10.5 / 10.5
``xp_port`` centres     8.3 / 11.2   8.8 / 11.2
north strip             10.2 / 11.0  9.9 / 10.4
tile's other cells      8.3 / 10.1   8.6 / 9.9
======================  ===========  ===========

VDD now meets the 1.5% share. VSS reads 1.60% at ``u_port_w``'s centre,
unchanged by the spine: the drop there is in the mesh between the spine
and the VSS feed points, which stand further from the partitions' centre
lines than the VDD ones. Combined with the partitions, 2.03% (VDD) and
2.28% (VSS). Flat timing misses setup at SS by 0.9 ps (TNS 1.8 ps) at the
tile's south link outputs; hold passes in both modes; the clock arrival
check fails on the grant registers alone (31.1 to 32.1 ps). The flat
reports in ``flat/sixth_grid_*.rst`` are of this build.
