Link stations spread over the centre
====================================

The tile of commit ``5497e08`` routed with 4,067 router markers, of which
1,308 are the bond terminals' own (one off-grid wire and one small area each,
gone once the terminal metal is drawn). Of the other 2,759, 1,119 lay within
20 um of the north-west corner of ``u_port_s``, where the south link's runs
turn east past the partition's crossbar pins, and most of the rest at the
south-west corner of ``xp_vport``, in the bond window's M7 and at the cluster
pins over the partitions. The routability check of the laypnr router (a first
detailed route of a copy of the placed tile, ``tools/README.rst``) found
331,962 violations there, 13% of the die asking for more than the router
fills with ease.

Causes
------

* The turn stations of both links stood in about 10 um of rows along the
  partitions' pin edges, and each run's length was held to its span plus a
  tenth and 5 um. The south link's 654 runs therefore crossed the centre in
  the 15 um above ``u_port_s``'s pins, the same rows that its crossbar pins
  leave through. Each side of the centre carries about 2,450 nets across
  4,729 tracks, which fits only when the runs spread over the arm's height.
* The north link's pins stand on every M7 track of the link's span, and about
  a third of them over a terminal column or a window supply track. Those runs
  had no straight M7 track down ``xp_vport``. The router stacked up to three
  nets on one track (``port_net_2181``, ``port_net_2190`` and
  ``link_net_394`` on x = 137.36 um, from 165.8 to 257.7 um).
* The cluster bus pins over ``u_port_n`` and ``u_port_w`` are of the least
  length at the die's edge, and the router reached many of them through an M6
  step that shorts against the partition below (about 110 markers).

Trials
------

Each trial placed the tile from the same floorplan and partitions, in a work
tree of its own with ``THREADS=4``. The routability check ran on the tree
stage's database.

======  ==========================================  ============  ============  ========================
trial   change over the row above                   routability   setup after   router markers
                                                    check         the tree      (besides terminals),
                                                                                setup after routing
======  ==========================================  ============  ============  ========================
before  commit ``5497e08``                          331,962       +14.9 ps      2,759, -50.6 ps
A       stations 30 um deep, north pins on clear    277,799       +14.9 ps      2,475, -50.6 ps
        tracks out of mesh order
B       A, placement swells cells above 80% of      129,723       +20.8 ps      not routed
        the tracks
C       mesh order again with the runs on clear     93,166        -13.2 ps      about 600 when
        tracks, stations 60 um deep, swelling                                   stopped
        above 65%
D       C, south stations from 15 um above          42,674        -33.9 ps      not routed
        ``u_port_s``
E       D, north stations by run length (longest    116,198       +13.0 ps      234, -50.6 ps
        nearest ``xp_vport``)
F       E, cluster pins 0.6 um long                 not run       +16.5 ps      0, -42.4 ps
G       F, middle stations                          not run       +15.8 ps      0, -16.2 ps
H       G, south stations 45 um deep                not run       +19.2 ps      0, +26.0 ps
======  ==========================================  ============  ============  ========================

Trial A broke the mesh order of the north and south pins, which the
specification requires (a north bit's pin at the x of its south partner), and
was not kept. The swelling's result moves by tens of thousands of violations
between placements (the target of 80% gave 279,619 on C's pins and stations),
so the check's figures are read by the tens of thousands, not closer.

In trials E and F the last misses were north and south link runs from a turn
station to a partition, of up to 188 um of M4 and M6: 44 to 51 fF and 96 to
113 ps of wire at SS after extraction, with 289 to 340 ps of slew at the
partition's pin. The repairs cannot touch these kept nets, so a middle station
now halves each of them (trial G). Its global route missed setup by 41.6 ps on
crossbar paths before the repair on global routes and by 4.7 ps after it,
against 113.8 ps and 60.4 ps on the tile before. After its ECO it still missed
by 10.2 ps, on south link runs between the deepest turn stations and the south
edge (up to 163 um, 103 ps into an output port buffer), so the south stations
take 45 um of rows in trial H, which is the flow of commit ``c591f2a``.

Not checked
-----------

The routability check and the setup figures of the trials are the layout
tool's own, not sign-off's. The trials' routed layouts were not signed off.
