posadas-rdh implementation plan
===============================

posadas-rdh is the detection head of an automotive imaging radar processor. It
takes each frame's heatmap rows and CFAR peaks from a 128-bit AXI4-Stream,
refines each peak's range and azimuth, resolves its Doppler ambiguity against
the previous frame of the other chirp configuration, suppresses duplicate
detections and sends the detections to the tracker on a second 128-bit
AXI4-Stream. It is built in ASAP7 for a 1.0 GHz core clock, as eight copies
of one hardened slice (``rdh_slice``) and a top level (``rdh_top``) that holds
the shared logic. The ports, formats, registers and the exact arithmetic are
in the Interface specification. This document gives the structure, the
floorplan, the clocking and the budgets.

Data flow
---------

The CFAR engine sends a frame as 1,024 row beats and then its peaks. The top
distributes every beat by range to the slice that owns it. Slice k owns range
bins 64k to 64k + 63, and a row at the edge of a slice is also kept by the
neighbour as a halo row. A peak near a slice edge is also sent to the
neighbour as a record, so that a target that crosses the edge between frames
still finds its candidate.

Each slice refines the peak from the slab, resolves the velocity against the
candidate list of the previous frame, writes the peak into the list for the
next frame and suppresses weaker detections nearby. The top stitches
detections across slice edges, merges the slices onto the output stream and
closes every frame with a trailer beat.

Slice units
~~~~~~~~~~~

=======================  ==========================  ==========================================================
Unit                     Module                      Function
=======================  ==========================  ==========================================================
ingress                  ``rdh_slice_ingress``       port registers, 16-entry queue, row staging, credits
slab                     ``rdh_slab``                two 64 x 256 banks alternating by frame, two halo rows a bank
peak decoder             ``rdh_peak_decoder``        three-row cache, parabolic range and azimuth offsets
residue matcher          ``rdh_residue_matcher``     candidate store of 2 x ``MATCH_WINDOW``, 5 x ``MATCH_WINDOW`` residue compares
candidate list           ``rdh_candidate_list``      two 256 x 64 banks alternating by frame, range-bin index
cluster suppressor       ``rdh_cluster_suppressor``  16-entry window, one-cycle compare and insert loop
egress                   ``rdh_slice_egress``        output register and output credits
=======================  ==========================  ==========================================================

Top units
~~~~~~~~~

===========================  ============================  ================================
Unit                         Module                        Place
===========================  ============================  ================================
distributor                  ``rdh_ingress``               west end of the spine
register file                ``rdh_regfile``               west end of the spine
configuration crossing       ``rdh_config_cdc``            west end of the spine
status crossing              ``rdh_status_cdc``            west end of the spine
spine pipeline stage         ``rdh_spine_stage``           spine midpoint
boundary stitcher            ``rdh_stitcher`` (7)          east end of the spine
merger                       ``rdh_merger``                east end of the spine
===========================  ============================  ================================

Memories
--------

======================================  ====================  ============  ==============  ===============
Instances in each slice                 Macro                 Words x bits  Size (um)       Use
======================================  ====================  ============  ==============  ===============
``u_slab_ram0``, ``u_slab_ram1``        ``fakeram7_64x256``   64 x 256      33.25 x 46.80   slab banks
``u_list_ram0``, ``u_list_ram1``        ``fakeram_256x64``    256 x 64      16.72 x 42.00   candidate lists
======================================  ====================  ============  ==============  ===============

Both macros are single-port, have all pins on one long edge on M4 and come
with a typical Liberty view only. Timing that rests on them carries a 10%
derate and is an estimate. Their hold requirement is a flat 50 ps at every
corner. The kit ships no simulation model of ``fakeram7_64x256``, and its
model of ``fakeram_256x64`` ORs every write into the old word, so the project
has its own models of both (``models/``), with plain writes and read data that
is defined only in the cycle after a read. The design registers read data in
that cycle, in one register for both slab banks, or writes it straight back
when it places a half row. Each macro sits behind a wrapper (``rdh_sram_slab``,
``rdh_sram_list``). Eight slices hold 32 macros.

