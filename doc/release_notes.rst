Release notes
=============

What each release closed, what it leaves open and the weaknesses known at
the time, newest first. A release is named by its commit, and the README's
table of releases names the runs that its figures come from. The lists of
earlier releases are kept as they were written; where a later release
closes an item, its own section says so.

Slice mends and bump grid
-------------------------

This revision follows release 1.2.1 and is not a release. It mends three
faults of the slice RTL, which every configuration carries, feeds the top
from one bump grid at the required 50 um pitch, and mends the 1.0 GHz top's
hold on its routed wires. Both slices, both tops and the ECO top were laid
out again and signed off in run ``signoff-15`` (``make signoff`` with
``--record`` and ``SIGNOFF_PARALLEL=1`` on a clean checkout of
``c64c9bc``); the slices' and the grade's layouts equal those of run
``signoff-14`` byte for byte. The records are "Slice faults and the bump
grid", "Second sign-off of the mended slice" and "Routed hold of the
1.0 GHz top".

Closed:

* Velocity resolution is exact for any legal set against the span of any
  legal earlier set: a commit that raises the spans no longer leaves
  detections unresolved or resolved to a wrong hypothesis.
* A frame that ends on the first row beat of a bin places that half row,
  and the other half keeps the bank's content.
* A fetch returns the bank's row as it stands, and no peak uses a cached
  row that its frame has written since.
* The top's static drop is analysed on one 50 um grid shared by both rails
  (42 bumps a rail, where the old analysis had 84): worst 1.15% (VDD, in
  ``u_slice4``) at 1.0 GHz and 1.36% (VDD, in ``u_slice4``) in the grade,
  against 2%.
* The ECO stage of the 1.0 GHz slice sizes drivers against the routed
  wires after its hold repair, so no hold cell breaks a slew limit.
* The grade slice's ECO stage mirrors the one cell whose access the grade
  top's deck had marked (V0.M1.AUX.3); the grade top's deck is clean.
* Flat timing of the grade passes at SS with +5.3 ps (was -5.2 ps): the
  grade top's clock stage aims the slices by constants measured on the
  mended slice, and its ECO stage delays the merger's port registers, which
  their clock gate reached 77 ps before the mean arrival that the
  ``m_axis_tready`` budget counts from.
* The ECO top is laid out again on the new top: ECO 1's repair aims past
  the routed wires' delay, and the top keeps the 40 ps that the ECO may
  not spend (1.0 GHz top +61.4 ps, was +24.9 ps in run ``signoff-13``).
* The 1.0 GHz top mends hold at FF on its extracted, routed wires with a
  10 ps margin (stage ``5_3_hold``, 2,138 buffers): +11.1 ps at FF (was
  +1.4 ps in run ``signoff-14b``), and the ECO top made on it holds
  +11.2 ps against its own goal of +5 ps (was +1.9 ps); every configuration
  SIGNOFF PASS, and ``signoff/pending`` is empty.
* The hand-off views of every configuration are written again from the new
  layouts.

Open and weaknesses:

* The grade's setup margin at SS stays under its aim of +20 ps: +6.7 ps at
  the top's sign-off and +5.3 ps in flat timing. The top's worst paths
  come from its input ports: ``s_axis_tvalid`` and ``s_axis_tdata`` into
  the ingress, ``scan_in[32]`` into its flop.
* The delay buffer after the merger's port clock gate is an ECO-stage
  change of the grade top, found by reading that layout's paths, and
  names the gate's instance; the clock stage does not yet balance gated
  registers against a port budget's reference.
* A frame start with candidates holds its slice for up to 11 cycles (21
  behind another start) while the matcher derives the frame's constants.
  Frames with all their rows are not slowed, and the latency promise now
  names frames with all 1,024 rows.
* The first early peak of the bench's early-peak case cannot fail on the
  fault alone: the rule allows the stale row's result among the mixes, and
  the peak after the last row is the one that fails.
* Survivor 0 of the top's all draw, a stuck bit in the upper bound that
  centres w1, changes w1 by exactly S_o, which the target fold absorbs; it
  is argued equivalent, not proved.
* The bench's runs take about 42 to 48 s together, over the 40 s that the
  sign-off advises, which slows gate-level runs and mutants.
* The routed hold stage adds about eight buffers for each endpoint that it
  mends (124.7 um2 of cell area at the top) and costs the top 6.0 ps of
  setup; a margin nearer the 5 ps that the ECO needs was not tried.
* Releases 1.0.1, 1.1, 1.2 and 1.2.1 carry the three faults.

