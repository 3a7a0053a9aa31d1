Routed hold of the 1.0 GHz top
==============================

Runs ``signoff-14`` and ``signoff-14b`` left one item open: the ECO top
held +1.9 ps at FF against its own goal of +5 ps, because the 1.0 GHz top
that it is made on held +1.4 ps, from the merger's ``port_frame[6]`` into a
stitcher entry (record "Second sign-off of the mended slice"). The top's
flow repaired hold with a 5 ps margin on the placement estimate after its
clock tree, and nothing mended hold on the routed wires.

Routed hold stage (run hold-15)
-------------------------------

The routed ECO stage that the slices and the grade top run after fill now
takes the name of the stage it writes; the 1.0 GHz top runs it between
detailed route and fill as ``5_3_hold``, with hold at FF mended to a 10 ps
margin on the extracted wires, setup kept at 45 ps (the 40 ps that ECO 1
may not spend and 5 ps more), no setup repair unless setup is below that,
no slew round and incremental routing on the top's own layers and
adjustments. Run ``hold-15`` laid the top and ECO 1 out again on the build
of ``signoff-14`` and ran ``signoff run --only timing`` on each.

==================================  ============  ============
Figure                              before        after
==================================  ============  ============
stage's extraction, setup SS (ps)   +55.6         +54.5
stage's extraction, hold FF (ps)    +3.2          +11.6
endpoints under 10 ps at FF         272           0
hold buffers added                  ---           2,138
nets rerouted                       ---           4,042
routing violations                  ---           0
top's sign-off, setup / hold (ps)   +67.4 / +1.4  +61.4 / +11.1
ECO top, setup / hold (ps)          +40.8 / +1.9  +43.5 / +11.2
==================================  ============  ============

The "before" column of the sign-off rows is run ``signoff-14b``. The stage
adds about eight buffers an endpoint, 124.7 um2 of cell area in all (the
top's cells 5,737.5 um2 before, 5,862.2 um2 after, in the sign-off's
figures), and costs 6.0 ps of the top's setup; ECO 1 then passes its own
check with the same 20 cells added, one removed and 59 nets with new pins.
The slices' and the grade's ECO stages, which take the default name, wrote
the same DEF byte for byte as in ``signoff-14``.

Sign-off
--------

Run ``signoff-15`` is ``make signoff`` with ``--record`` and
``SIGNOFF_PARALLEL=1`` on a clean checkout of ``c64c9bc`` with an empty
build and home, eight threads a chain. Every layout step passed. The DEFs
of both slices and of the grade top equal those of ``signoff-14`` byte for
byte, and those of the 1.0 GHz top and the ECO top equal those of
``hold-15``.

==============================  ===============  ===============  ===============  ===============  ===============
Figure                          ``rdh_slice``    ``rdh_top``      ECO top          grade slice      grade top
==============================  ===============  ===============  ===============  ===============  ===============
verdict                         PASS             PASS             PASS             PASS             PASS
setup, SS (ps)                  +42.0            +61.4            +43.5            +31.5            +6.7
hold, FF (ps)                   +14.1            +11.1            +11.2            +13.9            +6.2
mutants, all / control          28 / 20          26 / 18          26 / 18          28 / 20          26 / 18
placed cells, taps aside        34,432           31,261           31,280           34,676           32,721
worst drop, VDD                 0.46%            1.15%            1.15%            0.65%            1.36%
worst drop, VSS                 0.43%            1.11%            1.11%            0.52%            1.32%
power, workload window (mW)     33.0             270.0            270.0            39.0             320.2
==============================  ===============  ===============  ===============  ===============  ===============

