Timing budgets
==============

The crosspoint runs ``clk`` at 888.8 ps and is closed at SS (0.63 V, 100 C)
with 25 ps of setup uncertainty, 10 ps of hold uncertainty and derates of 5%
early and late on cells and nets. The register file macros have a typical
view only and carry 10%. At every port of the top the specification fixes
the share of the period that lies outside the tile. Inside the tile, each
path that crosses a partition boundary is shared between the top and the
partitions, and this note records how we split those paths.

These are the first budgets. They rest on the floorplan's wire lengths, on a
wire delay per micron taken from the kit's Liberty and RC data, and on the
first synthesis of each level. The boundary slack after flat timing, and
the budgets set once more from it, are recorded in `Rebudget from the clean
flat run`_ at the end of this note.

Rules
-----

* A budget is an input or output delay counted from the mean clock arrival
  at the level's registers. Before the clock tree this is the ideal edge,
  and after it the register that the constraints pick as reference pin.
* Hold is checked with no input or output delay.
* Every input is driven by ``BUFx4_ASAP7_75t_R``, the clocks included.
  Outputs of the planar links and cluster buses carry 10 fF, and all other
  outputs 5 fF. In ``xp_port`` the link outputs carry 10 fF.
* A path that crosses a boundary has 863.8 ps, the period less the setup
  uncertainty. Where it runs from one partition through the top into
  another, the three shares add up to 863.8 ps. The top's share is then the
  sending partition's output delay less what the receiving partition keeps.
* In scan shift (``clk`` at 10 ns) the top holds every port to 50% of its
  clock. The partitions hold every port to 60%, which covers half outside
  the tile and a tenth for the top's wiring. The bond nets stay at 50%,
  because they reach their terminals through one via.

Floorplan distances
-------------------

The tile is about 255 um square. The four ``xp_port`` instances fill the
corner quadrants (about 79 x 86 um), and a cross between them holds
``xp_vport`` in the north arm and the crossbar, arbiters and credit counts
where the arms meet. Every link, crossbar and allocator pin of ``xp_port``
lies on its horizontal inner edge, the crossbar and allocator pins at the
end toward the vertical arm. We use these lengths:

====================================================  =========  ==========================
route                                                 length     note
====================================================  =========  ==========================
north link to ``u_port_n``, from the tile's edge       185 um     86 um of it unbuffered M7
                                                                  over ``xp_vport``
partition pin to the center logic, farthest instance   130 um     each way
center (configuration copy, reset synchronizer,        130 um     these are placed by the
error counts) to a partition pin                                  center
test pins (``scan_*``) to a partition pin              255 um     across the tile
wrapper pins (``wrp_*``) to ``xp_vport``               60 um      pins beside the bond
                                                                  window
``xp_vport``'s ``tx_credit`` to the credit counts      60 um
====================================================  =========  ==========================

The pin plan puts the link pins at the outer end of the edge, which can
stretch the north link to between 210 and 250 um. That costs 20 to 50 ps
more, which the top's share of the link input still covers.

Wire delay
----------

Each layer's resistance and capacitance come from the platform's extraction
settings. A repeated stage of length L costs the delay of
``BUFx8_ASAP7_75t_R`` (RVT, SS, input slew 20 to 40 ps) into the wire and
the next buffer's 0.80 fF, plus the wire's Elmore delay
r L (c L / 2 + 0.80 fF). With kOhm and fF the products come out in ps.

=====  ==========  ==========  ================================  ========  ===========
layer  r (ohm/um)  c (fF/um)   stage of 100 um (buffer + wire)   ps/um     with derate
=====  ==========  ==========  ================================  ========  ===========
M5     19.3        0.172       64.0 + 1.93 x 9.38 = 82.1 ps      0.82      0.86
M6     11.9        0.176       61.4 + 1.19 x 9.61 = 72.8 ps      0.73      0.76
M7     12.5        0.147       57.2 + 1.25 x 8.15 = 67.4 ps      0.67      0.71
=====  ==========  ==========  ================================  ========  ===========

Longer stages save little (0.63 ps/um on M7 at 160 um) and let the slew
pass 70 ps, and ``BUFx4_ASAP7_75t_R`` costs about a quarter more per micron.
We use 0.76 ps/um for every route of the top, since its east-west wiring in
the arms runs on M6, and 0.86 ps/um inside a partition.

No buffer can stand over ``xp_vport``, so the north link's first 86 um are
one M7 segment of 1.08 kOhm and 12.6 fF:

* Inbound, the outside ``BUFx4_ASAP7_75t_R`` drives it into a
  ``BUFx8_ASAP7_75t_R``. That is 60.2 ps of cell delay at 13.4 fF and
  1.08 x (6.3 + 0.8) = 7.7 ps of wire, or 71 ps with derate.
* Outbound, a ``BUFx8_ASAP7_75t_R`` drives it and the 10 fF outside load.
  That is 62.5 ps and 1.08 x (6.3 + 10) = 17.6 ps, or 84 ps with derate.

For logic we count a register's clock to output as 110 ps, a setup as
45 ps and a gate as 30 ps, all at SS with derate.

Top level
---------

The top's budgets are the specification's shares, taken as they stand. All
ports but APB, chain 30 and ``presetn`` are on ``clk``.

==================  =====================================  ===========  ===========  ======  ============================
interface           ports                                  budget (ps)  % of period  load    boundary slack after flat
                                                                                              timing