Release 1.2.1
-------------

Release 1.2.1 closes the one item that release 1.2 left open in flat timing,
at its cause, and leaves the grade slice, releases 1.0.1 and 1.1 as they
are. Its records are "Clock balance of the 1.2 GHz grade"
(``runs/clock_balance_1200.rst``) and the release run's record
(``runs/release_121.rst``).

The cause: port budgets count from the mean clock arrival at the
registers. The top's sign-off takes it over the top's own registers, and
flat timing over the whole hierarchy, of which the slices hold 88%. In
release 1.2 the slices' registers stood 15.5 ps after the top's at SS, so
flat timing counted every port budget from a point 13.7 ps later than the
top's sign-off did, and the input path from ``m_axis_tready`` into the
merger's port registers missed by 4.0 ps there while the top's sign-off
gave it +9.7 ps (run ``flat-arrivals-12``). The grade top's clock stage
had balanced the slices before its tree was legalised, on an estimate
16 ps away from the legalised one, and could only add whole delay buffers.

The fix: the clock stage now places the slice drivers, legalises the
tree, and gives each column's slice pins the delay chain, from none to two
buffers, that puts the slices' registers at the top's mean, in either
direction. After routing, the slices stand 0.8 ps after the top's
registers at SS and the flat reference 0.7 ps after the top's (run
``balance-2``, own extraction); with the sign-off's parasitics of run
``release-121``, 0.9 and 0.8 ps.

Closed in run ``release-121`` (``make signoff`` with ``--release`` on a
clean checkout of ``f3b0f31``):

* ``flat-1200``: flat timing of the grade's whole hierarchy passes in
  both modes at SS and FF: ``func`` SS setup +6.9 ps and hold +28.2 ps,
  ``func`` FF +86.2 / +8.7 ps, ``shift`` SS +403.8 / +28.2 ps, ``shift`` FF
  +598.2 / +8.7 ps (release 1.2: ``func`` SS -4.0 ps). The worst ``func`` SS
  path is the top's own and has the same slack in flat timing as at the
  top's sign-off. The project's row for it left ``signoff/pending``.
* ``rdh_top-1200`` SIGNOFF PASS under the release bars with the recorded
  figures (run ``top1200-signoff-5`` and again in ``release-121``): setup
  +6.9 ps at SS, hold +8.7 ps at FF, so the hold aim of +5 ps is now met
  (+1.6 ps in release 1.2).
* Clock at SS: insertion 413.9 to 512.3 ps, skew 76.7 ps across the
  hierarchy (90.3 ps in release 1.2) and 42.1 ps in a slice, each slice's
  registers 4.6 ps before its view's prediction.
* The grade slice, release 1.0.1's slice and top and the ECO top rebuilt
  byte for byte, and the grade slice's views are release 1.2's.

Open and weaknesses:

* The grade's setup margin at SS is under its aim of +20 ps: +6.9 ps at the
  top's sign-off and in flat timing, and it fell from the +9.7 ps of release
  1.2 at the top. The binding path is the top's own input
  ``scan_in[31]`` into ``scan_in_31_flop`` in ``func``, through two hold
  buffers (about 150 ps) that repair placed for that input's hold; the
  merger's port registers follow at about +8 ps. This release addresses only
  where the port budgets count from, not the top's own port paths.
* The balance's aim holds two constants measured on routed databases: the
  view's error (4.6 ps at SS, which flat timing checks) and the placement
  estimate's drift against the routed wires (2.2 ps, from release 1.2's
  database and run ``balance-1``). A change of the top's tree or of the
  slice's view calls for ``make flat-arrivals`` again.
* The slices are balanced at SS. With the sign-off's parasitics, flat
  timing's mean stands 0.8 ps after the top's at SS, 2.3 ps at TT and
  3.1 ps at FF (release 1.2: 13.6, 10.1 and 8.2 ps).
* The grade top's ECO stage added 1,564 hold buffers against its 3 ps hold
  margin: 31,474 placed cells against 29,956 in release 1.2.
* ``make flat-arrivals`` is a measurement with no pass criterion beyond
  finding every group, and has no bad-input test.
* Release 1.2's other items stand: ``rdh_top-eco1:mutants:all`` with its
  'tool:' reason; the grade top's all draw at 26 of 30 with no margin, its
  survivor 26 caught only by the project's seed run; the bad copy for 26
  stronger than the mutant; GR-1; the grade's pins differ from 1.1's.

Release 1.2
-----------

