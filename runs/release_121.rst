Release 1.2.1
=============

Run ``release-121`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_PARALLEL=1`` on a clean checkout of commit ``f3b0f31`` with an
empty build folder and an empty home folder. It rebuilt the five
configurations (the slice and top of release 1.0.1, the ECO top of release
1.1 and both levels of the 1.2 GHz grade, whose top now carries the
balanced clock stage of "Clock balance of the 1.2 GHz grade"), ran the
whole sign-off of each under the release bars and then the project's own
checks on their results, with the base chain and the grade's chain side by
side at eight threads each. It took 9,898 s (165 minutes). Memory in use
peaked at 40,207 of 48,330 MiB.

==============================  ================  ================
Step                            Base chain (s)    Grade chain (s)
==============================  ================  ================
slice layout                    116               132
top layout                      135               179
ECO top layout                  97                ---
slice sign-off                  1,360             1,359
top sign-off                    3,127             3,154
ECO top sign-off                3,058             ---
flat timing                     855               1,465
flat timing of the ECO top      921               ---
the other own checks            229               83
==============================  ================  ================

Layouts
-------

The clean build gave the expected databases byte for byte (MD5). Release
1.0.1's: the slice's GDS ``dd391205...``, LEF and Liberty views, the top's
DEF ``1eb2b11b...`` and GDS ``b908e712...``; the ECO top's DEF
``30d44f44...`` and GDS ``9c05d4f6...``. The grade slice's DEF
``04ca4c1f...`` and GDS ``af9bc532...``, its LEF and three Liberty views
equal release 1.2's. The grade top's DEF ``8a2e0933...`` and GDS
``f9c634c5...`` equal those of run ``balance-2``, which
``top1200-signoff-5`` signed off with ``--record``.

Verdicts
--------

===================  ==================================  ==========================
Level                Verdict                             Not applicable
===================  ==================================  ==========================
``rdh_slice``        SIGNOFF PASS, release, 29 checks    frozen, antenna, rebuilt,
                                                         levels, faults
``rdh_top``          SIGNOFF PASS, release, 30 checks    frozen, antenna, rebuilt,
                                                         faults
``rdh_top-eco1``     SIGNOFF FAIL on mutants alone       antenna, rebuilt, faults
                     (30 checks passed)
``rdh_slice-1200``   SIGNOFF PASS, release, 29 checks    frozen, antenna, rebuilt,
                                                         levels, faults
``rdh_top-1200``     SIGNOFF PASS, release, 30 checks    frozen, antenna, rebuilt,
                                                         faults
===================  ==================================  ==========================

``record`` passed at every level that has it, so each level's main figures
lie within 2% of ``runs/signoff.csv``. The ECO top's all draw caught 25 of
30 again, its listed 'tool:' row. The project's summary passed 31 of its
32 items and failed on that verdict alone; ``flat-1200`` passed, and its
project row left ``signoff/pending``. Excerpts:
``runs/excerpts/*_release_121.txt`` and ``summary_release_121.txt``.

The grade
---------

================================  ==========================  ==========================
Figure                            Release 1.2 (release-12)    Release 1.2.1 (release-121)
================================  ==========================  ==========================
top setup, SS                     +9.7 ps                     +6.9 ps
top hold, FF                      +1.6 ps                     +8.7 ps
flat ``func`` SS setup / hold     -4.0 / +18.5 ps             +6.9 / +28.2 ps
flat ``func`` FF setup / hold     +81.6 / +4.8 ps             +86.2 / +8.7 ps
flat ``shift`` SS setup / hold    +401.5 / +18.5 ps           +403.8 / +28.2 ps
flat ``shift`` FF setup / hold    +586.4 / +4.8 ps            +598.2 / +8.7 ps
insertion, SS                     412 to 524 ps               413.9 to 512.3 ps
skew across the hierarchy, SS     90.3 ps                     76.7 ps
skew in a slice, SS               42.1 ps                     42.1 ps
slice registers against the view  -4.6 ps                     -4.6 ps
insertion, FF                     277 to 366 ps               280.6 to 363.4 ps
skew across / in a slice, FF      73.2 / 32.3 ps              67.3 / 32.3 ps
mutants, all / control            26 of 30 / 17 of 20         26 of 30 / 17 of 20
placed cells, top                 29,956                      31,474
worst drop, top                   1.23% (VSS, u_slice4)       1.23% (VSS, u_slice4)
power, top                        316.3 mW                    316.4 mW
SLVT share, top / chip            11.16% / 12.07%             11.19% / 12.07%
scan chains                       4 + 35 shift                4 + 35 shift
four-state reset run              pass                        pass
================================  ==========================  ==========================

The FF clock figures come from ``make flat-clock-ff`` on the release run's
build (run ``flat-arrivals-121``, excerpt ``flat_clock_ff_121.txt``).

The worst ``func`` SS path is the same in flat timing and at the top's
sign-off: ``scan_in[31]`` into ``scan_in_31_flop``, +6.9 ps, through two
hold buffers that repair placed for that input. The merger's port
registers, the paths of release 1.2's miss, stand at about +8 ps.

Arrivals after the change
-------------------------

Run ``flat-arrivals-121``: ``make flat-arrivals`` on the release run's
sign-off netlists and parasitics (excerpt ``flat_arrivals_121.txt``; run
``flat-arrivals-12``'s tables are in ``flat_arrivals_12.txt``). Mean clock
arrival in ps:

==========================  ==========  ==========  ==========
Group                       SS          TT          FF
==========================  ==========  ==========  ==========
top, all 9,655 registers    460.6       368.2       320.9
slices, mean of eight       461.5       370.8       324.4
slices, by the views        466.0       374.6       327.4
flat reference              461.4       370.5       324.0
top's sign-off reference    460.5       368.1       320.8
flat after the sign-off's   0.9         2.4         3.2
the same in release 1.2     13.7        10.2        8.2
==========================  ==========  ==========  ==========

Hand-off
--------

Run ``handoff-121`` ran ``make handoff`` (69 s) and ``make
handoff-readback`` (317 s) in the release run's checkout, on its build,
with an empty home folder. Each of the three hand-offs (release 1.0.1, the
ECO top and the grade) has 39 files. Against release 1.2's hand-off
(``handoff-12r``), release 1.0.1's and the ECO top's files and the grade
slice's differ only in the SPEF files' date lines; the grade top's GDS,
netlist, Liberty views, SPEF, SDC, activity and drop reports are new, and
its LEF abstract is unchanged. The read-back stays within 0.78 ps of
sign-off: release 1.0.1 -0.44 / 0.00 ps, the ECO top -0.73 / 0.00 ps, the
grade -0.78 / 0.00 ps (setup at SS / hold at FF in ``func``; ``shift``
equal). Excerpt: ``runs/excerpts/readback_release_121.txt``.

CI
--

Run ``ci-release-121``: ``.ci/run`` on a clean checkout of ``585f6cc``
with an empty home folder, on a quiet machine, passed 24 of 24 steps in
1,114 s (release-12's dry run: 1,136 s). The commit after it fills in the
README's release commit and this section, and changes no other file.
