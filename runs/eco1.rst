Functional ECO 1 (release 1.1)
==============================

Revision 2 of the interface sets trailer bit 67 when any slice counted an
order or overflow error in the frame, and ID reads 0x52444802 (the interface
specification, section Revisions). It arrived after the outlines, the slices
and the top's layout were frozen, so it is made as an ECO on the routed top
of release 1.0.1, with the slices untouched. ``rtl/``, ``tb/``, the
constraints and the layout scripts stay as release 1.0.1 has them, and a
build of them gives the same top DEF and GDS as release 1.0.1, byte for byte.
The RTL change (``eco/eco1_rtl.patch``, two lines) and the model and bench
change (``eco/eco1_bench.patch``) are applied by make to copies under
``build/rdh_top_eco1/src``.

The ECO is ``flow/rdh_top/eco1.tcl`` (``make eco1``). It reads
``build/rdh_top/6_final.odb``, changes the logic by plain commands on cells
and nets that it finds by register and port names, places the new cells in
free sites beside what they join with every start cell locked, repairs the
new logic alone, reroutes the nets whose pins changed, and then fills,
extracts and streams into ``build/rdh_top_eco1``. It writes the list of its
changes, with a reason for each, to ``6_final.changes.rpt``.

Plan of cells and nets
----------------------

Bit 67 of a beat reached the two output queue entries through one NOR2 of
the trailer flag and the complement of magnitude bit 3 (``_25132_``), and
the stage's input select folded the same two signals into one OR group of an
OA332 (``_24811_``, pins B2 and B3). Every flop of the netlist has a QN
output only, so the flag is built from the complements: an AND of the 22 QN
outputs of ``judge_data[10:0]`` and ``judge_data[31:21]`` (the frame's order
and overflow sums) is 1 when the frame had no list error. The ID read is
decoded from ``pending``, ``pending_write`` and ``pending_address``.

=========================  ============  ====================================================
Cell                       Kind          Purpose
=========================  ============  ====================================================
``eco1_no_error_0`` to     AND5, AND4,   no list error among up to five bits that lie within
``_4``                     AND3          30 um of each other along the spine
``eco1_no_error``          AND5          no order or overflow error in the frame
``eco1_trailer``           INV           ``judge_trailer`` from its QN
``eco1_bit67_n``           AO22          complement of bit 67: the flag's complement on a
                                         trailer, else that of magnitude bit 3
``eco1_bit67``             INV           bit 67 for both queue entries
``eco1_id_low``,           AND5          ``pending_address[4:0]`` and ``[9:5]`` are 0
``eco1_id_high``
``eco1_pending``           INV           ``pending`` from its QN
``eco1_id_read``,          AND4, INV     a read of ID is pending, and its complement
``eco1_id_read_n``
``eco1_hrdata1``           OR2           ``ahb_hrdata[1]`` is 1 on a read of ID, ahead of its
                                         port buffer
``eco1_hrdata0``           AND2          ``ahb_hrdata[0]`` is 0 on a read of ID, ahead of its
                                         port buffer
``load_slew*`` (5)         BUF           repair of the new wires along the spine
=========================  ============  ====================================================

``_25132_`` (NOR2) is removed, since the select of bit 67 replaces it; it is
the one name under ``[frozen] except``. The OA332's pins B2 and B3 both take
``eco1_bit67_n``, and the port buffers ``output4839`` and ``output4828`` take
the two new gates. 60 nets have new pins, among them the 22 order and
overflow bits, the 10 address bits, the old inputs of the port buffers and
every new net.

Trials
------

The first ECO grouped the 22 bits by place in fixed counts and placed each
new cell at the centre of every pin on its nets. One first-level gate then
took bits 9, 21, 30 and 31, which lie 180 um apart, and the QN nets ran to
it along the spine. Sign-off of that database (``eco1-trial``, without the
bench checks) failed ``electrical`` at SS:

::

    fail slew/func/SS: 4 pins over; worst eco1_no_error_2/D 0.3621 ns (at most 0.32)
    pass setup/func/SS: 0.043164 ns, u_merger.judge_data[30]$_DFF_P_/QN to u_merger.overflow_errors[12]$_DFFE_PP_/D