Release 1.2 is a 1.2 GHz speed grade of revision 2 (``rdh_slice-1200`` and
``rdh_top-1200``, ``clk`` at 0.833 ns), laid out afresh at both levels with
SLVT cells on critical paths, the stream ports' registers held beside their
pins and one RTL patch that computes the distributor's next state ahead of
the late ``s_axis_tvalid`` (the plan, section Release 1.2 speed grade;
``runs/grade_closure.rst``). In the release run ``release-12`` (``make
signoff`` with ``--release`` over all five configurations, on a clean
checkout of commit ``4ead3e9``, ``runs/release_12.rst``) both grade levels
ended SIGNOFF PASS with the recorded layouts and figures, and release
1.0.1's layouts rebuilt byte for byte. **The grade is not closed in flat
timing:** across its whole hierarchy ``func`` misses setup at SS by 4.0 ps,
so the project's summary fails on that item.

Release 1.2 (the 1.2 GHz grade, ``runs/grade_placement.rst``,
``runs/grade_closure.rst`` and ``runs/release_12.rst``): in run
``release-12`` both grade levels, the slice and the top of release 1.0.1
ended SIGNOFF PASS under the release bars, the ECO top failed on its listed
mutant item alone, and the project's summary passed 30 of its 32 items.
The grade's flat-timing step of that run failed on a fault of ``make
signoff`` (an empty period) and was run again on the same build after the
fix, outside the whole run. Open and weaknesses:

* Flat timing of the grade's hierarchy misses setup at SS in ``func`` by
  4.0 ps (TNS -129.8 ps), from ``m_axis_tready`` to the merger's port
  registers. Flat timing counts the port budgets from the mean arrival over
  every register of the hierarchy, the slices' included, which stands later
  than the mean of the top's own registers that the top's sign-off uses.
  The grade is therefore not closed in flat timing, and the summary fails
  on ``flat-1200``; the other flat sessions pass (runs ``grade-checks`` and
  ``release-12``). The grade's three closing attempts are spent.
* The top's margins are under the grade's aims: +9.7 ps of setup against
  +20, and +1.6 ps of hold against +5. The binding paths run from
  ``m_axis_tready`` into the merger's port registers, whose setup and hold
  windows together are about 12 ps wide at SS.
* Two mutants of the first form of the distributor's patch survived the
  whole bench (design review, GR-1). The bench is locked and gains no check
  of ``s_axis_tready`` under credit backpressure.
