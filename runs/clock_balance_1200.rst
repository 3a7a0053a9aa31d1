Clock balance of the 1.2 GHz grade (release 1.2.1)
===================================================

Release 1.2's flat timing of the grade missed setup in func at SS by
4.0 ps, from ``m_axis_tready`` into ``u_merger.port_beat[0]``, a path
that the top's own sign-off times at +9.7 ps. This record gives the
measurement that found the cause, the change to the grade top's clock
stage, and the figures before and after.

Measurement: run flat-arrivals-12
---------------------------------

``make flat-arrivals`` (``flow/flat/arrivals.tcl``) on release-12's
routed grade, that is the sign-off netlists and parasitics of
``rdh_top-1200`` and ``rdh_slice-1200`` from the release run's build, with
``CORE_PERIOD=833``. Each corner that sign-off times is a session of its
own, once with both netlists (flat) and once with the slices as their
timing views, as the top's sign-off reads them. Each register counts at the
midpoint of its early and late clock arrival, as the constraints' port
budgets count it. The top's registers are grouped by the column leaf
(``clock_leafN``) that clocks them; a slice's registers by the view are
its clock pin's arrival plus the view's tree at that pin's slew, with the
5% derate. Figures in ps.

.. list-table:: Mean clock arrival, release 1.2's grade top (run flat-arrivals-12)
   :header-rows: 1

   * - Group
     - Registers
     - SS flat
     - SS view
     - TT flat
     - TT view
     - FF flat
     - FF view
   * - top, column 0
     - 1,359
     - 450.3
     - 450.3
     - 360.2
     - 360.2
     - 314.2
     - 314.2
   * - top, column 1
     - 4,261
     - 462.5
     - 462.5
     - 369.9
     - 369.9
     - 322.7
     - 322.7
   * - top, column 2
     - 3,511
     - 453.6
     - 453.6
     - 362.2
     - 362.2
     - 315.6
     - 315.6
   * - top, column 3
     - 524
     - 452.1
     - 452.1
     - 353.2
     - 353.2
     - 301.3
     - 301.3
   * - top, all
     - 9,655
     - 457.0
     - 457.0
     - 364.9
     - 364.9
     - 317.7
     - 317.7
   * - u_slice0
     - 8,864
     - 475.1
     - 479.7
     - 378.9
     - 382.6
     - 329.5
     - 332.4
   * - u_slice1
     - 8,864
     - 476.3
     - 480.9
     - 379.9
     - 383.6
     - 330.4
     - 333.3
   * - u_slice2
     - 8,864
     - 472.5
     - 477.1
     - 376.4
     - 380.1
     - 327.0
     - 330.0
   * - u_slice3
     - 8,864
     - 469.4
     - 474.0
     - 373.5
     - 377.3
     - 324.3
     - 327.3
   * - u_slice4
     - 8,864
     - 473.5
     - 478.0
     - 377.2
     - 381.0
     - 327.8
     - 330.8
   * - u_slice5
     - 8,864
     - 474.7
     - 479.2
     - 378.2
     - 382.0
     - 328.8
     - 331.8
   * - u_slice6
     - 8,864
     - 470.9
     - 475.4
     - 374.7
     - 378.6
     - 325.4
     - 328.4
   * - u_slice7
     - 8,864
     - 467.7
     - 472.2
     - 371.8
     - 375.7
     - 322.7
     - 325.7
   * - mean the port budgets count from
     - 80,567 flat / 9,663 view
     - 470.6
     - 456.9
     - 375.0
     - 364.8
     - 325.9
     - 317.7

In the view session the mean counts the eight slice clock pins as
registers, as the top's sign-off does, since a view has timing checks at
its clock pin; they move it by 0.1 ps.

What the figures show:

- The cause stands. At SS the slices' registers are 15.5 ps after the
  top's own by the flat netlist (mean of the eight slices 472.5 against
  457.0), and 20.1 ps by the views. Since the slices hold 88% of the
  hierarchy's registers, the flat mean (470.6) is 13.7 ps after the
  top's (456.9), which is the gap between flat timing and the top's
  sign-off on the port path. At TT the gap is 10.2 ps and at FF 8.2 ps.
- The view places a slice's registers later than the flat netlist does:
  by 4.6 ps at SS, 3.7 at TT and 3.0 at FF, the same for every slice.
  The flat clock check already reports this error (-4.6 ps at SS).
- The top's columns stand within 12.2 ps of each other at SS; column 3,
  with the merger's port registers, is 4.9 ps before the top's mean.
- Where the balance went wrong. Release 1.2's clock stage put the
  slices 2.8 to 4.9 ps after the top on its own estimate, and then
  legalised the tree. The saved clock-stage database, read again with
  the same placement estimate, puts the slices 18.1 ps after the top by
  the view; the routed database gives 20.1 ps. The stage had balanced
  on an estimate taken before legalisation, and it could only add whole
  delay buffers (about 32 ps each) while the slices came early: every
  column kept one. A global-route estimate of the same database gives
  10.5 ps and is the poorer guide to the routed figure.
- Scratch sessions on release-12's clock-stage, repair and routed
  databases gave the placement and global-route figures above; they are
  not part of the flow.
