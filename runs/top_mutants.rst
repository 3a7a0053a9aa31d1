Mutants of the top
==================

The top's mutant draw covers all modules of ``rdh_top``, the eight slices
included, and is judged on the eleven runs of the testbench plus the
``saturation`` run. Run ``mut_top0`` is ``signoff run signoff/rdh_top.toml
--only mutants -j 4`` on the bench of release 1.0 (commit ``ceb31bb``), and
run ``signoff-101`` is the ``make signoff`` of release 1.0.1, whose bench
has the stall check and the step-back probes.

=====================================  ==========  ======================  ==============  ===============
Figure                                 Limit       ``top-signoff-third``   ``mut_top0``    ``signoff-101``
=====================================  ==========  ======================  ==============  ===============
mutants, all                           85%         83% (25 of 30)          86.7% (26)      86.7% (26)
mutants, control                       70%         75% (15 of 20)          75% (15)        85% (17)
proved equivalent, all / control       ---         2 / ---                 3 / 1           3 / 1
hung, all and control                  ---         ---                     7               0
=====================================  ==========  ======================  ==============  ===============

The slice stays at 30 of 30 and 20 of 20 in run ``mut_slice``. Run
``cov_top`` (``--only bench,coverage``) passes all twelve runs, with 99.8%
of lines (1,125 of 1,127) and 99.8% of branches (470 of 471). Run
``cov_slice`` passes the slice's runs, with 99.7% of lines (577 of 579) and
99.6% of branches (239 of 240). At both levels what is not reached is
the same ``elsif`` of ``rdh_residue_matcher`` (lines 112 and 113).

