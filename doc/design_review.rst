Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from
the plan alone. Each row is a fault shown with a failing case. The fix is
in the specification (:doc:`plan`) and the last column names the test or
run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One channel streaming west to east turned each head-of-line entry
       over in 3 cycles, so it sent 2 flits in 3 cycles (240 Gb/s).
     - blocks a target
     - The input stage decides in the cycle in which the flit enters its
       head-of-line entry, so an entry turns over in 2 cycles. Depth 2
       gives full rate on one channel, depth 1 half rate. Latency is 4
       cycles.
     - ``single_channel`` on all six directions, ``workload``
       (``port_gbps``), pipeline model
   * - R2
     - The local device sent at t, the credit came back at t+5, so two
       entries gave 120 Gb/s per channel.
     - blocks a target
     - The local input returns its credit from its grant register (a
       4-cycle loop) and holds 4 entries per channel (see S5).
     - ``local_port``
   * - R3
     - A flit that waited in the macros came back without its route,
       because the macros hold exactly 320 bits.
     - breaks function
     - A 64 x 3-bit route array beside the macros.
     - ``backed_up_routes``
   * - R4
     - A count stepping from 0111 to 1000 was read as 1111 through per-bit
       synchronizers.
     - breaks function
     - Sticky bits cross through synchronizers. Counts are read from a
       ``pclk`` snapshot that a handshake loads (case R27).
     - ``error_counts``
   * - R5
     - A core reset in mid-traffic left the west neighbour's channel dead
       and reloaded our counts with flits still downstream.
     - breaks function
     - ``rst_n`` reaches both ends of every link, all counts restart at 0,
       and outputs wait 4 cycles after reset.
     - ``core_reset``
   * - R6
     - Writing the same credit limit with 18 flits outstanding allowed 18
       more grants into a full input.
     - breaks function
     - Outputs count outstanding flits and grant below
       ``min(limit, capacity)``. A credit at a count of 0 is an error.
     - ``credit_limit``, link model
   * - R7
     - A flipped y bit sent a flit back out of its own port, which the
       crossbar cannot serve, and its channel blocked.
     - breaks function
     - U-turns, turns against dimension order and destinations outside the
       mesh are dropped, counted and credited. Bad parity with a legal
       route is forwarded and counted.
     - ``bad_headers``
   * - R8
     - With pins on two edges, the strips beside ``xp_vport`` held 320
       tracks for 654-wire links.
     - blocks the floorplan
     - All link, crossbar and allocator pins of ``xp_port`` lie on its
       horizontal inner edge. The horizontal arm is about 80 um and the
       tile about 255 um.
     - floorplan check in CI, top-level global route
   * - R9
     - 654 boundary cells did not fit the area left in ``xp_vport``.
     - misses a target
     - ``xp_vport`` is sized from its synthesized area at 52%.
     - ``xp_vport`` floorplan and utilization check
   * - R10
     - Five macros side by side needed 140 um of edge and wider channels.
     - costs margin
     - Write mask tied off in ``xp_sram``. Macros stand in mirrored pairs
       with shared channels of at most 12 um.
     - ``xp_port`` floorplan, placement and global route
   * - R11
     - M7 over ``xp_vport`` was booked three times and the power mesh
       covered the bond terminals.
     - blocks the floorplan
     - M8 and M9 stay out of the bond window, terminals are at most 0.5 um
       square, ``xp_vport`` is fed only from straps outside the window,
       and the bond map mirrors for the partner die.
     - top-level global route, ``xp_vport`` IR run
   * - R12
     - The allocator loop was estimated at 760 ps to 900 ps, and the macros
       need about 65 ps of hold.
     - costs margin
     - Credit counts sit beside the arbiters at the centre. Hold buffers at
       the macro pins are planned.
     - placed timing of each level, flat timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The upper die is flipped east to west, so lower column 2 bonds to a
       crosspoint that counts itself as column 5. No setting of the
       coordinates routed both planar and cross-die flits.
     - breaks function
     - ``COORD.X_WEST`` states the direction in which x rises. Routing and
       the legality checks use it.
     - ``die_flip``
   * - S2
     - North requested only every second cycle (its early request was
       cancelled after each refusal) and a round-robin turn always fell on
       the other cycle, so north starved.
     - breaks function
     - Each output grants the least recently granted (input, channel) pair,
       and only a grant changes the order.
     - ``contention``, pipeline model
   * - S3
     - An illegal flit dropped in the cycle in which an entry of the same
       channel left needed the same credit wire, and one credit was lost.
     - breaks function
     - Each input channel keeps a count of owed credits and sends one a
       cycle.
     - ``bad_headers``, link model
   * - S4
     - After a core reset alone the core's configuration copy returned to
       its reset value while the APB registers read back the programmed
       coordinates.
     - breaks function
     - The copy is reloaded from the APB registers in the first cycle
       after every core reset.
     - ``core_reset``
   * - S5
     - At depth 2 the local input had 2 entries on a 4-cycle loop, so one
       channel reached 180 Gb/s, and the local output was capped at
       ``HOL_DEPTH``.
     - blocks a target
     - The local input holds 4 entries per channel whatever
       ``HOL_DEPTH`` is, and the local output is capped at the device's
       4 entries per channel.
     - ``local_port``
   * - S6
     - The top's IR run had no current for the five partitions, so each
       level could pass its share while the total exceeded 2.5%.
     - misses a target
     - The top's run loads each partition with the power of that
       partition's own sign-off run (the sign-off command's default for a
       hardened block), SRAMs included.
     - top-level IR run

