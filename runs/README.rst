Layout runs
===========

Each row is one run of a level's flow past placement. From 2026-12-22 the tile's DRC column includes the
bond terminals' own markers (1,308 after routing, 654 after the ECO, two and one at each terminal), which the
router counts and sign-off does not. The partitions' runs were on working trees between commits
e91a3b5 and 821dae7, the last two of them on 821dae7 with the changes that the records below describe. The tile
(``xp_top``) ran later, on working trees up to b140a1e, and is timed with its partitions' views. The rows from
"second crossbar budget" on ran in ``build/next`` on working trees between 78ad664 and 21f7ca9; the tile's
lettered runs are those of ``2026-12-21-tile-reroute.rst``. WNS, TNS and hold
are the layout tool's own figures at SS and FF, from estimates after the tree and from extraction after routing.
Area is that of the standard cells and taps, without fill and macros. Overflow counts congested gcells at global
route, and DRC counts the router's markers.

==========  ========  ======  ========  ==========  ========  ========  =====  ======  ==========================
date        level     stage   WNS (ps)  TNS (ns)    hold      overflow  DRC    area    what changed
                                                    (ps)                       (um2)
==========  ========  ======  ========  ==========  ========  ========  =====  ======  ==========================
2026-12-21  xp_port   cts     -32.5     -87.0       -4.6      n/a       n/a    2589    first tree, RVT cells,
                                                                                       ``scan_en`` open
2026-12-21  xp_port   cts     -48.1     -6.4        0.0       n/a       n/a    2552    SLVT tree, ``scan_en``
                                                                                       held for setup
2026-12-21  xp_port   route   n/a       n/a         n/a       0         6      n/a     first route, stopped at
                                                                                       fill (no SLVT filler)
2026-12-21  xp_port   route   -95.6     -27.2       +5.2      0         0      2610    macro backs apart, port
                                                                                       buffers
2026-12-21  xp_port   route   -97.4     -26.7       +4.8      0         0      2679    BUFx2 port buffers
2026-12-21  xp_port   route   -117.4    -24.7       +5.1      0         0      2645    hold buffers redone at
                                                                                       global route
2026-12-21  xp_vport  route   -73.0     -16.3       +1.9      0         1962   3379    first route
2026-12-21  xp_port   route   -70.0     -17.4       +2.6      0         0      2718    the kit's barred cells
                                                                                       kept out of repairs
2026-12-21  xp_vport  route   -87.2     -14.5       +4.1      0         0      3460    bond pins on M6 tracks
2026-12-21  xp_port   route   -88.7     -29.6       +7.9      0         0      2733    port buffers kept from
                                                                                       the repairs
2026-12-21  xp_port   route   -58.2     -21.6       +2.3      0         0      2707    hold margin -0.1 ps
2026-12-21  xp_port   route   -75.3     -13.4       +2.9      0         0      2726    SLVT port buffers
2026-12-21  xp_vport  route   -82.2     -20.5       +4.2      0         81     3505    new netlist, pins 0.16 um
                                                                                       high
2026-12-21  xp_vport  route   -74.3     -17.8       +6.6      0         0      3512    pins one wire high, metal
                                                                                       drawn after routing
2026-12-21  xp_vport  route   -66.4     -17.5       +4.6      0         0      3498    metal drawn before
                                                                                       routing, new netlist
2026-12-21  xp_port   route   -45.9     -10.2       +0.1      0         0      2707    new netlist
2026-12-21  xp_vport  route   -65.4     -18.0       +6.7      0         0      3505    hold repaired against
                                                                                       1 ps more uncertainty
2026-12-21  xp_port   route   -47.6     -11.1       +0.4      0         0      2713    the same
2026-12-21  xp_port   route   -81.0     -16.9       +8.2      0         0      2728    3 ps more uncertainty
2026-12-21  xp_vport  route   -67.7     -18.5       +7.7      0         0      3505    the same
2026-12-21  xp_top    cts     -127.0    -146.6      n/a       n/a       n/a    n/a     partitions hung on the
                                                                                       tree; stopped in repair
2026-12-21  xp_top    cts     -13.2     -0.06       -4.2      n/a       n/a    7022    partitions fed from the
                                                                                       root, delays to match