Bank use. Frame N writes slab bank N mod 2 with its rows and reads it for its
peaks. It reads list bank (N - 1) mod 2 and writes list bank N mod 2. Frame N
starts only after the trailer of frame N - 2 has left the top, so no bank is
written while an older frame still reads it. List writes are made in queue
order when an entry leaves the queue head, so a later peak never reads a bank
before an earlier entry's record is in it.

A slab bank has no write mask, so a frame that ends on the first row beat of
a bin places that half row by reading the row and writing it back in the next
cycle with the new half. A fetch is not taken in a cycle that writes or
merges its bank, and every row write clears that row from the decoder's
cache, so a peak always reads a row as the bank holds it.

Clocks, resets and test
-----------------------

======  =====================================  ==================================  ===================
Clock   Period                                 Source                              Domain
======  =====================================  ==================================  ===================
clk     1.0 ns (``func``), 10 ns (``shift``)   clock generator, southwest corner   all but the register file
hclk    2.5 ns (``func``), 10 ns (``shift``)   west edge, asynchronous to clk      register file, AHB-Lite
======  =====================================  ==================================  ===================

Each reset pin is synchronised into its domain by ``rdh_sync`` and held for 16
cycles after the pin rises, so credits in flight drain before any counter
restarts. The logic then resets synchronously, because no ASAP7 scan flop has
an asynchronous reset. Each slice takes its reset from its own pipeline
register at the top. The behaviour of each reset alone is specified in the
Interface specification, section Resets.

Configuration crosses from ``hclk`` to ``clk`` by a four-phase request and
acknowledge with the data held stable, and status snapshots cross back the
same way. Every unit that reads configuration keeps two sets, chosen by the
frame parity that travels with each entry. The candidate list keeps the span
of the frame that wrote each bank, so a later commit never changes how old
records are reduced. For a frame with candidates, the matcher derives the
quotient scale floor(128 s / S_o) and the residues of S and 2 S modulo S_o
with a divider that takes one bit a cycle, and the frame start stays at the
slice's head until they are ready, 11 cycles after it arrived. Each peak
takes a quotient estimate of v / S_o from its Doppler bin as it enters the
head, so that the matcher's residues are exact for any two legal sets that
follow each other.

Every flop is a scan flop. Register banks with an enable sit behind
``rdh_clock_gate``, whose test enable is ``scan_en``. Each slice has four
chains, the top two chains of ``clk`` flops and one of ``hclk`` flops, 35 in
all. No chain crosses a clock domain. In ``shift`` both clocks run at 10 ns
and ``scan_en`` is held at 1. In ``func`` it is held at 0.

Floorplan
---------

Slice
~~~~~

The slice outline follows from its area at the 52% utilisation of the
requirements. Utilisation counts placed standard cells, taps included, and
macros over the core area.

==============================================  ============  ==============  ============
Item                                            Estimate      Corrected plan  Measured
==============================================  ============  ==============  ============
two slab banks, 2 x 33.25 x 46.80 (um2)         3,112         3,112           3,112
two list banks, 2 x 16.72 x 42.00 (um2)         1,404         1,404           1,404
standard cells and taps (um2)                   about 3,600   about 5,750     5,759
placed cells, taps aside                        24,000        about 33,000    34,432
core at 52% (um2)                               about 15,600  about 19,600    19,583
side of the square core and die (um)            125           142.2           142.2
==============================================  ============  ==============  ============

The estimate of the requirements assumed 24,000 placed cells of about
0.15 um2. The first synthesis gave 35,585 cells at ``MATCH_WINDOW`` = 8 and
28,629 at 4, because the halo rows, the row cache, the queue, the range-bin
index and the windows that this plan asks for hold about 9,000 flops whatever
the window size. ``MATCH_WINDOW`` is therefore 4, the value that comes
nearest the estimate, and the plan is corrected to the layouts without
changing the function. The measured column is from run ``signoff-14``,
the 1.0 GHz slice with the mended RTL (5,746 um2 and 33,229 cells in run
``slice-signoff-pass``). The outline was set from the scan netlist's area, the
measured growth to repair (4.4%) and the macros at 52%, and was frozen with
the RTL once the routed slice confirmed it within one point.

