Minimum arrival on the partitions' top-driven inputs
====================================================

After routing, both partitions missed setup at SS on paths from
``xb_in_flit`` into the output register and from ``sa_grant`` into the
grant flops. Sign-off of ``xp_port`` read::

  fail setup/func/SS: -0.079663 ns (at least 0), ... 440 of 7542 endpoints miss

These inputs reach a register through one gate, and their budgets left the
partition 98.8 ps and 88.8 ps of the cycle. With a minimum input delay of
0 ps the hold repair at FF put one or two hold buffers on each path (about
40 ps each at SS). The worst path carried an input buffer, the output
register's enable gate and two hold buffers, and its capture clock came
20 ps before the mean arrival.

The first fix gave these inputs a 30 ps, then 45 ps minimum arrival in
functional mode, which is a top register's clock to output, a gate and the
wire from the centre. ``xp_port`` only moved from -77.9 to -51.5 ps,
because scan shift still had a minimum of 0 ps on the same pins and hold
repair covers both modes. The floor is physical and does not depend on the
mode, so it now holds in both; the partitions' limits list these pins
ahead of the shift entry with a 45 ps first value.

========================  ===============  ================  ===============
run                       ``xp_port`` WNS  ``xp_vport`` WNS  hold at FF
========================  ===============  ================  ===============
0 ps floor (sign-off)     -79.7 ps         -67.6 ps          +7.6, +7.2 ps
45 ps, functional only    -51.5 ps         -62.8 ps          +8.3, +7.7 ps
45 ps, both modes         -21.0 ps         -13.2 ps          +5.1, +5.3 ps
45 ps, both (sign-off)    -16.1 ps         -6.5 ps           +4.0, +6.0 ps
========================  ===============  ================  ===============

The runs used ``make BUILD=build/next`` so that the tile's views stayed in
place. The tile has not been rebuilt on these partitions, and flat timing
has not yet held the 45 ps floor at FF.