2026-12-21  xp_top    route   -586.9    -551.4      n/a       0         n/a    n/a     crosstalk cures (24,134
                                                                                       buffers); pins off track
2026-12-21  xp_top    route   -111.3    -0.90       +0.4      0         2265   6829    second M5 track pattern;
                                                                                       bond terminals 0.5 um
2026-12-21  xp_top    route   -84.4     -8.82       +4.6      1         8165   6622    14 north link buffers,
                                                                                       hold first, legal bond
                                                                                       terminals
2026-12-21  xp_port   route   -51.5     -13.2       +8.3      0         0      2729    45 ps floor on crossbar and
                                                                                       grant inputs, func only
2026-12-21  xp_vport  route   -62.8     -14.7       +7.7      0         0      3508    the same
2026-12-21  xp_port   route   -21.0     -1.79       +5.1      0         0      2729    45 ps floor in both modes
2026-12-21  xp_vport  route   -13.2     -0.10       +5.3      0         0      3508    the same
2026-12-21  xp_port   route   -17.4     -0.90       +3.4      0         0      2678    second crossbar budget
2026-12-21  xp_port   eco     -12.1     -0.64       +4.0      n/a       0      2690    ECO stage on the routed
                                                                                       database
2026-12-21  xp_vport  route   -12.7     -0.11       +3.1      0         0      3488    second crossbar budget
2026-12-21  xp_vport  eco     -5.2      -0.03       +8.6      n/a       0      3503    ECO stage on the routed
                                                                                       database
2026-12-21  xp_top    route   n/a       n/a         n/a       0         58785  n/a     port buffers, no slew
                                                                                       limit; stopped
2026-12-21  xp_top    route   n/a       n/a         n/a       0         8570   n/a     A: slew limit; stopped
2026-12-21  xp_top    route   n/a       n/a         n/a       0         8694   n/a     B: A and 654 north link
                                                                                       buffers; stopped
2026-12-21  xp_top    route   -59.1     -3.15       +5.0      0         657    7084    C: A and a whole route
                                                                                       after repair
2026-12-21  xp_top    route   n/a       n/a         n/a       0         14558  n/a     C and bond metal before
                                                                                       routing; stopped
2026-12-21  xp_top    eco     -44.4     -3.17       +5.6      n/a       n/a    7091    C, ECO stage
2026-12-21  xp_top    route   -151.0    -14.66      +1.2      1         1631   n/a     6a: every link port but
                                                                                       the north buffered
2026-12-21  xp_top    route   -67.8     -1.14       -2.1      0         3393   n/a     6b: cells moved to the
                                                                                       new port nets
2026-12-21  xp_top    route   -59.1     -3.15       +5.0      0         657    7084    final: C with the output
                                                                                       port nets named as ports
2026-12-21  xp_top    eco     -42.2     -2.97       +5.6      n/a       4      7087    final, ECO stage
2026-12-21  xp_top    eco     -0.6      -0.001      +3.7      n/a       0      n/a     the final tile's route,
                                                                                       clock feeds balanced in
                                                                                       the ECO stage (trial)
2026-12-21  xp_port   route   -23.4     -1.16       +8.6      0         0      2746    grant registers on a late
                                                                                       leaf, BUFx4f input buffers
2026-12-21  xp_port   eco     -4.3      -0.02       +4.8      n/a       0      2757    the same, signed off
2026-12-21  xp_vport  eco     -39.3     -0.15       +10.0     n/a       0      n/a     1,717 sites at 52.5%
2026-12-21  xp_vport  route   -14.5     -0.12       +3.8      0         0      3533    1,727 sites at 52%
2026-12-21  xp_vport  eco     -5.2      -0.03       +6.1      n/a       0      3535    the same, signed off
2026-12-21  xp_top    route   -52.5     -1.51       +4.2      0         4067   7971    north strip, window grid,
                                                                                       every port buffered,
                                                                                       scan enable tree
2026-12-21  xp_top    eco     -50.6     -1.87       +1.9      n/a       2123   7972    the same, ECO stage
2026-12-22  xp_top    route   -50.6     -1.63       +3.5      0         3783   7917    A: turn stations 30 um deep
                                                                                       (trial)
