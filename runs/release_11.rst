Release 1.1
===========

Run ``release-11`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on
a clean checkout of commit ``6c5ab6e`` with an empty build folder, on an
otherwise quiet machine. It rebuilt the slice, the top of release 1.0.1 and
the ECO top (``rdh_top-eco1``, ``runs/eco1.rst``), ran the whole sign-off of
each level under the release bars one after the other, and then the
project's own checks on their results. It took 10,843 s (181 minutes): 2, 3
and 2 minutes for the three layouts, 1,425 s for the slice's sign-off, 3,266
s for the top's, 3,081 s for the ECO's, 1,185 and 1,273 s for the flat
timing of the two tops and 4 minutes for the rest.

Commit ``6c5ab6e`` takes the ECO's mutant row out of ``signoff/pending``,
since a pending item leaves a verdict SIGNOFF OPEN, which the release bars
do not accept. Its RTL, bench, constraints, layout scripts, ECO patches and
ECO stage are those of run ``signoff-11``.

Layouts
-------

The clean build gave the same databases as run ``signoff-11``, byte for
byte: the slice's GDS (MD5 ``dd391205...``), LEF and three Liberty views,
the top's DEF and GDS (``b908e712...``), which are release 1.0.1's, and the
ECO top's DEF (``30d44f44...``) and GDS (``9c05d4f6...``).

Verdicts
--------

=================  ==================================  ==========================
Level              Verdict                             Not applicable
=================  ==================================  ==========================
``rdh_slice``      SIGNOFF PASS, release, 29 checks    frozen, antenna, rebuilt,
                   (1,425 s)                           levels, faults
``rdh_top``        SIGNOFF PASS, release, 30 checks    frozen, antenna, rebuilt,
                   (3,266 s)                           faults
``rdh_top-eco1``   SIGNOFF FAIL, release, 30 checks    antenna, rebuilt, faults
                   passed, mutants failed (3,081 s)
=================  ==================================  ==========================

``record`` passed at all three levels (24 of 24, 25 of 25 and 25 of 25
figures): every figure equals the one that run ``signoff-11`` wrote into
``runs/signoff.csv``. ``frozen`` and the ECO's goals passed as in
``signoff-11``: 21 cells added, 1 removed, none resized or moved, 78 nets
rerouted, setup +46.3 ps and hold +5.51 ps. Excerpts are in
``runs/excerpts/rdh_slice_release_11.txt``,
``runs/excerpts/rdh_top_release_11.txt``,
``runs/excerpts/rdh_top_eco1_release_11.txt`` and, for the summary,
``runs/excerpts/summary_release_11.txt``.

The ECO's failed check
----------------------

The ECO's all draw caught 25 of 30 against a bar of 85% (26), and the
control draw 17 of 20. The survivors of the all draw are 9, 17, 21, 24 and
25. At the top of release 1.0.1 in the same run, the check counted mutant 9
as proved equivalent, drew mutant 32 in its place, which the ``commit`` run
caught, and scored 26 of 30. The ECO top's draw did not reach mutant 32.
The two draws differ in nothing else but the runs that caught mutants 96
and 110 of the control draw.

Mutant 9 inverts bit 121 of the default row of slice 6's fetch multiplexer,
selected only by the fetch source SOURCE_ZERO, which only slices 0 and 7
produce. The project's proof ``make proof-default-row`` (``formal/``)
shows by k-induction on the RTL of the slice's ingress, slab and peak
decoder, with every other input free and scan enable low, that slice 6
never loads that row into its row cache, the only reader of the
multiplexer's output. The mutant is therefore equivalent in function mode.
The same proof fails for slice 7 (``make proof-default-row-bad``), which
loads the row at the frame's upper edge, and CI runs both.

This run was the only one on the machine, so the earlier guess that load
left the proof undecided does not hold. The logged proof command for
mutant 9 limits the prover to 20 s of CPU (``prlimit --cpu=20``) at both
tops, with ``patience = 3`` set in both configurations, as in run
``release-101`` without it; the sign-off's help says that patience
multiplies every tool's time-out. The logged command at the ECO top is also
another prover script than at the 1.0.1 top. The item stands in
``signoff/pending`` with a reason that starts with 'tool:', and the proof
above stands in for it. With that row the item is open, and the release
bars accept nothing open, so the ECO top is not signed off.

Project checks
--------------

The summary passed 19 of its 20 items and failed on the ECO's sign-off
verdict alone (``runs/excerpts/summary_release_11.txt``).

==================  ======  =====================================================
Item                Result  Figures
==================  ======  =====================================================
flat                pass    setup / hold func SS +41.0 / +21.8 ps, func FF
                            +189.2 / +5.5 ps, shift SS +774.3 / +21.8 ps, shift
                            FF +899.4 / +5.5 ps; skew 77.4 ps across
flat-eco1           pass    func SS +42.4 / +21.8 ps, func FF +189.4 / +5.5 ps,
                            shift SS +774.3 / +21.8 ps, shift FF +899.4 / +5.5
                            ps; insertion 428 to 528 ps, skew 77.3 ps across
four-state,         pass    no control output unknown after reset, on the RTL
four-state-eco1             and on the patched RTL
scan-shift,         pass    4 of 4 slice chains, 35 of 35 top chains, through
scan-shift-eco1             each top's routed netlist
layout-*            pass    slice SLVT 0.98%, utilisation 52.70%; both tops SLVT
                            4.36%, widest channel 7.99 um
ir-*                pass    slice VDD 0.43%, VSS 0.50%; both tops VDD 0.93%
                            (5.88 mV), VSS 1.05% (6.63 mV)
access              pass    36 macro rates, 0% to 100% of what the ports allow
equivalence-top     pass    synthesized top equal to the RTL (14 s)
signoff-eco1        fail    SIGNOFF FAIL (mutants)
==================  ======  =====================================================

Bench time
----------

The bench's runs took 42 s at the top and 50 s at the ECO top, over the
40 s that the sign-off notes for gate-level runs and mutants; each ran
beside the other checks of its own sign-off run.

Hand-off
--------

Run ``handoff-11r`` is ``make handoff`` (53 s) and then ``make
handoff-readback`` (181 s) on the build of this run. It wrote 39 files for
release 1.0.1 and 39 for the ECO top. Every file equals its counterpart of
run ``handoff-11`` except the SPEF files, whose ``*DATE`` line differs. The
ECO top's slice files and LEF abstract are byte for byte those of release
1.0.1. The read-back placed each top's abstract with 427 signal pins, each
with timing, and timed each netlist within 2 ps of its sign-off run:

========================  ==============  ==============  ============
ECO top                   Read back       Sign-off        Difference
========================  ==============  ==============  ============
setup, func, SS           +45.59 ps       +46.32 ps       -0.73 ps
hold, func, FF            +5.51 ps        +5.51 ps        0.00 ps
setup, shift, SS          +774.34 ps      +774.34 ps      0.00 ps
hold, shift, FF           +5.51 ps        +5.51 ps        0.00 ps
========================  ==============  ==============  ============

The top of release 1.0.1 read back +46.84 / +5.52 ps against +47.29 / +5.52
ps in the function mode, as in run ``handoff-101``.

CI
--

``.ci/run`` on a clean checkout of ``444a7c0`` passed 18 of 18 steps in
999 s on an otherwise quiet machine (``ci-release-11``), with the
default-row proof and its bad input as the new step.

What the release leaves open
----------------------------

* ``rdh_top-eco1`` is not signed off: its all draw caught 25 of 30 (item
  ``rdh_top-eco1:mutants:all`` in ``signoff/pending``, reason 'tool:'), and
  the project's summary fails on its verdict.
* The weaknesses of release 1.0.1 carry over (``runs/release_101.rst``,
  section What the release leaves open).
* The proof of mutant 9 covers function mode only (scan enable low), and
  only slice 6.