==================  =====================================  ===========  ===========  ======  ============================
planar links        ``n_*``, ``e_*``, ``s_*``, ``w_*``     488.8        55           10 fF
bond nets           ``z_*``                                444.4        50           5 fF
local port          ``loc_*``                              400.0        45           5 fF
cluster buses       ``clu_*``                              444.4        50           10 fF
APB (``pclk``)      ``apb_*``                              5000         50           5 fF
scan                ``scan_en``, ``scan_mode``, chains     444.4        50           5 fF
                    0 to 29 of ``scan_in``, ``scan_out``
scan chain 30       ``scan_in[30]``, ``scan_out[30]``      5000         50           5 fF
(``pclk``)
die wrapper         ``wrp_*``                              444.4        50           5 fF
resets              ``rst_n``, ``presetn``                 none         none
==================  =====================================  ===========  ===========  ======  ============================

Every input and output has the budget of its row, and a delay of 0 ps for
hold. The resets have a delay of 0 ps, and each path from them is bounded to
one period of its clock (888.8 ps and 10 ns). In scan shift every port has
5000 ps.

Inside the tile a planar link has 375 ps (863.8 less 488.8). At the north
link's input the top takes 146 ps to bring the flit to ``u_port_n`` (71 ps
over ``xp_vport`` and 99 um at 0.76 ps/um), and keeps 231 ps by the
partition's budget. At the link output it takes 159 ps (99 um, then 84 ps
over ``xp_vport``) and keeps 201 ps. The top's own link paths (credits into
the counts at the center) took about 200 ps after the outside share at the
first synthesis with ideal wires, and the route from the north edge to the
center adds about 100 ps.

Partition ``xp_port``
---------------------

One set of budgets serves all four placements. The link budgets are set for
``u_port_n``'s route and the center budgets for the farthest instance, so
the nearer placements only gain. "Keeps" is what the partition has of the
863.8 ps, and "used" is what its first synthesis took of that with ideal
wires (its own logic, the ``BUFx4_ASAP7_75t_R`` at each input and the
setup). "Top" is the top's share and "top needs" its estimate.

====================  ==================================  ======  =====  =====  =====  =====  =====  ============
interface             ports                               budget  share  keeps  used   top    top    boundary
                                                          (ps)    (%)                         needs  slack after
                                                                                                     flat timing
====================  ==================================  ======  =====  =====  =====  =====  =====  ============
link input            ``rx_valid``, ``rx_vc``,            720     81.0   143.8  108    231    146
                      ``rx_flit``
link output           ``rx_credit``, ``tx_valid``,        690     77.6   173.8  112    201    159
                      ``tx_vc``, ``tx_flit``
crossbar output       ``xb_out_flit``                     420     47.3   443.8  264    321    313
crossbar input        ``xb_in_flit``                      765     86.1   98.8   76
crossbar control      ``xb_in_valid``, ``xb_in_vc``       450     50.6   413.8  304    450    184
allocator request     ``sa_req_valid``, ``sa_req_vc``,    740     83.3   123.8  103    651    684
                      ``sa_req_port``
allocator grant       ``sa_grant``                        775     87.2   88.8   67
credit hint           ``sa_credit_ok``                    280     31.5   583.8  456    280    235
configuration         ``cfg_*``                           250     28.1   613.8  611    250    234
errors                ``err_parity``, ``err_illegal``     650     73.1   213.8  99     650    350
reset                 ``rst_n``                           450     50.6   413.8  313    450    368
scan inputs           ``scan_en``, ``scan_in``            655     73.7   208.8  210    211    244
scan outputs          ``scan_out``                        715     80.4   148.8  110    271    244
====================  ==================================  ======  =====  =====  =====  =====  =====  ============

For the links and the scan ports the top's share is what is left after the
outside share of 488.8 ps or 444.4 ps. The scan chains are not stitched yet,
so their used figures are estimates. In scan shift every port has
6000 ps.

Link input
  Outside the tile 488.8 ps. The top needs 71 ps over ``xp_vport`` and
  99 um at 0.76 ps/um (75 ps), so the flit reaches the pin at 635 ps. The
  input register sits at the pins, and the partition used 108 ps. At
  720 ps the partition keeps a third more than it used, and the top 85 ps
  more than its estimate.

Link output
  The output register drives the pins, 112 ps at the first synthesis. The
  top needs 75 ps to reach ``xp_vport`` and 84 ps over it, so 690 ps leaves
  it 42 ps of margin and the partition 62 ps.

Crossbar
  One cycle from the granted head-of-line entry in one partition, through
  the top's crossbar, to the output register of another. The sending side
  is a select register that fans out to 320 multiplexers of eight entries:
  264 ps at the first synthesis, and about 390 ps in an earlier one, so it
  keeps 443.8 ps. The top needs 2 x 130 um at 0.76 ps/um (198 ps) and the
  crossbar's multiplexer (115 ps at its first synthesis, measured between
  the partitions' pins). The receiving side has only a pin buffer and the
  output register's enable, 76 ps, and keeps 98.8 ps. The three shares are
  443.8, 321.2 and 98.8 ps.

Crossbar control
  ``xb_in_valid`` and ``xb_in_vc`` come from registers at the center (85 ps
  to the pin with ideal wires, 184 ps with 130 um). In the partition the
  valid bit enables 322 output register bits, which took 304 ps.