==============================  ==============  ==============  ==========================
Placed cells                    Estimate        Corrected plan  Ceiling, synthesised cells
==============================  ==============  ==============  ==========================
each slice                      24,000          about 33,000    48,000
top                             15,000          about 30,000    30,000
whole design                    about 207,000   about 296,000   ---
==============================  ==============  ==============  ==========================

The top synthesises to about 21,900 cells and places to 31,000 to 33,000
with its scan, clock, repair and hold buffers (runs ``signoff-14`` and
``signoff-15``). The ceilings of the limits count
synthesised cells at twice the estimate. The frozen outlines stand in the
limits as goals on die area, at most 20,221 um2 for the slice and
202,629 um2 for the top, so an outline change needs a reason from a report.

In the slice as placed in the lower row, every port sits on the north edge,
which faces the spine, with the clock pin at its middle. The slab banks stand
one above the other against the west edge, mirrored so that their pins face
east. The list banks stand against the east edge with their pins facing west.
The decoder sits beside the slab pins, the matcher beside the list pins, and
the ingress, suppressor and egress along the north edge. Signals use M1 to
M6.

Top
~~~

============================  ============================================  ==========
Dimension                     Derivation                                    Value (um)
============================  ============================================  ==========
width                         4 slices of 142.2, 3 channels of 8, margins   603.6
height                        2 slices of 142.2, spine, margins             335.7
spine height                  wires and the shared cells                    about 40
channel between slices        at most 12, planned                           8
============================  ============================================  ==========

Two rows of four slices are mirrored about the horizontal spine. The upper row
is placed MX, so that its ports face south. Channels hold no standard cells,
because rows narrower than 14 um get no taps. Peaks and AHB-Lite enter at the
west end of the spine and detections leave at the east end.

The spine height is set by its wires. Eight slices each send about 100 output
bits to the east end, so about 830 horizontal signals run there, and the
input bus adds about 160 more along the whole spine. M2, M4 and M6 give about
64 horizontal tracks a micrometre together, so at half use the wires need
about 26 um, and the spine's cells take the rest of 40 um. The first global
route's congestion map confirms the figure. Signals use M1 to M7, and only M7
crosses the slices. M8 and M9 carry power only.

Clock tree
----------

``clk`` enters at the southwest corner. Its trunk runs north in the west margin
on M7 to the spine, then along the spine on M6 as an H-tree to the die's
centre and on to four tap points, one for each column. Each tap feeds the
clock pins of the two slices in its column and the spine flops nearby. Trunk
nets get a double-width, double-spacing rule. The longest trunk path is about
620 um.

The limits hold at SS with the 5% derate, so the budgets are derated figures.

=================================  ===========================  ==========================  ======================
Budget                             Planned                      Measured                    Limit
=================================  ===========================  ==========================  ======================
corner to slice clock pin          380 ps to the latest slice   330 to 333 ps               ---
slice clock pin to its sinks       180 ps                       128 to 167 ps by the view   ---
corner to any flop or SRAM         ---                          428 to 528 ps               600 ps
spread of the slice clock pins     10 ps                        2.9 ps                      ---
skew in a slice                    70 ps                        48.6 ps                     80 ps
skew across the hierarchy          ---                          77.4 ps                     100 ps
=================================  ===========================  ==========================  ======================

The measured column is flat timing of the routed top and slices at SS (run
``flat-third``). The pin figures are the mean of the early and late
arrival, and the slice's tree is its timing view's earliest and latest
path at the 33 ps slew of its pin, which flat timing matches within 1.1 ps.

The slice's port registers hang on one branch of its tree, and the top flops
that talk to a slice hang on that column's tap. The top's own flops are
balanced to the slice latency that the slice's timing views give. The top's
clock pin sits at the lowest place of the west edge, and the margin west of
the lower row has no rows, so the run from the pin to the spine has no
repeater.

