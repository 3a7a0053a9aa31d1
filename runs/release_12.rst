Release 1.2
===========

Run ``release-12`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_PARALLEL=1`` on a clean checkout of commit ``4ead3e9`` with an
empty build folder and an empty home folder. It rebuilt the five
configurations (the slice and top of release 1.0.1, the ECO top of release
1.1 and both levels of the 1.2 GHz grade), ran the whole sign-off of each
under the release bars and then the project's own checks on their results.
The base chain and the grade's chain ran side by side, each at eight
threads on the machine's fifteen cores, since one after the other they
would have taken about five hours. It took 10,726 s (179 minutes) in all. Memory in use peaked at 39,882 of
48,330 MiB while the two chains' sign-off runs overlapped.

==============================  ================  ================
Step                            Base chain (s)    Grade chain (s)
==============================  ================  ================
slice layout                    117               134
top layout                      131               167
ECO top layout                  95                ---
slice sign-off                  1,454             1,457
top sign-off                    3,551             3,503
ECO top sign-off                3,233             ---
flat timing                     988               90 (failed, below)
flat timing of the ECO top      912               ---
the other own checks            228               75
==============================  ================  ================

Layouts
-------

The clean build gave the recorded databases byte for byte. Those of
release 1.0.1 are unchanged by the period variable that the constraints
gained for the grade: the slice's GDS (MD5 ``dd391205...``), LEF and three
Liberty views, the top's DEF (``1eb2b11b...``) and GDS (``b908e712...``),
and the ECO top's DEF (``30d44f44...``) and GDS (``9c05d4f6...``). The
grade's slice DEF (``04ca4c1f...``) and GDS (``af9bc532...``), its LEF and
Liberty views, and the grade top's DEF (``38962178...``) and GDS
(``f4d9c12f...``) equal those of run ``grade-final``.

Verdicts
--------

===================  ==================================  ==========================
Level                Verdict                             Not applicable
===================  ==================================  ==========================
``rdh_slice``        SIGNOFF PASS, release, 29 checks    frozen, antenna, rebuilt,
                                                         levels, faults
``rdh_top``          SIGNOFF PASS, release, 30 checks    frozen, antenna, rebuilt,
                                                         faults
``rdh_top-eco1``     SIGNOFF FAIL, release, 30 checks    antenna, rebuilt, faults
                     passed, mutants failed
``rdh_slice-1200``   SIGNOFF PASS, release, 29 checks    frozen, antenna, rebuilt,
                                                         levels, faults
``rdh_top-1200``     SIGNOFF PASS, release, 30 checks    frozen, antenna, rebuilt,
                                                         faults
===================  ==================================  ==========================

``record`` passed at every level: each figure equals the one in
``runs/signoff.csv``, written by runs ``signoff-11`` (base levels),
``slice1200-signoff-3`` and ``top1200-signoff-4`` (grade). The grade's
figures are those of the grade's table in the project overview: setup
+28.4 ps and +9.7 ps, hold +13.7 ps and +1.6 ps, drop 0.59% and 1.23%,
power 38.6 mW and 316.3 mW. The grade top's mutant draws caught 26 of 30
and 17 of 20, with the same survivors as ``top1200-signoff-4``.

The ECO top failed on its all draw alone, 25 of 30 against a bar of 26, as
in run ``release-11``. Run ``eco1-mutants-retry`` had tried the item again
with sign-off 1.6d before this run (``--only mutants`` on the same ECO
top): it also caught 25 of 30, mutant 9 stayed a survivor, and its proof
command still ran under a CPU limit of 20 s with ``patience = 3`` set. That item stands in
``signoff/pending`` with a reason that starts with 'tool:', and the release
bars accept no open item, so the verdict is FAIL. Its ECO goals and
``frozen`` passed as in ``release-11``.

Excerpts are in ``runs/excerpts/`` (``*_release_12.txt``).

Flat timing of the grade
------------------------

The grade's flat-timing step failed in 90 s without timing anything::

    CHECK FAIL constraints: Error: rdh_top.sdc, 22 CORE_PERIOD must be 1000 or 833, not

``make signoff`` set the period of that step with a variable that it
expanded before the grade's make include had defined the period, so the
sessions read an empty ``CORE_PERIOD``, and the constraints refused it.
The grade's own checks had run flat timing with the period given by hand
(run ``grade-checks``), so this was not seen before. Commit ``d7ff52a``
expands the variable where it is used, and also lets every flat session
run after a failing one, so that the summary reads every figure of a miss.
The step was then run again on the same build from a checkout of
``d7ff52a``, with the same command (``flat-1200`` below, 1,560 s, beside
the ECO top's sign-off). That rerun is not part of one whole ``make
signoff`` run.

==============================  ==================  ==========================
Session                         Setup / hold (ps)   Result
==============================  ==================  ==========================
func, SS                        -4.0 / +18.5        FAIL (setup)
func, FF                        +81.6 / +4.8        pass
shift, SS                       +401.5 / +18.5      pass
shift, FF                       +586.4 / +4.8       pass
clock, SS                       ---                 insertion 412 to 524 ps,
                                                    skew 90.3 ps, view error
                                                    4.6 ps
==============================  ==================  ==========================

The func SS miss is that of run ``grade-checks`` (``runs/grade_closure.rst``):
``m_axis_tready`` into the merger's port registers, whose port budget
counts from a slice register in flat timing and from the top's own
registers at the top's sign-off.

Project checks
--------------

The summary passed 30 of its 32 items and failed on two: the ECO top's
verdict, and ``flat-1200``, which it could not read after the step's
failure (``runs/excerpts/summary_release_12.txt``). With the rerun's log in
place of the failed step's, it again passes 30 of 32, and ``flat-1200``
fails on its func SS setup (``runs/excerpts/summary_release_12_flat_rerun.txt``).
Every other item gives the figures of runs ``release-11`` (base levels)
and ``grade-checks`` (grade).

======================  ======  =====================================================
Item                    Result  Figures
======================  ======  =====================================================
flat, flat-eco1         pass    func SS +41.0 / +21.8 and +42.4 / +21.8 ps, func FF
                                +5.5 ps hold; skew 77.4 ps across
flat-1200               FAIL    func SS -4.0 / +18.5 ps (rerun); the other sessions
                                and the clock pass
four-state (three)      pass    no control output unknown after reset
scan-shift (three)      pass    4 of 4 slice chains, 35 of 35 top chains
layout-*                pass    SLVT 0.98% and 4.36% (base), 12.17% and 11.16%
                                (grade, chip 12.07%); utilisation 52.70% and
                                52.79%; widest channel 7.99 um
ir-*                    pass    base worst 1.05% (VSS, top); grade slice 0.59%
                                (VDD), grade top 1.23% (VSS)
access                  pass    36 macro rates, 0% to 100% of what the ports allow
equivalence-top,        pass    each synthesized top equal to its RTL
equivalence-top-1200
signoff-eco1            FAIL    SIGNOFF FAIL (mutants)
======================  ======  =====================================================

Hand-off and CI
---------------

Run ``handoff-12r`` is ``make handoff`` (154 s) and then ``make
handoff-readback`` (419 s) on the build of this run, from the checkout of
``d7ff52a``. It wrote 39 files for each of release 1.0.1, the ECO top and
the grade. Each equals its counterpart of runs ``handoff-11r`` (1.0.1 and
ECO top) and ``handoff-1200`` (grade) except the SPEF files, whose
``*DATE`` line differs. The read-back timed each top within 2 ps of its
sign-off run:

=====================  ==================  ==================  ==================
Top, func mode         Setup SS, read      Hold FF, read       Difference
                       back / sign-off     back / sign-off     (setup, hold)
=====================  ==================  ==================  ==================
1.0.1                  +46.84 / +47.29     +5.52 / +5.52       -0.44, 0.00 ps
ECO top                +45.59 / +46.32     +5.51 / +5.51       -0.73, 0.00 ps
grade                  +10.99 / +9.72      +1.02 / +1.63       +1.27, -0.61 ps
=====================  ==================  ==================  ==================

``.ci/run`` on a clean checkout of ``d7ff52a`` with an empty home folder
passed 24 of 24 steps in 1,136 s after this run, on an otherwise quiet
machine (``ci-release-12``). Its new step runs the grade bench's ``frames``
run at seed 4 and rejects the copy with mutant 26.

What the release leaves open
----------------------------

* Flat timing of the grade misses setup at SS in ``func`` by 4.0 ps, so the
  summary fails on ``flat-1200``. The grade's three closing attempts are
  spent (``runs/grade_closure.rst``), and no fourth was made.
* ``rdh_top-eco1`` is not signed off: its all draw caught 25 of 30 (item
  ``rdh_top-eco1:mutants:all``, reason 'tool:'), and the summary fails on
  its verdict.
* The grade top's margins are under the grade's aims: +9.7 ps of setup
  against +20 and +1.6 ps of hold against +5.
* The grade top's all draw passes at 26 of 30 with no margin. Its survivor
  26 is caught by the project's seed run (``make grade-bench-seeds``), not
  by the sign-off's bench, which is locked.
* The flat-timing step of the grade was run again outside the whole run,
  after the fix above.