Allocator loop
  One cycle from the winner register through the top's arbiter back to the
  grant register of the same partition, budgeted for the farthest instance.
  The winner leaves at 103 ps and the grant took 67 ps to its register,
  so the partition sides keep 123.8 and 88.8 ps. The top's share is
  740 - 88.8 = 651.2 ps. Its arbiter took 486 ps from pin to pin at the
  first synthesis, and 2 x 130 um of wire add 198 ps, which makes 684 ps.
  The loop as a whole needs 853 ps of 863.8 ps.

Credit hint
  Registered beside the counts at the center: 136 ps to the pin with ideal
  wires and 99 ps of wire. In the partition it selects each channel's
  eligibility and feeds the round robin over the channels, 456 ps.

Configuration
  The configuration copy reaches the pin in 135 ps with ideal wires, 234 ps
  with 130 um. In the partition it feeds the route and legality logic in the
  same cycle as the input register, which took 611 ps. Both sides are nearly
  full.

Errors
  ``err_parity`` and ``err_illegal`` leave registers (99 ps). The top needs
  up to 99 ps of wire and about 250 ps for the saturating count and the
  sticky bit, so most of the cycle goes to the top.

Reset
  ``rst_n`` is the top's synchronized core reset, used synchronously. The
  synchronizer's register reaches the pin in 269 ps with ideal wires across
  its fan-out, and 368 ps with 130 um. The partition's reset logic took
  313 ps.

Scan
  ``scan_en`` and ``scan_in`` have 444.4 ps outside the tile. The top needs
  255 um at 0.76 ps/um and two buffers (244 ps), and the partition a tree to
  about 3,600 scan enables and their setup (about 210 ps). That is 35 ps
  more than the period, so the top is given 211 ps and the partition 208.8.
  It matters only where the layout flow leaves ``scan_en`` open, because
  sign-off holds it at 0 in functional mode and times it at 10 ns in scan
  shift.

Partition ``xp_vport``
----------------------

``xp_vport`` takes the center budgets of ``xp_port`` unchanged, so the
top's crossbar and arbiter meet one set of numbers from every input. It is
nearer the center than any ``xp_port``, so these budgets are conservative
for it. Its own interfaces:

====================  ==================================  ======  =====  =====  =====  =====  =====  ============
interface             ports                               budget  share  keeps  used   top    top    boundary
                                                          (ps)    (%)                         needs  slack after
                                                                                                     flat timing
====================  ==================================  ======  =====  =====  =====  =====  =====  ============
bond input            ``z_rx_valid``, ``z_rx_vc``,        444.4   50.0   419.4  151    0      0
                      ``z_rx_flit``, ``z_tx_credit``
bond output           ``z_rx_credit``, ``z_tx_valid``,    444.4   50.0   419.4  172    0      0
                      ``z_tx_vc``, ``z_tx_flit``
credits to the top    ``tx_credit``                       595     66.9   268.8  99     595    300
wrapper controls      ``wrp_shift``, ``wrp_capture``,     550     61.9   313.8  291    106    96
                      ``wrp_update``, ``wrp_intest``,
                      ``wrp_extest``, ``wrp_si``
wrapper output        ``wrp_so``                          615     69.2   248.8  101    171    96
====================  ==================================  ======  =====  =====  =====  =====  =====  ============

The center interfaces used, at the same synthesis: crossbar output 262,
crossbar input 67, crossbar control 337, allocator request 100, allocator
grant 62, credit hint 480, configuration 589, errors 99 and reset 386 ps.

Bond nets
  The bond terminals are top-level M7 pins over ``xp_vport``, each joined
  to its pin by one via. The top adds nothing, so the partition's budget is
  the top's 50% in both modes, with the same driver and a load of 5 fF.

Credits to the top
  ``tx_credit`` leaves a register (99 ps). The top needs 60 um of wire
  (46 ps) and the count and hint update at the center (about 250 ps).

Die wrapper
  The outside share is 444.4 ps. With the wrapper's pins on the north edge
  beside the bond window, the top needs about 96 ps. The capture and update
  enables of the 654 boundary cells took 291 ps at the first synthesis.

Exceptions and held inputs
--------------------------

==========================================  ========================  =========================================
constraint                                  modes                     reason
==========================================  ========================  =========================================
``scan_en`` held at 0                       functional                normal operation (a layout flow may
                                                                      leave it open with ``scan_free``)
``scan_en`` held at 1                       scan shift                flops take their scan inputs
``scan_mode`` held at 0 and 1 (top)         functional, scan shift    the reset synchronizers' bypass and the
                                                                      clock gates follow it
``rst_n``, ``presetn`` held at 1 (top)      scan shift                the tester holds both resets inactive
``wrp_intest``, ``wrp_extest`` held at 0    functional, scan shift    each joins an input budget to a bond
and 1                                                                 output budget through one multiplexer
``set_max_delay`` from ``rst_n`` (888.8     functional                asynchronous assertion, synchronized
ps) and ``presetn`` (10 ns), hold cut                                 release
``set_max_delay`` between ``clk`` and       both                      two-flop synchronizers and held data
``pclk`` (one ``clk`` period), hold cut                               behind a synchronized strobe
10% derate on ``fakeregfile_64x64``         both                      typical view only
==========================================  ========================  =========================================

Holding the wrapper's test selects at 1 in scan shift times the paths
through the update flops at the tester's clock, so every path of the
boundary cells is timed in one of the two modes.

Reading the constraints
-----------------------

Each level has ``constraints/LEVEL_func.sdc`` and
``constraints/LEVEL_shift.sdc``, which set the mode and the period and read
the level's shared file. Three global variables change what they set:

* ``scan_free``: set by a layout flow before it reads the functional
  constraints, so that ``scan_en`` stays open. ``scan_mode`` stays held.
  A flow that repairs hold with the scan shift constraints instead needs
  no variable.
* ``skip_driving_cells``: set when a partition's timing views are written.
  The view would otherwise count the input driver into every arc.
* ``clock_tree_built``: set after the clock tree, before the constraints
  are read again. The clocks are then propagated and the budgets count from
  the register nearest the mean arrival.

The functional constraints release every value that the scan shift
constraints hold, so both can be read in turn in one session. The
constraints source the sign-off command's helper for the mean arrival from
``/opt/signoff``, so synthesis must be allowed to read that folder.

What was checked
----------------

We read each of the six files in OpenROAD against the first synthesized
netlist of its level (the top with the partitions as views written from
those netlists), in functional mode with and without ``scan_free`` and in
scan shift. ``check_setup -verbose`` reported nothing for the partitions,
and no name matched nothing. At the top it reported only the 21 scan
outputs of the partitions, which are tied low until the chains are
stitched. The early sign-off run passed its constraint checks at every
level, ``xp_port`` and ``xp_vport`` with the port budgets of this note added
to a copy of their configuration. Slack at the boundaries after layout was
not judged here.

Risks
-----

* The allocator loop needs 853 ps of 863.8 ps, and the top's share is 33 ps
  short of its estimate. The arbiter's worst path starts at the credit limit
  register (626 ps to the grant pin with ideal wires), so taking the exact
  count compare off the loop is the first remedy.
* The configuration inputs fill both sides. A register of the
  configuration in each partition would take them off the route stage, but
  routing would then use a new configuration one edge later than the
  specification states.
* The crossbar's select fan-out in the sending partition moved between
  264 and 390 ps from one synthesis to the next. Copies of the select
  register per slice of the flit would keep it inside its share.
* The scan inputs of the partitions are 35 ps short in functional mode with
  ``scan_en`` open, which costs the flow repair effort only.

Boundary slack from the first flat run
--------------------------------------

The first flat run (``make flat-timing``, 2026-12-21) timed an early routed
tile with the partitions' routed layouts from before the 45 ps floor below.
Extraction of that tile met layout faults, so its figures are estimates and
the run is no pass. Each instance's worst slack on paths that cross its
boundary, in functional mode:

=========  =======  ================  ===============
instance   ports    setup at SS (ps)  hold at FF (ps)
=========  =======  ================  ===============
u_port_n   inputs   0.3               55.1
u_port_n   outputs  -85.3             37.6
u_port_e   inputs   26.4              5.6
u_port_e   outputs  26.8              41.1
u_port_s   inputs   23.3              49.6
u_port_s   outputs  -4.3              70.9
u_port_w   inputs   -5.3              13.4
u_port_w   outputs  40.9              39.2
u_vport    inputs   -11.5             -2.8
u_vport    outputs  67.5              53.4
=========  =======  ================  ===============

The worst output is ``u_port_n``'s ``tx_flit`` on the north link, whose
top share is the longest. Hold on ``xb_in_flit`` at FF had 110 ps to spare
on ``u_port_e``, so the crossbar data arrive far later than 0 ps. After
this run the partitions' crossbar and grant inputs were given a minimum
arrival of 45 ps in both modes (a top register's clock to output, a gate
and the wire from the centre), which took the partitions' setup misses
from -80 and -68 ps to -16 and -7 ps. The maximum budgets are unchanged.
The rebudget from a clean flat run of the final tile is recorded in
`Rebudget from the clean flat run`_.

Second budgets
--------------

The routed partitions on the 45 ps floor gave these boundary slacks at SS
(the router's extraction of each partition alone, against the first
budgets):

==================  ===========  ============  ==========================
port group          ``xp_port``  ``xp_vport``  note
==================  ===========  ============  ==========================
``xb_out_flit``     +39.0 ps     +30.1 ps      sending side of the
                                               crossbar
``xb_in_flit``      -11.9 ps     +3.0 ps       receiving side; sign-off
                                               read -16.1 ps in
                                               ``xp_port``
``sa_req_*``        -12.0 ps     -4.3 ps       allocator loop, out
``sa_grant``        -3.1 ps      -2.1 ps       allocator loop, in
``tx_flit``         -10.1 ps     n/a           link output
==================  ===========  ============  ==========================

The receiving side of the crossbar keeps only a pin buffer and the output
register's enable gate, and its register is clocked up to 27 ps before
the register that the budgets count from. The sending side had 30 ps to
spare. The second budgets move 20 ps from the sender to the receiver:

====================  ==================  ======  =====  =====  =====
interface             ports               budget  share  keeps  top
                                          (ps)    (%)
====================  ==================  ======  =====  =====  =====
crossbar output       ``xb_out_flit``     440     49.5   423.8  321.2
crossbar input        ``xb_in_flit``      745     83.8   118.8
====================  ==================  ======  =====  =====  =====

The top's share of the crossbar path is unchanged. All other budgets stay
as in the first record. The allocator loop is short on both sides of
every partition and is not moved: its top share was already 33 ps under
the first estimate (see Risks).

Boundary slack on the second budgets
------------------------------------

The second flat run (``make flat-timing``, 2026-12-21) timed the routed
tile after its ECO stage with the partitions' final layouts of the second
budgets above, in both modes at SS and FF. Extraction of the top met one
short between two nets, whose wires are then timed on approximate
parasitics, so these figures are estimates and the run is no pass.

