Tile on the second budgets: port buffers, slew limit and a whole route after repair
===================================================================================

The tile was rebuilt from synthesis on the partitions' final views of the second budgets (``build/next``). Three
changes to its flow came first:

* Every port that reaches the top's own logic gets a buffer of its own (BUFx6f, 1,522 of them), placed with the
  rest and kept from the repairs. Bond nets and link ports that go only into a partition already reach that
  partition's port buffers.
* A limit of 250 ps on every pin's slew for the repairs. The partitions' views and the top's ports carry no
  limit, so the repair left the north link's outputs unbuffered: the first route of this series read
  ``n_tx_flit`` at 920 ps of slew and -301.9 ps of setup after global route, and its detailed route went from
  40,292 to 58,785 markers in its first two iterations before it was stopped.
* (see the table) A whole global route after the repair on global routes.

Three variants were run side by side from the same placement flow, with the slew limit in all of them:

======  =============================================  ==================  ===================  ================
run     change                                         after repair (GR)   router markers       stopped at
======  =============================================  ==================  ===================  ================
A       none                                           -127.7 ps           8,570 (iteration 7)  stopped
B       every north link bit buffered below            -158.1 ps           8,694 (iteration 7)  stopped
        ``xp_vport`` (654 buffers in 6 rows)
C       a whole global route after the repair, in      -104.6 ps           657 at the end       finished
        place of the incremental one's end
======  =============================================  ==================  ===================  ================

The incremental route that ends the repair left 16,617 tracks of overflow, which its own passes brought down to
15,734 tracks over 115% of what detailed routing can fill. A whole route of the repaired netlist gave back the
spread of the first one (4.8% of the die above 100%, tightest 129%), and detailed routing then converged: 11,042,
3,909, 2,645, 349, 195 ... 6 markers. The 654 markers left at its end were M7 minimum area at the bond terminals,
where the router's via stood alone because the terminal's metal was drawn after routing, and 3 shorts. Run C read
-59.1 ps of setup at SS after extraction (``n_rx_flit`` and ``s_rx_flit`` into ``u_port_n`` and ``u_port_s``
through two BUFx2 that the repair on global routes had put there) and +5.0 ps of hold at FF.

Run C's change went into the flow. The next run draws the bond terminals' metal before detailed routing, as the
partitions do with their bond pins, and adds an ECO stage on the routed tile for the last setup misses.

Port buffers and their nets
---------------------------

The flow of run C, with the bond terminals' metal drawn before detailed routing as well, made the routed tile's
markers climb to 14,558 in its fourth iteration (9,331 M6 shorts where the router could not get past the
terminals' fixed metal), so the metal is again drawn after routing. The same flow without that change (``make
BUILD=build/next``, the first tile on the committed scripts) repeated run C to the marker: 657 at the end, 3 of them
real (one M2 short between net2487 and net34424 at 177.24, 88.44 um), and -59.1 ps; the ECO stage took it to
-44.4 ps. Its whole sign-off run (below) found 752 combinational loops and fighting drivers on the output ports:
the port buffer had moved each output port to a new net, while a netlist joins a net to the port of its name.

Two rebuilds tried to mend that, each from synthesis:

======  ==============================================  ==================  ==============  ======================
run     port buffers                                    after repair (GR)   router at end   extracted setup at SS
======  ==============================================  ==================  ==============  ======================
6a      cells moved to the new net; every port but      -483.2 ps           194 markers,    -151.0 ps
        bond, clock and north link buffered (4,138)                         1,631 in all
6b      cells moved to the new net; ports that reach    -362.2 ps           156 markers,    -67.8 ps, hold -2.1 ps
        the top's logic (1,522), as in run C                                3,393 in all
======  ==============================================  ==================  ==============  ======================

Both diverged from run C, since moving the cells in place of the port gives the nets another order in the
database, and both ended with shorts that extraction reports on hundreds of nets. The flow now keeps run C's
connections and order and has the two nets trade names instead, so that each output port's net carries the
port's name; the cluster outputs' fixed nets, and the scan outputs whose ports the chains take over, are named to
match.