* The grade top's all draw passes at 26 of 30 with no margin. Survivor 26
  (a bit of slice 2's fold-0 target in one matcher lane) is observable and
  is caught by the bench's ``frames`` run at seed 4, which the project runs
  as ``make grade-bench-seeds``, but not by the locked runs at seed 1 that
  sign-off judges. Survivors 21, 24 and 25 keep release 1.0.1's arguments
  ("Mutants of the top", section Survivors of the grade top).
* The grade's pins stand elsewhere than release 1.1's at both levels, so
  its abstracts are not interchangeable with 1.1's (``doc/handoff.rst``).

Release 1.1
-----------

Release 1.1 carries revision 2 of the interface (trailer bit 67 flags the
frame's list errors, ID reads 0x52444802), made as a functional ECO on the
routed top of release 1.0.1 with the slices untouched
(``runs/eco1.rst``). **The ECO top (``rdh_top-eco1``) is not signed off.**
In the release run ``release-11`` (``make signoff`` with ``--release`` on a
clean checkout of commit ``6c5ab6e``, ``runs/release_11.rst``) the slice
and the top of release 1.0.1 passed the release bars again with the same
layouts and figures, and the ECO top passed every check and every ECO goal
but mutants: its all draw caught 25 of 30 against a bar of 26. The
survivor that makes the difference, mutant 9, is equivalent in function
mode by the project's own proof (``make proof-default-row``), while
sign-off's proof counts it equivalent at the 1.0.1 top and not at the ECO
top. The item stands in ``signoff/pending`` with a 'tool:' reason. The ECO
top's figures below come from ``release-11``.

Release 1.1 (functional ECO 1 of the top, ``runs/eco1.rst`` and
``runs/release_11.rst``): the ECO is a scripted stage on the routed top of
release 1.0.1; ``rtl/``, ``tb/``, the constraints and the layout scripts are
unchanged, and a clean build gives release 1.0.1's slice and top layouts
byte for byte (runs ``signoff-11`` and ``release-11``). Under the release
bars (``release-11``) the slice and the 1.0.1 top ended SIGNOFF PASS, and
``rdh_top-eco1`` passed every check but mutants, with all of the ECO's
goals met: 21 cells added, 1 removed, none moved, 78 nets rerouted, setup
+46.3 ps and hold +5.5 ps against goals of +40 and +5 ps. The project's
summary passed 19 of 20 items, failing on the ECO's verdict alone. The
hand-off of the ECO top is written and read back (``handoff-11r``). Open
for release 1.1:

* ``rdh_top-eco1:mutants:all`` (``signoff/pending``, reason 'tool:'): the
  all draw caught 25 of 30 (bar 26) in ``release-11``, as in ``signoff-11``.
  Sign-off's proof left mutant 9 (bit 121 of the default row of slice 6's
  fetch multiplexer) a survivor at the ECO top, while in the same run it
  counted it equivalent at the 1.0.1 top. ``release-11`` was the only run
  on the machine, so load does not explain it. The logged proof command
  carries a 20 s CPU limit at both tops with ``patience = 3`` set, as
  without it, although the sign-off's help says that patience multiplies
  every tool's time-out. The project's proof ``make proof-default-row``
  stands in: slice 6 never loads that row (k-induction, function mode), and
  the same proof fails for slice 7, which loads it. So the ECO top is not
  signed off, and the summary fails on its verdict.
* The ECO's mutants run in ``make signoff`` only, not in CI.
* The bench took 42 s at the top and 50 s at the ECO top in ``release-11``,
  over the 40 s that the sign-off notes.

Release 1.0.1
-------------

**Both levels are signed off under the release bars.** The figures below
come from one ``make signoff`` run with ``--release`` (``release-101``) of a
clean checkout of commit ``c099750``, which rebuilt both levels to GDS and
ended SIGNOFF PASS at both levels, with nothing open, and in all 13 items of
the project's summary (``runs/release_101.rst``). The layouts are those of
release 1.0, byte for byte, and the pictures are those of run
``closure-signoff``.

Closed: both levels rebuilt from a clean checkout and signed off by ``make
signoff`` (run ``signoff-101``) and again under the release bars (run
``release-101``), with every item of the project's summary passing; every
survivor of both
mutant draws at the top has a test or a written argument
(``runs/top_mutants.rst``); the seven mutants that counted as hung now fail
by the bench's own checks; the bench runs about a third faster.

The top's mutant score is 26 of 30 (limit 85%, 3 proved
equivalent) and 17 of 20 in control logic (limit 70%), both in runs
``signoff-101`` and ``release-101``. Mutants 92 and 105, which survived the control draw of
release 1.0, are caught by a new timed probe phase of the ``dense`` run.
Open and weaknesses:

* The top's all draw still meets its bar of 26 of 30 with no margin: it
  counts on the check's own proof that mutant 9 (bit 121 of the zero row in
  slice 6's fetch multiplexer) is equivalent, which decided in time in
  ``mut_top0``, in the CI run of this release, in ``signoff-101`` and in
  ``release-101`` but timed out once before release 1.0. Without it the best figure is 25 of
  30 (83%), below the limit. None of the four survivors of that draw is
  caught by a test (below).
* The RTL comparison of sign-off proves 9,891 of the top's 9,909 register
  next states. The other 18, bits 10:2 and 31:23 of
  ``u_merger.select_data`` (the trailer's order and overflow error sums),
  rest on 64 random runs of 20,000 cycles: each sum adds eight 8-bit fields
  as a chain in the RTL and as a carry-save tree of full adders in the
  netlist, and the comparison's effort per point runs out above bit 1.
  ``make equivalence-top`` proves the synthesized top equal to its RTL at
  every output and slice pin (scan enable low), and sign-off's netlist
  comparison proves the routed netlist equal to the synthesized one
  register by register; together they cover those sums at the outputs, but
  not register by register against the RTL. It was seen to fail on a
  netlist with one inverter of the order sum turned into a buffer.
* Survivors without a test: 17, 21, 25 and 99 are argued equivalent, not
  proved; 93 and 108 add one cycle of latency in slice 0 (22 against 21),
  within the specification's 26, which no check from the specification can
  catch; 24 (bit 15 of FRAMES) needs 32,768 frames, about 76 s of
  simulation against 20 s a run.
* The bench's runs took 40.4 s in all at the top and 38.2 s at the slice
  in run ``release-101`` on a quiet machine, and 66.6 s and 62.9 s in run
  ``signoff-101`` on a loaded one: the top stays at the 40 s that the
  sign-off notes for gate-level runs and mutants, with no margin.
* The slice's RTL comparison leaves 5 of 27,363 points (bits of
  ``u_head.head_velocity``) to random runs; the slice's own equivalence
  proof of its placed netlist (``make equivalence-slice``) passes.