======  ========  ========  ========  ========
mode    setup at  setup at  hold at   hold at
        SS (ps)   FF (ps)   SS (ps)   FF (ps)
======  ========  ========  ========  ========
func    -53.2     +105.9    +10.2     -2.5
shift   +4131.3   +4565.1   +10.2     -2.5
======  ========  ========  ========  ========

Each instance's worst slack on the paths through its ports, in functional
mode:

=========  =======  ================  ===============
instance   ports    setup at SS (ps)  hold at FF (ps)
=========  =======  ================  ===============
u_port_n   inputs   -21.2             56.4
u_port_n   outputs  -46.9             61.0
u_port_e   inputs   -49.8             -0.1
u_port_e   outputs  14.8              39.2
u_port_s   inputs   -53.2             68.1
u_port_s   outputs  -31.0             42.9
u_port_w   inputs   -19.1             7.1
u_port_w   outputs  4.3               55.3
u_vport    inputs   4.2               -1.2
u_vport    outputs  26.7              37.4
=========  =======  ================  ===============

The port groups that miss:

* ``rst_n`` into every ``xp_port`` (-19.1 to -53.2 ps). The core reset's
  synchronised release runs from one register at the centre to about
  14,000 synchronous reset pins across the tile. The partition keeps
  413.8 ps of it, so the top's fan-out tree is the short side.
* ``tx_flit`` of ``u_port_n`` (-46.9 ps) and ``u_port_s`` (-31.0 ps), and
  ``rx_flit`` of the same two (-20.5 and -10.1 ps). These are the north
  and south links, which pass the centre first. The tile's own timing
  with the partitions' views reads them as the worst paths too.
* ``xb_out_flit`` of ``u_port_n`` (-1.5 ps) and ``xb_in_flit`` of
  ``u_port_s`` (-2.4 ps), the crossbar between the two farthest
  placements.
* Hold at FF on ``u_port_e``'s ``rx_flit`` (-0.1 ps) and ``u_vport``'s
  ``z_rx_flit`` (-1.2 ps), inputs straight from the tile's ports, which
  the partitions time against their own input budgets alone.

The allocator loop met in flat timing at every instance, by at least
12.8 ps at ``sa_grant`` and 4.3 ps at ``sa_req_vc``, while each partition
alone misses at ``sa_grant`` by 1.8 to 3.6 ps, so those misses are a matter
of the split between the partitions and the top. We have not set new
budgets from this run, since its extraction is approximate on two nets and
the north and south links and the reset tree still miss.

Repeater stations
-----------------

The north and south links are the tile's longest routes, and they pass the centre before they reach
``u_port_n`` and ``u_port_s``. The repair on global routes left them with small buffers wherever it found
room, and they missed setup by 42.2 ps at sign-off. They now have stations of their own, which the placement
stage fixes with the port buffers before global placement and keeps from the repairs:

* a port buffer in the row next to each pin, in the north strip above ``xp_vport`` or in the south arm's first
  rows;
* a turn station where the run leaves the vertical arm, in 60 um of rows below ``xp_vport`` for the north link
  and in 45 um of rows from 15 um above ``u_port_s``'s pins (88 um) for the south link;
* a middle station halfway between the turn station and the partition's pin, at the turn station's height;
* for outputs, a fourth repeater beside the partition's pin, in the rows below ``u_port_n`` or above
  ``u_port_s``.

The outputs' fourth repeater is there for the partition's sake. ``xp_port``'s view charges its output about
2.3 ps/fF at SS (220 ps at 2.9 fF, 266 ps at 23 fF), and its budget assumes 10 fF. Beside the repeater the
pin drives about 5 um and 3.2 fF, against 120 um and 22 fF straight to the turn.

The runs of the placed tile (commit ``c36b1db``), as spans of each net's pins:

=============================================  =========  =============  =============
run                                            layer      north link     south link
=============================================  =========  =============  =============
port buffer to turn station, and back          M7         98 to 159 um   97 to 148 um
turn station to middle station, and back       M6, M4     26 to 85 um    51 to 61 um
middle station to partition pin or repeater    M6, M4     83 to 100 um   63 to 117 um
partition pin to partition repeater            M3 to M5   1 to 10 um     1 to 10 um
=============================================  =========  =============  =============

Over ``xp_vport`` the top has M7 alone. Elsewhere the global router holds these nets to M4 to M7 and to a
tenth over the span of their pins plus 5 um (below), and the detailed router follows its guides.

Station places
~~~~~~~~~~~~~~

The first stations stood in about 10 um of rows along the partitions' pin edges. The south link's runs then
crossed the centre within about 15 um of ``u_port_s``'s pins, where its crossbar pins leave too, and the
detailed router left 1,119 of the tile's 2,759 markers (besides the bond terminals') at that corner. Each side
of the centre carries about 2,450 nets across 4,729 tracks, which fits only when the link's runs and the two
partitions' crossbar buses spread over the arm's whole height. So the turn stations spread over 60 um of rows
below ``xp_vport`` and 45 um above ``u_port_s``, and each run crosses the centre at its station's height:

* The south link's stations start 15 um above ``u_port_s``'s pins, which leaves those rows to its crossbar
  pins. Its runs to and from the south edge grow with the stations' height, and over 60 um of rows its outputs
  missed setup by 17.4 ps after routing, on runs of up to 163 um.