Power grid and IR drop
----------------------

Static IR drop is at most 3% of each rail, 18.9 mV at 0.63 V. The slice takes
1.0% (6.3 mV) and the top 2.0% (12.6 mV), because their drops add. The top
is fed from one bump grid on a 50 um pitch over the whole outline, shared by
both rails: 12 columns and 7 rows centred on the die, from (26.80, 17.85),
with VDD and VSS alternating along each row and column and VDD at the
south-west bump, so each rail has 42 bumps. Each bump feeds the M9 straps of
its rail under a 20 um pad. Every slice's centre lies within 9 um of a bump,
and within 51 um of four bumps of the other rail.

The top's grid is an M9 and M8 mesh, M7 straps that drop onto the slices' M6
pins, and a standard-cell grid in the spine. The M9 and M8 straps are 2 um wide
every 6 um for each rail, and the M7 straps stand every 5.4 um. The slice's grid is M1 and M2
rails with M5 and M6 straps, and the M6 straps are its power pins. Each SRAM
counts 2 mW. Straps over the matcher and suppressor are added only as far as
the drop map of the workload needs, because they take tracks that those units'
timing needs.

Timing budgets
--------------

All targets are at SS, 0.63 V, 100 C with a 5% derate, and hold is also met at
FF. Uncertainty is 30 ps for setup and 8 ps for hold. Each routed level
mends hold at FF on its extracted wires: each slice to 10 ps, since flat
timing reads hold inside a block a few picoseconds worse than the block
alone; the 1.0 GHz top to 10 ps, so that an ECO made on it keeps 5 ps; the
grade top to 3 ps.

==================================  ==================================================
Interface                           Budget
==================================  ==================================================
``s_axis_*``                        450 ps input and output delay on clk
``m_axis_*``                        550 ps output and input delay on clk
``ahb_*``                           1.1 ns on hclk
other ports                         0.5 ns in ``func``, 3.0 ns in ``shift``
slice ports                         550 ps for the top on each side, with a minimum delay for hold
crossings and reset inputs          set_max_delay of at most 1.0 ns, no hold check
==================================  ==================================================

Every slice port is registered inside the slice. The slice's constraints give
the top 550 ps of the period on each side, which leaves about 100 ps for skew
and OCV between the two sides in flat timing. Cells are LVT and RVT. SLVT is
used only where timing needs it and stays under 25% of the cells at each
level.

Latency
-------

The requirement is 26 cycles from peak in to detection out without
contention. The worst case without contention is an isolated peak that
fetches three rows and whose neighbourhood holds ``MATCH_WINDOW`` records that
the store does not hold.

=====================================================  ==============  ==========
Path                                                   Planned (W=8)   W=4
=====================================================  ==============  ==========
``s_axis`` register and distributor                    2               2
spine, one midpoint stage in one direction             1               1
slice, input register to output register               18              14
stitcher, merger and ``m_axis`` register               3               4
total                                                  24              21
=====================================================  ==============  ==========

The slice takes 10 cycles plus cycles(p) for an isolated peak, 14 for W
fresh records. The measured total of 21 cycles is the bench's
``FIGURE latency_cycles`` of the ``latency`` run. The merger registers its
eight stitch decisions, which costs one cycle more than planned.

Inputs reach columns 0 and 1 directly and columns 2 and 3 through the midpoint
stage. Outputs of columns 0 and 1 pass the midpoint stage and those of columns
2 and 3 go straight to the east end, so every column pays one stage.

Verification
------------

The reference model (``tb/rdh_model_pkg.sv``) is a SystemVerilog package
written from the Interface specification. The workload run has two phases.
In the first, every slice matches full windows on toggling data at the
highest rate one input port allows, and the run gives ``peak_rate_pct``
(peak beats taken over the cycles from the first peak offered to the last
taken) and ``detection_rate_pct`` (detection beats over the cycles from the
first to the last detection, with ``m_axis_tready`` high). In the second,
slice 0 takes 224 peaks back to back, each with W candidates in every gate,
so it matches a full window every cycle. The slice's power is taken from the
second phase and counts for each of the eight copies at the top, and the
top's own power from the first. The self-checking top-level
testbench calls it, and the slice is tested where it stands in the top. The
bench has at most twelve runs, each with a watchdog. The review findings and
the run that covers each are listed in the design review table.

