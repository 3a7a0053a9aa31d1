Mutants of the top
==================

The top's mutant draw covers all modules of ``rdh_top``, the eight slices
included, and is judged on the eleven runs of the testbench plus the
``saturation`` run. Run ``mut_top`` is ``signoff run signoff/rdh_top.toml
--only mutants -j 3`` on the RTL with saturating error counters, and run
``mut_slice`` is the same check of ``signoff/rdh_slice.toml``.

=====================================  ==========  ======================  ======================
Figure                                 Limit       ``top-signoff-third``   ``mut_top``
=====================================  ==========  ======================  ======================
mutants, all                           85%         83% (25 of 30)          86.7% (26 of 30)
mutants, control                       70%         75% (15 of 20)          75% (15 of 20)
proved equivalent, all draw            ---         2                       3
=====================================  ==========  ======================  ======================

The slice stays at 30 of 30 and 20 of 20 in run ``mut_slice``. Run
``cov_top`` (``--only bench,coverage``) passes all twelve runs, with 99.8%
of lines (1,125 of 1,127) and 99.8% of branches (470 of 471). Run
``cov_slice`` passes the slice's runs, with 99.7% of lines (577 of 579) and
99.6% of branches (239 of 240). At both levels what is not reached is
the same ``elsif`` of ``rdh_residue_matcher`` (lines 112 and 113).

The draw is the same in both runs. The gain comes from mutant 9 (bit 121
of the zero row in slice 6's fetch multiplexer), which the check's own
proof left undecided in ``top-signoff-third`` and proved equivalent in
``mut_top``, so it was replaced by a mutant that the bench catches. No
survivor of the earlier run is caught by a new test. Because the margin is
one mutant, a run in which that proof times out again falls back to 25 of
30.

Error counter stimulus
----------------------

The ``saturation`` run first sends one frame in which slice 3 writes its
248 own records, then takes 300 peaks in order that overflow and 300 peaks
out of order. Slice 5 sends 300 lower edge records in the same frame, so
slice 4 overflows 296 times on records alone. The model holds each slice at
255, and ERR_ORDER and ERR_OVERFLOW must read 404 and 510. A frame of probes
then reads slice 3's list. After that, 33 frames without rows and of one
chirp (so without candidates) send 256 peaks to every slice: one record at
a slice edge and 255 below it, each also sent across that edge. Every slice
counts 255 order errors and 252 overflow errors a frame, and both registers
must read 65,535 once the sums pass it. The ``errors`` run ends with a
frame of 65,535 less the format errors so far of extra row beats and one
short frame, after which ERR_FORMAT must read 65,535.

The checks were seen to fail on counters that wrap: the merger and ingress
of commit ``9dd38e2^`` with a candidate list whose per-frame counts carry
past 255. The ``saturation`` run then read ERR_ORDER 0x0C1 and
ERR_OVERFLOW 0x054 after the first frame (404 and 510 expected) and 0x7B9
and 0x434 after the 33 frames, and the ``errors`` run read ERR_FORMAT 0.

Survivors
---------

========  =====================================================  ====================================
Mutant    Change                                                 Outcome
========  =====================================================  ====================================
17        ``rdh_ingress``: every row beat also goes to slice 6   no legal input shows it (below)
21        ``rdh_spine_stage``: entry_valid_east[0] set in reset  no legal input shows it (below)
24        ``rdh_status_cdc``: bit 15 of FRAMES held at 0          shown only after 32,768 frames
25        slice 1 matcher, h = +2, lane 3: bit 1 of the          no legal input shows it (below)
          difference cleared in the lower-bound compare
========  =====================================================  ====================================

None of these four is proved equivalent by the check, so each stays a
survivor.

Mutant 17. Slice 6 then receives the row beats of every bin. Its ingress
writes a row only for its own bins and its two halo bins, and it queues no
row beat, so the extra beats change only the register that stages the even
half of a row. That register is read with the odd beat of the same bin,
which always follows its even beat with no other row beat between them,
also when peaks arrive among the rows. Beats past the 1,024th of a frame go
to no slice with or without the mutant.

Mutant 21. The midpoint register holds a false entry from slice 0 only in
cycles that follow an edge at which ``core_reset`` was high. The merger
takes its reset one cycle later (``east_reset``), so it is in reset at
every edge at which that false entry is present, and it is out of reset
only from the edge after the midpoint has reloaded the true value. What the
false entry writes during reset goes into data registers without reset
(the queue head and spare words), which are loaded again before their
valid flags are set. The core reset lasts at least 16 cycles, so the two
resets always overlap in this way.

Mutant 24. FRAMES counts trailers. The shortest legal frame is one row beat
with ``s_axis_tlast``, which counts one format error. The ``saturation``
run measures such frames at 11.50 cycles each (figure
``one_beat_frame_cycles``), because frame N waits for the trailer of frame
N - 2. Reaching 32,768 frames takes 32,768 x 11.5 = 376,832 cycles. The
testbench runs at about 8,700 cycles per second in the sign-off build
(``saturation``: 72,838 cycles in 8.4 s), so the run would take about 43 s,
against 20 s a run and 40 s for all runs together. Even at the three cycles
a frame that the input port allows (one beat and two cycles with
``s_axis_tready`` low), 98,304 cycles take about 11 s, on top of the 34.9 s
that the runs already take.

Mutant 25. The mutant moves the lower-bound compare only for the
differences -floor(S/2) + 1, and also -floor(S/2) when S is odd (S is the
record's span). The residue of hypothesis +2 then grows by 2 for even S,
and by 1 or 3 for odd S. That changes a detection only when hypothesis +2 with that
record had the smallest residue of the peak, since the tie rule puts +2
last. The other four hypotheses meet the same record with residues of the
differences x - jS' (j = 1 to 4, S' the peak's own span, x the residue of
+2), and each of these would have to be floor(S/2), the largest residue
there is (or floor(S/2) either way round for odd S). For even S that needs
jS' to be 1 modulo S for j = 1 to 4, and for odd S it needs jS' to be 1 or
2 modulo S, and neither holds for S of 128 or more. An exhaustive search
over S from 128 to 699 and every legal S' found no such case.

Run times
---------

Run times from ``make bench`` (the main test object at -O0) and from the
sign-off build of run ``cov_top``:

=================  =========  ==============  ==============
Run                Cycles     make bench (s)  ``cov_top`` (s)
=================  =========  ==============  ==============
frames             19,931     3.6             2.3
dense              23,472     4.0             3.6
latency            2,628      0.5             0.3
edges              30,763     4.2             3.3
commit             18,297     3.2             2.0
core_reset         12,653     2.5             1.4
fabric_reset       11,816     2.4             1.3
errors             74,518     12.7            7.9
backpressure       23,073     5.1             2.5
workload           9,842      2.1             1.1
ahb                7,181      1.5             0.8
saturation         72,838     14.8            8.4
total                         56.6            34.9
=================  =========  ==============  ==============

Each saturating counter needs at least 65,535 counted beats, one a cycle,
so ``errors`` and ``saturation`` cannot be made much shorter. Together they
take 16.3 s of the 34.9 s in the sign-off build.
