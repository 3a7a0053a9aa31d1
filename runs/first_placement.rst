First synthesis and placement of both levels
============================================

Run ``first-placement`` took both levels from the first complete RTL through
synthesis, scan swap, floorplan, global placement with scan stitching,
detailed placement, a trial clock tree and post-tree repair, with four to
six threads. It decided the value of ``MATCH_WINDOW`` and the outlines.

Cell count and MATCH_WINDOW
---------------------------

The slice was synthesised at ``MATCH_WINDOW`` 8 and 4. The residue lanes
(5 x ``MATCH_WINDOW`` of about 360 cells each) are the only part that scales;
the halo rows, the row cache, the queue, the index and the windows that the
plan asks for hold most of the remaining logic.

=====================  ==============  =========  =================
``MATCH_WINDOW``       synthesis       flops      after repair
=====================  ==============  =========  =================
8                      35,585          9,841      about 39,000 (estimate from +9%)
4                      28,629          8,860      31,191
=====================  ==============  =========  =================

Growth from synthesis to the repaired placement was 8.9% at
``MATCH_WINDOW`` = 4. Both sizes exceed the planned 24,000 placed cells, and
4 comes nearest, so the slice uses 4. The rate rule and the candidate list
layout follow it (W records from each neighbour, 2W store positions).

Placement and trial tree
------------------------

=========================  ===================  =====================
Figure                     slice                top
=========================  ===================  =====================
cells, taps aside          31,191 (repaired)    40,582 (repaired)
flops                      8,860                13,034
utilisation                50.7% in 144 um sq   spine only
placed WNS, func           +39.8 ps             -198 ps
placed TNS, func           0                    -31,346 ps
after tree and repair      +30.5 ps             -267 ps
shift                      met                  reset inputs failed
trial tree insertion       156 to 203 ps        704 ps at top flops
=========================  ===================  =====================

The slice meets timing at placement and after its trial tree, whose
insertion (derated, pin to flop) is 23 ps over the 180 ps budget.

The top misses. Its worst paths run from the east slices' ``scan_out`` pins
to the west scan pins, about 600 um against the 0.5 ns functional budget,
and then through the merger's queue pointers and window select (logic depth
19 to 30). The stock tree builder balanced the top flops to the slices'
internal latency, which put them at 704 ps, over the 600 ps limit. In shift
the reset inputs failed their 1 ns bound behind a 3 ns input delay.

Fixes that followed: the resets are held inactive by case analysis in shift,
the merger is pipelined, the stitcher window is 8 entries, and the top gets
its own trunk and H-tree with one tap for each column. The top's cell count
(40,582 against the ceiling of 30,000) is open.

Not checked in this run: routing, extraction, the fast corner at the top,
and the slab SRAM inputs' hold beyond what repair did.
