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

======  =============================================  ==================  ==================  ================
run     change                                         after repair (GR)   router markers      stopped at
======  =============================================  ==================  ==================  ================
A       none                                           -127.7 ps           8,570 (iteration 7)  stopped
B       every north link bit buffered below            -158.1 ps           8,694 (iteration 7)  stopped
        ``xp_vport`` (654 buffers in 6 rows)
C       a whole global route after the repair, in      -104.6 ps           657 at the end       finished
        place of the incremental one's end
======  =============================================  ==================  ==================  ================

The incremental route that ends the repair left 16,617 tracks of overflow, which its own passes brought down to
15,734 tracks over 115% of what detailed routing can fill. A whole route of the repaired netlist gave back the
spread of the first one (4.8% of the die above 100%, tightest 129%), and detailed routing then converged: 11,042,
3,909, 2,645, 349, 195 ... 6 markers. The 654 markers left at its end were M7 minimum area at the bond terminals,
where the router's via stood alone because the terminal's metal was drawn after routing, and 3 shorts. Run C read
-59.1 ps of setup at SS after extraction (``n_rx_flit`` and ``s_rx_flit`` into ``u_port_n`` and ``u_port_s``
through two BUFx2 that the repair on global routes had put there) and +5.0 ps of hold at FF.

Run C's change went into the flow. The next run draws the bond terminals' metal before detailed routing, as the
partitions do with their bond pins, and adds an ECO stage on the routed tile for the last setup misses.
