Nudibranch-XP crosspoint specification
======================================

Nudibranch-XP is one crosspoint of a two-die coherent mesh. It has six ports:
four planar links (north, east, south, west), a vertical link across the
hybrid bond, and a local device port. Every port moves one 320-bit flit per
cycle in each direction at 1.125 GHz (360 Gb/s). Flits travel on four virtual
channels (request, response, snoop, data) with credit-based flow control on
every link. The block is built in ASAP7 and closed at SS, 0.63 V, 100 C for
setup and at FF for hold.

The ports and registers are listed in :doc:`interface`. This document gives
the behaviour, the pipeline, the clocks and resets, and the physical plan.

Ports and numbering
-------------------

Ports are numbered in this order everywhere (register fields, route codes,
crossbar selects):

======  ===============  =====================================
index   port             top-level prefix
======  ===============  =====================================
0       north            ``n_``
1       east             ``e_``
2       south            ``s_``
3       west             ``w_``
4       vertical (bond)  ``z_``
5       local            ``loc_``
======  ===============  =====================================

Virtual channels are numbered 0 (request), 1 (response), 2 (snoop) and
3 (data). Channels are independent: every buffer, credit count and credit
wire exists once per channel.

Flit format
-----------

A flit is 320 bits. Bits 255:0 are data and bits 319:256 are the header. The
channel number travels beside the flit on the two ``_vc`` wires.

=================  ========  ==============================================
flit bits          width     field
=================  ========  ==============================================
258:256            3         destination x
261:259            3         destination y
262                1         destination z (die)
318:263            56        carried unchanged
319                1         parity: the XOR of all 64 header bits is 0
=================  ========  ==============================================

The crosspoint never changes a flit. Data bits are not covered by parity.

Routing
-------

Routing is dimension-ordered: x first, then y, then the vertical port, then
the local port. The route is computed from the header while the flit is in
the input register, using the core's copy of the configuration (own x, y and
z, the mesh size, and the x direction).

1. If destination x is above ``COLS_M1`` or destination y is above
   ``ROWS_M1``, the route is illegal (the flit would leave the mesh).
2. Else if destination x differs from own x, the flit goes east when
   ``(dst_x > own_x) XOR X_WEST`` is 1, and west otherwise.
3. Else if destination y differs from own y, it goes north when
   ``dst_y > own_y``, and south otherwise.
4. Else if destination z differs from own z, it goes to the vertical port.
5. Else it goes to the local port.

``X_WEST`` tells in which direction x rises. The upper die is the same
crosspoint bonded face to face and flipped east to west, so on that die x
rises towards its west port. Software sets ``X_WEST`` to 1 on the flipped
die and gives each upper crosspoint the same x as the crosspoint below it.
Then a flit that changes die continues without a planar hop, and planar
routing on either die moves towards its target. Without the bit, lower
column 2 would bond to a crosspoint that counts itself as column 5 of its
own axis.

A route is also illegal when:

* it leaves through the port the flit came in on (a U-turn), including a
  local flit addressed to this crosspoint;
* it turns against dimension order: a flit that came in from the north or
  south port needs an east or west hop, or a flit that came in from the
  vertical port needs any planar hop.

An illegal flit is dropped in the input register stage. Its channel's
credit is returned upstream, the input's illegal-route count rises by one,
and the sticky illegal bit of that input is set. The channel does not block:
the next flit behind it is handled normally.

A header whose parity fails is counted in the input's parity count and
sticky parity bit. If its route is legal it is forwarded unchanged; if not,
it is dropped and counted as illegal as well.

Pipeline
--------

One flit per cycle per port. Edges are numbered from the rising edge at
which the input register takes the flit. An uncontended flit is on the
output pins after edge 4, so its pin-to-pin latency is 4 cycles.

====  ====================================================  ===========================
edge  stage                                                 registers loaded
====  ====================================================  ===========================
1     input register (IR)                                   IR (valid, channel, flit)
2     parity, route and legality from IR; write to the      head-of-line entry or macro
      buffer macros, or bypass into a head-of-line entry;   word, route array, winner
      allocator input stage picks a winner
3     allocator output stage: one grant per output,         grant (input partition),
      credit reserved at grant                              crossbar select, credit
                                                            count (top)
4     crossbar traversal from the granted entry             output register (OR)
====  ====================================================  ===========================

Input buffer
~~~~~~~~~~~~

Each planar and vertical input holds, per channel, 16 words in the buffer
macros and ``HOL_DEPTH`` head-of-line entries in flip-flops. Its capacity
per channel is ``16 + HOL_DEPTH`` flits (18 at ``HOL_DEPTH`` 2). The five
``fakeregfile_64x64`` macros sit side by side in bits behind ``xp_sram`` and
form one 64-word by 320-bit memory with one read port and one write port.
Channel ``v`` owns words ``16v`` to ``16v+15``, used as a ring. The write
mask is tied to all ones inside ``xp_sram``. The route of every word is kept
beside the macros in a flop array (64 entries of 3 bits), because the macros
hold exactly the 320 flit bits.

