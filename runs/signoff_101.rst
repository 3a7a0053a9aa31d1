Sign-off of release 1.0.1
=========================

Run ``signoff-101`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on
a clean checkout of commit ``2cdbe1a`` with an empty build folder. The RTL,
constraints and layout scripts are those of release 1.0; the bench has the
falling-edge stream drive, the stall check and the step-back probes, and
the summary has the top's equivalence as a thirteenth item. The rebuilt
DEF, GDS and slice views of both levels equal byte for byte those built
from the sources of release 1.0 in the same session. The machine also ran
the CI of the same commit during the slice's sign-off, so the run times
are longer than those of ``closure-signoff``.

Verdicts
--------

==============  ==============================================  =================
Level           Verdict                                         Not applicable
==============  ==============================================  =================
``rdh_slice``   SIGNOFF PASS, 28 checks passed (3,211 s)        frozen, antenna,
                                                                rebuilt, levels,
                                                                faults, record
``rdh_top``     SIGNOFF PASS, 29 checks passed (5,829 s)        frozen, antenna,
                                                                rebuilt, faults,
                                                                record
==============  ==============================================  =================

``record`` is not applicable in a run with ``--record``, which wrote the
figures that ``runs/signoff.csv`` now holds. Excerpts are in
``runs/excerpts/rdh_slice_signoff_101.txt`` and
``runs/excerpts/rdh_top_signoff_101.txt``.

Figures
-------

=====================================  ===================  ===================  ===================
Figure                                 Limit                ``rdh_slice``        ``rdh_top``
=====================================  ===================  ===================  ===================
setup, SS, func                        >= 0                 +52.3 ps             +47.3 ps
hold, FF                               >= 0                 +7.3 ps              +5.5 ps
static drop, worst rail                1% slice, 2% top     0.50% (3.15 mV)      1.05% (6.63 mV) at
                                                                                 ``u_slice4``
power, workload window                 ---                  33.0 mW              270.1 mW
mutants, all / control                 85% / 70%            100% / 100%          86.7% / 85%
proved equivalent, all / control       ---                  ---                  3 / 1
line / branch coverage                 90%                  99.7% / 99.6%        99.8% / 99.8%
RTL comparison, proved next states     ---                  5 of 27,363 points   9,891 of 9,909
                                                            on random runs       (18 on random runs)
bench, all runs                        40 s (note)          62.9 s               66.6 s
synthesised / placed cells             ceiling 48k / 30k    28,629 / 33,229      21,896 / 29,513
=====================================  ===================  ===================  ===================

Every figure of the layout, timing, drop and power equals that of run
``closure-signoff``. The top's control draw rose from 15 to 17 of 20
(mutants 92 and 105 caught by the step-back probes), and no mutant hung.
The all draw stays at 26 of 30 with mutant 9 proved equivalent by the
check (``runs/top_mutants.rst``).

The RTL comparison leaves 18 points of the top (bits 10:2 and 31:23 of
``u_merger.select_data``) and 5 of the slice (bits of
``u_head.head_velocity``) to random runs. ``make equivalence-top`` (item
``equivalence-top`` of the summary) proves the synthesized top equal to
its RTL at every output and slice pin, and the ``equiv`` check proves the
routed netlist equal to the synthesized one register by register.

The project's own checks
------------------------

The project's checks that ``make signoff`` runs after both sign-off runs
(flat timing and clock tree, four-state reset run, scan shift, layout,
drop, access rate and the top's equivalence) were still running when this
record was written, so their figures and the summary's verdict are not in
it. The layouts they judge are those of ``closure-signoff``, byte for byte,
whose figures stand in ``runs/closure_signoff.rst``; the top's equivalence
passed in CI on the same commit.
Run ``release-101`` later ran all of them on the same sources and layouts,
and all 13 items of its summary passed (``runs/release_101.rst``).

What the run leaves out
-----------------------

The deck ran on 45 of the slice's 225 windows and 415 of the top's 2,074, as
the command samples them. The scan shift simulation has no timing. The bench
times depend on the load of the machine, which was shared with CI for part
of the run. The release bars were judged afterwards, in run ``release-101``.