The ECO top's own goals pass: 20 cells added, one removed, none moved,
70 nets rerouted, setup +43.5 ps against 40 ps and hold +11.2 ps against
5 ps. The top drops stand where they stood in ``signoff-14``: VDD at
(76.5, 260.0) in ``u_slice4`` and VSS at (226.7, 75.3) in ``u_slice1``.
``signoff/pending`` was empty, and no run failed. Excerpts:
``rdh_slice_signoff_15.txt``, ``rdh_top_signoff_15.txt``,
``rdh_top_eco1_signoff_15.txt``, ``rdh_slice_1200_signoff_15.txt``,
``rdh_top_1200_signoff_15.txt`` and ``summary_signoff_15.txt``.

The project's steps:

================================  =======================  =======================  =======================
Flat timing and clock             1.0 GHz                  ECO top                  grade
================================  =======================  =======================  =======================
func SS setup / hold (ps)         +42.0 / +28.7            +42.0 / +29.0            +5.3 / +17.2
func FF setup / hold (ps)         +218.8 / +11.1           +218.9 / +11.2           +94.0 / +7.0
shift SS setup (ps)               +770.8                   +770.8                   +430.5
shift FF setup / hold (ps)        +898.0 / +11.1           +898.0 / +11.2           +619.6 / +7.0
insertion at SS (ps)              385.7 to 490.4           386.0 to 490.6           422.2 to 516.4
skew across / in a slice, SS      76.3 / 43.0              76.1 / 43.0              71.9 / 41.7
================================  =======================  =======================  =======================

Flat hold at FF follows the top's (+1.4 ps in ``signoff-14``); the worst
``func`` SS setup is the slice's own path. The clock tree did not change, so
insertion and skew at SS are those of ``signoff-14``.

The four-state runs, the scan shift of every routed netlist (4 chains in
the slice, 35 at each top), the layout scripts (SLVT 4.12% at the 1.0 GHz
top, was 4.42%, since the hold buffers are RVT; 12.87% at the grade top),
the drop scripts, the access rates and both tops' equivalence passed. The
summary passed 32 of its 32 items.

Clock at FF (run ``flat-clock-ff-15``): ``make flat-clock-ff`` on the
sign-off views of ``signoff-15``, the grade's with its own slice, netlists
and parasitics (excerpts ``flat_clock_ff_15.txt`` and
``flat_clock_ff_15_grade.txt``).

================================  =======================  =======================
Clock at FF                       1.0 GHz                  grade
================================  =======================  =======================
insertion, clk pin to sink (ps)   270.3 to 345.8           283.2 to 365.4
skew across the hierarchy (ps)    60.0                     66.1
skew in a slice (ps)              33.6                     29.7
slices' registers against view    3.9 ps before            1.1 ps before
hclk insertion / skew (ps)        78.6 to 97.3 / 15.5      94.5 to 115.7 / 21.2
================================  =======================  =======================


Hand-off
--------

Run ``handoff-15`` wrote the three hand-off sets from the build of
``signoff-15``, one set at a time with the steps of ``make handoff`` and
``make handoff-readback`` (excerpt ``readback_handoff_15.txt``). The
1.0 GHz set was written a second time by a repeated command before the
other sets and read back after both writes with the same figures. Placement
passes for each top (603.6 x 335.7 um, 427 signal pins, all with timing),
and the views' slack stays within 2 ps of each top's sign-off run: 1.0 GHz
top setup 61.40 against 61.44 ps (-0.04 ps), ECO top equal in both modes,
grade top hold 7.03 against 6.17 ps (+0.86 ps). The ECO top's abstract and
the ECO set's slice files equal those of the 1.0 GHz set byte for byte.

Not checked
-----------

* The hold stage's margin (10 ps) was set once from the slice's; a smaller
  margin, with fewer buffers and less setup spent, was not tried.
* The grade's setup margin stays under its aim of +20 ps (+6.7 ps at the
  top, +5.3 ps flat); nothing in this record changes the grade.
* The grade top's clock buffer after the merger's port gate was judged on
  the ECO stage's own extraction and by the grade top's sign-off and flat
  timing; no other gate's registers were examined for the same offset.
