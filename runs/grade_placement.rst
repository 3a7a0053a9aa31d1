Placement of the 1.2 GHz grade
==============================

Run ``grade-place-1`` placed both grade levels at 0.833 ns with the release
1.1 layout scripts copied for the grade: synthesis at the grade's period with
LVT, RVT and SLVT libraries, scan flops swapped after the floorplan and
stitched after global placement, clock gates as instantiated, the 5% derate
and the 30 ps and 8 ps uncertainties. Setup repair at placement may swap a
cell to SLVT. A synthesis trial without SLVT missed the period by 12 ps by
synthesis's own layout estimate, and met it with 1 ps to spare with SLVT, so
the grade maps to all three flavours.

=================================  ============  ============
Figure, placement estimate, SS     slice         top
=================================  ============  ============
synthesised cells                  28,691        21,683
WNS, func                          +33.8 ps      -14.6 ps
TNS, func                          0             -20.4 ps
hold                               +21.2 ps      +20.1 ps
WNS, shift                         met           met
SLVT share after repair            13.5%         7.6%
utilisation                        51.5%         ---
=================================  ============  ============

The slice's first floorplan sized its outline from the grade's cell area to
142.3 um, over the frozen 142.2 um of the die-area goal. The grade's
floorplan keeps the frozen outline, which raised the slice's utilisation to
52.8% once routed.

Worst 20 paths by class
-----------------------

==========  ==============  ======================================================  ============
Level       Class           Paths                                                   Slack (ps)
==========  ==============  ======================================================  ============
slice       logic depth     ingress span, head parity or read pointer into the      +33.8 to +52.1
                            matcher's keys, reductions and the head (13 to 24
                            levels), 16 of 20
slice       logic depth     decoder denominator into the offsets (15 to 16          +35.7 to +41.7
                            levels), 3 of 20
slice       loop            suppressor first magnitude into the hit vector, the     +39.8
                            compare-and-insert loop, 1 of 20
top         port budget     ``s_axis_tvalid`` into the distributor's ready,         -14.6 to +13.1
                            credits and spine wait (9 to 14 levels), 11 of 20
top         port budget     ``m_axis_tready`` into the merger's port registers      +11.9 to +13.5
                            (5 to 7 levels), 8 of 20
top         logic depth     merger selected data into the judge hits (18 levels)    +8.0
==========  ==============  ======================================================  ============

No SRAM path and no wire-bound path is among the worst 20 at either level.
The slice's 20 worst
paths are register paths of 15 to 25 levels with SLVT on their critical
part.

Once the tree was built and the top routed, the port classes dominated: the
top's routed sign-off timing (run ``top1200-timing-1``) missed by 52.9 ps
at 122 endpoints, 112 of them from ``m_axis_tready``, 17 from
``s_axis_tvalid`` and 6 inside the merger. The merger's port registers
had spread up to 180 um from the east pins and the distributor's credit
registers up to 170 um from the west pins. How they were closed is in
``runs/grade_closure.rst``.

Final placement
---------------

The placement of the final grade scripts (run ``grade-rtl-6``) has the slice
at +12.1 ps and the top at +35.8 ps. The slice's worst 20 are the
distributor's read pointer into the head's addresses (23 to 25 levels) and
the head's parity into the matcher's sums and keys, all logic depth. The
top's worst 20 all start at ``m_axis_tready`` and end on the merger's port
registers after six cells, a port-budget class. The pictures are
``grade_place_slice.png`` and ``grade_place_top.png``.
