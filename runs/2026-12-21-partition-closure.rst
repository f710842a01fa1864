Partition closure: grant registers, input buffers and the outline of ``xp_vport``
=================================================================================

Both partitions were rebuilt from synthesis's netlists with ``make BUILD=build/next THREADS=4 xp_port xp_vport``
on uncommitted work after commit ``dbe8a6d``, and then signed off whole (``build/signoff/xp_port_closure`` and
``build/signoff/xp_vport_closure``). Setup, hold, routing, IR drop and the outline goals now pass at both levels.
What the runs still fail is listed at the end.

Grant registers
---------------

Before this change both partitions missed setup at SS at ``sa_grant`` into the grant registers
(``u_input.leave``). The tree was not skewed against them: at the mean of early and late arrival, the grant
registers lay 0.6 ps (``xp_vport``) and 1.5 ps (``xp_port``) before the mean of all registers. The miss comes from
the way a port budget is timed. The input delay is launched at the reference register's late clock and captured
at the grant register's early clock, and no common path is credited between the two. Across the derated tree of
110 to 130 ps this costs 22 to 24 ps, which is most of what the allocator loop leaves in the partition. The
sign-off report of ``xp_vport`` before the change::

     52   30.9961    0.0367    0.0400    0.1387 ^ clkbuf_leaf_67_clk/Y (BUFx12f_ASAP7_75t_SL)
                     0.0377    0.0035    0.1422 ^ u_input.hol_flit[1][1][191]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               0.7750    0.9172 ^ input external delay
     ...
     42   20.4403    0.0263    0.0331    1.0059 ^ clkbuf_leaf_79_clk/Y (BUFx12f_ASAP7_75t_SL)
                     0.0268    0.0017    1.0075 ^ u_input.leave[3]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
                                        -0.0018   slack (VIOLATED)

Trial trees on ``xp_port``'s placed database with larger cells (BUFx16f, BUFx24) or other cluster sizes (24 and
64 sinks) were all slower than the present one (116 to 121 ps at the earliest register against 113 ps), so the
spread stays. The grant registers take ``sa_grant`` through the pin buffer and one gate, and the paths that they
launch are internal with 73 ps (``xp_vport``) and 85 ps (``xp_port``) to spare. The tree stage now puts them on a
leaf of their own, one BUFx2 after the leaf that the tree builder gave them, so that they are clocked no earlier
than the reference register. Their arrival stays inside the 44 ps that sign-off allows
between a port register and the mean (port skew 31.0 and 34.3 ps after the change).

The arrivals below are read from the sign-off layouts with sign-off's SS parasitics. The figures after the change
come from our own timing of the closure layouts, which reads about 2 ps below sign-off on port paths.

========  ======  ===================  ==================  =============  ================
level     run     reference, late      grant, early        grant against  setup at the
                                                           reference      grant registers
========  ======  ===================  ==================  =============  ================
xp_port   before  120.3 ps             98.4 ps             -21.9 ps       -3.6 ps
xp_port   after   123.3 ps             128.3 ps            +5.0 ps        +5.9 ps
xp_vport  before  142.2 ps             118.7 ps            -23.5 ps       -1.8 ps
xp_vport  after   151.9 ps             154.7 ps            +2.8 ps        +15.5 ps
========  ======  ===================  ==================  =============  ================

The later capture takes the buffer's 22 ps at FF off the hold slack of the grant path. In ``xp_port`` the repair
on global routes then put a hold buffer (BUFx3, 17 ps at SS) between the ``sa_grant`` pin and its pin buffer,
which the setup figure above includes. The budget split of the allocator loop is unchanged.

Input buffers of ``xp_port``
----------------------------