Review after the first full pass
--------------------------------

The first full pass read 25.6% (VDD) and 45.7% (VSS) of static drop at the
centre of ``u_vport`` against the top's 1.5% share, and 1,096 tile ports
without a buffer of the top's own. The plan's power grid and port buffers
were changed and reviewed again from the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - No M7, M8 or M9 strap crossed the bond window, so the window's
       share of ``xp_vport``'s 54 mW flowed along 0.288 um M6 straps from
       their ends: 179 mV on VDD at (128.80, 209.92) um.
     - blocks sign-off
     - The M8 and M9 mesh crosses the window in the gaps between terminal
       rows and columns, both rails in every gap, with an opening above
       every terminal. It reaches ``xp_vport``'s M6 straps (a VDD and VSS
       pair in every row gap) through via stacks on the same two M7
       tracks of each gap. The cause of the VSS drop being nearly twice
       the VDD drop is found and fixed.
     - the top's IR run, the window's M7 use at global route
   * - R14
     - With M8 and M9 at 0.401 ohm/sq, straps of at most 0.89 um in a
       1.82 um gap and 85.7 mA per rail in ``xp_vport``, feed points every
       40 um gave 1.55% to 1.74% in the window against 1.5%.
     - blocks sign-off
     - Feed points every 20 um on M9 outside the window, and the 22 bond
       sites that the 654 bond nets leave free become VDD and VSS
       terminals in mirror pairs, each a feed point of its rail.
     - the top's IR run, the combined drop per rail against 2.5%
       (``make ir-combined``)
   * - R15
     - Each ``z_*`` port is one M7 terminal with one via to an
       ``xp_vport`` pin, and no top cell can stand over ``xp_vport``, so
       the bond ports cannot have a buffer of the top's own, and the
       sign-off command counts a hardened block's pin as logic.
     - blocks sign-off
     - ``xp_vport`` buffers its bond ports at its own level. The top's
       port buffer item stays pending for the bond ports, and an own
       check stands in: every ``z_*`` port meets exactly one
       ``xp_vport`` bond pin through one via, and that pin meets only its
       port buffer.
     - the bond port check of ``make own-checks``, seen to fail on a
       netlist in which a bond pin meets a gate
   * - R16
     - ``xp_vport`` is 92.6 um tall, so below a 3 um north strip it ends
       about 9.6 um into the horizontal arm, and the centre's east-west
       use rises from about 68% to 77%.
     - costs margin
     - The north strip is sized from the north link's buffer count and
       pin access, the centre's track count is taken from the real south
       edge of ``xp_vport``, and the north link is budgeted for about
       93 um of M7 over ``xp_vport``, driven from the strip.
     - the top's global route at the centre
   * - R17
     - A drawn via stack from each terminal to the bond surface would put
       V7 to V9, M8 and M9 on 654 signal nets, which the top's M7 routing
       limit fails.
     - blocks sign-off if drawn
     - The stack belongs to die integration and is not drawn. The
       openings in M8 and M9 are sized for it, and the integration notes
       say so.
     - the top's routing check
   * - R18
     - M7's width table allows 0.032, 0.16, 0.288, 0.416 and 0.544 um, so
       a 0.5 um terminal is illegal, and every other column of the 2.4 um
       grid sits half a track off.
     - minor
     - Terminals are 0.416 um, centred exactly on the grid. The via to the
       M6 pin stands on an M7 track inside the terminal.
     - the top's DRC and routing checks, the bond terminal target of
       ``make check-targets``
   * - R19
     - The north and south links' turn stations stood in about 10 um of
       rows along the partitions' pin edges. The south link's 654 runs
       crossed the centre beside ``u_port_s``'s crossbar pins, where the
       detailed router left 1,119 of the tile's 2,759 markers.
     - blocks sign-off
     - The turn stations spread over 60 um of rows below ``xp_vport`` and
       45 um from 15 um above ``u_port_s``, the north link's longest runs
       nearest ``xp_vport``, with a middle station halfway along each run
       to a partition. Placement swells cells where the global route asks
       for over 65% of the tracks.
     - the top's routing check and setup at sign-off, the trial placements
       of ``runs/2026-12-22-link-stations.rst``
   * - R20
     - The north link's pins stand on every M7 track of the link's span,
       and about a third of them over a terminal column or a supply track
       of the bond window, where no straight M7 track runs down
       ``xp_vport``. The router stacked up to three runs on one track.
     - blocks sign-off
     - Each north run takes a clear M7 column over ``xp_vport`` in the
       order of its pin, with its strip buffer and stations on it. The
       pins keep mesh order, and the wire from a pin to its buffer steps
       aside in the north strip.
     - the top's routing check
   * - R21
     - The cluster bus pins over ``u_port_n`` and ``u_port_w`` had the
       least length at the die's edge, and the router reached about 110 of
       them through an M6 step that shorted against the partition.
     - minor
     - The cluster pins are 0.6 um long, so that M7 meets them inside the
       die.
     - the top's routing check
   * - R22
     - Sign-off's drop analysis draws each partition's current from the
       middle of each of its M6 supply pins. The tile's M7 pairs crossed
       those pins 8 to 10 um away, so the pins' own metal carried about 37
       of the 47.6 mV read over ``u_port_w`` in release 1.1.
     - blocks sign-off
     - An M7 spine over each ``xp_port``'s centre line, a VDD strap right
       over the pins' middle between two VSS straps, in place of the tile
       pair nearest it so that the cluster buses' pins keep their tracks.
     - the top's IR run: ``xp_port`` centres at 9.6 to 13.1 mV (record
       "The tile's fourth grid")
   * - R23
     - The north strip had no M6 pair and no M7 between the pairs at
       ``xp_vport``'s ends, the rows south of the north partitions stood
       9.5 um from an M6 pair, and the local port's and controls' pins kept
       the via stacks off the south arm's two outer rails: 25 to 50 mV in
       those rows.
     - blocks sign-off
     - An M6 pair across the strip, joined to the M8 mesh by short M7
       feeds on terminal columns (which the north link's columns keep
       clear of, and the north pins too); an M6 pair under the north
       partitions; no cells in the south arm's two outer rows; and an M8
       and M9 mesh of 1.8 um straps at 6 um.
     - the top's IR run, routing check and setup at sign-off
   * - R24
     - The analysis draws all of ``xp_vport``'s current from the bond
       window's centre line, and the window's straps, held to 0.64 um by
       the openings over the terminals, carry it there: 18.0 mV (2.57%)
       on VDD and 17.0 mV (2.43%) on VSS, unchanged by the mesh around the
       window.
     - blocks sign-off (open: 12.1 and 12.2 mV on the sixth grid)
     - A sheet of one rail per layer over the window breaks the wide-metal
       spacing at its openings, so the bond map's supply sites were moved
       instead: eight pairs on the window's two centre columns, the rails
       taking turns every 7.2 um, and three pairs 18 um to either side
       (case R26).
     - the top's IR run (record "The tile's sixth grid")
   * - R25
     - The rails of the tile's rows carried their current up to 5.4 um on
       18 nm of M1 and M2 between two M5 pairs 10.8 um apart: 15.5 mV
       (VDD) and 16.9 mV (VSS) in the south arm's west corner, and over
       10.5 mV along the south edge and beside the west partitions.
     - blocks sign-off
     - A second set of M5 pairs halfway between the first, everywhere but
       the north strip, whose routing left M6 shorts with it (trial H).
       The strip stays at 13.2 mV (VDD) and 14.1 mV (VSS), open.
     - the top's IR run and routing check (record "The tile's fourth
       grid", trials G and H)
   * - R26
     - Sign-off's feed points stood on the tile mesh's M9 straps alone,
       every 24 um east and west and none over the window's band north of
       the window, so the north strip and both west partitions lay between
       columns; each ``xp_port`` handed 3 to 5 mA per supply pin to its
       spine through one V6 array of 6 cuts; the supply terminals stood
       8.4 um and more from the window's centre line, where the analysis
       draws ``xp_vport``'s current. Probes on the tile of commit
       ``77ca80d``: 15.6 to 16.6 mV at ``u_vport``, 11.3 to 12.9 mV at the
       ``xp_port`` centres and 11.6 to 13.4 mV in the strip with the feed
       lattice alone.
     - blocks sign-off
     - Feed points on a 20 um lattice in both directions on the nearest
       M9 strap of their rail, the window's straps counted beyond the
       window; V6 cuts at 0.08 um in both directions where the tile's M7
       straps cross M6 (21 cuts a crossing); the window's M9 straps run
       north across the strip to the die's edge; the supply terminals of
       case R24. The ECO stage routes the nets of any marker left by the
       route stage again.
     - the top's IR run, routing check and DRC (record "The tile's sixth
       grid")
   * - R27
     - A count read decoded at the ``pclk`` edge just after ``rst_n`` fell
       took ``prdata`` from a ``clk`` snapshot that the core reset cleared
       at an unrelated ``clk`` edge, so each bit could be old, new or
       metastable (0x0FFF read as 0x0F00). The crossing had been waived on
       the reason that the snapshot changes only in a handshake.
     - breaks function
     - The snapshot is held on ``pclk``, loaded when the handshake
       completes from counts that the core holds once for each request,
       and cleared through a ``pclk`` synchronizer of ``rst_n``. The
       crossing is a qualified one.
     - ``error_counts`` (a read decoded 3 to 5 ns after ``rst_n`` falls
       returns the snapshot) and sign-off's crossings check
   * - R28
     - A core reset of 4 ``clk`` cycles with no rising ``pclk`` edge inside
       it reset the core but never reached the ``pclk`` synchronizer of
       ``rst_n``, so ``PARITY_CNT3`` still read 20 ten ``pclk`` cycles later
       with no new snapshot. Both resets asserted for a few ``clk`` cycles at
       power-up left the snapshot at its power-up value.
     - breaks function
     - ``rst_n`` clears a ``pclk`` flop at once, which sets again at the
       first ``pclk`` edge after ``rst_n`` rises, ahead of the synchronizer.
       A snapshot write that completes at the last edge of the clear still
       loads.
     - ``error_counts`` (a core reset, then both resets, shorter than a
       ``pclk`` cycle) and sign-off's crossings check
