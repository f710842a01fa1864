Second crossbar budget and the ECO stage
========================================

On the layouts of the 45 ps input floor, sign-off of the partitions missed
setup at SS by 16.1 ps (``xp_port``, ``xb_in_flit`` into the output
register) and 6.5 ps (``xp_vport``, ``sa_grant`` into the leave
registers). The router's timing of each routed partition alone gave these
boundary slacks at SS:

================  ===========  ============
port group        ``xp_port``  ``xp_vport``
================  ===========  ============
``xb_out_flit``   +39.0 ps     +30.1 ps
``xb_in_flit``    -11.9 ps     +3.0 ps
``sa_req_*``      -12.0 ps     -4.3 ps
``sa_grant``      -3.1 ps      -2.1 ps
``tx_flit``       -10.1 ps     n/a
================  ===========  ============

The crossbar's receiving side holds a pin buffer and the output register's
enable gate (65 ps with the register's 29 ps setup), and that register's
clock comes up to 27 ps before the register that the budgets count from.
The sending side kept 30 ps. Two changes followed:

* ``xb_out_flit`` 420 to 440 ps and ``xb_in_flit`` 765 to 745 ps (the
  budget record, section "Second budgets"). Both partitions were rebuilt
  from synthesis.
* A stage after routing (``make LEVEL-eco``) that repairs setup on the
  routed database with extracted parasitics, keeps every port buffer and
  writes the final files again.

A first ECO on the old budgets took ``xp_port`` from -21.6 to -12.3 ps by
the router's extraction, still short at ``xb_in_flit`` and ``tx_flit``.
A trial of the tree's useful skew in the ECO moved ``xp_vport`` from -10.7
to -10.6 ps only and was taken out.

=============================  ===========  ============  ============
run (all at SS, hold at FF)    ``xp_port``  ``xp_vport``  note
=============================  ===========  ============  ============
routed, second budgets         -14.7 ps     -10.7 ps      router
after the ECO                  -12.1 ps     -5.2 ps       router
after the ECO (sign-off)       -3.6 ps      -1.8 ps       ``slack``
hold after the ECO (sign-off)  +3.3 ps      +8.7 ps       ``slack``
=============================  ===========  ============  ============

Sign-off's remaining misses are both at ``sa_grant`` into the leave
registers (9 and 4 endpoints), on the allocator loop, which is short on
both sides of every partition. The router's own worst ends after the ECO
are ``tx_flit``, ``sa_req_*`` and ``scan_out`` outputs, which sign-off
passes. The runs used ``make BUILD=build/next THREADS=4``.
