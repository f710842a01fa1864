Surviving mutants of the top-level bench
========================================

Sign-off's mutant run of the top (``--only lock,design,bench,coverage,mutants``, 2026-12-21) catches 28 of 30
mutants of the whole set and 16 of 20 of the control set, with 4 more proved equivalent (90, 106, 107, 111).
Its bounded proof leaves six survivors. We matched each to its arbiter slot in the mutated netlist (slot ``s`` of
output ``o`` is fed by input ``s`` below ``o`` and by ``s + 1`` from ``o`` on) and find all six unobservable at the
pins, so no test was added for them:

======  =======  ===============================================  =================================================
id      set      mutation                                         why no pin can show it
======  =======  ===============================================  =================================================
24      all      east output: order bit between south channel 3   south to east is an illegal route, so south
                 and local channel 0 inverted when local wins     channel 3 never requests east
26      all      east output: grant of south channel 0 held low   south never requests east
95      control  north output: update condition of the pair       vertical to north is illegal, so the bit is never
                 (west channel 0, vertical channel 3) inverted    read
96      control  west output: grant term of north channel 2       north to west is illegal, so the slot never
                 inverted                                         requests, and no request gives no grant
98      control  north output: grant of vertical channel 0 held   vertical to north is illegal
                 low
109     control  ``u_port_s``: channel 3's head pointer keeps     every access goes through ``entry_add(head,
                 its value through reset                          offset)`` and the occupancy is 0 after reset, so a
                                                                  head left elsewhere is a rotation of an empty ring
======  =======  ===============================================  =================================================

An illegal flit is dropped in the input register before it can request, so the five arbiter slots above never see
a request. A counter on the arbiters' requests over all 12 bench runs, in a scratch copy outside the project,
counted every legal (input, channel) pair on every output hundreds to thousands of times and every illegal pair
zero times, ``bad_headers`` included; the ``contention`` run already sweeps every legal pair on every output. For
109, the south port's input unit and its mutant ran side by side in a scratch bench with random traffic biased to
channel 3, illegal routes, grants by the allocator's rule and about 400 resets in mid-traffic per seed: over 6
seeds of 400,000 cycles no output differed, while a real fault (channel 3's head never moving) gave 169,119
mismatches in the same bench. Mutant 111, the same kind of change in ``xp_vport``, is one that sign-off's proof
settles. The scratch benches are not part of the project, and none of this is a proof.