2026-12-22  xp_top    route   -50.6     -1.49       +2.7      0         1542   7938    E: stations 60 um deep,
                                                                                       clear M7 columns, cells
                                                                                       swelled (trial)
2026-12-22  xp_top    route   -17.4     -0.06       +3.5      0         1308   8424    G: E with middle stations
                                                                                       and long cluster pins
2026-12-22  xp_top    eco     -10.2     -0.03       +1.5      n/a       654    8426    G, ECO stage
2026-12-22  xp_top    route   +26.0     0           +0.8      0         1308   8514    H: south stations 45 um
                                                                                       deep
2026-12-22  xp_top    eco     +22.2     0           +4.4      n/a       654    8517    H, hold repaired with the
                                                                                       clock feeds
2026-12-22  xp_top    eco     +22.2     0           +4.4      n/a       654    8517    H, 2,621 SLVT cells swapped
                                                                                       to LVT (30.0%)
2026-12-22  xp_top    route   -18.3     n/a         n/a       n/a       1578   n/a     grid A: denser grid on H
                                                                                       (trial, tile grid record)
2026-12-22  xp_top    eco     -18.9     n/a         n/a       n/a       n/a    n/a     grid A, ECO stage
2026-12-22  xp_top    eco     -18.9     n/a         n/a       n/a       n/a    n/a     grid B: window strips one
                                                                                       way (148 markers not bond)
2026-12-22  xp_top    eco     -18.4     n/a         n/a       n/a       n/a    n/a     grid C: B without spines
                                                                                       (474 markers not bond)
2026-12-22  xp_top    eco     -18.9     n/a         n/a       n/a       n/a    n/a     grid E: B with links (148
                                                                                       markers not bond)
2026-12-22  xp_top    route   n/a       n/a         n/a       n/a       1500   n/a     grid F: E, 1.4 um links;
                                                                                       lost at shutdown
2026-12-22  xp_top    eco     +22.2     0           +4.4      n/a       654    8517    release run: H from a clean
                                                                                       clone of a780193
2026-12-23  xp_top    route   -17.0     -0.03       +0.5      0         1926   8507    count snapshot on pclk
                                                                                       (aa901bc), first build
2026-12-23  xp_top    eco     -23.6     -0.07       -4.9      n/a       724    8549    ECO run 1, flow of
                                                                                       6a77efb
2026-12-23  xp_top    eco     -12.3     n/a         +7.4      n/a       654    n/a     ECO run 2, feeds by the
                                                                                       worse slack
2026-12-23  xp_top    eco     -6.1      n/a         +7.7      n/a       654    n/a     ECO run 3, feeds only
                                                                                       for inputs
2026-12-24  xp_top    eco     +3.4      0           +7.7      n/a       654    8534    ECO run 4 (08756ab),
                                                                                       swaps taken back
2026-12-24  xp_top    route   +7.8      0           -3.0      0         1308   8500    short core reset caught
                                                                                       on pclk (ff478c5)
2026-12-24  xp_top    eco     +9.6      0           +9.5      n/a       654    8534    its ECO, flow of 08756ab
==========  ========  ======  ========  ==========  ========  ========  =====  ======  ==========================

Sign-off
--------

========  ==============================  ========  =================================================
level     layout                          run       failed checks
========  ==============================  ========  =================================================
xp_port   first route, RVT port buffers   whole     coverage, mutants, slack, electrical, sdc, record
xp_vport  bond pins 0.032 um high         whole     coverage, mutants, routing, slack
xp_vport  new netlist                     whole     coverage, mutants, gatesim, routing, slack
xp_port   new netlist, margin -0.1 ps     whole     coverage, mutants, slack (hold by 0.19 ps)
xp_port   3 ps more hold uncertainty      whole     coverage, mutants, slack
xp_vport  3 ps more hold uncertainty      partial   routing, slack
xp_top    routed tile                     partial   slack, electrical (clocks unfinished)
xp_port   second budget, ECO stage        whole     slack (-3.6 ps), record (old pending rows)
xp_vport  second budget, ECO stage        whole     routing (3 M6 markers), slack (-1.8 ps), record
xp_top    run C's layout, output port     whole,    structure, equiv, rtl (port nets), crossings (no
          nets not named as their ports   stopped   entries yet), lvs and routing (one short), slack,
                                                    electrical; stopped before drc, ir, power, gatesim
