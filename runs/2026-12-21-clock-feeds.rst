Clock feeds balanced on the routed tile
=======================================

Flat timing of the signed-off tile (commit ``90ce0b3``, ``make check-clocks``)
found every partition's reference register clocked before the top's at SS:
``u_port_n`` by 38.6 ps, ``u_port_w`` 32.2 ps, ``u_port_s`` 29.5 ps,
``u_vport`` 26.1 ps and ``u_port_e`` 24.4 ps. Inside each partition the
registers at the ports sat within a few picoseconds of their own reference,
so the offset came from the top's feeds. The north and south link flits,
launched by the top and captured in ``u_port_n`` and ``u_port_s``, lost
it, and sign-off of that tile missed setup by 42.2 ps on them.

Cause
-----

The tree stage feeds each partition through a chain of tree buffers 60 um
apart from the root and balances the chains, a delay buffer at a time,
against the mean arrival of the top's registers. It does so on placement
estimates, which read the long feed wires slower than they are routed. We
timed the same database three ways (clock pin of the partition plus the
insertion of its timing view, against the top's registers, at SS):

==========  ==============  ==============  ==============
instance    placement       global route    extraction
            estimate (ps)   estimate (ps)   (ps)
==========  ==============  ==============  ==============
top         311.0           331.7           311.4
u_port_e    302.1           322.0           308.8
u_port_n    300.5           299.3           293.2
u_port_s    309.9           331.7           297.8
u_port_w    304.6           296.4           295.6
u_vport     316.0           312.3           302.4
==========  ==============  ==============  ==============

The global routes are no better a guide than the placement (``u_port_s``
reads level with the top there and 14 ps early after extraction), so the
balance is made on the routed database.

Fix
---

The ECO stage (``flow/tile_eco.tcl``) now extracts the routed tile,
balances the feeds against the top's registers within 4 ps with the same
procedure as the tree stage (``flow/tile_feeds.tcl``), places only the new
delay buffers, removes the wires of the nets they touch and routes those
again, and then runs the repair of the routed layout as before.

Trial
-----

A trial ran the new ECO stage on the signed-off tile's route (scratch
build of 2026-12-21, uncommitted work equal to commit ``97e74ed``):

===================================  ======================  ======================
figure (layout tool, SS and FF)      ECO stage before        with the feeds
===================================  ======================  ======================
delay buffers added                  none                    5
setup before the repair              -58.2 ps                -73.7 ps
setup after the repair               -42.2 ps (-3.05 ns)     -0.6 ps (-0.001 ns)
hold at FF                           +5.6 ps                 +3.7 ps
router markers at the end            1 short                 0
===================================  ======================  ======================

Setup first got worse, since the partitions' outputs into the top now
launch later, but the repair then closed what was left. The trial's layout
was not signed off: the tile was rebuilt on the new floorplan right after.
The balance uses each view's insertion and the late arrival at the
partition's clock pin, while ``make check-clocks`` measures midway between
early and late inside the partitions, so the two differ by a few
picoseconds.
