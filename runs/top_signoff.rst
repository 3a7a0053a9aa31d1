Sign-off of the top
===================

Each run took a clean copy of its commit through ``make top-final`` and a
full ``signoff run signoff/rdh_top.toml --record``, with the slice of run
``slice-signoff-drc`` as its hardened block. Excerpts are in
``runs/excerpts``.

First run
---------

Run ``top-signoff-first`` (commit ``ce13147``) was the first routed top:
the spine placed at a density of 0.35, the slice origins on the slice's
M5 pin pitch, and the trunk's half runs 8 um above the column hubs. Global
route had no overflow and detailed route left 0 markers. The run passed
20 checks. The failures were these:

* ``structure``: 18 constant outputs and 8 unread inputs that the interface
  specification makes so (reserved detection fields, OKAY-only response,
  word-only access) were not listed.
* ``electrical``: 121 ports met logic with no buffer.
* ``equiv`` and ``rtl``: the slices' ``scan_in`` pins are driven by the
  scan-pin flops in the final netlist and by the ports in the reference.
* ``sdc``: the ``hresetn`` budget counted from the clock edge at the pin,
  while its path to ``ahb_hreadyout`` is timed on ``hclk``.
* ``ir``: 4.98% on VDD (31.4 mV) and 4.06% on VSS against 2%, with one feed
  point for each strap under a bump and M8 and M9 straps 12.5 um apart.
* ``drc``: one V0.M1.AUX.3 marker at (399.57, 152.69).

Second run
----------

Run ``top-signoff-second`` (commit ``d514ef7``) lists the constant and
unread ports with their reasons, buffers every port at placement, holds
the slices' ``scan_in`` pins at 0 with ``scan_en`` in the functional
compare, budgets ``hresetn`` from the mean ``hclk`` arrival, feeds each
bump's straps at points 2.5 um apart along the 20 um pad and places the M8
and M9 straps 6.4 um apart for each rail.

=====================================  ==================  ==================  ==================
Figure                                 Limit               First               Second
=====================================  ==================  ==================  ==================
setup, SS, func                        >= 0                +32.0 ps            +29.2 ps
hold, FF                               >= 0                +2.6 ps             +5.6 ps
setup, SS, shift                       >= 0                +773 ps             +780 ps
static IR drop, worst rail             2%                  4.98%               1.99% (12.5 mV)
power, workload window                 ---                 270.0 mW            270.2 mW
router markers                         0                   0                   0
deck markers not in stock blocks       0                   1                   1
mutants, all                           85%                 57% (17 of 30)      57% (17 of 30)
checks passed                          ---                 20                  26
=====================================  ==================  ==================  ==================

The second run failed only ``drc``, on one V0.M1.AUX.3 marker at (75.03,
172.13); ``mutants`` and ``levels`` (the slice's own verdict was OPEN) stayed
open. The marker is of the kind that the slice's ECO removed: the router's
M1 wire over a cell pin leaves the cell's V0 narrower than its M1. The
drop passes by 0.01 points only, and it counts each slice at the full-rate
power of its own run (33 mW, of which the four SRAMs take 19.3 mW against
the 2 mW each of the requirements).

Third run
---------

Run ``top-signoff-third`` (commit ``d72e2d3``; the layout of ``5c7ba55``)
adds two changes of the top's layout. Flat timing of the second run put
the slices' registers about 50 ps after the top's (``runs/flat_timing.rst``),
so the clock script now adds that to the slice tree of the timing view, and
each column's slices take one delay buffer instead of three. Signal routing
now starts on M2, as global route does, so that the router lays no M1 over
cell pins, where the second run's marker lay. The bench of this run holds
the stimulus that brought the slice's mutants to 30 of 30.

=====================================  ==================  ==================
Figure                                 Limit               Third
=====================================  ==================  ==================
setup, SS, func                        >= 0                +50.1 ps
hold, FF / SS                          >= 0                +5.4 ps / +21.8 ps
setup, SS, shift                       >= 0                +782 ps
static IR drop, VDD                    2%                  1.50% (9.5 mV) at (76.5, 260.0), ``u_slice4``
static IR drop, VSS                    2%                  1.99% (12.5 mV) at (76.5, 75.3), ``u_slice0``
power, workload window                 ---                 270.2 mW
router and deck markers                0                   0 and 0
LVS (traced), gate-level runs          clean               clean, 22 of 22
mutants, all / control                 85% / 70%           83% (25 of 30) / 75%
line / branch coverage                 90%                 99.8% / 99.8%
cells, placed without taps             ---                 30,089
=====================================  ==================  ==================

Verdict: SIGNOFF OPEN: 28 checks pass and only ``mutants`` stays open, on
its row in ``signoff/pending``. The drop per rail and its place come from
``make check-ir-top`` on this run's maps. The deck ran on 415 of the die's
2,074 windows, as the command samples them. The drop passes by a small
margin and counts each slice at its own full-rate power. The VSS feed
points lie 25 um off the VDD bumps, so the slices' centres, which sit under
VDD bumps, are farthest from a VSS feed.
