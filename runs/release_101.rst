Release 1.0.1
=============

Run ``release-101`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
on a clean checkout of commit ``c099750`` with an empty build folder, on an
otherwise quiet machine. It rebuilt the slice through its ECO stage, views
and stream and the top through routing, fill and stream, ran the whole
sign-off of ``rdh_slice`` and then of ``rdh_top`` under the release bars,
and then the project's own checks on their results. Both levels ended
SIGNOFF PASS under the release bars, with no check left out and nothing
open, and all 13 items of the summary passed. The run took 106 minutes: 2
for the slice's layout, 3 for the top's, 24 for the slice's sign-off, 52
for the top's and 26 for the project's checks.

Commit ``c099750`` holds the figures of run ``signoff-101`` in
``runs/signoff.csv``; the commits after it change only records and the
README. Its RTL, constraints and layout scripts are those of release 1.0
(``c824af6``). A build of ``c824af6``'s sources in the same session gave
the same slice DEF, GDS, LEF and Liberty views and the same top DEF and GDS,
byte for byte, as this run.

Verdicts
--------

==============  ==================================  ==========================
Level           Verdict                             Not applicable
==============  ==================================  ==========================
``rdh_slice``   SIGNOFF PASS, release, 29 checks    frozen, antenna, rebuilt,
                (1,426 s)                           levels, faults
``rdh_top``     SIGNOFF PASS, release, 30 checks    frozen, antenna, rebuilt,
                (3,122 s)                           faults
==============  ==================================  ==========================

``record`` passed at both levels (24 of 24 figures at the slice, 25 of 25 at
the top): the figures equal those that run ``signoff-101`` wrote into
``runs/signoff.csv``. Excerpts are in
``runs/excerpts/rdh_slice_release_101.txt``,
``runs/excerpts/rdh_top_release_101.txt`` and, for the summary,
``runs/excerpts/summary_release_101.txt``.

Figures
-------

=====================================  ===================  ===================  ===================
Figure                                 Limit                ``rdh_slice``        ``rdh_top``
=====================================  ===================  ===================  ===================
setup, SS, func                        >= 0                 +52.3 ps             +47.3 ps
hold, FF                               >= 0                 +7.3 ps              +5.5 ps
static drop, VDD                       1% slice, 2% top     0.43% (2.68 mV)      0.93% (5.87 mV) at
                                                                                 ``u_slice0``
static drop, VSS                       1% slice, 2% top     0.50% (3.15 mV)      1.05% (6.63 mV) at
                                                                                 ``u_slice4``
power, workload window                 ---                  33.0 mW              270.1 mW
mutants, all / control                 85% / 70%            100% / 100%          86.7% / 85%
proved equivalent, all / control       ---                  0 / 0                3 / 1 (1 set aside)
RTL comparison, register next states   ---                  5 of 27,363 points   9,891 of 9,909
                                                            on random runs       (18 on random runs)
bench, all runs (simulation time)      40 s (note)          38.2 s               40.4 s
synthesised cells                      ceiling 48k / 30k    28,629               21,896
=====================================  ===================  ===================  ===================

The mutant draws are those of run ``signoff-101``: at the top, 26 of 30 in
the all draw with mutants 9 and two others proved equivalent by the check,
and 17 of 20 in the control draw with 93, 99 and 108 surviving
(``runs/top_mutants.rst``). The all draw again counted on the proof of
mutant 9, which decided in time in this run too; without it the figure is
25 of 30, below the bar.

On the quiet machine the bench's runs took 38.2 s at the slice and 40.4 s
at the top, against 62.9 and 66.6 s in run ``signoff-101`` on a loaded one;
the top's is 0.4 s over the 40 s that the sign-off notes for gate-level runs
and mutants.

Project checks
--------------

==================  ======  =====================================================
Item                Result  Figures
==================  ======  =====================================================
flat                pass    setup / hold func SS +41.0 / +21.8 ps, func FF
                            +189.2 / +5.5 ps, shift SS +774.3 / +21.8 ps, shift
                            FF +899.4 / +5.5 ps; insertion 428 to 528 ps, skew
                            77.4 ps across, 48.6 ps in a slice (1,353 s)
four-state          pass    no control output unknown after reset
scan-shift          pass    4 of 4 slice chains and 35 of 35 top chains shift
layout-slice        pass    SLVT 0.98%, utilisation 52.70%
layout-top          pass    SLVT 4.36%, widest channel 7.99 um, chip SLVT 1.32%
ir-slice, ir-top    pass    the drop figures above, each on M1
access              pass    36 macro rates, 0% to 100% of what the ports allow
equivalence-top     pass    synthesized top equal to the RTL at every output and
                            slice pin, scan enable low (17 s)
==================  ======  =====================================================

Every figure equals that of run ``closure-signoff`` (release 1.0).

Hand-off
--------

Run ``handoff-101`` is ``make handoff`` and then ``make handoff-readback``
on the build of run ``release-101``. It wrote the 39 files that
``doc/handoff.rst`` lists in 23 s, and the read-back took 89 s. Every file
has the size that run ``handoff-closure`` recorded for release 1.0 except
the top's virus activity (8,016,391 bytes against 8,016,013) and the top's
load table (33,290,379 against 33,290,512), which both come from the bench's
workload run; the bench of 1.0.1 drives the stream inputs at the falling
edge, and its runs end 1 ns later. The activity window (2,607 to 7,476 ns) and the power
(270.1 mW) are unchanged.

========================  ==============  ==============  ============
Check                     Read back       Sign-off        Difference
========================  ==============  ==============  ============
setup, func, SS           +46.84 ps       +47.29 ps       -0.44 ps
hold, func, FF            +5.52 ps        +5.52 ps        0.00 ps
setup, shift, SS          +774.34 ps      +774.34 ps      0.00 ps
hold, shift, FF           +5.52 ps        +5.52 ps        0.00 ps
========================  ==============  ==============  ============

Each difference is within the 2 ps that ``make handoff-readback`` allows.

What the release leaves open
----------------------------

The release carries the weaknesses listed in the README's status: the top's
all draw meets its bar only with mutant 9's proof, survivors 17, 21, 25 and
99 are argued and not proved, 24 needs about 76 s of simulation, the RTL
comparison leaves 18 top and 5 slice points to random runs, the drop counts
each slice at its own full-rate power as one node, the deck samples its
windows (45 of the slice's 225, 415 of the top's 2,074), and the scan shift
simulation has no timing.