Sign-off
--------

The installed ``signoff`` command signs off both levels in both modes, with
the limits in ``signoff/rdh_slice.limits.toml`` and
``signoff/rdh_top.limits.toml``. The project's own scripts cover the scan
shift simulation, the four-state reset run, flat timing across the hierarchy,
insertion delay, skew, utilisation, channel widths, the SLVT share, the worst
drop per rail with its location, and the floorplan and scan targets in CI.

Release 1.2 speed grade
-----------------------

Release 1.2 is a 1.2 GHz grade of the revision 2 design, implemented afresh
at both levels as ``rdh_slice-1200`` and ``rdh_top-1200`` with ``clk`` at
0.833 ns. Every other target of release 1.1 stands. The grade reads the same
constraint files with ``CORE_PERIOD`` at 833 ps, and its own layout scripts
lie in ``flow/rdh_slice_1200`` and ``flow/rdh_top_1200``. Its RTL is revision
2 with one further patch to the distributor, described below. Both levels
passed the release bars in run ``release-12`` on commit ``4ead3e9``, where
flat timing of the whole grade missed setup at SS by 4.0 ps at the
``m_axis_tready`` ports. Release 1.2.1 balances the slices' registers to
the top's (section Clock budget below); in run ``release-121`` on commit
``f3b0f31`` both levels passed the release bars again and flat timing
passed in both modes, with +6.9 ps of setup at SS (the release notes,
section Release 1.2.1).

Cycle budget
~~~~~~~~~~~~

=========================================  ============  ============
Item at SS, 5% derate                      1.0 GHz (ps)  1.2 GHz (ps)
=========================================  ============  ============
period                                     1000          833
setup uncertainty                          30            30
clock-to-output and setup of a scan flop   about 100     about 100
logic and wire between registers           about 870     about 700
=========================================  ============  ============

The deepest register paths of the slice (matcher, decoder) have 15 to 24
levels, and those of the top (merger judge, queue counts) 16 to 21. They
fit the shorter cycle only with SLVT cells on their critical part, which
synthesis places at the grade's period.

Port and slice budgets
~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay in absolute time, so the time left inside the block
shrinks by the whole 167 ps.

==========================  ========================  ============================
Interface                   Budget (outside)          Left inside at 0.833 ns
==========================  ========================  ============================
``s_axis_*``                450 ps in and out         353 ps after uncertainty
``m_axis_*``                550 ps in and out         253 ps after uncertainty
``ahb_*``                   1.1 ns on ``hclk``        unchanged (2.5 ns period)
other ports                 0.5 ns                    303 ps after uncertainty
slice ports                 500 ps for the top        303 ps for the slice
crossings, reset inputs     one ``clk`` period        833 ps, under the 1.0 ns limit
==========================  ========================  ============================

Both stream interfaces have a register that takes a port input and drives a
port output in one cycle: the merger's port registers between
``m_axis_tready`` and ``m_axis_tdata``, and the distributor's ``ready``
between ``s_axis_tvalid`` and ``s_axis_tready``. The two budgets together
exceed the period (1,100 and 900 ps), so the grade top holds these registers
in regions of the spine beside their pins, the merger's within 40 um of the
east edge and the distributor's within 40 um of the west edge.

The slice port budget follows from the slice's own port paths at 1.0 GHz.
With 550 ps outside, the routed release 1.1 slice had 183 ps to spare from
its inputs and 137 ps to its outputs, so its inside paths take about 237 and
283 ps. At 0.833 ns a budget of 500 ps leaves the slice 303 ps, about 66 and
20 ps more than those paths, and gives the top 50 ps less than in release
1.1. The crossings' bound of one ``clk`` period keeps data held for a
handshake settled before the synchronised request, which takes at least one
period, can enable its capture.