The draw is the same in all three runs. The all draw gained mutant 9 (bit
121 of the zero row in slice 6's fetch multiplexer) before release 1.0,
when the check's own proof, undecided in ``top-signoff-third``, proved it
equivalent, so it was replaced by a mutant that the bench catches. That
proof decided again in ``mut_top0``, in the CI run of 1.0.1 and in
``signoff-101``, but the all draw still has no margin: a run in which it
times out falls back to 25 of 30, and none of the four survivors of that
draw is caught by a test. The control draw gained mutants 92 and 105 in
``signoff-101`` and now has a margin of three.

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

Run ``mut_top0`` is ``signoff run signoff/rdh_top.toml --only mutants -j 4``
on commit ``ceb31bb`` (release 1.0). It drew the same 30 mutants and scored
26 of 30 (3 proved equivalent) and 15 of 20 in control logic (1 proved
equivalent, mutant 107 set aside). Each survivor of both draws:

========  =====================================================  ====================================
Mutant    Change                                                 Outcome
========  =====================================================  ====================================
17        ``rdh_ingress``: every row beat also goes to slice 6   no legal input shows it (below)
21        ``rdh_spine_stage``: entry_valid_east[0] set in reset  no legal input shows it (below)
24        ``rdh_status_cdc``: bit 15 of FRAMES held at 0          shown only after 32,768 frames (below)
25        slice 1 matcher, h = +2, lane 3: bit 1 of the          no legal input shows it (below)
          difference cleared in the lower-bound compare
92        slice 1 candidate list, bank 1: own index entry 28     caught by the timed step-back probes
          written only at the frame end                          of the ``dense`` run (below)
93        slice 0 ingress: ``after_start`` inverted              one cycle more latency, within the
                                                                 specification's bound (below)
99        slice 2 suppressor: a frame end one stage ahead        no legal input shows it (below)
          taken as a detection
105       slice 2 matcher: candidate store's lower bound after   caught by the new step-back probes
          a hit takes the wrong arm                              of the ``dense`` run (below)
108       slice 0 ingress: queue bypass only right after a       as 93 (below)
          frame start
========  =====================================================  ====================================

None of 17, 21, 24, 25, 93, 99 and 108 is proved equivalent by the check,
so each stays a survivor.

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
N - 2. Reaching 32,768 frames takes 32,768 x 11.5 = 376,832 cycles, more
than all twelve runs together (310,457 cycles). At the bench's speed in
run ``signoff-101`` (4,976 cycles a second in ``errors``) that is about 76 s for one run,
against the budget of 20 s a run and 40 s for the whole bench, so no such
run is added.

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

Mutant 92. Index entry 28 of list bank 1 in slice 1 is then written only
at the frame end, and only when the frame's last own record lies at bin
offset 28 or below, so after a frame that writes past offset 28 it keeps a
value of an earlier frame. A stale entry far below the true one makes the
neighbourhood's upper end fall below its lower end, and the matcher then
reads some 490 records, among them the true one, whose gates reject the
rest, so every detection is unchanged and the mutant shows only in time.
The new phase of the ``dense`` run writes a list that ends at bin offset
27 and then a list at every bin, and times the probe frame that follows
against the specification's burst rule (26 cycles plus the sum of each
peak's cycles). On the mutant that frame took 1,148 cycles against a rule
of 296 (153 without the mutant), and the run failed.

Mutants 93 and 108. Both make the slice ingress queue its entries instead
of passing an empty queue (93 inverts ``after_start``, which is read only
there). A frame start itself then also waits in the queue, so the entry
after it never meets an empty queue and the matcher's constants are always
ready. Every entry of slice 0 then reaches the head one cycle later, and
the queue still gives one entry a cycle. The ``latency`` run shows it as 22
cycles against 21 for the peak in slice 0 (run on the mutated design of
``mut_top0`` with the bench of this release), within the specification's
26 cycles, and neither the rate rule nor any output value changes. The
specification bounds the latency and sets no exact figure, so no check
taken from it catches these two.

Mutant 99. The mutant makes ``ahead_detection`` true also when the
suppressor's second stage holds a frame end, so ``hits[DEPTH]`` compares
the entry in the first stage with the frame end's fields as if it were a
detection. ``ahead_end`` still clears the window's valid flags and masks
every window hit, and the window words loaded from the frame end lie
behind cleared flags. The change could only reach an output through a
detection directly behind the frame end. The ingress sends a frame start to
every slice before any beat of the next frame, and the slice queue keeps
input order, so a frame start always lies between a frame end and the next
frame's first detection. The frame start sends no slot down the slice
head's pipeline, and the head stages and both suppressor stages shift on
one enable, so an empty slot is in the first stage whenever the frame end
is in the second. The stray hit then belongs to that empty slot, which the
egress never sends. Reset clears both valid flags, and ``scan_en`` is low
in functional mode. A probe of the suppressors over the twelve unmutated
runs saw 1,864 frame ends in the second stage (233 in slice 2) and never a
detection directly behind one.

Mutant 105. After a hit the store's lower bound must become max(s_lo, s_hi
- 2W) (interface specification, section Throughput and latency); the
mutant takes the other arm, so the bound stays low, drops, or wraps near
the bottom of the list. The new phase of the ``dense`` run writes slices 1
and 2 at every bin and then sends probes in groups of three (b, b + 4, b and
b, b + 2, b - 1, with a range gate of 2), whose third probe needs the
position just below the store and must be read afresh. The mutant takes it
for a hit and reads a slot that has since been overwritten, and the run
failed with 5 errors (unresolved detections where the model resolves
them). The phase adds 3,502 cycles to ``dense`` (26,974 cycles).

Hung mutants
------------

In ``mut_top0`` seven mutants counted as caught because a run hung. In each
case the run reached the sign-off's CPU time limit (16 s for ``latency``,
60 s for ``backpressure``) and was killed with an empty log, so the bench
had not named the fault: its only watchdog stood at 200,000 cycles, and its
waits of 20,000 cycles follow one another. The bench now fails a run after
2,000 cycles in which no beat is taken or sent while frames are open (the
largest gap in the twelve unmutated runs is 150 cycles, figure
``idle_worst_cycles``), sets each run's watchdog at twice its length, and
stops after ten errors. On the mutated design of ``mut_top0`` rebuilt with
this bench:

========  ==============================================  ============  =================================================
Mutant    Change                                          Run           Now
========  ==============================================  ============  =================================================
12        slice 2 head: ``decoder_last`` inverted in      latency       wrong detection (range 2496 for 2492), then
          ``head_last``                                                 stall with 1 frame open, 3.1 s
