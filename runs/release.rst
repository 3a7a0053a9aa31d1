Release 1.0
===========

Runs ``release-slice`` and ``release-top`` are ``signoff run
signoff/rdh_slice.toml --release`` and then ``signoff run
signoff/rdh_top.toml --release`` on a clean checkout of commit ``5505781``
(the design of ``c824af6`` with the figures that run ``closure-signoff``
recorded), after ``make slice-final slice-views top-final THREADS=8`` in an
empty build folder. Both ended SIGNOFF PASS under the release bars, with no
check left out and nothing open.

==============  ==================================  ==========================
Level           Verdict                             Not applicable
==============  ==================================  ==========================
``rdh_slice``   SIGNOFF PASS, release, 29 checks    frozen, antenna, rebuilt,
                                                    levels, faults
``rdh_top``     SIGNOFF PASS, release, 30 checks    frozen, antenna, rebuilt,
                                                    faults
==============  ==================================  ==========================

``record`` passed at both levels: the main figures equal those in
``runs/signoff.csv`` (top setup +47.3 ps, hold +5.5 ps, 270.1 mW; slice
setup +52.3 ps, hold +7.3 ps, 33.0 mW). The slice's run took 21 minutes and
the top's 53. Excerpts are in ``runs/excerpts/rdh_slice_release.txt`` and
``runs/excerpts/rdh_top_release.txt``.

The release carries the weaknesses listed in the README's status: the top's
mutant score meets its bar with no margin, the deck samples its windows,
the drop counts each slice at its own full-rate power as one node, and the
scan shift simulation has no timing.
