Second placement: own clock trunk, smaller top, MATCH_WINDOW 4
==============================================================

Run ``second-placement`` rebuilt both levels from a clean build folder after
the first placement. Changes since then: ``MATCH_WINDOW`` 4, a port register
for the slice's reset, the eight-entry stitcher window and a pipelined merger
(top synthesis 31,382 to 21,957 cells), the top's own clock trunk and H-tree,
a flop beside each scan pin, and ``scan_en`` false-pathed in the repair steps,
where it is constant in each mode.

==================================  ===================  ===================
Figure                              slice                top
==================================  ===================  ===================
cells at synthesis                  28,629               21,957
cells placed, taps aside            30,571               26,558
cells after tree and repair         31,599               28,841
flops                               8,860                9,945
utilisation after repair            52.2%                spine only
die (um)                            142.2 x 142.2        603.6 x 335.7
placed WNS, func                    +53.4 ps             +13.4 ps
repaired WNS / TNS, func            +31.1 / 0 ps         -47.1 / -87.2 ps
shift                               met, hold +22.1 ps   met, hold +5.0 ps
SLVT share                          1.0%                 4.0%
==================================  ===================  ===================

Clock (late, derated, estimates on the placement):

======================================  ==============  ==========
Figure                                  Measured        Budget
======================================  ==============  ==========
corner to slice clock pins              314.3-316.0 ps  380 ps
spread of the slice clock pins          1.8 ps          10 ps
corner to top flops                     488-525 ps      600 ps
slice pin to slice flops                151-206 ps      180 ps
corner to slice flops                   about 522 ps    600 ps
======================================  ==============  ==========

The worst top paths after repair were:

::

    -47.1  rst_n -> u_core_reset.u_sync.meta          input delay from the mean arrival
    -25.5  m_axis_tready -> merger slot clock-gate enables
     -5.0  m_axis_tready -> u_merger frame_out

The reset pin's input delay was counted from the mean register arrival,
about 500 ps, inside a 1 ns crossing bound; it now counts from the clock
edge at the pin. ``m_axis_tready`` reached the merger's clock-gate enables
through logic after its 550 ps budget, and the merger's output stage now
takes it into a register first. The slice's pin-to-flop insertion is 26 ps
over its 180 ps budget, and the corner total stays under 600 ps.

Both early sign-offs passed on the placed DEFs (``SIGNOFF PARTIAL``, nothing
failed). The equivalence of the slice's stitched netlist with its RTL
passed. Not run: global and detailed routing, flat timing across the levels,
the top's equivalence with the scan pin flops.
