Protocol models
===============

Credit flow control and per-channel order are checked with two Murphi
models, explored by the rumur model checker. Both models advance one clock
edge per rule, so every register of the specification is a state variable
and every input the environment can drive is a nondeterministic choice at
each edge. Idle fields are undefined, so the checker reads no stale value
and the state space stays small.

The models run with ``make -C model model`` (the ``model`` target of the
top Makefile). Each run translates a model to C, compiles it with
``cc -O2 -mcx16``, and runs the verifier on 4 threads with a limit of 300 s.
Any error, a missing tool or a time-out fails the target.

Link model
----------

``model/link_credit.m`` holds one link between two crosspoints. The
sending output has two inputs behind it, each offering a flit on either
channel at every edge, so requests collide on one output. The output keeps
one outstanding count per channel, grants the least recently granted
(input, channel) pair whose count is below ``min(limit, capacity)``, and
waits 4 edges after a core reset. The receiving input has an input register,
a buffer per channel that keeps arrival order, an owed-credit count per
channel and one registered credit wire per channel. Its head entry may leave
at any edge. The environment may also write any limit from 0 to capacity
plus one, and assert the core reset at any edge. The reset reaches both ends,
and the receiver may release one cycle after the sender.

A message that the receiving state does not expect stops the run: a flit
into a full channel, a flit into an input that is still in reset, and a
credit with nothing outstanding.

Allocation model
----------------

``model/alloc_pipeline.m`` holds the allocation pipeline of one crosspoint
with several inputs routed to one output. Each input has its input
register, a macro ring per channel, ``HOL_DEPTH`` head-of-line entries per
channel, the speculative read, the bypass from the input register, the
input stage (candidate, credit hint, round robin), the winner, grant and
previous-winner registers with the cancellation rule, and the owed credits.
The output has the matrix arbiter over (input, channel) pairs, the
outstanding counts with credit reserved at grant, the output register and a
downstream input that frees entries and returns credits at any edge.

Every flit carries a sequence number relative to the next flit that its
channel expects, so the checker always expects 0 and no counter wraps.

Properties
----------

==========================  ================================================
property                    how it is checked
==========================  ================================================
order and data              a leaving entry must carry sequence 0 of its
                            channel and no other copy of it may remain
no over-commit              a write into a full ring or buffer, an
                            outstanding count above its capacity, and a
                            downstream occupancy above its capacity are
                            assertions
no lost or duplicated       the outstanding count equals the flits and
credit                      credits in flight on each channel, and the
                            sender's credits plus every held flit and owed
                            credit equal the input's capacity
no deadlock                 at most 3 edges pass without a grant while a
                            head-of-line flit has credit
no starvation               while the watched flit waits, at most 11 grants
                            go to other pairs of its channel
==========================  ================================================

rumur's ``liveness`` property was tried first. Its check of the starvation
configuration had 880,000 open constraints after 150 s, so the two bounded
counters above replace it. A bounded counter is the stronger check here,
because ``liveness`` only asks that a good state stay reachable.

Runs
----

The table shows the runs of ``make -C model model`` on this machine.

======================  ============================================  ==========  ========
run                     configuration                                 states      time
======================  ============================================  ==========  ========
``link_credit``         ring 1, head-of-line 1, 2 channels, 2         109,280     16 s
                        inputs, drops, limit writes, core reset
``alloc_starve``        ``HOL_DEPTH`` 2, ring 1, 3 inputs to one      500,018     144 s
                        output, input 0 on channel 0 only, inputs 1
                        and 2 backed up on both channels
``alloc_starve_hol1``   as above with ``HOL_DEPTH`` 1                 232,763     56 s
``alloc_general``       ``HOL_DEPTH`` 2, ring 1, 2 inputs on both     974,521     79 s
                        channels, downstream capacity 1, depth 11
======================  ============================================  ==========  ========

The starvation configuration is the case of a refused input that requests only
every second cycle. Input 0 has one channel, so after a refusal its early
request is cancelled and it requests in every second cycle, while the two
backed-up inputs request in every cycle. It is served within 11 grants to
other pairs of its channel at both depths.

What the models leave out
-------------------------

* The rings hold 1 word instead of 16 and the downstream buffer 1 or 2
  flits. Only the order of a few flits matters to the rules, so the small
  sizes reach every case of the rules but no case of a full 18-flit channel.
* The general allocation run stops at 11 edges, because the full state
  space of two open inputs does not finish within 300 s. Drops and limit
  writes are checked only in the link model.
* ``HOL_DEPTH`` 3, routing, parity, the configuration handshake and the
  local port (credit from the grant register) are not modelled.
* Throughput is not a property of these models.

Decisions taken in the models
-----------------------------

The specification leaves these points open. The models use the choices
below, and the RTL should follow them.

* A winner is cancelled only when the previous winner was a request (not
  itself cancelled) and its grant bit is low. Read literally, a cancelled
  winner also has its grant bit low, and the channel then cancels itself in
  every cycle (see below).
* The credit hint in a cycle is ``count < min(limit, capacity)`` for the
  count of that same cycle, registered from the count's next value.
* The pending request that a speculative read assumes granted is the
  request of the cycle that ends at the issuing edge.
* A read is issued only for ring words present after that edge's landing
  read and before that edge's write.
* An underflow is judged on the count before the edge. A credit that meets
  a count of 0 is ignored even when a grant falls in the same cycle, and
  the grant still raises the count.
* The owed count includes the credits of the same edge, and the credit is
  high on the wire in the following cycle.
* A partner input that leaves reset one cycle late returns no credit in
  that cycle and receives no flit, because the sender waits 4 edges.

What the models found
---------------------

The specification as written deadlocks a channel. Its cancellation rule
says a winner is cancelled when the previous winner of the same channel
"was refused (its grant bit is low)", and the grant bit of a cancelled
winner is low too. With that reading the ``alloc_starve`` run fails after
13 edges with "no grant with a waiting head and credit". Once a channel's
oldest entry is refused, its second entry is cancelled, the oldest entry is
cancelled in turn behind it, and so on in every cycle. An input with one
busy channel never requests again. The models use the decision above, and
the directed case is in the testbench's model counterexamples.

No other fault was found in the rules as decided.

Broken variants
---------------

Each check was seen to fail on a broken copy of its model, kept out of the
repository.

* With the cancellation removed from the allocation model, the
  ``alloc_starve`` configuration fails after 5 edges: the second entry of a
  refused channel is requested while the first is not granted, which would
  let it overtake.
* With the owed credits cut to one per edge in the link model, the run
  fails after 8 edges with "credits conserved": a leaving entry and a
  dropped flit on one channel at one edge return only one credit.
