Second sign-off of the mended slice
===================================

Run ``signoff-13`` left the 1.0 GHz slice one slew pin over its limit, the
1.0 GHz top's ``levels`` check failing with it, a deck marker inside the
grade slice, the grade's flat timing 5.2 ps short at SS and the ECO top not
laid out again (record "Slice faults and the bump grid"). The runs below
mended those on the layouts of ``signoff-13``, each with
``signoff run --only`` or the stage's own report, before every level was
laid out again and signed off in one ``make signoff`` (run ``signoff-14``).

Mends on the layouts of signoff-13
----------------------------------

Slew of the slice's hold cells (run ``eco-slew-14``). The ECO stage's hold
repair puts cells in whose wires it has not extracted; one of them,
``hold7723`` (HB1xp67) before an SRAM data pin, drove 0.358 ns against the
0.32 ns limit once routed. A level may now ask the stage for a last round
that sizes or buffers drivers against the extracted wires with a 10% slew
and cap margin, mends hold again where that spends it and reroutes only the
nets it changed. On the routed 1.0 GHz slice the round resized that one
cell; the stage's slacks stayed +25.6 ps setup and +14.4 ps hold, and
``signoff run --only slack,electrical`` passed both (setup +42.0 ps, hold
+14.1 ps). On the grade top the same round resized 313 cells and inserted
225 buffers on nets into the slices, and took the stage's setup from
+5.6 ps to -29.8 ps, so only the 1.0 GHz slice asks for it.

Deck marker of the grade slice (run ``eco-slew-14``). The cell under the
marker at the grade slice's (111.79, 83.29), ``_42016_`` (OR2x2), is
mirrored in its row by the grade slice's ECO stage, so that each of its
nets gets new access; the stage's slacks stay +22.1 ps setup and +14.4 ps
hold.

Setup of the 1.0 GHz top (run ``top-margin-14``). ECO 1 may not spend the
40 ps that it keeps for its new paths, and the top had +24.9 ps. The top's
repair after placement now aims 30 ps ahead (was 10 ps), which took the
global-route estimate from +12.0 to +32.7 ps; laid out again with the
mended slice, ``signoff run --only slack,electrical`` passed with setup
+71.9 ps and hold +5.8 ps.

ECO 1 on that top (run ``eco1-relayout-14``). The ECO's repair of its new
logic had aimed at the margin on the placement estimate: +75.2 ps placed,
-6.9 ps routed on the new top, since the routed spine puts those wires on
the lower metals. Repair now aims 140 ps of setup (100 ps past the ECO's
margin) with a 30% slew margin: the ECO passed its own check with +78.7 ps
routed through the new cells, 20 cells added and one removed, 59 nets
rerouted and no routing DRC.

Clock aim of the grade top (run ``flat-arrivals-14``, ``make
flat-arrivals`` on the grade of ``signoff-13``). The top's clock stage aims
each slice's view at an offset from the top's mean arrival, made of the
view's error and the drift that routing adds. Measured at SS on the mended
slice:

==================================  ==============
Mean clock arrival at SS            ps
==================================  ==============
top's flops                         464.1
slices, flat                        467.5 to 473.2
slices, by their view               468.2 to 474.0
reference register                  470.1
==================================  ==============

The view puts a slice's registers 0.8 ps after flat timing does (was
4.6 ps on the old slice), and routing moves them 2.0 ps later against the
top than the estimate (was 2.2 ps), so the stage now aims the view 1.2 ps
before the top's mean (was 2.4 ps after). On that run's estimate the chain
picks BUFx2 of the L flavour in all four columns (was R), with the slices
1.8 to 2.4 ps before the aim.

Global route of the grade top (run ``grade-grt-14``). With the new clock
aim, one upper horizontal edge near (268, 185) ran one track over with
M4 to M7 at 0.05, and its capacity of 19 did not move with M2 at 0.15.
Three settings were routed globally on the same placement, all without
overflow: M2 0.1; M2 0.15, M3 0.05 and M4 to M7 0.0; M2 0.2, M3 0.1 and
M4 to M7 0.0. The last keeps the lower-metal reserve of the old setting and
routed with no routing DRC.