* Sign-off counts each slice at 33 mW in the top (its own full-rate window,
  with 19.3 mW for its four SRAMs against the 2 mW each of the
  requirements), so the power and drop figures are pessimistic. The top's
  analysis takes each slice as one node at its supply pins.
* The workload reaches the access rate that the ports allow only on the
  burst's written list bank; the other banks stay at 0% to 86% of their
  ceilings (``make check-access``), short of DR-18's wording.
* Insertion and skew are judged at the slow corner; ``make flat-clock-ff``
  gives the fast corner's figures for the chip.
* The scan shift simulation checks connectivity and polarity only, with no
  timing, and runs clk and hclk on one waveform.
* The deck runs on 45 of 225 slice windows and 415 of 2,074 top windows, as
  the command samples them.
* The interface specification does not let a top-level bench see a slice's
  frame-end error fields, so they are checked through ERR_ORDER and
  ERR_OVERFLOW only.
* The patch of ``equivalence-top-bad`` names cells of the current
  synthesis, so it must be renewed whenever the top's netlist changes.

Deviations from the requirements
--------------------------------

Each is stated in the specification:

* ``MATCH_WINDOW`` is 4, the value that comes nearest the planned cell count.
* The design is larger than the requirements' estimate: about 33,000 placed
  cells a slice, about 30,000 at the top and about 296,000 in all, against
  about 207,000. The plan gives the corrected size beside the estimate.
* A peak whose neighbourhood brings k records that the candidate store does
  not hold takes k cycles, because a list bank gives one record a cycle. The
  requirements' rate holds when k is at most one, as in ordinary traffic.
* One input port cannot access every SRAM in every cycle. Each SRAM counts
  2 mW, and the workload's record gives the access rate of each macro.
* The workload feeds one slice at full rate in its second phase, and that
  slice's power stands for all eight at the top.
* Both levels are larger than planned: the slice is 142.2 um square and the
  die 603.6 x 335.7 um, against the planned 125 um and 535 x 300 um.

Rebuilding a release
--------------------

Release 1.0.1 changes the bench, the sign-off summary and the records, and
adds the top's own equivalence proof. The RTL, the constraints and the
layout scripts are those of 1.0, and both levels rebuild to the same
layouts. Its figures come from ``release-101`` (``runs/release_101.rst``),
which passed the release bars at both levels and equals ``signoff-101``
(``runs/signoff_101.rst``) in every recorded figure. Commit ``018caa2``
adds the records of ``release-101`` to ``c099750``, on which it ran; it
changes only the README, the integration notes and the run records, and
leaves ``runs/signoff.csv`` as it was. The hand-off views are written
and read back with::

    make signoff
    make handoff
    make handoff-readback

Release 1.1 adds functional ECO 1 of the top to 1.0.1 and leaves the slice
and the 1.0.1 top as they are. Commit ``bf7a836`` adds the records of
``release-11`` to ``6c5ab6e``, on which it ran, and to the two commits
after it, which add the default-row proof to CI and change no design file.
The ECO top goes on as release 1.1 with its one miss open: the all draw of
its mutants (``runs/release_11.rst``). Run ``handoff-11`` wrote the hand-off
of the ECO top beside that of 1.0.1 and read it back within 0.73 ps of its
sign-off run (``runs/eco1.rst``); run ``handoff-11r`` did the same on the
build of ``release-11``, with the same files but for the SPEF files' date
line.

Release 1.2 adds the 1.2 GHz grade of revision 2 and leaves releases 1.0.1
and 1.1 as they are. Run ``release-12`` ran on ``4ead3e9``. Commit
``2fa443a`` adds its records to ``4ead3e9`` and to the four commits after
it, which add the grade's seed run and its bad input to CI, record the
grade top's mutant survivors and mend the period of the grade's
flat-timing step in ``make signoff``; they change no design, bench,
constraint or layout file. Run ``handoff-12r`` wrote and read
back the hand-off on the build of ``release-12`` (``runs/release_12.rst``).
``doc/handoff.rst`` lists every file of the hand-off, and
``doc/integration.rst`` holds the integration notes. Run ``handoff-101``
wrote and read back the hand-off of release 1.0.1 (``runs/release_101.rst``,
section Hand-off); the read-back is within 0.44 ps of sign-off.
