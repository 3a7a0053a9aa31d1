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

The change
----------

``flow/rdh_top_1200/cts.tcl``, section "balance the slices to the top":

- The four slice drivers are placed and the top's tree legalised first;
  the balance is then read with the placement estimate at the
  constraints' clock wire figure. Release 1.2 read it before legalisation,
  which moved the top's mean by 16 ps (516.9 to 500.8 ps in this stage's
  log).
- Each column's slice driver takes the delay chain that puts the view's
  arrival nearest the aim: no buffer, one SLVT buffer of four strengths,
  the smallest buffer in SLVT, LVT or RVT, or a pair. The figures call for
  less delay than release 1.2's whole buffer in every column, so the
  balance now goes in the direction that they call for.
- The aim is the top's mean plus 2.4 ps by the view: the view's error at SS
  (4.6 ps, run ``flat-arrivals-12``), less the estimate's drift against the
  routed wires (2.0 ps on release 1.2's database, 2.5 ps in run
  ``balance-1``). The stage's log lists each candidate and the error that
  it leaves.
- Nothing else in the tree changes: the trunk, the H-tree, the leaves and
  the balance of the top's own columns stay as they were. The limits
  stand, and no exception, uncertainty, budget or reference changes. The
  grade slice does not change, since the figures put the cause in the
  top's tree; its databases and views stay those of release 1.2.

Routed attempts
---------------

Each attempt ran ``make grade-top-final`` at 8 threads (about 4 minutes to
the streamed ECO database). Its flat figures come from the project's own
extraction of the ECO database (``extract_parasitics`` with the kit's
rules, as the sign-off extracts), with release-12's slice netlist and
parasitics, which are unchanged; they stand before sign-off's own run.

``balance-1``: the first form of the change, aim the top's mean plus
4.6 ps and chains of the smallest buffer only. Each column took one SLVT
buffer, 2.3 ps late on the estimate. Flat, by the netlist, the slices came
4.8 ps after the top at SS (mean 457.6 against 452.8 ps), and the flat
reference 4.2 ps after the top's. Flat ``func`` at SS +6.4 ps setup and
+15.7 ps hold; at FF hold +3.2 ps. The ECO stage reported setup +8.5 and
hold +3.3 ps at the top. This form did not land: the residual showed the
estimate's drift, and the chain's step was too coarse.

``balance-2``, commit ``7adeb9c``: the form above. Three columns took a
BUFx4f SLVT buffer and column 3 a BUFx3 SLVT buffer, each within 0.8 ps
of the aim on the estimate.

.. list-table:: Mean clock arrival after the change (run balance-2, flat, own extraction)
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - top, all (9,655)
     - 453.8
     - 360.7
     - 313.4
   * - slices, mean of eight
     - 454.6
     - 363.4
     - 317.3
   * - slices after the top
     - 0.8
     - 2.7
     - 3.9
   * - flat reference
     - 454.5
     - 363.1
     - 316.8
   * - reference after the top's
     - 0.7
     - 2.4
     - 3.4
   * - the same in release 1.2
     - 13.6
     - 10.1
     - 8.2

Flat timing of balance-2 (own extraction): ``func`` SS setup +4.0 ps,
hold +25.4 ps; ``func`` FF setup +86.0 ps, hold +9.6 ps; ``shift`` SS
+372.7 / +25.4 ps; ``shift`` FF +581.3 / +9.6 ps. The worst ``func`` SS
path is now the top's own: ``scan_in[31]`` into ``scan_in_31_flop`` through
two hold buffers, which the top's sign-off times alike; the merger's port
registers stand at +7.9 ps and better. Clock at SS: insertion 405.7 to
503.2 ps, skew 42.1 ps in a slice and 74.0 ps across the hierarchy
(90.3 ps in release 1.2), slice registers 4.6 ps before the view's
prediction; at FF skew 64.1 ps across. The ECO stage reported setup +7.2
and hold +1.9 ps before its repair and +5.8 and +9.6 ps after, having added
1,564 hold buffers against its 3 ps hold margin.

balance-2 goes on: its flat reference stands within 0.7 ps of the top's
at SS, and it meets the hold aim of +5 ps where balance-1 did not. Its
setup margin at SS is under the aim of +20 ps at both the top and in flat
timing; that margin is the top's own port paths', which this release does
not address.

With the sign-off's parasitics
------------------------------

Run ``top1200-signoff-5`` signed balance-2's database off with
``--record`` (SIGNOFF PASS, setup +6.9 ps at SS, hold +8.7 ps at FF;
excerpt ``runs/excerpts/rdh_top_1200_signoff_5.txt``), and run
``release-121`` rebuilt it byte for byte and passed it again under the
release bars. On that run's sign-off netlists and parasitics, flat timing
gives ``func`` SS +6.9 ps (the same path and slack as the top's sign-off)
and the flat reference stands 0.9 ps after the top's sign-off reference
at SS (run ``flat-arrivals-121``; "Release 1.2.1", section Arrivals after
the change). The project's own extraction above read the top's registers
about 7 ps earlier than the sign-off's parasitics do, and put flat setup
2.9 ps lower; the balance between the slices and the top is within 0.1 ps
of the same in both.