xp_top    final tile (nets named)         whole     lvs, routing (one short, 4 M7 markers), ir,
                                                    slack, electrical, levels
xp_port   grant registers on a late leaf  whole     none (SIGNOFF PASS)
xp_vport  1,717 sites at 52.5%            whole     slack (-9.2 ps), electrical (18 slews)
xp_vport  1,727 sites at 52%              whole     none (SIGNOFF PASS)
xp_top    north strip, window grid,       partial   slack (-54.6 ps), electrical (5 slews, bond
          every port buffered                       ports), routing (1,544 markers), ir (7.85%,
                                                    8.27%)
xp_top    link stations spread, hold and  whole     ir (6.79%, 7.08%), electrical (bond ports);
          SLVT fixed in the ECO                     the other fails were the row above's pending
                                                    rows, which nothing failed
xp_vport  rebudget: bond hold margin      whole     electrical (``z_rx_flit[145]`` without a port
                                                    buffer)
xp_port   placement hold buffers off      whole     slack (-9.8 ps at the link inputs)
          every input port
xp_vport  hold buffers off the bond       whole     none (SIGNOFF PASS)
          inputs alone
xp_port   the release layout again        whole     none (SIGNOFF PASS)
xp_top    rebudget, clock feeds           whole     levels (the partitions' runs were in folders of
          balanced on like measures                 their own, so power and drop left them out), ir,
                                                    electrical (bond ports)
xp_port   release 1.1, clean clone        whole     none (SIGNOFF PASS)
xp_vport  release 1.1, clean clone        whole     none (SIGNOFF PASS)
xp_top    release 1.1, clean clone        whole     ir (6.79%, 7.12%), electrical (bond ports), both
                                                    open in the pending list
xp_top    short core reset caught on      whole     levels (the partitions' runs predated the RTL
          pclk (ff478c5), first run                 change, which they count), ir, electrical
xp_top    the same layout, after the      whole     ir (1.50%, 1.60%), electrical (bond ports), both
          partitions' runs again                    open in the pending list
========  ==============================  ========  =================================================

The gatesim failure came from a bench that did not build while it was being edited. The last ``xp_vport`` run
took slack, electrical, routing, LVS and clocks alone. The ``xp_top`` run took slack, electrical and clocks, and
was stopped after 40 minutes with clocks unfinished. The whole run of the tile before its nets were named was
stopped after 95 minutes, once its clock audit had passed, to free the machine for the final tile's run; its
clocks, sdc, constrained, exceptions, grid, placement, parasitics, corners, macros, bench and coverage checks
had passed. The final tile's whole run (``--record``) failed only the checks listed in the table. Every miss
that stands is in the sign-off pending list.

Records
-------

* ``2026-12-21-tree.rst``: the tree cells and the repair order.
* ``2026-12-21-port-window.rst``: hold and setup on the input ports.
* ``2026-12-21-route-markers.rst``: the router markers of the first routes.
* ``2026-12-21-tile-route.rst``: the tile's clock tree, repair on global routes and detailed route.
* ``2026-12-21-input-floor.rst``: the minimum arrival on the partitions' top-driven inputs.
* ``2026-12-21-second-budgets.rst``: the second crossbar budget and the partitions' ECO stage.
* ``2026-12-21-tile-reroute.rst``: port buffers, the slew limit and a whole route after repair on the tile.
* ``2026-12-21-mutant-survivors.rst``: why the top bench's six surviving mutants cannot be seen at the pins.
* ``2026-12-21-partition-closure.rst``: the partitions' setup at the grant registers, ``xp_vport``'s outline and
  bond sites, and their passing whole runs.
