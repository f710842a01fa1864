Hand-off views
==============

The hand-off now builds its views for every level, the tile included, and fails on a view that is missing or
stale. Before, the tile had no LEF or Liberty although the die places it 48 times, and the parasitics were copied
from a flat timing run whose failure was ignored. All runs are of 2026-12-21 in build folder ``build/next``, on the
tile of commit ``90ce0b3`` and the partitions of commit ``a093757``, with the hand-off of uncommitted work.

What changed
------------

* The tile gets a timing view at each corner, written as the partitions' are: one corner per session, from the
  routed database extracted for timing, with the partitions' own views of that corner and constraints without the
  input driver (``flow/tile_views.tcl``).
* The slow session also writes the tile's abstract. M1 to M9 are closed over the outline, the pins stay as placed,
  and the M8 and M9 straps become VDD and VSS pins, since the die joins the mesh from above and across the east and
  west edges. Each bond terminal keeps an opening on M8 and M9 for the die's via stack.
* Extraction is a stage of its own for every level (``make LEVEL-extract``, ``flow/extract.tcl``). It fails on a
  short or an open and leaves no SPEF, and it fails if ``final.v`` is not the netlist of ``final.odb``.
* ``make handoff`` records each view with the stamp of the step that wrote it and the hash of the final database,
  and refuses a view whose content changed after its step or whose database is not the GDS's
  (``scripts/handoff.py``). ``make handoff-check`` checks the folders again.
* ``make tile-model-check`` compares the tile's slow and fast views with flat timing at every port of the tile.

Views
-----

================  =====================  =====================  =====================
file              ``xp_port``            ``xp_vport``           ``xp_top``
================  =====================  =====================  =====================
GDS               34,062,336             42,344,076             215,950,460
LEF               207,375                215,881                887,066
slow Liberty      3,760,206              3,623,139              12,623,862
typical Liberty   3,770,346              3,582,124              12,551,302
fast Liberty      3,766,131              3,467,069              12,386,544
netlist           2,256,094              2,897,586              5,777,414
SPEF              26,515,940             32,403,374             missing
================  =====================  =====================  =====================

Sizes are in bytes, from ``build/next/handoff/``. The partitions' extractions found 160,405 and 190,521 coupling
capacitances. The tile's extraction stopped at the short that ``signoff/pending`` lists:

::

   [WARNING RCX-0572] Net net32219 touches metal of another net.
   [WARNING RCX-0572] Net net33092 touches metal of another net.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

``make handoff`` therefore fails on ``xp_top``, and both partitions pass. The tile's views were written with the
two shorted nets on approximate parasitics. Each view session also reports the tile's worst slacks, timed through
the partitions' views (``build/next/xp_top/reports/views_*.txt``):

::

   slow: setup -18.7 ps, hold 5.1 ps
   abstract: 32 M8 and 26 M9 strap pins, 654 openings over bond terminals, 0.040 um spacing
   typical: setup 72.7 ps, hold 2.2 ps
   fast: setup 120.1 ps, hold -1.9 ps

Stale views
-----------

With a comment line added to ``build/next/xp_top/xp_top_typical.lib``, which no other step reads, ``make handoff``
failed as it should:

::

   handoff: build/next/xp_top/xp_top_typical.lib: changed since its step wrote it (sha256 f6380bec92ad, recorded 7fb864c1db2b)

With the file restored it failed on the missing SPEF alone. A changed LEF in ``build/next/handoff/xp_vport/``
failed ``make handoff-check`` (its content is not the one recorded).

An earlier trial changed ``xp_port.lef`` instead. That file is an input of the tile's layout stages, so make ran
the tile again from its floorplan. The run was stopped and then completed with the file restored. The routed
database came out byte for byte as before, but ``tile_route.tcl`` had written its own layout into ``final.odb``,
``final.def`` and ``final.v``, and the ECO stage, whose stamp was current, did not write them again. The GDS was then
streamed from the route stage's layout. The final files were put back from a copy of the ECO stage's, and their
hashes match the hand-off's record. Any run that repeats the tile's route stage alone meets the same hazard.

Tile model against flat timing
------------------------------

Both sides read the tile's functional constraints with port delays counted from the clock's source, setup at SS
against the slow view and hold at FF against the fast one. The flat side uses every level's routed netlist and
parasitics, the tile's approximate at the two shorted nets. 4,853 ports were compared (``clk`` and ``pclk`` left
out), 18 of which no constrained path reaches (``build/next/checks/model/report.rst``):

================  =====  =====  ========  ========  ==========  ====================
ports             check  count  flat      model     largest     at port
                                (ps)      (ps)      difference
================  =====  =====  ========  ========  ==========  ====================
n_rx_flit         setup    320     294.1     291.5       -13.5  n_rx_flit[256]
s_rx_flit         setup    320     304.5     301.6       -11.8  s_rx_flit[25]
clu_rdata_in      setup    288     465.4     463.5       -11.6  clu_rdata_in[236]
clu_rdata_in      hold     288    -180.4    -176.8         7.3  clu_rdata_in[263]
n_rx_flit         hold     320    -112.5    -110.3         6.8  n_rx_flit[250]
rst_n             setup      1     261.4     497.4       236.0  rst_n
presetn           setup      1    9971.5   10052.4        81.0  presetn
================  =====  =====  ========  ========  ==========  ====================

* On every data port the views agree with flat timing within 13.5 ps. They are pessimistic on setup and up to
  7.3 ps optimistic on hold at the inputs, which the die must keep as margin.
* At ``rst_n`` and ``presetn`` the views are optimistic by 236.0 ps and 81.0 ps. The constraints bound both resets
  by a maximum delay that ignores clock latency, and the views do not carry that exception. The difference at
  ``rst_n`` is about the tile's clock insertion at SS. The die must time both resets from its own constraints.
* The comparison is no pass while the tile's parasitics are approximate.

Not checked
-----------

* The tile's SPEF, until the short is gone.
* Flat timing was not run again. Its last figures are those of the README.
* The abstracts were not read back by a router or by the sign-off command. The die's via stacks in the openings
  were not drawn.
