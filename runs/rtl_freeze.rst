RTL freeze
==========

The RTL of both levels is frozen at commit ``c914fdf``, the last commit
that changed ``rtl/`` or ``models/``. From here on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, named
in its commit message, and reopens the equivalence, bench and mutant
checks of both levels.

The reports that the freeze rests on:

=====================================  ======================================  ======================
Report                                 Result                                  Run
=====================================  ======================================  ======================
slice, full sign-off                   SIGNOFF PASS, 27 checks                 ``slice-signoff-pass``
slice, routed utilisation              52.7% (52% within one point)            ``slice-signoff-pass``
line and branch coverage, slice        99.7% and 99.6%                         ``slice-signoff-pass``
line and branch coverage, top          99.8% and 99.8%                         ``top-signoff-third``
mutants, slice                         30 of 30                                ``slice-signoff-pass``
mutants, top                           25 of 30 (bar 26)                       ``top-signoff-third``
flat timing, both modes, SS and FF     met                                     ``flat-second``
=====================================  ======================================  ======================

The frozen slice outline is 142.2 um square (die 20,221 um2, core 19,583
um2), the one at which the routed slice stands at 52.7% utilisation; the
top's die of 603.6 x 335.7 um follows from it with 7.99 um channels and a
40.5 um spine.

None of the open items calls for an RTL change. The top's five surviving
mutants are answered in the bench or stand as listed in
``signoff/pending``. One question on the specification is open: whether
ERR_ORDER and ERR_OVERFLOW saturate when one slice has more than 255
errors in a frame, since the interface caps only the slice's frame-end
field and the reference model counts without a cap.