Clock budget
~~~~~~~~~~~~

The grade keeps the clock structure of release 1.1: the trunk from the
southwest corner, the H-tree to four column taps, the slices' own trees,
and the top flops balanced to the slices' timing views. Insertion is at most
600 ps, skew at most 80 ps in a slice and 100 ps across the hierarchy, as
before. At 0.833 ns these are 72% and 10 to 12% of the period. The 5% derate
on an insertion of about 480 ps costs each port path about 24 ps on each
side, because port budgets count from the mean arrival at the registers and
no common path is credited there. Registers on port paths must stand within
5% of the period (41.7 ps) of their own mean, which rules out useful skew
of more than that at any port register (runs ``grade-skew-1`` and
``grade-skew-2``).

The hierarchy is balanced to one arrival (release 1.2.1). Port budgets
count from the mean arrival at the registers: at the top's sign-off that
mean is the top's own registers', and in flat timing it is the whole
hierarchy's, of which the slices hold 88%. So the slices' registers must
meet the top's mean, or flat timing shifts every port budget by the
difference. Each column's two slice pins hang on a driver of their own,
and a chain of none to two delay buffers ahead of it, chosen from SLVT
buffers of four strengths and the smallest buffer in each Vt, puts each
slice's registers, by the slice's timing view, at the top's mean plus
2.4 ps. That offset is the view's error at SS (it places a slice's
registers 4.6 ps later than flat timing does) less the placement
estimate's drift against the routed wires (2.0 to 2.5 ps). The balance is
read after the top's tree is legalised. In release 1.2 the slices stood
15.5 ps after the top's registers at SS and flat timing's mean 13.7 ps
after the top's; after the change these are 0.8 and 0.7 ps (run
``balance-2``, "Clock balance of the 1.2 GHz grade").

SLVT budget
~~~~~~~~~~~

The limit is 25% of the cells at each level, and it serves the standby
budget. Release 1.1 keeps SLVT to its clock buffers, 0.98% of the slice's
cells and 4.36% of the top's. The grade lets synthesis map to SLVT where a
path needs it and lets setup repair swap a cell to SLVT. The plan is at most
15% at each level, which leaves 10 points under the cap for an ECO.

===========================  ==========  ====  =====  ===========
Leakage (uW), final netlist  SLVT share  TT    SS     25% cap, TT
===========================  ==========  ====  =====  ===========
slice, release 1.1           0.98%       20.8  158.9  ---
slice, grade                 12.2%       42.5  290.9  about 67
top, release 1.1             4.36%       55.1  361.3  ---
top, grade                   11.2%       68.7  442.7  about 96
chip, release 1.1            ---         221   1,632  ---
chip, grade (8 slices)       ---         409   2,770  about 632
===========================  ==========  ====  =====  ===========

The figures are ``scripts/leakage.py`` on the final netlists of runs
``release-11`` and ``grade-final``, with each cell's leakage the mean of its
Liberty states and the SRAMs left out. An SLVT data cell leaks about 5.7 nW
at TT in the slice and 6.7 nW at the top, against under 0.1 nW for an RVT
cell, and the large SLVT clock buffers leak 14 uW in each slice and 50 uW at
the top. The cap column adds SLVT data cells at those rates up to 25%.

Distributor at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~

The distributor's ``ready`` followed ``s_axis_tvalid`` through the take,
the credit arithmetic and the frame state, 13 cells after the input
buffer, and missed by 44 ps once routed with the port register beside its
pin (run ``grade-place-2``). The grade's RTL patch
(``grade/rdh_1200_rtl.patch``) computes the next credits, frames in flight,
frame state and ready for no take, a take and a take of the last beat from
registers alone, and ``s_axis_tvalid`` and ``s_axis_tlast`` select the case
in front of the flops. The function is unchanged at every register and
output: ``make proof-ingress-1200`` proves the patched distributor equal to
revision 2's, and rejects two wrong copies. Latency stays at 21 cycles
against the 26 of the requirements.