14        merger credit of slice 6: ``owed[2]`` stuck     backpressure  stall with 2 frames open, 9.1 s
          at 0
16        fabric reset synchroniser output stuck at 0     latency       "ahb transfer to 008 never completes", stopped
                                                                        after ten errors
19        slice 0 ``reset_n`` inverted                    latency       stall with 1 frame open, 1.8 s
20        configuration crossing: ``capture`` stuck at 0  latency       stall with 1,135 beats queued, 1.1 s
22        core reset hold counter bit 1 stuck at 0        latency       "COMMIT_BUSY never falls", then stall, 2.9 s
104       ingress ``start_ready_next`` stuck at 0         latency       stall with 1,135 beats queued, 1.1 s
========  ==============================================  ============  =================================================

The times are wall-clock with ten runs side by side. ``make bench-stall-bad``
(in CI) runs the ``latency`` run on an ingress that never takes a frame
start and requires the stall message.

Run times
---------

Run ``bench-profile`` sampled the sign-off's own build of the bench
(``--only bench`` of commit ``ceb31bb``) in the ``frames`` run. The
testbench's own code and the model took under 2% of the time. The rest
went to the design's evaluation, about 60% in the slices' logic, and to
the simulator's scheduler: 13% to testing the triggers of every clock,
among them some 1,500 gated clocks, and 9% to the active region, both paid
at every time step. Display output was small, and the build options are
the sign-off's. The inputs were driven 0.1 ns after each rising edge, which
made three time steps a core cycle out of two. The stream inputs now change
at the falling edge, which is a time step anyway. With both builds run one
after the other under the same load, ``frames`` took 3.43 s against 5.68 s
and ``errors`` 12.97 s against 19.21 s of CPU. The bus inputs keep their
delay, since the bus runs only in short phases.

Run times under the sign-off build of run ``signoff-101`` (cycles of the
bench of this release):

=================  =========  ==========
Run                Cycles     CPU (s)
=================  =========  ==========
frames                19,936         4.1
dense                 26,974         5.9
latency                2,629         0.5
edges                 30,764         6.3
commit                18,307         4.2
core_reset            12,663         2.2
fabric_reset          11,818         4.2
errors                74,521        15.0
backpressure          22,978         4.2
workload               9,843         2.7
ahb                    7,181         1.9
saturation            72,843        15.5
total                310,457        66.6
=================  =========  ==========

The sign-off ran its checks side by side on a loaded machine (its bench
figure ``rtl_simulation_s`` is 66.6 s), so these times are longer than
those of a quiet machine; the bench of release 1.0 took 74 s in a
comparable load (run ``bench_top0``).

Each saturating counter needs at least 65,535 counted beats, one a cycle,
so ``errors`` and ``saturation`` cannot be made much shorter.

Survivors of the grade top
--------------------------