Five of the 9 ends that ``xp_port`` missed before the change were ``xb_in_flit`` into the output registers
(-2.9 ps at ``xb_in_flit[16]``). The first rebuild with the grant leaf (``--only slack``,
``build/signoff/xp_port_try1``) met the grant registers and missed these by 4.1 ps at 21 ends::

     1    3.7027    0.0242    0.0089    0.8756 ^ xb_in_flit[229] (in)
     1    9.6718    0.0395    0.0307    0.9063 ^ input3800/Y (BUFx3_ASAP7_75t_SL)
     1    0.6686    0.0159    0.0299    0.9362 ^ remap4774/Y (AO22x1_ASAP7_75t_SL)
                                       -0.0041   slack (VIOLATED)

The output registers stand beside the link pins (``tx_flit``), 40 um from the crossbar pins. The pin buffer of
``xb_in_flit[229]`` stood 17 um from its pin, and one input buffer in five stands over 10 um from its pin in
``xp_port``, since legalizing spreads the buffers of its 1,354 port bits along the pin edge. Input ports now get BUFx4f
buffers in place of BUFx2 (output buffers stay BUFx2). That took these ends to +5.0 ps at sign-off, and the worst
end of ``xp_port`` is now ``rx_flit[62]`` into its input register at +3.1 ps.

Outline of ``xp_vport``
-----------------------

The outline was sized from the synthesized cells and their scan twins (3,112.2 um2), but placement adds taps and
its repair buffers, which came to 3,255.3 um2, or 53.6%. The floorplan now sizes ``xp_vport`` on the synthesized
area times 1.046, the measured growth on the frozen netlist, at 52% in the north arm's aspect ratio.
``xp_port`` keeps its outline, since its repair takes back about as much as the taps and buffers add (2,476.5
against 2,472.7 um2).

Bond pins are now placed from the partition's centre lines in database units. Column ``c`` is centred exactly
``(c - 12.5) x 2.4`` um from the vertical centre line, so the first column lies 30.000 um west of it. Each row
moves to the nearest M6 track, at most 22 nm in this outline. The 22 sites that the 654 bond nets leave free are
set in the level's settings, mirrored in pairs, and listed in the plan's Floorplan section with the rail of each
pair. The M6 straps now come as a VSS and VDD pair centred on every grid line between two rows of sites, at 2.4 um
over the whole partition. The pair was 144 nm off the grid line before, since the strap offset was taken as the
lower edge where the power grid takes the centre line. Global route had no congested gcells and the router left
no markers with the denser straps.

End-of-line markers at the bond pins
------------------------------------

The 3 ``Lef58EolKeepOut`` markers on M6 at ``z_tx_flit[297]`` came from the wire that the route stage draws on
each bond pin. It had the pin's outline, but sign-off's checker extends a special wire by half its width at both
ends, so in its reading the wire ended 16 nm beyond the pin, 44 nm from the next net's via on the same track,
inside the 48 nm keep-out. The router's own check reads the rectangle as drawn and found nothing. The checker on
the old layout, in a window around that pin::

   violation type: Lef58EolKeepOut
           srcs: net:z_tx_flit[297] net:net6708
           bbox = (65.2730, 71.2320) - (65.3170, 71.2640) on Layer M6

With the wire drawn 16 nm short at each end the same window had no marker, and the route stage now draws it so.
Sign-off's routing check of the new layout passes with no marker.

Rebuild
-------

After the runs, comments in the tree script were reworded and a guard in the pin script that could not fire was
dropped. A rebuild
with the scripts as they now stand redid the floorplan and tree stages of both levels and gave byte-identical
databases, so every later stage was taken as up to date, and the sign-off runs above stand for these scripts.

Thread count
------------

The route and ECO stages no longer raise the layout tool to 8 threads, and run on ``THREADS`` like the other
stages, so that a build stays within the count that it is given.

Results
-------