Each channel keeps its flits in arrival order: the head-of-line entries hold
the oldest flits and the macro ring holds the younger ones. In the cycle
ending at an edge:

* an entry leaves at that edge if it was granted at the previous edge;
* a read issued at the previous edge lands if the channel has a free
  head-of-line entry after the edge (counting the entry that leaves);
  otherwise its data is discarded and the ring's read pointer does not move;
* the flit in IR, if legal, bypasses into a head-of-line entry when its
  channel's ring is empty after a landing read and an entry is free after
  the edge; otherwise it is written to the ring;
* one read is issued, for a channel whose ring holds words written before
  this edge and which will have a free head-of-line entry after the next
  edge if its pending request is granted. Channels that already have a free
  entry go first, round robin among them (this pointer moves past the
  channel of every read issued, a speculative one included, and resets as
  the input stage's does); a channel that needs its pending
  request's grant to have room is read only when no other channel waits.
  This keeps every freed entry refilled within one edge, so no ring can
  fill while its head-of-line entries wait for reads.

A read is therefore speculative: it is issued before the grant that frees
its entry is known, and repeated if it could not land. A word is never read
at the edge at which it is written. A backed-up channel still sends one flit
per cycle, because a read lands at every edge at which a granted entry
leaves.

The local input has no macros. It holds 4 flop entries per channel,
independent of ``HOL_DEPTH``, and returns a credit from its grant register
(see Flow control).

Allocator input stage
~~~~~~~~~~~~~~~~~~~~~

At every edge each input registers one winner: a channel, its entry and the
entry's output port. The candidate of a channel is its oldest head-of-line
entry (after the edge, landing and bypassed flits included) that is neither
granted nor the pending request. The pending request is the winner of the
previous edge unless it was cancelled. A channel is eligible when it has a
candidate and the credit hint of the candidate's output and channel is set.
The input picks among eligible channels round robin, and its pointer moves
past the channel that it picks. After a core reset channel 1 comes first,
as if channel 0 had just been picked.

The winner is a request to the allocator output stage in the following
cycle. It is cancelled in that cycle when the previous winner was a live
request (not itself cancelled) of the same channel and was refused (its
grant bit is low). A cancelled winner does not cancel the next one, or one
refusal would silence the channel for good. So an input may request
its second entry before the first grant is known, and a channel's flits
never overtake each other. A cancelled request is not a request; the
refused entry becomes its channel's candidate again at the next edge.

Allocator output stage
~~~~~~~~~~~~~~~~~~~~~~

Each output has one arbiter over the (input, channel) pairs that can reach
it: 5 inputs times 4 channels. An input request is eligible at an output when
it names that output, is not cancelled, the output is out of its post-reset
hold-off, and the output's outstanding count for that channel is below its
limit (see Flow control). The arbiter grants the eligible pair that was
granted least recently (a matrix arbiter; at reset the lower input number,
then the lower channel number, has priority). A granted pair becomes the
lowest. Only a grant changes the order, so a pair that requests every second
cycle is still served. At most one grant per output and per input is made at
each edge, because an input makes one request.

The grant edge loads the input's grant bit, the output's crossbar select and
channel, and the outstanding count. In the next cycle the input drives the
granted entry's flit to the crossbar, the crossbar passes it to the output
register, and the entry is freed at the next edge.

Flow control
------------

Each output has one count per channel of the flits outstanding downstream.
It starts at 0, rises by one at a grant and falls by one with each credit
that the downstream input returns. A grant needs the count below
``min(CREDIT_LIMIT[v], capacity)``, where the capacity is ``16 + HOL_DEPTH``
for the planar and vertical outputs and 4 (the local device's buffer per
channel) for the local output. Writing a limit during traffic never
over-commits an input: a lower limit only stops grants until enough credits
return, and a limit above the capacity is clamped. A limit of 0 stops the
channel. The arbiters read a registered compare of the count against the
limit, so a new limit holds from the edge after the one that loads the
core's copy.

A credit that arrives while the count is 0 is an error: it sets the output's
sticky underflow bit and is ignored. A credit in the same cycle as a grant
leaves the count unchanged.

The credit hint that each input uses is the same registered compare,
``count < min(limit, capacity)`` for every output and channel, taken from
the count after each edge. The input stage reads it one cycle later than the
output stage, so it can be stale by one grant; the output stage check is the
exact one.

Each input returns one credit per channel per cycle at most, on one wire per
channel. A planar or vertical input returns a credit when an entry leaves its
head-of-line register and when it drops an illegal flit. Both can happen on
one channel in one cycle, so each channel keeps a count of credits owed and
sends one a cycle until it is zero. The credit wires are registered.

The local input returns its credit at the grant edge, a cycle before the
entry leaves, so its loop is 4 cycles: a device that sends in the cycle
after a credit arrives gets one flit per cycle on one channel from the 4
entries. Its illegal drops are credited as at the other inputs.

The local output's capacity is 4 flits per channel, and the device must
return a credit at the latest in the cycle after it takes a flit to keep one
channel at full rate. A planar link runs at full rate on one channel when
each credit is on ``P_tx_credit`` at most 15 cycles after the cycle in which
its flit was on ``P_tx_flit``, and the vertical link at most 14 cycles
after, because ``xp_vport`` registers its credits once more.

Rules settled by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two protocol models (:doc:`models`) needed these points fixed, and the
RTL follows them.

* The pending request that a speculative read counts on is the request of
  the cycle that ends at the issuing edge.
* A read is issued only for ring words present after that edge's landing
  read and before that edge's write.
* An underflow is judged on the count before the edge, so a credit that
  meets a count of 0 is ignored even in a grant's cycle, and the grant
  still raises the count.
* An owed credit of an edge is on the wire in the following cycle.
* A partner that leaves reset one cycle late receives no flit and returns
  no credit in that cycle, because the sender waits 4 edges.

Output register
---------------

Each output has a registered valid, channel and flit. When valid is low the
channel and flit hold the last flit sent (they are unknown until the first
flit after power-up). The output register is in the output's partition for
the planar and vertical ports and in the top for the local port.

Configuration and status (APB)
------------------------------

The APB4 register block runs on ``pclk``. Configuration is kept in ``pclk``
registers and copied into the ``clk`` domain, where the routing reads it.
Every configuration write, error-clear write and snapshot command runs one
four-phase handshake: the ``pclk`` side holds the data, raises a request and
holds ``pready`` low; the ``clk`` side sees the synchronized request rise,
copies the configuration if the write was to a configuration register,
clears the sticky bits named by the clear mask, takes the snapshot if one
was asked, and raises its acknowledge; the write
completes when the synchronized acknowledge is high, and the request then
falls. The next such write waits (``pready`` low) until the acknowledge has
fallen. Writes therefore stall while ``rst_n`` is asserted, and complete once
the core is out of reset.

Sticky error bits live in the ``clk`` domain and are read through two-flop
synchronizers. Error counts (16 bits, saturating) live in the ``clk`` domain.
A snapshot command holds them in ``clk`` registers when the ``clk`` side
first sees its request, once for each request, and the ``pclk`` side copies
them into its snapshot registers when the handshake completes. A read
samples only ``pclk`` registers, so it is never torn. The ``pclk`` snapshot
clears while ``rst_n`` is asserted, as seen through a ``pclk`` flop that
``rst_n`` clears at once and a two-flop synchronizer behind it, so that a
pulse between two ``pclk`` edges clears it too. A snapshot write that
completes at the last edge of that clear still loads.

After every core reset the ``clk`` side copies the configuration from the
``pclk`` registers in the first cycle after reset, before any flit is
routed. No configuration write may begin in the two ``pclk`` cycles before
the release of ``rst_n``, and ``presetn`` must not be asserted from two
``pclk`` cycles before that release until four ``clk`` cycles after it.

Clocks
------

============  ===============================  ==========================
clock port    period                           use
============  ===============================  ==========================
``clk``       888.8 ps in ``func``, 10 ns in   all but the APB block
              ``shift``
``pclk``      10 ns in both modes              APB4 register block
============  ===============================  ==========================

The clocks are asynchronous. Every crossing goes through one of these
schemes:

==============================  ======================  =============================
crossing                        direction               scheme
==============================  ======================  =============================
handshake request               ``pclk`` to ``clk``     two-flop synchronizer
handshake acknowledge           ``clk`` to ``pclk``     two-flop synchronizer
configuration, clear mask,      ``pclk`` to ``clk``     held data, loaded on the
snapshot flag                                           synchronized request
sticky error bits               ``clk`` to ``pclk``     two-flop synchronizer per bit
error counts held for a         ``clk`` to ``pclk``     held data, taken into the
snapshot                                                snapshot on the synchronized
                                                        acknowledge
``rst_n``                       outside to ``pclk``     flop cleared by ``rst_n``,
                                                        then a two-flop synchronizer,
                                                        which clears the snapshot
``rst_n``, ``presetn``          outside to each domain  reset synchronizer
==============================  ======================  =============================

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted
asynchronously and released through two-flop reset synchronizers, which
stay off the scan chains. The logic uses the synchronized reset
synchronously. In ``scan_mode`` the synchronizers are bypassed. Data
registers (flits) have no reset. The synchronized reset releases at the
second rising ``clk`` edge after ``rst_n`` rises, so the first edge at which
the core logic acts is the third one. A flit presented on an input in the
cycle before that edge is the first one accepted; one presented earlier is
ignored.

``rst_n`` is the mesh's core reset and reaches both ends of every link.

* While it is asserted no input accepts a flit, no credit is returned and
  no output is valid. Flits inside the crosspoint are lost.
* Every outstanding count, owed credit and buffer pointer restarts at 0, the
  arbiters return to their reset order, the error counts and sticky bits
  clear, the ``pclk`` snapshot clears once the reset has passed its
  synchronizer, and the configuration copy is reloaded from the ``pclk``
  registers.
* No output is granted at the first 4 edges at which the core acts (in
  functional mode the third to sixth rising edges of ``clk`` after ``rst_n``
  rises), so a partner whose synchronizer releases a cycle later still takes
  the first flit.
* The ``pclk`` registers keep their values. A configuration or snapshot
  write in progress completes after the core leaves reset.

``presetn`` alone:

* The ``pclk`` registers return to their reset values and ``pready`` is low
  until the synchronized reset ends. An access that starts in the first
  cycle after ``presetn`` rises waits for that.
* The core keeps its configuration copy, its counts and its sticky bits,
  and the ``pclk`` snapshot of the counts is kept too, so traffic is not
  disturbed. The register block then reads
  back the reset values of the configuration, which the core does not use
  until the next configuration write or core reset.
* A configuration, clear or snapshot write that ``presetn`` interrupts may
  or may not take effect.

Test
----

``scan_mode`` is 1 in scan test. It bypasses the reset synchronizers. In
``shift`` mode the tester drives ``clk`` at 100 MHz and holds ``scan_en``
and ``scan_mode`` at 1. Scan flops are swapped in and stitched by location
after the first placement; the RTL only declares the scan ports, with the
outputs tied low in each partition. Chains stay in one clock domain and
skip the synchronizers. Chain counts are 4 in ``xp_port``, 5 in
``xp_vport`` and 10 in the top's own logic (9 on ``clk``, 1 on ``pclk``).

The IEEE 1838 die wrapper register of ``xp_vport`` has one boundary cell on
each of the 654 bond nets, between the bond pin and the input or output
register. A cell holds a shift-capture flop and an update flop, both on
``clk``, and has no reset, so the wrapper works while ``rst_n`` is asserted.
The cells form one chain from ``wrp_si`` to ``wrp_so``, in this order:
``z_rx_valid``, ``z_rx_vc``, ``z_rx_flit``, ``z_tx_credit``, ``z_tx_valid``,
``z_tx_vc``, ``z_tx_flit`` and ``z_rx_credit``, each bus from bit 0 up.
``wrp_so`` is the last cell's shift flop, so a bit reaches it at the 654th
shift edge.

=================  ==================================================
control            effect
=================  ==================================================
``wrp_shift``      the chain shifts by one cell per ``clk`` edge
``wrp_capture``    each cell captures the value at its functional input
``wrp_update``     each update flop loads its cell's shift value
``wrp_intest``     inputs of the core see the update flops (inward-facing)
``wrp_extest``     bond outputs drive the update flops (outward-facing)
=================  ==================================================

With ``wrp_intest`` and ``wrp_extest`` low the boundary cells pass the
functional signals, and the bond hop stays one cycle from flop to flop.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` is held by case analysis in both modes, so it is timed for slew
and capacitance only and needs no exception. The repairs see no slew on a
held net, so the top builds its distribution as a tree of its own once the
chains are stitched. The tree runs from the port buffer of ``scan_en`` to the
8,193 SE pins of the top's scan flops and to the five partitions'
``scan_en`` pins, and the repairs keep its buffers and nets as built.

* The SE pins are cut in two at the median along the longer side of their
  box, and each part is cut again until it holds at most N = 32 pins. This
  gives clusters of equal count whose size follows the density of the flops.
  Each cluster gets a leaf buffer at its centre.
* A partition's ``scan_en`` pin loads 26.2 fF (``xp_port``) or 19.7 fF
  (``xp_vport``) in its slow view, as much as a whole cluster, so each gets a
  leaf of its own beside the pin. The pins of ``u_port_n``, ``u_port_e`` and
  ``u_port_s`` stand away from the top's flops, so the branches that reach
  their leaves are the longest nets of their level.
* The levels above group the buffers below them in the same way. They share
  one fanout, the smallest that reaches a single root in as many levels as
  a fanout of 8 needs. The 255 leaves give three levels of fanout 7, with
  37, 6 and 1 buffers.

Every pin of the tree should stay under 125 ps in the placement estimate at
SS, which is half of the 250 ps that the tile's repairs hold every pin to.
The other half is left for the routed wires. A leaf's own slew is kept under
100 ps, because its wires are short. Above the leaves it is kept under 80 ps,
because those nets cross clusters and their wire adds 10 to 50 ps at the far
end. The slews below are from the kit's RVT tables at SS.

==============  =====  ========  ==================================  ====================================
level           count  cell      worst load                          choice
==============  =====  ========  ==================================  ====================================
leaf            250    BUFx8     32 x 1.02 fF of SE pins and up to   94 ps at 46 fF, where BUFx6f gives
                                 12 fF of wire, 45 fF                116 ps
partition leaf  5      BUFx6f    one ``scan_en`` pin, up to 26 fF    67 ps, where BUFx5 gives 83 ps
branch          43     BUFx6f    7 buffer inputs and their wire,     78 ps at 30 fF, where BUFx5 gives
                                 30 fF                               94 ps
root            1      BUFx16f   6 buffer inputs and about 46 fF     61 ps at 53 fF. The wire adds about
                                 of wire across the top's logic,     50 ps at loads 100 um away, which
                                 53 fF                               would take BUFx12f (75 ps) to the
                                                                     125 ps aim
==============  =====  ========  ==================================  ====================================

Levels
------

=======================  ===========================  ==================================
level                    instances                    contents
=======================  ===========================  ==================================
``xp_port``              ``u_port_n``, ``u_port_e``,  planar input (IR, route, five
                         ``u_port_s``, ``u_port_w``   macros, route array, head-of-line
                                                      entries, allocator input stage,
                                                      credit return) and output register
``xp_vport``             ``u_vport``                  the same for the vertical port,
                                                      and the die wrapper register
``xp_top``               top                          local port, crossbar, allocator
                                                      output stage and counts, APB
                                                      block, cluster bus registers,
                                                      reset synchronizers, test control
=======================  ===========================  ==================================

A partition is instantiated without parameter overrides. Its port index
comes in on ``cfg_port`` from constants in the top, so one netlist serves
all four planar placements.

The cluster buses pass through the top with one register stage each:
``clu_rdata_in`` to ``clu_rdata_out`` (288 bits, southbound) and
``clu_req_in`` to ``clu_req_out`` (96 bits, northbound). They carry their
own qualifiers and are not reset.

Sizes
-----

The cells were counted at the first synthesis of each level, with every
register kept and scan flops not yet swapped in.

=================  =========  ================  ==================  ==================
level              planned    ``HOL_DEPTH`` 2   ``HOL_DEPTH`` 3     instances
=================  =========  ================  ==================  ==================
``xp_port``        18,500     13,800            18,900              4
``xp_vport``       19,000     17,800            23,800              1
top (own logic)    17,000     29,200            29,200              1
tile                          102,200           128,700
=================  =========  ================  ==================  ==================

``HOL_DEPTH`` stays at 2, whose total (about 102,000 cells) is the nearest
to the planned 110,000; depth 3 would give about 129,000. The planned sizes
are corrected to the measured ones. ``xp_port`` is smaller than planned
because its head-of-line entries and route array need fewer cells than
estimated. The top is larger because the local input holds 4 entries per
channel (16 entries of 320 bits) to keep one channel at full rate, and the
6 x 5 crossbar on 320 bits alone takes about 5,900 cells.

Floorplan
---------

The tile is square. The four ``xp_port`` instances stand in its corners,
``xp_vport`` stands on the tile's north-south centre line under the bond
window, and a strip of the top's own rows runs along the north edge above
it. The floorplan script derives the side from the partitions' outlines,
the tracks of their pins and the wire count of the horizontal arm. The sizes
below are those of the floorplan stage of 2026-12-21 in ``build/next``, on
the partitions of that day's whole sign-off runs.

=============================  ======================================  ===================
item                           derivation                              size
=============================  ======================================  ===================
``xp_port``                    synthesized area and macros at 54%      80.892 x 88.020 um
``xp_vport``                   placed area and macros at 52% on a      95.418 x 93.690 um
                               width of 1,727 sites (below)
vertical arm                   side less two ``xp_port`` widths,       100.386 um
                               ``xp_vport`` centred, east ports
                               0.036 um back from the edge
centre                         2 x 1,353 ``xp_port`` pins on 55% of    76.908 um
                               the 64.2 horizontal tracks per um       (76.59 needed)
                               (M2, M4, M6), from the south ports up
                               to the south edge of ``xp_vport``
horizontal arm                 side less two ``xp_port`` heights       86.130 um
north strip                    9 rows for 654 buffers, the 1.08 um     3.552 um
                               halo, and the M6 step of ``xp_vport``
tile                           least whole rows that meet all of the   262.170 um
                               above and put every partition pin on a  (971 rows)
                               track, at most 262.68 um
bond window                    26 x 26 sites at 2.4 um                 62.4 um
=============================  ======================================  ===================

The tile covers 68,733 um2 against the outline goal of 69,000 um2.
``xp_vport`` (164.928 to 258.618 um) reaches 9.2 um below the top of the
horizontal arm (174.150 um), so the centre's east-west tracks are counted
from the partition's real south edge.

Placement adds taps and repair buffers to ``xp_vport``, 4.6% over its
synthesized cells with their scan twins (3,255.3 against 3,112.2 um2 on the
frozen netlist), so its outline is sized on the synthesized area times
1.046. In ``xp_port`` the repair takes back about as much as the taps and
buffers add (2,476.5 against 2,472.7 um2), and the synthesized area serves.

The width of ``xp_vport`` is fixed at 1,727 sites (95.418 um with its
margins). The tile's side must put every pin of all four ``xp_port``
placements on a track, and ``xp_vport`` exactly on the tile's centre line,
and only a few partition widths find such a side under the outline goal
(Tile side, below).

* ``u_port_n`` is placed north-west at R0, ``u_port_e`` north-east at MY,
  ``u_port_s`` south-east at R180 and ``u_port_w`` south-west at MX. All
  link, crossbar and allocator pins of ``xp_port`` are on its horizontal
  inner edge, so in every placement they face the horizontal arm.
* Inside each partition the five macros stand along the outer edge in
  mirrored pairs whose pin edges share a channel of 10.8 um that opens
  toward the logic.
* Partitions route M1 to M6 and end their grids in M6 straps, which are
  their supply pins. The top routes signals up to M7 and carries its power
  mesh on M8 and M9, out of the bond window.

Tile side
~~~~~~~~~

A partition's pins lie on its own tracks, which have the kit's offsets, and
the router reaches no pin off the tracks of its layer. Three rules follow.

* The side is a whole number of rows (0.27 um).
* A mirrored east port next to the edge puts a pin at its own east edge less the
  pin's own offset. Its M3 pins meet the M3 tracks only when the side is an
  odd number of rows. No side puts its M5 pins on the kit's M5 tracks as well,
  so M5 carries a second pattern of tracks through them.
* ``xp_vport`` stands at x = (side - width) / 2. Its M3 and M5 pins stay on
  track when that x is a multiple of 0.144 um (the common multiple of the
  0.036 and 0.048 um pitches), or when its M5 pins fall on the second
  pattern. Its y is a multiple of 0.064 um, so that its M6 bond pins stay on
  M6 tracks.

Together these leave at most one side in every 16 rows (4.32 um) for a given
width of ``xp_vport``. The detailed router then found no access point for
1,162 mirrored M5 pins whose second pattern lay 18 nm after the kit's, and
found them at 30 nm (5/8 of a pitch) after it, as in the tiles routed
before. The east ports therefore stand back from the edge by whole M3
pitches until their M5 pattern lies there. Of the possible widths of
``xp_vport`` from 94.0 to 95.5 um, only 94.014, 94.338, 94.554, 94.878 and
95.418 um find a side up to 262.68 um. 95.418 um (1,727 sites of core)
gives a side of 262.17 um (971 rows, 68,733 um2), with the east ports
0.036 um back from the edge and a centre of 76.9 um.

North strip
~~~~~~~~~~~

Each of the 654 north link bits comes in on M7 at the north edge, drops to its
buffer's input and leaves from its output again on M7, south over
``xp_vport``. The link's pins stand between 103.9 and 157.8 um, the south
link's places (see Pins).

* Via stacks: two per bit (V6 down to V1 and back up), 1,308 in the strip.
* M7: every bit takes exactly one track at any height of the strip, its
  input wire above its buffer and its output wire below, which is 654 of the
  843 tracks under its pins. The strip's M2 to M6 let a wire step to a free
  track beside the M7 straps.
* M2 to M6: each bit needs two short steps from its M7 track to its buffer's
  pins, about 1 um of horizontal wire in all. A row carries about 15.8
  horizontal tracks (6 on M2, 5.6 on M4, 4.2 on M6), so 9 rows of 54 um
  hold about 7,700 um, of which the steps take under 10%.
* Cells: a ``BUFx4f_ASAP7_75t_R`` is 0.432 um wide, so the buffers need
  283 um of row, 5.2 rows under the pins at full fill. At 60% fill, which
  leaves room for the taps and lets neighbouring buffers stand in different
  rows, that is 9 rows (2.43 um). The tapcell halo adds 1.08 um and the M6
  step of ``xp_vport`` 0.034 um.

The cells bind, not the tracks. The buffers are placed by hand beside their
pins, and a soft placement blockage keeps the global placer out of the strip.
The repairs' own buffers must be kept out as well, or they land there at
other x than their pins and their wires run sideways over the partitions.
With one buffer at each pin, kept from the repairs, the tile's global route
had no overflow anywhere (run record "Tile floorplan and pins").

Pins
~~~~

* Links use the middle third of each edge, in mesh order: a bit of the north
  link's tx sits at the same x as that bit of the south link's rx, and east
  and west alike in y.
* On the south edge of the south arm the groups stand west to east: the
  local port's receive half, the clock, core reset and scan pins (the clock
  nearest the centre), the south link, centred on the tile's centre line in
  the room left, and the local port's transmit half. The local port takes
  every other track of M3 and M5, the controls every other track of M3 and
  the links every M7 track.
* On the west edge the APB and wrapper pins take the arm's north end, and the
  west link the rest of the arm within the middle third, on every other
  track of M4 and M6.
* The cluster buses enter and leave over ``u_port_n`` and ``u_port_w`` on
  M7, clear of the power straps, since over a partition a wire cannot step
  aside.
* Pin groups on one edge stand at least 1.2 um apart (two gcells of the
  global router), whatever their layers, so that no wire of one group climbs
  among the pins of the next. The floorplan stage fails otherwise.

Bond terminals
~~~~~~~~~~~~~~

* ``xp_vport`` has its bond pins on M6, right under the top's M7 terminals.
  Receive bits fill the west half of the window and each transmit bit takes
  the mirror site about the window's north-south centre line, which is the
  tile's.
* The grid is that of ``xp_vport``: column centres at its centre line
  plus or minus (1.2 + 2.4 k) um, rows likewise about its centre. A pin's
  row is moved to the nearest M6 track, at most 0.032 um off.
* Each terminal is an M7 square of 0.416 um (a width of M7's table),
  centred exactly on its site. It need not stand on an M7 track, since its
  via to the pin below stands on a track inside it. The floorplan stage
  checks that every terminal overlaps its pin and that a V6 via on an M7
  track, with its enclosures, fits inside both.

Power
-----

Every level has VDD and VSS. The partitions end their grids in M6 straps,
which are their supply pins, and each partition is signed off on its own
drop with ideal supplies at those pins. The top carries M1 and M2 rails,
M5 and M6 straps over the arms, M7 strap pairs that take the partitions'
M6 straps up, and an M8 and M9 mesh of 1.8 um straps at a 6 um pitch per
rail (1.6 um at 20 um up to release 1.1). Since commit ``d323613``:

* an M7 spine over each ``xp_port``'s centre line, a VDD strap over the
  middle of its M6 pins between two VSS straps, in place of the M7 pair
  nearest it, since sign-off's drop analysis draws a partition's current
  from the middle of each of its supply pins;
* an M6 pair under the north partitions and one across the north strip,
  which short M7 feeds on terminal columns join to the M8 mesh, with the
  north pins kept clear of the feeds;
* no cells in the south arm's two outer rows, whose rails the edge pins
  keep from the via stacks.

Since the commit after it, a second set of M5 pairs halfway between the
first (5.4 um apart) brings every row of the arms within 2.7 um of an M5
pair, except the north strip, which keeps the first set alone: with the
second there too, the north link's nets left M6 shorts in the strip
(record "The tile's fourth grid", trials G and H).

Since the sixth grid (record "The tile's sixth grid"):

* the V6 arrays where the tile's M7 straps cross M6 straps, the
  partitions' pins among them, take cuts at 0.08 um in both directions,
  21 cuts in a 0.544 by 0.288 um crossing where the 0.34 um pitch across
  the strap left 6;
* the window's M9 straps run north across the strip to the die's edge, in
  place of the tile's short M9 pieces there, so the strip's M8 straps meet
  them;
* the feed points form a 20 um lattice in both directions (below), and
  the supply terminals stand mostly on the window's centre columns
  (Bond sites);
* each ``xp_port``'s spine is four straps, VDD, VSS, VDD and VSS, centred
  on the pins' middle, so that each rail has a strap half a step (0.372
  um) from it, and each supply terminal's M8 patch is 1.2 um wide.

Bond window
~~~~~~~~~~~

The mesh crosses the bond window in the gaps between the terminal rows
(M8) and columns (M9), the window's two edges counting as gaps. Every gap
holds a VSS and a VDD strap, so that each terminal keeps an opening on M8
and M9. The stack from a terminal to the bond surface belongs to die
integration and is not drawn, so no bond net rises above M7.

* The window's M8 straps run east and west to the nearest M9 pair of the
  mesh, its M9 straps south to the nearest M8 pair and north across the
  strip to the die's edge. The mesh keeps M8 off the band of the window's
  rows and M9 off the band of its columns, so the two grids meet only
  across layers.
* Each column gap has two M7 tracks of 0.032 um, VDD beside the west
  terminal column and VSS beside the east one, 0.416 um from the column's
  centre line. They carry the via stacks from the M8 straps down to the
  M6 straps of ``xp_vport``, and the north link keeps the tracks between
  them in one block.
* The M7 pairs of the mesh that land on the ends of ``xp_vport`` are
  placed from its outline with a margin of 1.2 um, so that both straps of
  each pair lie on the partition's M6 pins. Each partition must reach the
  top through as many M7 straps on VDD as on VSS, which the power grid
  stage checks.

Feed points
~~~~~~~~~~~

The IR check is fed where the die's supply bond pads will be. Outside the
window there is one feed point per rail every 20 um in both directions on
the M9 straps, written from the built grid by ``scripts/power_sources.py``
into the tile's sign-off configuration. The reference test vehicle has a
power bond pad about every 7 um, so this is the sparser case.

The points form a lattice at 20 um from 10 um off the die's south-west
corner. Each lattice point outside the window goes onto the nearest M9
strap of its rail that runs through it within 5 um, which on the 6 um
mesh is at most 3 um away, and the window's own straps count where they
run beyond the window. A piece of strap beyond the window that no row of
the lattice crosses (the window's straps between its south edge and the
mesh) takes one point at its middle on each lattice column. Up to commit
``77ca80d`` the points stood on the mesh's straps alone, every 24 um east
and west, and none north of the window, so that the north strip and
both partitions on the west side lay between columns.

Inside the window, the sites that the 654 bond nets leave free (22 of 676)
are supply terminals. A free site must mirror a free site about the
window's north-south centre line, and the pairs take VDD and VSS in turn,
so that the flipped partner die lands supply on the same supply. Each
supply terminal is an M7 pin of 0.416 um at the exact site, joined by an
M8 patch to its rail's strap in the nearer row gap, and each is a feed
point of its rail.

Budget
~~~~~~

The static drop limit is 2.5% per rail. It is shared as 1.0% inside each
partition and 1.5% in the top, and each level meets its share in its own
run. ``scripts/ir_combined.py`` adds the top's drop at a partition's pins
to the partition's own drop at the same place and records the worst sum of
each rail against 2.5%.

The window's straps are sized at the slow corner's 0.63 V, which gives
the larger current and the smaller allowance (1.5% is 9.45 mV). M8 and M9
are taken at 0.4 ohm/sq, as the sign-off extraction gives them, and the
via cuts at the kit's 8.2 ohm (V6, V7) and 6.3 ohm (V8).

=============================  ==========================================  ==============
item                           derivation                                  value
=============================  ==========================================  ==============
opening over a terminal        0.416 um terminal and 0.08 um on each side  0.576 um
band for a strap pair          2.4 - 0.576                                 1.824 um
strap width                    two straps 0.5 um apart (the spacing of     0.64 um
                               straps over 0.5 um along a run of 1.8 um
                               or more) in 1.824 um gives at most
                               0.662, taken on the 0.08 um grid
opening as drawn               2.4 - 2 x 0.64 - 0.5                        0.62 um
mesh resistance per rail       0.4 ohm/sq x 2.4 / 0.64 on each layer,      1.5 ohm/sq
                               one layer for each direction
current of ``xp_vport``        54 mW at 0.63 V, per rail                   85.7 mA
current density                85.7 mA over 94.0 x 92.1 um                 9.9 uA/um2
window current                 9.9 uA/um2 over 62.4 x 62.4 um              38.6 mA
window drop, fed at its edge   0.0737 x 38.6 mA x 1.5 ohm (uniform load    4.3 mV (0.68%)
                               on a square held at its edges)
via stack                      V6 of 3 cuts and V7 of 8 cuts (3.8 ohm),    about 10 ohm
                               and 0.5 um of 0.032 um M7 between them
                               (6.3 ohm)
stacks per rail                27 column gaps x 13 M6 straps of the rail   351
                               in the window
drop in a stack                38.6 mA / 351 x 10 ohm                      1.1 mV (0.17%)
=============================  ==========================================  ==============

Fed only at its edge, the window drops 0.86% (5.4 mV) with its stacks,
against the top's 1.5%. The supply terminals feed it from inside too, and
with M6 pairs in every row gap of ``xp_vport`` the stacks double and their
drop halves. What is left of the share is for the mesh between its feed
points, where it is widest over the partitions. The M7 tracks have the
layer's least width, so that each takes only one track of the north link.

Sign-off's run of the top draws each partition's current from the middle
of its M6 pins rather than from its whole area, so that its drop at a
partition's centre line is higher than these estimates.

Bond sites
~~~~~~~~~~

Sites are counted in rows and columns from 0 to 25, starting at the
south-west site. Column ``c`` of ``xp_vport`` is centred exactly
``(c - 12.5) x 2.4`` um from the partition's own vertical centre line, so
the first column lies 30.0 um west of it. A tile that centres ``xp_vport``
on its north-south centre line therefore has every bond pin under a
terminal site. The rows are centred on the horizontal centre line in the
same way, but M6 takes wires only on its tracks, and 2.4 um is 37.5 of its
0.064 um pitches. Each row of pins moves to the nearest track, which is at
most 32 nm away (22 nm in the 95.5 x 93.4 um outline).

Receive bits fill the west half (columns 0 to 12) row by row from the
south-west site, bit by bit over ``z_rx_flit``, ``z_rx_vc``, ``z_rx_valid``
and ``z_rx_credit``. Each transmit bit takes the mirror site, column
``25 - c`` of the same row. The 654 bond nets leave 22 sites free, and
``xp_vport`` puts no pin there. The tile puts its supply terminals on them,
each mirror pair on one rail, so that the flipped partner die lands supply
on the same supply. Sign-off's drop analysis draws ``xp_vport``'s current
from the middle of its M6 pins, all on the window's centre line, so eight
pairs stand on the two centre columns (12 and 13), the rails taking turns
every three rows (7.2 um, one rail every 14.4 um), and three pairs on
columns 5 and 20, 18 um to either side:

=====  ==========  ======
row    columns     rail
=====  ==========  ======
2      12 and 13   VDD
5      12 and 13   VSS
6      5 and 20    VSS
8      12 and 13   VDD
11     12 and 13   VSS
12     5 and 20    VDD
14     12 and 13   VDD
17     12 and 13   VSS
19     5 and 20    VSS
20     12 and 13   VDD
23     12 and 13   VSS
=====  ==========  ======

This leaves 10 VDD and 12 VSS terminals. Where the partition's current is
taken as spread over its area, the window is fed along its edges too, and
the widest stretch between feed columns (the edges, columns 5 and 20 and
the centre columns) is 16.8 um, as with the map of sites about 20 um apart
that stood here up to commit ``77ca80d``. The tile's
table of rails (``supply_sites`` in ``flow/xp_top.tcl``) must name every
free pair that ``xp_vport``'s bond pins leave, or the grid stage stops.

``xp_vport``'s M6 straps come as a VSS and VDD pair, 0.288 um wide and
0.096 um apart, centred on every grid line between two rows of sites and
repeated at 2.4 um over the whole partition. VSS is the lower strap of each
pair.