Run ``top1200-signoff-4`` is the whole sign-off of ``rdh_top-1200``. Its
mutants are drawn over the grade top's RTL (``rtl/`` with the ECO 1 patch
and the grade's distributor patch) and judged on the twelve runs of the
ECO 1 bench at 0.833 ns. The all draw caught 26 of 30 (7 and 30 proved
equivalent, 9 set aside by the check's rule) and the control draw 17 of 20
(94 proved equivalent, 106 set aside).

The distributor patch changes the list of sites in ``rdh_ingress``, so
three slots of the all draw differ from those of release 1.0.1. The grade's
mutant 15 is new (a credit register of the distributor held in reset,
caught by ``backpressure``), its 16 and 17 are 1.0.1's 15 and 16, and
1.0.1's survivor 17 (the ingress row mask) is not drawn. Slots 21, 24, 25
and 26 name the same file, line, bit and change as in 1.0.1. The control
draw loses 1.0.1's 104 and 109, two sites of the distributor's former
next-state logic, and gains 110 and 111, so its numbers from 104 on shift.

========  =====================================================  ====================================
Mutant    Change                                                 Outcome
========  =====================================================  ====================================
21        ``rdh_spine_stage``: entry_valid_east[0] set in reset  no legal input shows it, as in 1.0.1
24        ``rdh_status_cdc``: bit 15 of FRAMES held at 0         shown only after 32,768 frames
25        slice 1 matcher, h = +2, lane 3: bit 1 of the          no legal input shows it, as in 1.0.1
          difference cleared in the lower-bound compare
26        slice 2 matcher, h = 0, lane 1: bit 7 of the fold-0    caught by ``frames`` at seed 4
          target inverted in the difference                      (``make grade-bench-seeds``), missed
                                                                 by the runs at seed 1
========  =====================================================  ====================================

The two patches change the distributor's next-state logic in
``rdh_ingress``, bit 67 of the trailer beat in ``rdh_merger`` and the ID
value in ``rdh_regfile``. Every other RTL file of the grade top is that of
release 1.0.1.

Mutant 21. The argument in section Survivors above carries over unchanged.
It rests on the spine stage, the one-cycle delay from ``core_reset`` to
``east_reset``, the 16-cycle stretch of the core reset and the merger's
queue registers without reset, none of which is changed. Bit 67 is formed
from the judge's data when a trailer is pushed and does not reach the
merger's input queues.

Mutant 24. The argument above holds with the grade's figures. The
``saturation`` run of ``top1200-signoff-4`` measures 11.50 cycles for each
one-beat frame, so 32,768 frames take 376,832 cycles, more than the twelve
runs together (311,233 cycles at 0.833 ns). At that run's speed in
``errors`` (74,634 cycles in 9.0 s of CPU) such a run would take about
46 s, more than the whole bench (36.4 s, figure ``rtl_simulation_s``).

Mutant 25. The argument above carries over, since neither patch touches
the residue matcher, and it holds for every legal span, not only up to 699.
At the difference -floor(S/2) the mutant leaves the residue of +2 unchanged
for even S, and for odd S that residue is already the largest, so another
hypothesis wins by the tie rule. At -floor(S/2) + 1 hypothesis +2 wins only
if the other four all have the largest residue, which needs jS' = 1 modulo
S for even S, or jS' = 1 or 2 modulo S for odd S, for j = 1 to 4, and
already j = 1 to 3 rule this out for every S above 3. A search over every S
from 5 to 32,767 and every S' modulo S found no case, and a copy of the
search with a weakened condition found 745 cases up to S = 300. The search
follows the specification's residue, not the matcher's datapath.

Mutant 26. The check inverts bit 7 of the fold-0 target (index 2 of
``target_x2``) at the subtractor of lane 1 in slice 2's first compare
stage. Lane 1 carries the second record that the matcher takes from its
candidate store in a cycle, never a record read fresh from the list, and
the mutant moves that record's fold-0 difference by 128, so its residue can
leave the velocity gate or enter it. A directed simulation (run
``grade-mutant26``) of the check's
mutated design at 0.833 ns, with the default configuration, rows of zero
and two peaks a frame in slice 2, shows both:

=====  =====  ===========================  ======================  ======================
Frame  Chirp  Peaks (bin, beam, Doppler)   Second detection        With mutant 26
=====  =====  ===========================  ======================  ======================
0      A      (150, 5, -40), (151, 5, 3)   unresolved, u 48        unresolved, u 48
1      B      (150, 12, 0), (150, 5, 3)    resolved, h 0, u 54     unresolved, h 0, u 54
2      A      (160, 3, 20), (161, 3, 11)   unresolved, u 176       unresolved, u 176
3      B      (160, 12, 0), (160, 3, 3)    resolved, h +1, u 2358  resolved, h 0, u 54
=====  =====  ===========================  ======================  ======================

The bench misses it at seed 1 because of the scenes it draws. With one seed
the bench draws other scenes at 0.833 ns than at 1.0 ns, since it also
draws values in every core cycle and bus transfer. At 1.0 ns the same
mutated design fails ``commit``, as the 1.0.1 and ECO 1 tops did. At
0.833 ns ``frames`` caught it at seeds 2, 3, 4 and 6 (not 5 or 7) and
``commit`` at seed 2 (not 3 to 7), and the design without the mutant
passes each of these runs. The bench is locked, so the project runs
``frames`` at seed 4 as its own test, ``make grade-bench-seeds``, in CI.
Its bad input, ``make grade-bench-seeds-bad``, applies the same change to a
copy of the RTL, where it stands in every slice because the matcher is one
file; the run must fail there, and must show slice 2's wrong detection of
frame 9, peak 13 (h -2 against h 0). The copy is a stronger fault than the
check's mutant, which changes slice 2 alone: at seed 1 it already fails 7
of the 12 runs. Sign-off's all draw still counts 26 as a survivor, so it
passes at 26 of 30 with no margin.

Control survivors of the grade top
----------------------------------

The control draw of ``top1200-signoff-4`` leaves three survivors. Each names
the same file, line and change as a survivor of release 1.0.1, and neither
``rdh_slice_ingress`` nor ``rdh_cluster_suppressor`` differs from that
release.

========  =====================================================  ====================================
Mutant    Change                                                 Outcome
========  =====================================================  ====================================
93        slice 0 ingress: ``after_start`` inverted (1.0.1's     one cycle more latency, within the
          93)                                                    specification's bound (below)
99        slice 2 suppressor: a frame end one stage ahead        no legal input shows it, as in 1.0.1
          taken as a detection (1.0.1's 99)                      (below)
107       slice 0 ingress: queue bypass only right after a       as 93
          frame start (1.0.1's 108)
========  =====================================================  ====================================

Mutants 93 and 107. The argument of "Mutants of the top", section
Survivors, carries over. ``after_start`` is read only in ``bypass``, so
both mutants make it ``empty && after_start`` and give the same design.
Run ``grade-control`` took the bench that ``top1200-signoff-4`` built on
its mutated design through ``latency``, ``dense`` and ``workload`` at
0.833 ns and seed 1, with mutant 150, which selects none, as the reference.
The bench printed the same lines for 93 and 107 in each of these runs.
``latency`` gave:

=========  ==================  ==================  ===================
Mutant     Peak 0, slice 0     Other eight peaks   ``latency_cycles``
=========  ==================  ==================  ===================
none       21 cycles           21 cycles           21
93         22 cycles           21 cycles           22
107        22 cycles           21 cycles           22
=========  ==================  ==================  ===================

The specification's bound is 26 cycles. In the ``dense`` run frames 7 to
15 take one cycle more than without a mutant (frame 13 takes 260 cycles
against 259, with a rule of 268), every frame stays within its rule, and
each frame's detection counts are unchanged. The ``workload`` run gives
100.0% for peaks and detections, as without a mutant.

Mutant 99. The argument of "Mutants of the top", section Survivors, holds
for the grade. Of the facts it uses, only the order in which the
distributor sends frame ends and frame starts lies in a changed file. The
grade's distributor is proved equal to that of release 1.0.1, register for
register, by the proof of ``make proof-ingress-1200``, and a copy of the
proof run against the grade's sources proved every compared signal. In
the grade's RTL a frame start is sent only in a cycle in which
``s_axis_tready`` is high outside a frame, which needs the previous frame's
end to have been sent, and a frame end is sent only once the input pair is
empty. Every slice therefore receives a frame end, then the next frame
start, and only then the next frame's beats. The slice queue, the slice
head, the egress (whose ``head_advance`` implies ``advance``) and the
suppressor are those of release 1.0.1.

In the same run a probe of the eight suppressors of the grade top without
mutants, over the twelve runs of the bench at 0.833 ns and seed 1, counted 1,888 edges that moved the
stages while the second stage held a frame end (236 in slice 2), each with
an empty first stage. The first two clock edges of each run are left out,
because the core reset has not yet reached the slices there, and the random
start state showed a frame end behind a frame end in every slice.

Neither the argument for 99 nor the reasoning about 93 and 107 is a proof.
The distributor's proof treats values as 0 or 1 and gated flops as plain
flops, and the probe covers only the bench's inputs. The bench is locked
for the grade, so no test is added, and the control draw passes at 17 of 20
(85% against 70%).