ECO stage of the grade top (run ``grade-eco-14``, on the grade top of a
first attempt at ``signoff-14``, stopped after its layouts). The routed
grade top had setup -0.2 ps and hold -1.2 ps in the stage's extraction:

====================================  ==========  ==========  ===========
Stage script                          setup (ps)  hold (ps)   cells added
====================================  ==========  ==========  ===========
hold repair free to spend setup       -0.4        +6.1        1,787
hold repair keeps the 5 ps margin     +1.1        +6.4        1,815
and a buffer after the port gate      +6.8        +6.0        1,771
====================================  ==========  ==========  ===========

With the old script the worst path was ``scan_in[12]`` behind four hold
buffers, which hold repair had placed with no setup margin. With the margin
kept, the worst paths run from ``m_axis_tready`` into the merger's 114 port
registers, whose clock gate's tree reaches them 77 ps before the core
clock's mean arrival, the reference of that port's 550 ps budget; setup
into them could not be repaired further with SLVT cells of the largest
drives. A BUFx4f after the gate moves them later: setup into them +13.1 ps,
hold into them +8.1 ps at FF, and setup from them to ``m_axis_tdata``
+11.1 ps. The worst path is then ``s_axis_tdata[79]`` into the ingress
(+6.6 ps). Both slices' ECO stages gave the same DEF byte for byte with the
new script.

Sign-off
--------

Run ``signoff-14`` is ``make signoff`` with ``--record`` and
``SIGNOFF_PARALLEL=1`` on a clean checkout of ``67221eb`` with an empty
build and home. Every layout step passed and repeated the trials above:
the slices' ECO stages gave the figures of ``eco-slew-14``, the grade top's
those of ``grade-eco-14``, and ECO 1 passed its own check with +49.2 ps
routed through its new cells (+78.7 ps in ``eco1-relayout-14``, on a top
laid out with four threads), 20 cells added, one removed and 59 nets with
new pins.

==============================  ===============  ===============  ===============  ===============
Figure                          ``rdh_slice``    ``rdh_top``      ``rdh_slice``    ``rdh_top``
                                1.0 GHz          1.0 GHz          grade            grade
==============================  ===============  ===============  ===============  ===============
verdict                         PASS             FAIL             PASS             FAIL
failed checks                   ---              levels           ---              mutants, drc
setup, SS (ps)                  +42.0            +67.4            +31.5            +6.7
hold, FF (ps)                   +14.1            +1.4             +13.9            +6.2
mutants, all / control          28 / 20          26 / 18          28 / 20          26 / 18
synthesised / placed cells      29,122 / 34,432  21,896 / 29,123  29,499 / 34,676  21,836 / 32,721
worst drop, VDD                 0.46%            1.15% u_slice4   0.65%            1.36% u_slice4
worst drop, VSS                 0.43%            1.11% u_slice1   0.52%            1.32% u_slice1
power, workload window (mW)     33.0             270.0            39.0             320.2
==============================  ===============  ===============  ===============  ===============

The tops failed only on rows of ``signoff/pending`` under which nothing
failed any more, which the sign-off counts as a failure of the check: the
1.0 GHz top's ``levels`` row (the slice passed), and the grade top's deck
marker row (its deck found no marker) and all-draw row (26 of 30). The
rows left ``signoff/pending`` in ``719f974``. The ECO top's sign-off was
killed by the kernel for want of memory after 2,493 s, with the
``mutants`` and ``drc`` checks unfinished, while three top-level sign-off
runs, flat timing and a CI trial ran side by side; its ``parasitics``,
``ir`` and netlist had been written, and the project's steps that read them
ran on them.

The project's steps all passed:

================================  =======================  =======================  =======================
Flat timing and clock             1.0 GHz                  ECO top                  grade
================================  =======================  =======================  =======================
func SS setup / hold (ps)         +42.0 / +18.1            +40.8 / +17.5            +5.3 / +17.2
func FF setup / hold (ps)         +225.5 / +1.4            +223.7 / +1.9            +94.0 / +7.0
shift SS setup (ps)               +770.8                   +770.8                   +430.5
shift FF setup / hold (ps)        +898.0 / +1.4            +898.0 / +1.9            +619.6 / +7.0
insertion, clk pin to flop (ps)   385.7 to 490.4           386.5 to 491.1           422.2 to 516.4
skew across / in a slice (ps)     76.3 / 43.0              75.8 / 43.0              71.9 / 41.7
================================  =======================  =======================  =======================

The grade's flat timing passes at SS with +5.3 ps (``signoff-13``:
-5.2 ps), and each grade slice's registers stand 0.8 ps before its view's
prediction. The four-state runs, the scan shift of every routed netlist
(4 chains in the slice, 35 at each top), the layout scripts (SLVT 0.85% in
the slice and 4.42% at the top at 1.0 GHz, 12.53% and 12.87% in the
grade; utilisation 52.77% and 52.97%), the drop scripts, the access rates
and the tops' equivalence passed. The summary passed 29 of its 32 items,
failing on the three sign-off runs above.

Sign-off of the tops again
--------------------------

Run ``signoff-14b`` ran the whole sign-off of each top again, on the
layouts of ``signoff-14`` copied into a clean checkout of ``719f974``,
which differs from ``67221eb`` only in ``signoff/pending``; each run had
eight threads, and at most two ran side by side after a first attempt of
three was killed for want of memory. The netlists, parasitics and drop maps
came out the same as in ``signoff-14`` (the SPEF files differ in their date
line alone).

==============================  ===============  ===============  ===============
Figure                          ``rdh_top``      ``rdh_top-eco1`` ``rdh_top``
                                1.0 GHz          ECO top          grade
==============================  ===============  ===============  ===============
verdict                         PASS             FAIL             PASS
failed checks                   ---              goals            ---
setup, SS (ps)                  +67.4            +40.8            +6.7
hold, FF (ps)                   +1.4             +1.9             +6.2
mutants, all / control          26 / 18          26 / 18          26 / 18
ECO cells added / removed       ---              20 / 1           ---
cells moved / nets rerouted     ---              0 / 67           ---
==============================  ===============  ===============  ===============

The ECO top fails one of its own goals, hold at FF at least +5 ps. Its
worst hold is above the 1.0 GHz top's +1.4 ps, from the merger's
``port_frame[6]`` into a stitcher entry; release 1.0.1's top held the
+5 ps that the goal assumes. Its all draw caught 26 of 30 (survivors 0,
17, 21 and 24; mutant 9, whose proof had left it a survivor, was not one),
so nothing failed under its 'tool:' row, which has left
``signoff/pending``; the hold goal stands there instead. With the three
runs in place of ``signoff-14``'s, the summary passes 31 of its 32 items
and fails on the ECO top's run.

Hand-off
--------

Run ``handoff-14`` wrote the three hand-off sets again, one set at a time
with the steps of ``make handoff`` and ``make handoff-readback``, on the build of
``signoff-14``, with the tops' sign-off folders of ``signoff-14b``, and
read them back: placement passes for each top (603.6 x 335.7 um, 427
signal pins, all with timing), and the views' slack stays within 2 ps of
each top's sign-off run: 1.0 GHz top setup 66.34 against 67.42 ps
(-1.07 ps), ECO top equal in both modes, grade top hold 7.03 against
6.17 ps (+0.86 ps). The ECO top's abstract and the ECO set's slice files
equal those of the 1.0 GHz set byte for byte.

Not checked
-----------

* The ECO top's hold goal is not met, and no run has tried a hold margin
  on the routed 1.0 GHz top.
* Insertion and skew at FF (``make flat-clock-ff``) were not measured on
  these layouts.
* The grade top's clock buffer after the merger's port gate was judged on
  the ECO stage's own extraction and by the grade top's sign-off and flat
  timing; no other gate's registers were examined for the same offset.
