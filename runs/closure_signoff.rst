Closure sign-off
================

Run ``closure-signoff`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
on a clean checkout of commit ``c824af6`` with an empty build folder. It
rebuilt the slice through its ECO stage, views and stream and the top
through routing, fill and stream, ran the whole sign-off of ``rdh_slice``
and then of ``rdh_top``, and then the project's own checks on their results.
It took 106 minutes, of which 25 for the slice's sign-off and 53 for the
top's. Both levels ended SIGNOFF PASS and every item of the summary passed.
The rebuilt DEF, views and GDS of both levels equal those of the layouts
timed by runs ``top-slew`` and ``flat-third`` byte for byte.

Verdicts
--------

==============  ==============================================  =================
Level           Verdict                                         Not applicable
==============  ==============================================  =================
``rdh_slice``   SIGNOFF PASS, 28 checks passed                  frozen, antenna,
                                                                rebuilt, levels,
                                                                faults, record
``rdh_top``     SIGNOFF PASS, 29 checks passed                  frozen, antenna,
                                                                rebuilt, faults,
                                                                record
==============  ==============================================  =================

``record`` is not applicable in a run with ``--record``, which wrote the
figures that ``runs/signoff.csv`` now holds. Short excerpts of both runs are
in ``runs/excerpts/rdh_slice_closure_signoff.txt`` and
``runs/excerpts/rdh_top_closure_signoff.txt``.

Figures
-------

=====================================  ===================  ===================  ===================
Figure                                 Limit                ``rdh_slice``        ``rdh_top``
=====================================  ===================  ===================  ===================
setup, SS, func                        >= 0                 +52.3 ps             +47.3 ps
hold, FF                               >= 0                 +7.3 ps              +5.5 ps
setup, SS, shift                       >= 0                 +6,720 ps            +774 ps
static drop, VDD                       1% slice, 2% top     0.43% (2.68 mV) at   0.93% (5.88 mV) at
                                                            (77.4, 140.7)        ``u_slice0``
                                                                                 (76.5, 75.7)
static drop, VSS                       1% slice, 2% top     0.50% (3.15 mV) at   1.05% (6.63 mV) at
                                                            (77.0, 71.3)         ``u_slice4``
                                                                                 (76.5, 260.4)
power, workload window                 ---                  33.0 mW              270.1 mW
mutants, all / control                 85% / 70%            100% / 100%          86.7% / 75%
line / branch coverage                 90%                  99.7% / 99.6%        99.8% / 99.8%
synthesised / placed cells             ceiling 48k / 30k    28,629 / 33,229      21,896 / 29,513
die area                               frozen outline       20,221 um2           202,629 um2
router and deck markers                0                    0 and 0              0 and 0
=====================================  ===================  ===================  ===================

The project's own checks on the same results:

=====================================  ===========  ==========================================
Check                                  Limit        Result
=====================================  ===========  ==========================================
flat timing, func, SS / FF             >= 0         setup +41.0 ps, hold +21.8 ps / setup
                                                    +189.2 ps, hold +5.5 ps
flat timing, shift, SS / FF            >= 0         setup +774 ps, hold +21.8 ps / setup
                                                    +899 ps, hold +5.5 ps
insertion, clk port to every sink      600 ps       428 to 528 ps
skew in a slice / across               80 / 100 ps  48.6 ps / 77.4 ps
slice registers against the view       10 ps        1.0 to 1.1 ps early
four-state reset run                   no X         no control output unknown after reset
scan shift, routed netlists            every chain  slice 4 of 4, top 35 of 35
SLVT share                             25%          slice 0.98%, top 4.36%
slice utilisation                      52%          52.70%
widest channel                         12 um        7.99 um
access rate                            ---          36 macro rates, 0% to 100% of the ports'
                                                    ceiling
=====================================  ===========  ==========================================

What the run leaves out
-----------------------

The deck ran on 45 of the slice's 225 windows and 415 of the top's 2,074, as
the command samples them. The top's mutant score meets its bar with no
margin: mutant 9 counted as proved equivalent by the check's own proof,
which an earlier run left undecided. The drop figures count each slice at
its own full-rate 33 mW and each SRAM at its Liberty view's power, and the
top's analysis takes each slice as one node at its supply pins. Insertion
and skew are judged at SS only. The scan shift simulation has no timing.