* The north link's bits take the rows in order of their runs' length. The eastern bits, whose runs to
  ``u_port_n`` are longest, stand nearest ``xp_vport`` and the western bits deepest. Spread in turn instead,
  bits 0 to 20 missed setup after the clock tree by up to 33.9 ps.
* A middle station halves each run from a turn station to a partition, since runs of up to 188 um of M4 and M6
  came to 44 to 51 fF and 96 to 113 ps of wire at SS after routing, where the table below prices 187 um at
  39 ps. The 8 credit inputs, whose loads are the top's own logic, go without.

Each north run over ``xp_vport`` takes an M7 track that runs clear down the whole partition and the centre
below it, away from the terminal columns, the window's supply tracks beside them and the M7 straps. The 654
such tracks nearest the tile's centre line run from 93.0 to 171.7 um, and each run's strip buffer and stations
stand on its track. The pins keep mesh order on every track of the link's span (103.8 to 158.3 um), and the
short wire from a pin to its buffer makes the step in the strip. With stations under the pins, about 100 runs
found no clear track and the router stacked up to three on one.

Trial placements of this tile, with the router's routability check (a first detailed route of a copy) and the
timing of the tree stage, decided these places (``runs/2026-12-22-link-stations.rst``).

Sizes
~~~~~

Each stage is priced as in the wire delay table: the cell's delay at SS into the lumped wire and the next
input (input slew 30 ps), plus the Elmore delay of the wire. Every long run gets ``BUFx12f_ASAP7_75t_SL``,
and each output port buffer ``BUFx6f_ASAP7_75t_SL``, which drives a few microns and the 10 fF outside:

=============================================  ========  ======  ======  ======
stage                                          load      cell    wire    stage
=============================================  ========  ======  ======  ======
strip buffer over ``xp_vport``, 99 um of M7     16.9 fF   25.2    11.9    37.1
the same run with ``BUFx8_ASAP7_75t_R``         15.4 fF   54.9    10.0    64.9
turn to ``u_port_n``, 187 um of M6 (longest)    34.0 fF   31.2    39.1    70.3
turn to ``u_port_n``, 124 um of M6 (median)     22.9 fF   27.3    17.7    45.0
partition repeater to turn, 182 um of M6        34.4 fF   31.3    39.7    71.0
turn to strip buffer, 99 um of M7               15.8 fF   24.8    10.5    35.3
output port buffer into 10 fF                   10.5 fF   26.0    0       26.0
=============================================  ========  ======  ======  ======

All figures are in ps. ``BUFx12f_ASAP7_75t_SL`` saves 28 ps a stage against the table's ``BUFx8_ASAP7_75t_R``
and costs 2.3 fF of input, which the stage before carries. Its RVT twin is 13 ps slower at these loads.