The script now starts a group at most 30 um from its first flop and places
each cell by the cells that drive its inputs and those that its output
drives. In the second trial every slew passed, the worst lying outside the
new logic (0.248 ns), and setup came back to +46.3 ps.

Run signoff-11
--------------

Run ``signoff-11`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``60da78e`` with an empty build folder. It rebuilt
the slice, the top and the ECO, and the slice's DEF, GDS, LEF and Liberty
views and the top's DEF and GDS came out byte for byte those of release
1.0.1. ``rdh_slice`` (1,228 s) and ``rdh_top`` (2,892 s) ended SIGNOFF PASS
and ``--record`` wrote their figures into ``runs/signoff.csv`` unchanged.
The ECO's first sign-off step failed its
bench checks, because the step had not made the patched copies of ``tb/``
(fixed in ``812e55b``). That run was stopped, and the ECO's sign-off and the
remaining steps were run in the same build folder with the commands of
``812e55b``: the ECO's sign-off, its flat timing and drop check one after
the other, and the other steps beside them at four threads. The ECO's
figures are the first in ``runs/signoff.csv`` (``--record``), so its
``record`` check compared nothing.

``rdh_top-eco1`` ended SIGNOFF FAIL (3,181 s), with mutants as its only
failed check: the all draw caught 25 of 30, because the check left mutant 9
undecided (section Mutant 9 and patience). The item stands in
``signoff/pending``, so the configuration is not signed off. Every goal of
the ECO is met. Excerpts are in
``runs/excerpts/rdh_top_eco1_signoff_11.txt``.

=====================================  ==================  ===================  ===================
Figure                                 Limit or goal       1.0.1 (``rdh_top``)  ECO (``rdh_top-eco1``)
=====================================  ==================  ===================  ===================
setup, SS, func                        >= +40 ps           +47.3 ps             +46.3 ps
hold, FF, func                         >= +5 ps            +5.52 ps             +5.51 ps
setup, SS, shift                       >= 0                +774.3 ps            +774.3 ps
hold, FF, shift                        >= 0                +5.52 ps             +5.51 ps
static drop, VDD                       2%                  0.93% (5.87 mV)      0.93% (5.87 mV)
static drop, VSS                       2%                  1.05% (6.63 mV)      1.05% (6.63 mV)
power, workload window                 ---                 270.115 mW           270.117 mW
cells added / removed                  100 / 20            ---                  21 / 1
cells resized / moved                  --- / 0             ---                  0 / 0
nets rerouted                          250                 ---                  78
placed cells                           ---                 29,513               29,533
synthesised cells                      30,000              21,896               21,880
line / branch coverage                 90%                 99.82% / 99.79%      99.82% / 99.79%
mutants, all / control                 85% / 70%           86.7% / 85%          83.3% / 85%
bench, all runs (simulation time)      40 s (note)         28.9 s               42.2 s (loaded)
=====================================  ==================  ===================  ===================

The worst paths are those of release 1.0.1: setup from ``m_axis_tready``
to ``u_merger.port_beat[85]``, 1.0 ps less than before, since the rerouted
nets of the merger pass near it, and hold at the fast corner from one
stitcher entry to the next scan input, 0.007 ps less. The new logic's own
paths have at least 46.0 ps of setup and 91.4 ps of hold slack in the ECO
stage's own extracted timing (``6_final.changes.rpt``), and none of them is
sign-off's worst. ``nets_rerouted`` counts 78 nets whose wires changed: the
60 whose pins changed and 18 more whose wires the router changed. The drop is unchanged to 0.01 mV, since the top's
worst nodes lie at the slices' supply pins, and the new cells add 2 uW.
The ECO bench took 42.2 s while the base flat timing ran beside it.

Mutant 9 and patience
---------------------

The top's all draw meets its bar of 26 of 30 only when sign-off's proof
counts mutant 9 (bit 121 of the default row of slice 6's fetch multiplexer)
as equivalent. The report of run ``release-101`` gives no time for that
proof. Its logged command limits the prover to 20 s of CPU
(``prlimit --cpu=20``). A copy of its input, taken during a fresh mutants
run of the top (``mutants-fresh``, which again counted 9 as equivalent),
was given to that command by hand: it ran into the 20 s limit, and without
the limit it ended after 51.8 s of CPU with the miter satisfiable, which is
no proof. The same command ran into the limit for mutants 7 and 30, which
the check counts as equivalent, and for 17, which it counts as a survivor,
so a repeat by hand does not show the time of the check's own decision.

No figure therefore shows that the proof decides with twice its time in
hand, and ``patience = 3`` is set on both top configurations with that
reason. In the next mutants run of the top (``mutants-p3``) the logged
command still carried ``--cpu=20``, and 9 was again counted equivalent
(26 of 30, 1,097 s). In the CI trial of this change (``ci-eco1-trial``),
which ran the ECO's mutants beside two other mutant runs and a whole
sign-off run on the same machine, 9 was left undecided and the ECO's all
draw scored 25 of 30. The ECO's mutants therefore run in ``make signoff``,
not in CI. The draw, the bench's checks and the survivors are otherwise the
same as the top's (``runs/top_mutants.rst``).

In the release run ``release-11``, the only run on the machine, the check
again counted 9 equivalent at the 1.0.1 top (26 of 30, with mutant 32
drawn in its place) and left it a survivor at the ECO top (25 of 30), with
``--cpu=20`` in the logged command at both. Load therefore does not explain
it. The mutant is equivalent in function mode: ``make proof-default-row``
proves by k-induction that slice 6 never loads the multiplexer's default
row, and fails as it should for slice 7, which loads it. The item stands in
``signoff/pending`` with a 'tool:' reason, and that proof stands in for it
(``runs/release_11.rst``, section The ECO's failed check).

Without the ECO's mutants, ``.ci/run`` on a clean checkout of ``1229657``
passed 17 of 17 steps in 1,055 s on an otherwise quiet machine
(``ci-eco1``). The CI trial with them took 1,369 s, and the machine's memory
ran out during it:
the kernel ended the ECO's first sign-off run (``eco1-record``, 5 minutes
in). CI and whole sign-off runs are not to share the machine.

The project's summary passed 19 of its 20 items, failing on the ECO's
sign-off verdict alone (``runs/excerpts/summary_signoff_11.txt``). For the
ECO top it gives:

==================  ===========================================================
Item                Result
==================  ===========================================================
flat timing         setup/hold func SS +42.4/+21.8 ps (1.0.1: +41.0/+21.8),
                    func FF +189.4/+5.5 ps, shift SS +774.3/+21.8 ps, shift FF
                    +899.4/+5.5 ps; insertion 428 to 528 ps, skew 77.3 ps
                    across the hierarchy
four-state run      no control output unknown after reset, on the patched RTL
scan shift          35 of 35 top chains through the ECO netlist, 4 of 4 slice
                    chains
layout              SLVT 4.36%, widest channel 7.99 um
drop                VDD 0.93% (5.88 mV), VSS 1.05% (6.63 mV), as 1.0.1
==================  ===========================================================

Hand-off
--------

``make handoff`` and ``make handoff-readback`` on the build of run
``signoff-11`` (``handoff-11``) wrote 39 files for release 1.0.1 and 39 for
the ECO top in ``build/handoff/eco1``. The ECO's slice files and its top's
LEF abstract are byte for byte those of release 1.0.1; its GDS, netlist,
SPEF, timing views, constraints and activity are its own. The read-back
placed the ECO top's abstract and slow view cleanly (427 signal pins, each
with timing) and timed its netlist within 0.73 ps of its sign-off run:

::

    setup func SS: read back 45.59 ps, sign-off 46.32 ps, difference -0.73 ps (at most 2.0 ps)
    hold func FF: read back 5.51 ps, sign-off 5.51 ps, difference +0.00 ps (at most 2.0 ps)
    setup shift SS: read back 774.34 ps, sign-off 774.34 ps, difference +0.00 ps (at most 2.0 ps)
    hold shift FF: read back 5.51 ps, sign-off 5.51 ps, difference +0.00 ps (at most 2.0 ps)

Not checked
-----------

* The lock check passes the ECO's configuration but has no locked limits
  file of its name to hold it to; the configuration includes the top's
  locked limits and bumps.
* The new cells are placed and timed by the ECO stage, which holds the new
  paths to 40 ps of setup and 5 ps of hold in its own extraction; only
  sign-off's figures decide.
* Under the release bars (run ``release-11``) the ECO top fails on mutants
  alone, as in ``signoff-11``. With the pending row the item is open, and
  the release bars accept nothing open, so it is not signed off.

