Closure of the top: clock balance, static drop and clock slew
=============================================================

These runs took the top from the layout of ``top-signoff-third`` to the
layout that ``make signoff`` rebuilds. Each ``--only`` run wrote its own
folder. The slice's layout did not change; a rebuild from a clean checkout
gives the same DEF, views and GDS byte for byte.

Clock balance from the slice's view
-----------------------------------

Flat timing had put the slices' registers 50 ps later than the slice's
timing view predicted, and the top's clock script added that figure as a
constant. The view session extracted the slice's parasitics but never read
them back, so the timing model was written without wires. Its clock arc left
out the tree's wires and the 58 um of the clock pin's wire to its root
buffer, and the pin's capacitance held only the root buffer's input.

The view session now writes the extracted parasitics and reads them back
before the model is written. The top's clock script interpolates the view's
earliest and latest clock tree paths at the slew that the top's driver gives
each slice pin, applies the constraints' 5% derate to each side, and
balances each column's slices to the top's flops from that alone.
``make flat-clock`` then runs a session of the top with the slice as its
view (``flow/flat/view_clock.tcl``), which gives each slice's predicted
register arrival, and checks the flat mean of each slice's clock sinks
against it within 10 ps. ``make flat-bad`` shows the check failing on a
prediction that is off, on an unparsed line and on a missing file.

==========================================  ====================  ====================
Figure (SS, func)                           Old view              New view
==========================================  ====================  ====================
clk pin capacitance                         2.35 fF               9.38 fF
clock tree path at 20 ps slew               84.3 to 120.7 ps      125.9 to 164.7 ps
slew at the slice pins, as the top sees it  16.5 to 17.5 ps       32.5 to 34.7 ps
registers against the view's prediction     -52.5 ps              -1.0 ps
==========================================  ====================  ====================

Both columns time the layout of ``top-signoff-third`` (runs ``flat-view-old``
and ``flat-view-new``). On the rebuilt top (run ``flat-third``) every slice's
registers stand 1.0 to 1.1 ps before the view's prediction.

====================================  ===========  ==================  ==================
Figure                                Limit        ``flat-second``     ``flat-third``
====================================  ===========  ==================  ==================
insertion, all clk sinks (SS)         600 ps       419 to 525 ps       428 to 528 ps
skew in each slice                    80 ps        48.6 ps             48.6 ps
skew across the hierarchy             100 ps       83.8 ps             77.4 ps
skew of the top's own flops           ---          81.9 ps             68.0 ps
spread of the slice clock pins        ---          ---                 2.9 ps
setup / hold, func, SS                >= 0         +38.8 / +21.8 ps    +41.0 / +21.8 ps
setup / hold, func, FF                >= 0         +212.7 / +5.4 ps    +189.2 / +5.5 ps
setup / hold, shift, SS               >= 0         +782 / +21.8 ps     +774 / +21.8 ps
setup / hold, shift, FF               >= 0         +902 / +5.4 ps      +899 / +5.5 ps
====================================  ===========  ==================  ==================

The top's clock report of the rebuilt layout gives the split: 344 to 345 ps
from the corner to the slice pins at the tree step (388 to 393 ps derated
after repair), and 129 to 168 ps from the pin to the slice's sinks by the
view at 39 ps slew. One delay buffer ahead of each column's slice driver
remains. Its step is about 22 ps, so the slices stand about 10 ps before the
top's flops at the tree step.

Static drop
-----------

The top's VSS drop was 1.99% (12.5 mV at ``u_slice0``) against 2.0%. The
top's analysis takes each slice as one node at its supply pins, so this is
the drop of the top's grid and bumps alone, and the slice's own 0.50% comes
on top of it. The VSS array had 72 bumps against VDD's 84 (rows at y 50 to
300 against 25 to 325) and the lower slices' centres sat under VDD bumps.

Three arrangements were tried on the old grid by ``--only ir`` with feed
points written by ``scripts/bump_sources.py``. Each has 12 columns a rail,
25 um apart diagonally.

===========  ========================  ========================  ==========  ==========
Run          VDD first bump, rows      VSS first bump, rows      VDD         VSS
===========  ========================  ========================  ==========  ==========
old          (25, 25), 7               (50, 50), 6               9.46 mV     12.51 mV
ir-arrays-a  (14, 42.85), 6            (39, 17.85), 7            10.81 mV    10.61 mV
ir-arrays-b  (14, 5), 7                (39, 30), 7               10.51 mV    10.83 mV
ir-arrays-c  (1.5, 42.85), 6           (26.5, 17.85), 7          12.13 mV    9.76 mV
===========  ========================  ========================  ==========  ==========

Arrangement B gives both rails the same 84 bumps and 2,280 feed points and
puts a bump of each rail within 25 um of every slice's centre, and was
kept. The rest of the drop lies in the M9 and M8 mesh between the bumps and
the slices: at 0.25 ohm/um for a 1.6 um M9 strap, a slice's 47 mA spread over
its nearest bumps drops several millivolts along 25 um of strap. M8 and M9
straps are now 2.0 um wide (the layers' largest width) every 6.0 um a rail,
with the 1.0 um spacing of wide metal. M7 carried 143 um of signal over the
slices in the whole top, so its straps now stand every 5.4 um, one for each
pair of the slices' M6 pins.

=========================  ==========  =======================================  =======================================
Run                        Limit       VDD                                      VSS
=========================  ==========  =======================================  =======================================
``top-signoff-third``      2.0%        1.50% (9.46 mV) at ``u_slice4``          1.99% (12.51 mV) at ``u_slice0``
                                       (76.5, 260.0)                            (76.5, 75.3)
``top-grid``               2.0%        0.93% (5.88 mV) at ``u_slice0``          1.05% (6.63 mV) at ``u_slice4``
                                       (76.5, 75.7)                             (76.5, 260.4)
=========================  ==========  =======================================  =======================================

The power of the virus window stayed at 270.0 mW, with each slice counted at
its own full-rate 32.97 mW.

Clock slew
----------

Run ``top-grid`` failed ``clocks`` at TT::

    fail slew/func/TT: 61.485 ps (at most 60), u_merger.port_beat[91]$_DFFE_PP_/CLK; 39 of 9979 pins over

The flop hangs on ``clock_delay_early8_net``, one of the delay buffers that
bring early groups of the top's flops to the column mean. A BUFx2 drove all
20 flops of that group. Groups of more than eight flops now take BUFx4, and
run ``top-slew`` passes all 16 items of ``clocks``.

======================  =====================  ====================  ====================
Figure                  ``top-signoff-third``  ``top-grid``          ``top-slew``
======================  =====================  ====================  ====================
setup, SS, func         +50.1 ps               +31.7 ps              +47.3 ps
hold, FF                +5.4 ps                +4.7 ps               +5.5 ps
clock slew, TT          passed                 61.5 ps               passed
checks of the groups    28 of 29               13 of 14              14 of 14
layout and timing
======================  =====================  ====================  ====================

Run ``top-slew`` ran the layout and timing groups only. DRC of the new grid
ran on the layout of ``top-grid`` (run ``top-grid-drc``, 415 of 2,074 windows as the command samples them): no marker outside
the rules that stock blocks break too.