The top's shares of the link paths are 863.8 ps less the outside 488.8 ps and what the partition keeps. The
stations were first priced with the table above. On the routed tile the runs to the partitions came to 44 to
51 fF for up to 188 um and 96 to 113 ps of wire at SS, over twice the table's Elmore figure, which is why each
now has a middle station. The worst bit of each path on the tile of commit ``c36b1db`` after its ECO (the layout
tool's extraction, SS):

============  ===========  ===================  ====================
path          top's share  worst bit            slack at SS
============  ===========  ===================  ====================
north input   231.2 ps     ``rx_flit[294]``     +22.5 ps
north output  201.2 ps     ``n_tx_flit[303]``   +36.4 ps
south input   231.2 ps     ``rx_flit[263]``     +28.8 ps
south output  201.2 ps     ``s_tx_flit[245]``   +34.5 ps
============  ===========  ===================  ====================

Sign-off's figures for the tile of commit ``5377457``, whose ECO adds hold buffers and LVT swaps to this
layout, are in ``runs/signoff/xp_top.txt`` (setup +11.3 ps at SS).

North strip
~~~~~~~~~~~

The strip holds 327 ``BUFx12f`` (0.972 um) and 327 ``BUFx6f`` (0.540 um), 494 um of row. Its rows run 94 um
between the partitions' halos, so six rows are the least that can hold them. We keep them at about half full,
which takes nine rows (2.43 um) above the 1.08 um halo, or 3.5 um from the north edge to ``xp_vport``. These
cells take 134 um2 against the plan's 67 um2, which assumed the smallest buffer. The trial run had ten rows
(3.78 um).

Wider or spaced routing
~~~~~~~~~~~~~~~~~~~~~~~

A rule of double width or spacing takes two tracks for each run. Nowhere on the links' path do the tracks
allow that:

============================================  ==========  ========  ==========  ===========================
region                                        layers      tracks    link runs   with the rule
============================================  ==========  ========  ==========  ===========================
over ``xp_vport``, middle third               M7          1,162     654         1,308, more than the tracks
west side of the centre (north link)          M2, M4, M6  4,629     654 of      3,081 (67%), where the
                                                                    2,427       tightest gcells are at 122%
east side of the centre (south link)          M2, M4, M6  4,629     654 of      3,171 (69%)
                                                                    2,517
south arm, middle third                       M7          1,264     654         1,308, more than the tracks
============================================  ==========  ========  ==========  ===========================

The M7 tracks are those clear of the bond terminals, straps and supply vias over the whole height of
``xp_vport`` or of the south arm. The crossings are the global route's counts of the placed tile below.

The links use no non-default rule. Instead the global router holds every link net between stations, port
buffers and partition pins to M4 to M7 and to the span of its pins and a tenth, plus 5 um (``tools/README.rst``
names the setting). Without it about 100 of the 654 north runs went round ``xp_vport`` on M3 (200 um and up to
210 ps) where a column was busy at one end, and south runs stepped along M2 to M4 through the centre (394 ps of
slew at ``u_port_s``). These nets are kept from the repairs, so a detour would stay. The limits are dropped
before detailed routing, which keeps to the global route's guides.

The global router does not count the bond terminals as blockages, since they are pins of the bond nets. With
cells at both ends of each run it put runs into the terminal columns, where the detailed router shorted them
(1,295 M7 shorts). The placement stage therefore blocks M7 along each terminal column, between the terminals
and two pitches clear of them, and the route stage takes the blockages out before it writes the routed
database.

Port buffers
~~~~~~~~~~~~

Every other port has a buffer of the top's own in the row next to its pin. The cluster pins stand over
``u_port_n`` and ``u_port_w``, so their buffers stand in the first rows beyond those partitions, at the pin's
x. A buffer drives the long run on ``BUFx12f_ASAP7_75t_SL`` where there is one: every input of a planar link,
every input that goes into a partition and every cluster output. All others get ``BUFx6f_ASAP7_75t_SL``.

======  =======  ============  =============  ==================================================
edge    ports    ``BUFx12f``   ``BUFx6f``     where
======  =======  ============  =============  ==================================================
north   1,038    423           615            north strip (654), rows below ``u_port_n`` (384)
south   1,756    636           1,120          south arm (1,372), rows above ``u_port_w`` (384)
west    736      333           403            rows of their pins, from the west edge
east    654      327           327            rows of their pins, from the east edge
======  =======  ============  =============  ==================================================

The bond ports (654) have none of the top's own, as the plan's Port buffers section sets out. ``clk`` and
``pclk`` reach their trees' first buffers, ``scan_en`` has a tree of its own, and 14 APB inputs are read by
nothing.

Routed, the longest horizontal runs did not keep to this estimate. Among their parallel neighbours they carry
0.24 to 0.26 fF/um, and the detailed router lengthened some by up to 60%, so a 181 um run gave 116 ps of wire and
349 ps of slew at ``u_port_n``. The longest runs therefore need a second station halfway, which is not yet in
the flow.

All figures of this section are from the placed and routed tile of 2026-12-21 in ``build/next``, uncommitted
work, with a north strip of 3.78 um (``runs/2026-12-21-port-buffers.rst``).

Rebudget from the clean flat run
--------------------------------

The first clean flat run timed the release layout (commit ``a780193``,
rebuilt bit for bit from commit ``82ee2d7`` on a fresh build folder on
2026-12-22) across both levels at SS and FF, in both modes, with every net
extracted and no layout fault. It missed in two places:

* Setup at SS, -5.4 ps, from ``rst_n`` into ``u_port_s``'s
  ``rx_credit[1]``. The path is the reset's asynchronous assertion, which
  the top bounds to one period with ``set_max_delay -ignore_clock_latency``.
  The port's input delay was counted from the clock's mean arrival (306.9 ps
  at SS), while the bound ignores the capture clock's latency (251 ps at that
  register), so the bound left the assertion 582 ps instead of a period. The
  top's own timing read +80 ps there, because a partition's view counts its
  internal clock latency into the arc. The synchronised release of the same
  reset met flat timing by 185 ps.
* Hold at FF, -4.1 ps, from ``z_rx_flit`` into ``xp_vport``'s capture cells.
  Their clock comes about 20 ps after the tile's mean arrival, and the
  partition alone had met them with the 0 ps minimum of its budget.

The rebudget moves two constraints and keeps every other budget:

===========================  ============================  ============================
constraint                   before                        after
===========================  ============================  ============================
bond inputs of ``xp_vport``  minimum 0 ps                  minimum -10 ps (10 ps of
                                                           hold margin kept in the
                                                           partition)
``rst_n``, ``presetn`` at    delay 0 ps from the clock's   delay 0 ps from the clock
the top, functional mode     mean arrival                  edge, as the bound ignores
                                                           latency
===========================  ============================  ============================

Every other interface met in the first run at SS and FF in both modes, with
the slack in the tables below, so its budget is kept. The thinnest were the
north link's outputs (8.0 ps of setup at SS) and the west link's inputs
(7.7 ps of hold at FF). Rebuilding the levels on the new set showed the
tile's clock feeds as the cause of most of the gap between the top's own
timing and flat timing: the feed balance read the partitions' clock pins
late and their insertion from the view's tree paths, which left the
partitions' registers 17 to 35 ps before the top's. Flat timing counts the
tile's port budgets from the mean arrival of every register, so the tile's
outputs lost up to 30 ps there. The balance now reads both levels midway
between early and late, takes each partition's register mean from its view
session and aims the partitions 6 ps before the top, within 6 ps. The ECO
stage also repairs the top's last setup misses on the extracted routes.

The second flat run timed the rebuilt layouts (commit ``78eaf1f``, build
folder of 2026-12-22). It passes at SS and FF in both modes: setup +9.4 ps at
SS and hold +5.6 ps at FF in functional mode, hold +5.9 ps in scan shift. The
partitions' reference registers lie within 10 ps of the top's (clock arrival
check). Both runs' reports are kept in ``runs/flat``, and the tables below
are written from them by ``scripts/budget_tables.py``. Budgets are given as
maximum/minimum delay in ps at the functional period.

Each instance's worst slack on paths through its ports, in functional mode:

========  =======  ==============  =============  ===============  ==============
instance  ports    first SS setup  first FF hold  second SS setup  second FF hold
========  =======  ==============  =============  ===============  ==============
u_port_n  inputs   26.5            71.4           39.4             67.1
u_port_n  outputs  8.0             64.4           17.2             55.5
u_port_e  inputs   15.3            10.9           48.2             15.5
u_port_e  outputs  32.0            54.5           34.5             51.9
u_port_s  inputs   -5.4            67.1           35.6             63.9
u_port_s  outputs  20.0            60.9           9.4              74.3
u_port_w  inputs   10.3            7.7            44.5             16.0
u_port_w  outputs  8.5             53.4           35.5             52.0
u_vport   inputs   16.4            -4.1           49.8             5.6
u_vport   outputs  37.1            57.7           36.3             66.8
========  =======  ==============  =============  ===============  ==============

In scan shift the hold figures are the same as in functional mode, except
``u_vport`` in the second run (inputs +5.9 ps, outputs +63.3 ps), and setup
has over 4.5 ns everywhere.

Each interface's budget and its worst instance, in functional mode
(``xp_port`` over its four placements):

=================  ======  ======  ==============  =============  ===============  ==============
interface          before  after   first SS setup  first FF hold  second SS setup  second FF hold
=================  ======  ======  ==============  =============  ===============  ==============
link input         720/0   720/0   47.9            7.7            50.7             15.5
link output        690/0   690/0   8.0             54.5           9.4              51.9
crossbar output    440/0   440/0   32.8            102.1          34.4             110.4
crossbar input     745/45  745/45  36.7            112.3          35.6             82.6
crossbar control   450/45  450/45  209.5           71.4           191.4            67.1
allocator request  740/0   740/0   34.7            53.4           34.5             55.5
allocator grant    775/45  775/45  64.0            117.9          48.6             111.7
credit hint        280/45  280/45  50.8            108.1          65.5             108.7
configuration      250/0   250/0   133.9           78.0           128.3            73.8
errors             650/0   650/0   110.2           74.5           162.7            70.5
reset              450/0   450/0   -5.4            120.5          95.2             175.9
scan inputs        655/0   655/0   72.8            61.8           78.7             71.3
scan outputs       715/0   715/0   41.0            79.1           56.4             80.4
=================  ======  ======  ==============  =============  ===============  ==============

==================  =======  =========  ==============  =============  ===============  ==============
interface           before   after      first SS setup  first FF hold  second SS setup  second FF hold
==================  =======  =========  ==============  =============  ===============  ==============
crossbar output     440/0    440/0      70.3            118.1          62.9             121.4
crossbar input      745/45   745/45     58.7            71.0           72.3             81.2
crossbar control    450/45   450/45     178.4           83.9           227.9            104.5
allocator request   740/0    740/0      37.1            57.7           36.3             79.8
allocator grant     775/45   775/45     74.9            142.8          65.2             128.6
credit hint         280/45   280/45     37.9            151.9          59.7             139.1
configuration       250/0    250/0      388.1           85.9           406.2            86.1
errors              650/0    650/0      146.8           64.3           204.0            68.2
reset               450/0    450/0      16.4            145.0          229.6            147.1
scan inputs         655/0    655/0      121.1           67.4           115.9            61.9
scan outputs        715/0    715/0      122.5           92.9           119.4            100.3
bond input          444.4/0  444.4/-10  92.8            -4.1           107.4            5.6
bond output         444.4/0  444.4/0    77.3            64.2           68.0             66.8
credits to the top  595/0    595/0      215.2           115.2          217.2            111.9
wrapper controls    550/0    550/0      41.8            35.6           49.8             39.5
wrapper output      615/0    615/0      151.6           96.6           105.4            109.7
==================  =======  =========  ==============  =============  ===============  ==============

The tile's own ports, whose budgets are the specification's shares:

========================  =====================  =================  ==============  =============  ===============  ==============
interface                 before                 after              first SS setup  first FF hold  second SS setup  second FF hold
========================  =====================  =================  ==============  =============  ===============  ==============
planar link inputs        488.8/0                488.8/0            43.4            7.7            28.5             15.5
planar link outputs       488.8/0                488.8/0            8.0             54.5           9.4              51.9
bond inputs               444.4/0                444.4/0            92.8            -4.1           107.4            5.6
bond outputs              444.4/0                444.4/0            77.3            64.2           68.0             66.8
local port inputs         400/0                  400/0              72.0            7.3            65.5             16.4
local port outputs        400/0                  400/0              52.0            32.3           78.0             26.6
cluster inputs            444.4/0                444.4/0            183.5           4.0            173.7            10.7
cluster outputs           444.4/0                444.4/0            105.5           43.4           119.7            37.5
APB inputs (pclk)         5000/0                 5000/0             4129.9          7.0            4110.7           6.9
APB outputs (pclk)        5000/0                 5000/0             4766.5          48.1           4776.9           47.3
scan and wrapper inputs   444.4/0                444.4/0            41.8            10.3           49.8             20.5
scan and wrapper outputs  444.4/0                444.4/0            36.3            39.7           56.4             38.4
core reset                bound at mean arrival  bound at pin edge  -5.4            -              174.6            -
APB reset                 bound at mean arrival  bound at pin edge  9912.8          -              9975.3           -
========================  =====================  =================  ==============  =============  ===============  ==============

The core reset's row is the assertion bound of the first bullet above, and
the reset's release is timed as a partition input (the reset rows of the
partitions' tables).