=========================  =====================  =====================  =====================  =====================
figure                     ``xp_port`` before     ``xp_port`` after      ``xp_vport`` before    ``xp_vport`` after
=========================  =====================  =====================  =====================  =====================
setup at SS                -3.6 ps (9 ends)       +3.1 ps                -1.8 ps (4 ends)       +10.6 ps
hold (worst corner)        +3.3 ps                +4.5 ps                +8.7 ps                +7.7 ps
die                        80.89 x 88.02 um       80.89 x 88.02 um       94.01 x 92.07 um       95.53 x 93.42 um
die area (goal)            7,120.1 (7,270) um2    7,120.1 (7,270) um2    8,655.9 (9,100) um2    8,924.0 (9,100) um2
placed utilization         53.9%                  53.9%                  53.6%                  52.0%
cells at synthesis         13,880                 13,880                 18,390                 18,390
cells placed               15,629                 15,629                 20,081                 20,116
cells routed               n/a                    18,225                 22,932                 23,287
router markers (sign-off)  0                      0                      3                      0
IR drop                    0.70%                  0.69%                  0.63%                  0.53%
port skew                  n/a                    31.0 ps                6.7 ps                 34.3 ps
=========================  =====================  =====================  =====================  =====================

The "before" columns are the whole runs of the second crossbar budget after the ECO stage, on the layouts of
commit ``a093757``, and the layout tool's reports of that build (its routed count of ``xp_port`` was not kept).
Cell counts leave out macros, taps and fill. Synthesis has one tie-high and one tie-low cell, and the placed and
routed counts hold 320 tie cells, one for each tied macro pin. Placed utilization counts cells, taps and macros
over the core on the placed database.

Not passed or not checked
-------------------------

* Both whole runs end in FAIL. ``slack`` (both) and ``routing`` (``xp_vport``) fail only on pending rows under
  which nothing fails now, and ``record`` fails on figures that this change moves on purpose: ``xp_port``'s cell
  area (2,716.9 against 2,650.2 um2, from the input buffers and hold buffers) and ``xp_vport``'s core and die
  areas. The pending rows must go and the figures be recorded again.
* ``lock`` was not applicable in the work tree, which has no shared lock beside it.
* The tile was not rebuilt. It must take the new outline of ``xp_vport``, put its supply terminals on the free
  sites, and place ``u_vport`` so that its centre line is the tile's. Flat timing was not run, so the gain on the
  allocator loop across the hierarchy is not measured.
* The allocator loop's and the crossbar's budgets were not moved. Setup keeps 3.1 ps in ``xp_port``, on the link
  inputs.

Width of ``xp_vport`` for the tile
----------------------------------

The tile can centre ``xp_vport`` exactly and keep every partition pin on a
track for only a few partition widths (the plan's Floorplan section), so
the outline above (95.53 um) was changed to a fixed width, and both
partitions were built again with the committed scripts and signed off in
whole runs (``--record``, ``build/next``, THREADS=4):

=====================  ======================  ======================  ======================
figure                 ``xp_port``             ``xp_vport``, 1,717     ``xp_vport``, 1,727
                                               sites at 52.5%          sites at 52%
=====================  ======================  ======================  ======================
sign-off               SIGNOFF PASS            FAIL                    SIGNOFF PASS
setup at SS            +3.1 ps                 -9.2 ps (4 ends)        +9.4 ps
output setup at SS     passes                  -23.8 ps (1 end)        passes
hold                   +4.5 ps                 not read                +6.3 ps
slew                   passes                  18 scan enable pins     passes
die (goal)             7,120.1 (7,270) um2     8,837.9 (9,100) um2     8,939.7 (9,100) um2
=====================  ======================  ======================  ======================

At 1,717 sites (94.878 um) the tile's side would have stayed at 261.63 um,
but the narrower partition missed setup and slew. At 1,727 sites the side
is 262.17 um. The layouts differ in every placed cell, so the two results
are two samples of the same scripts rather than a trend with width. The
runs of 1,727 sites are ``build/signoff/xp_port_final`` and
``build/signoff/xp_vport_final``; their excerpts are in ``runs/signoff/``.
