Runs
====

One row for each run that decided something. Slack figures are at the slow
corner with the 5% derate and 30 ps uncertainty, from placement estimates
unless the stage says otherwise. Cells exclude taps. A record of each run is
in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - first-placement
     - slice
     - trial tree and repair
     - +30.5
     - 0
     - met (SS, FF)
     - 23 edges (trial global route)
     - not routed
     - 31,191
     - first_placement.rst
   * - first-placement
     - top
     - trial tree and repair
     - -267
     - -45,273
     - met (SS only)
     - 18 edges (trial global route)
     - not routed
     - 40,582
     - first_placement.rst
   * - second-placement
     - slice
     - trial tree and repair
     - +31.1
     - 0
     - met (SS, FF)
     - not routed
     - not routed
     - 31,599
     - second_placement.rst
   * - second-placement
     - top
     - trial tree and repair
     - -47.1
     - -87.2
     - met (SS, FF)
     - not routed
     - not routed
     - 28,841
     - second_placement.rst
   * - third-placement
     - top
     - trial tree and repair
     - +7.6
     - 0
     - +22.4
     - not routed
     - not routed
     - 28,632
     - third_placement.rst
   * - slice-route-trial
     - slice
     - detailed route
     - +28.6 (global route)
     - 0
     - -1.5 (global route)
     - 0
     - 2
     - 31,599
     - slice_route_trial.rst
   * - slice-signoff-first
     - slice
     - full sign-off
     - +44.2 (extracted)
     - 0
     - +7.1 (FF)
     - 0
     - 2 (deck)
     - 32,481
     - slice_signoff.rst
   * - slice-signoff-eco
     - slice
     - ECO and full sign-off
     - +52.2 (extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 1 (deck)
     - 33,229
     - slice_signoff.rst
   * - top-grt-trial
     - top
     - global route
     - -39.6 (global route)
     - -101.8
     - not run
     - 11 edges
     - not routed
     - 30,702
     - top_route_trial.rst
   * - slice-signoff-drc
     - slice
     - ECO on the deck marker, full sign-off
     - +52.3 (extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 33,229
     - slice_signoff.rst
   * - slice-signoff-pass
     - slice
     - full sign-off, SIGNOFF PASS
     - +52.3 (extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 33,229
     - slice_signoff.rst
   * - top-signoff-first
     - top
     - routed, full sign-off
     - +32.0 (extracted)
     - 0
     - +2.6 (FF)
     - 0
     - 1 (deck)
     - 29,424
     - top_signoff.rst
   * - top-signoff-second
     - top
     - routed, full sign-off
     - +29.2 (extracted)
     - 0
     - +5.6 (FF)
     - 0
     - 1 (deck)
     - 29,893
     - top_signoff.rst
   * - flat-first
     - both
     - flat timing, second top
     - -24.7 (SS)
     - -506
     - +5.6 (FF)
     - ---
     - ---
     - ---
     - flat_timing.rst
   * - top-signoff-third
     - top
     - routed, full sign-off
     - +50.1 (extracted)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 30,089
     - top_signoff.rst
   * - flat-second
     - both
     - flat timing, third top
     - +38.8 (SS)
     - 0
     - +5.4 (FF)
     - ---
     - ---
     - ---
     - flat_timing.rst
   * - flat-view-old, flat-view-new
     - both
     - slice view against flat timing, third top
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - top_closure.rst
   * - ir-arrays-a, -b, -c
     - top
     - static drop of three bump arrangements, third top
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - top_closure.rst
   * - top-grid, top-grid-drc
     - top
     - routed, layout, timing and DRC groups
     - +31.7 (extracted)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - ---
     - top_closure.rst
   * - top-slew
     - top
     - routed, layout and timing groups
     - +47.3 (extracted)
     - 0
     - +5.5 (FF)
     - 0
     - ---
     - ---
     - top_closure.rst
   * - flat-third
     - both
     - flat timing, top-slew layout
     - +41.0 (SS)
     - 0
     - +5.5 (FF)
     - ---
     - ---
     - ---
     - top_closure.rst
   * - mut_top, mut_slice
     - both
     - mutants with the saturation run
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - top_mutants.rst
   * - closure-signoff
     - slice
     - make signoff, full sign-off
     - +52.3 (extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 33,229
     - closure_signoff.rst
   * - closure-signoff
     - top
     - make signoff, full sign-off
     - +47.3 (extracted)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 29,513
     - closure_signoff.rst
   * - handoff-closure, flat-clock-ff-closure
     - both
     - hand-off views and read-back; flat clock at FF
     - +46.8 (read back)
     - ---
     - +5.5 (FF)
     - ---
     - ---
     - ---
     - handoff_closure.rst
   * - release-slice, release-top
     - both
     - signoff --release on a clean checkout of 5505781
     - +52.3 / +47.3 (extracted)
     - 0
     - +7.3 / +5.5 (FF)
     - 0
     - 0
     - 33,229 / 29,513
     - release.rst
   * - bench-profile, mut_top0
     - top
     - bench profile; mutants of release 1.0's bench
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - top_mutants.rst
   * - signoff-101
     - both
     - make signoff on a clean checkout of 2cdbe1a
     - +52.3 / +47.3 (extracted)
     - 0
     - +7.3 / +5.5 (FF)
     - 0
     - 0
     - 33,229 / 29,513
     - signoff_101.rst
   * - release-101, handoff-101
     - both
     - make signoff with --release on a clean checkout of c099750; hand-off and read-back
     - +52.3 / +47.3 (extracted)
     - 0
     - +7.3 / +5.5 (FF)
     - 0
     - 0
     - 33,229 / 29,513
     - release_101.rst
   * - mutants-fresh, mutants-p3
     - top
     - mutants of the top's draw, before and with patience 3
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - eco1.rst
   * - eco1-trial, ci-eco1-trial
     - ECO top
     - ECO stage and sign-off without bench checks; CI with the ECO's mutants
     - +46.3 (extracted)
     - 0
     - +5.5 (FF)
     - ---
     - 0
     - 29,533
     - eco1.rst
   * - signoff-11
     - all three
     - make signoff with --record on a clean checkout of 60da78e; the ECO's steps on 812e55b
     - +52.3 / +47.3 / +46.3 (extracted)
     - 0
     - +7.3 / +5.5 / +5.5 (FF)
     - 0
     - 0
     - 33,229 / 29,513 / 29,533
     - eco1.rst
   * - release-11, handoff-11r
     - all three
     - make signoff with --release on a clean checkout of 6c5ab6e; hand-off and read-back
     - +52.3 / +47.3 / +46.3 (extracted)
     - 0
     - +7.3 / +5.5 / +5.5 (FF)
     - 0
     - 0
     - 33,229 / 29,513 / 29,533
     - release_11.rst
   * - grade-place-1
     - grade slice / top
     - placement at 0.833 ns with SLVT in synthesis
     - +33.8 / -14.6
     - 0 / -20.4
     - +21.2 / +20.1
     - ---
     - not routed
     - 31,001 / 26,430
     - grade_placement.rst
   * - slice1200-signoff-1, top1200-timing-1
     - grade slice / top
     - routed with the release 1.1 scripts copied; whole sign-off of the slice, timing of the top
     - +28.4 / -52.9 (sign-off)
     - 0 / 122 ends missing
     - +3.3 / +8.8
     - 0
     - 0 / not checked
     - 32,813 / ---
     - grade_closure.rst
   * - grade-place-2, grade-skew-1, grade-skew-2, top1200-timing-2
     - grade top
     - port-register regions; useful skew at five register groups
     - -43.9, -10.0 (routed); +7.8 (sign-off)
     - ---
     - +3.8
     - 0
     - not checked
     - ---
     - grade_closure.rst
   * - grade-rtl-1 to grade-rtl-5, top1200-timing-3
     - grade top
     - distributor patch; skew withdrawn; east region depth; output buffers; ECO stage order
     - +2.7 (sign-off)
     - 0
     - -6.0 (SS)
     - 0
     - not checked
     - ---
     - grade_closure.rst
   * - grade-rtl-6, top1200-timing-4, top1200-signoff-1
     - grade top
     - patch after review, ECO hold mending; whole sign-off
     - +9.7 (sign-off)
     - 0
     - +1.6 (FF)
     - 0
     - one V0.M1.AUX.3 marker in u_slice7
     - 29,956
     - grade_closure.rst
   * - grade-final, slice1200-signoff-3, top1200-signoff-4, grade-checks, handoff-1200
     - grade slice / top
     - marker mended in the slice's ECO; whole sign-off of both levels with --record; own checks; hand-off and read-back
     - +28.4 / +9.7 (sign-off); flat -4.0 (func SS)
     - 0
     - +13.7 / +1.6 (FF)
     - 0
     - 0
     - 33,884 / 29,956
     - grade_closure.rst
   * - eco1-mutants-retry
     - ECO top
     - sign-off 1.6d, --only mutants, on the ECO top of release-11
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - release_12.rst
   * - grade-control, grade-mutant26
     - grade top
     - bench on the sign-off's mutated design: latency of control survivors 93 and 107, a directed input and further seeds for survivor 26
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - top_mutants.rst
   * - release-12, handoff-12r
     - all five
     - make signoff with --release and SIGNOFF_PARALLEL=1 on a clean checkout of 4ead3e9; flat-1200 rerun on d7ff52a; hand-off and read-back
     - +52.3 / +47.3 / +46.3 / +28.4 / +9.7 (sign-off); flat-1200 -4.0 (func SS)
     - 0 (grade flat -129.8)
     - +7.3 / +5.5 / +5.5 / +13.7 / +1.6 (FF)
     - 0
     - 0
     - 33,229 / 29,513 / 29,533 / 33,884 / 29,956
     - release_12.rst
   * - flat-arrivals-12
     - grade top and slices
     - mean clock arrival by group at SS, TT and FF, flat and by the slices' views, on release-12's sign-off netlists and parasitics
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - clock_balance_1200.rst
   * - balance-1
     - grade top
     - first form of the two-way slice balance, routed to the streamed ECO database; flat timing on own extraction (not landed)
     - +8.5 (ECO stage); flat +6.4 (func SS)
     - 0
     - +3.3 (ECO stage); flat +3.2 (FF)
     - 0
     - ---
     - ---
     - clock_balance_1200.rst
   * - balance-2, top1200-signoff-5
     - grade top
     - two-way slice balance of 7adeb9c, routed to the streamed ECO database; flat timing and clock figures on own extraction; sign-off with --record
     - +6.9 (sign-off); flat +4.0 (func SS, own extraction)
     - 0
     - +8.7 (sign-off); flat +9.6 (FF)
     - 0
     - 0
     - 33,884 / 31,474
     - clock_balance_1200.rst
   * - release-121, handoff-121
     - all five
     - make signoff with --release and SIGNOFF_PARALLEL=1 on a clean checkout of f3b0f31; hand-off and read-back
     - +52.3 / +47.3 / +46.3 / +28.4 / +6.9 (sign-off); flat-1200 +6.9 (func SS)
     - 0
     - +7.3 / +5.5 / +5.5 / +13.7 / +8.7 (FF)
     - 0
     - 0
     - 33,229 / 29,513 / 29,533 / 33,884 / 31,474
     - release_121.rst
   * - flat-arrivals-121
     - grade top and slices
     - mean clock arrival by group at SS, TT and FF, and the clock figures at FF, on release-121's sign-off netlists and parasitics
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - release_121.rst
   * - bump-grid-12x7, bump-grid-11x7
     - top
     - signoff run --only power,ir on the top of release 1.0.1's layout, each slice at 33.0 mW, fed from one 50 um grid shared by both rails (12 x 7 and 11 x 7 bumps)
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - slice_faults.rst
   * - slice-drc-13
     - both slices
     - mended RTL laid out with 4 and 8 threads (same DEF); signoff run --only drc,routing,lvs on each slice
     - ---
     - ---
     - ---
     - 0
     - 0
     - ---
     - slice_faults.rst
   * - eco1-relayout
     - ECO top
     - ECO 1 script on the top laid out with the mended slices: a lone flop and a further AND level taken, new paths +25.8 ps routed against the ECO's goal of +40 ps (stopped)
     - +25.8 (new cells, own extraction)
     - ---
     - +101.7 (new cells)
     - ---
     - ---
     - ---
     - slice_faults.rst
   * - signoff-13
     - both slices and both tops
     - make signoff with --record and SIGNOFF_PARALLEL=1 on a clean checkout of 144621f; ECO top not laid out (its own margin check)
     - +42.0 / +24.9 / +31.5 / +1.0 (sign-off); flat func SS +14.3 (1.0 GHz), -5.2 (grade)
     - 0
     - +14.1 / +4.3 / +13.9 / +7.3 (FF)
     - 0
     - 0 (grade top: one deck marker in the grade slice)
     - 34,432 / 28,932 / 34,676 / 31,762
     - slice_faults.rst
   * - mut-top-13b
     - top
     - signoff run --only mutants with the bench of ae63b59
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - slice_faults.rst
   * - eco-slew-14
     - both slices
     - ECO stage with the slew round (1.0 GHz slice) and the marker's cell mirrored (grade slice) on the routed slices of signoff-13; signoff run --only slack,electrical on the 1.0 GHz slice
     - +42.0 (1.0 GHz, sign-off); +22.1 (grade, own extraction)
     - 0
     - +14.1 (1.0 GHz, sign-off); +14.4 (grade)
     - ---
     - ---
     - ---
     - signoff_14.rst
   * - top-margin-14
     - top
     - 1.0 GHz top laid out with setup repaired 30 ps ahead; signoff run --only slack,electrical
     - +71.9 (sign-off)
     - 0
     - +5.8 (FF)
     - 0
     - ---
     - ---
     - signoff_14.rst
   * - eco1-relayout-14
     - ECO top
     - ECO 1 with repair aiming 140 ps on the top of top-margin-14
     - +78.7 (new cells, routed)
     - ---
     - ---
     - ---
     - 0
     - 20 added, 1 removed
     - signoff_14.rst
   * - flat-arrivals-14
     - grade top
     - make flat-arrivals on the grade of signoff-13: mean clock arrivals of the top and of each slice, flat and by the view
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - signoff_14.rst
   * - grade-grt-14
     - grade top
     - three global-route settings on one placement; the chosen one routed
     - ---
     - ---
     - ---
     - 0
     - 0
     - ---
     - signoff_14.rst
   * - grade-eco-14
     - grade top
     - ECO stage with hold repair keeping the setup margin, then with the port clock buffer (own extraction)
     - +1.1, then +6.8
     - ---
     - +6.4, then +6.0
     - ---
     - 0
     - 1,815, then 1,771 added
     - signoff_14.rst
   * - signoff-14
     - both slices, both tops and the ECO top
     - make signoff with --record and SIGNOFF_PARALLEL=1 on a clean checkout of 67221eb; tops failed on pending rows with nothing under them, ECO top's run killed for want of memory
     - +42.0 / +67.4 / +31.5 / +6.7 (sign-off); flat func SS +42.0, +40.8 (ECO), +5.3 (grade)
     - 0
     - +14.1 / +1.4 / +13.9 / +6.2 (FF)
     - 0
     - 0
     - 34,432 / 29,123 / 34,676 / 32,721
     - signoff_14.rst
   * - signoff-14b
     - the three tops
     - whole sign-off runs of rdh_top, rdh_top-1200 and rdh_top-eco1 on the layouts of signoff-14 at 719f974; the summary again over signoff-14's logs with these three in place
     - +67.4 / +6.7 / +40.8 (ECO)
     - 0
     - +1.4 / +6.2 / +1.9 (FF; ECO goal +5: open)
     - ---
     - 0
     - 29,123 / 32,721 / 29,142
     - signoff_14.rst
   * - handoff-14
     - every configuration
     - the steps of make handoff and make handoff-readback, one set at a time (grade, ECO top, 1.0 GHz), on the build of signoff-14 with the tops' folders of signoff-14b
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - signoff_14.rst
   * - hold-15
     - 1.0 GHz top and ECO top
     - routed hold stage 5_3_hold (FF, 10 ps margin, setup kept at 45 ps) on the build of signoff-14, ECO 1 made again on it; signoff run --only timing on each
     - +61.4 / +43.5 (ECO) (sign-off)
     - 0
     - +11.1 / +11.2 (FF)
     - ---
     - 0
     - 2,138 hold buffers added
     - signoff_15.rst
   * - signoff-15
     - both slices, both tops and the ECO top
     - make signoff with --record and SIGNOFF_PARALLEL=1 on a clean checkout of c64c9bc; every run SIGNOFF PASS
     - +42.0 / +61.4 / +43.5 (ECO) / +31.5 / +6.7 (sign-off); flat func SS +42.0, +42.0 (ECO), +5.3 (grade); summary 32 of 32
     - 0
     - +14.1 / +11.1 / +11.2 (ECO) / +13.9 / +6.2 (FF)
     - 0
     - 0
     - 34,432 / 31,261 / 31,280 (ECO) / 34,676 / 32,721
     - signoff_15.rst
   * - flat-clock-ff-15
     - 1.0 GHz and grade hierarchies
     - make flat-clock-ff on the sign-off views of signoff-15 (the grade with its own slice, netlists and parasitics)
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - signoff_15.rst
   * - handoff-15
     - every configuration
     - the steps of make handoff and make handoff-readback, one set at a time (1.0 GHz, grade, ECO top), on the build of signoff-15
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - signoff_15.rst