* ``2026-12-21-clock-feeds.rst``: the partitions' clock feeds balanced again on the routed tile.
* ``2026-12-21-tile-floorplan.rst``: the north strip, the exact bond grid and the pin groups.
* ``2026-12-21-window-grid.rst``: the M8 and M9 mesh through the bond window and the VSS end strap.
* ``2026-12-21-port-buffers.rst``: a buffer at every tile port and the link repeater stations.
* ``2026-12-21-scan-enable.rst``: the designed scan enable tree of the tile.
* ``2026-12-21-handoff.rst``: the hand-off views and their staleness check.
* ``2026-12-21-tile-closure.rst``: the tile of all of the above, routed, and its partial sign-off.
* ``2026-12-22-link-stations.rst``: the link repeater stations below ``xp_vport`` and above ``u_port_s``.
* ``2026-12-22-tile-eco.rst``: the tile's ECO stage, hold with the clock feeds and the SLVT share.
* ``2026-12-22-tile-grid.rst``: the denser grid tried on the closed tile (third attempt at the static drop).
* ``2026-12-22-release.rst``: release 1.0, ``make signoff`` from a clean clone and every level's ``--release`` run.
* ``2026-12-22-rebudget.rst``: the rebudget from the clean flat run, the tile's rebuilds that closed flat timing and
  the second flat run (reports in ``flat/``).
* ``2026-12-23-tile-grid.rst``: the tile's fourth grid (M7 spines, a 6 um M8 and M9 mesh, north strip feeds), its
  trials and what limits its static drop. The flat timing of its layout (commit d323613, ``make own-checks`` on
  2026-12-23) is in ``flat/fourth_grid_func.rst``, ``fourth_grid_shift.rst`` and ``fourth_grid_clocks.rst``,
  copied unchanged from the build's ``checks/flat`` folder. Its fifth grid (a second M5 set outside the north strip,
  trials G and H) is in the same record; the flat timing of that layout (commit 77ca80d, ``make own-checks`` on
  2026-12-23) is in ``flat/fifth_grid_func.rst``, ``fifth_grid_shift.rst`` and ``fifth_grid_clocks.rst``, copied
  unchanged the same way.
* ``2026-12-23-sixth-grid.rst``: the tile's sixth grid (a 20 um feed lattice, denser V6 arrays, the window's
  M9 straps across the north strip, supply terminals on the window's centre columns, the ECO's marker repair) and
  two faults of the flow; flat timing of commit 8d5e514 is in ``flat/sixth_grid_func.rst``,
  ``sixth_grid_shift.rst`` and ``sixth_grid_clocks.rst``.
* ``2026-12-23-count-snapshot.rst``: the error count snapshot moved to ``pclk`` (commit aa901bc), the tile laid
  out again and the ECO stage's feed, marker and SLVT rules (commit 08756ab); flat timing of that layout is in
  ``flat/count_snapshot_func.rst``, ``count_snapshot_shift.rst`` and ``count_snapshot_clocks.rst``, copied
  unchanged from the build's ``checks/flat`` folder; its whole sign-off runs were ``signoff/xp_port.txt``,
  ``signoff/xp_vport.txt`` and ``signoff/xp_top.txt`` at commit a3c95c5 (release 1.3's are the same figures).
  Every sign-off excerpt leaves out the lines that name a folder outside the project (the run's own folder and
  the lock folder).
* ``2026-12-24-short-reset.rst``: a core reset shorter than a ``pclk`` cycle caught on ``pclk`` (commit ff478c5)
  and the tile laid out again with the flow of 08756ab; flat timing of that layout is in
  ``flat/short_reset_func.rst``, ``short_reset_shift.rst`` and ``short_reset_clocks.rst``, copied unchanged from
  the build's ``checks/flat`` folder, and its whole sign-off runs are ``signoff/xp_port.txt``,
  ``signoff/xp_vport.txt`` and ``signoff/xp_top.txt``, which replace those of the count snapshot's layout.
* ``signoff/release_1.3_*.txt``: every level's ``signoff run --release`` of release 1.3 (layout of commit 08756ab),
  from ``make signoff`` on a clean clone of a3c95c5 on 2026-12-24; its own checks' flat reports equal the
  ``count_snapshot`` ones above byte for byte.
* ``signoff/release_1.2_*.txt``: every level's ``signoff run --release`` of release 1.2 (layout of commit 77ca80d),
  from ``make signoff`` on a clean clone of f472611 on 2026-12-23, with the lines that name the run's own folder
  left out; its own checks' flat reports equal the ``fifth_grid`` ones above byte for byte.
