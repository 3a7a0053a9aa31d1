Closing the 1.2 GHz grade
=========================

The grade slice closed in its first routed run. The grade top took three
attempts, each aimed at a cause read from the routed paths, and two
refinements of the last. Slack is at SS with the 5% derate. "Routed" figures
are the router's own extraction read before the constraints, which came
within 3 ps of sign-off. Sign-off figures name their run.

Slice
-----

Run ``grade-place-1`` routed the slice with no DRC and no overflow, at
+19.5 ps setup and +7.2 ps hold by the ECO stage's extraction. Its sign-off
(run ``slice1200-signoff-1``) passed every check but ``record``, which has
no row for a new level, at +28.4 ps setup and +3.3 ps hold at FF. The worst
hold paths ran from ``in_data`` to the ingress registers, which have 0 ps of
outside delay for hold. The grade's ECO stage then aimed at 10 ps of hold
instead of 3, since its extraction read 3.9 ps more than sign-off did; it
added 1,061 hold buffers. Run ``slice1200-signoff-2`` (with ``--record``)
ended SIGNOFF PASS.

The whole sign-off of the grade top (run ``top1200-signoff-1``) then failed
in DRC alone, on one marker inside ``u_slice7``::

    FAIL  drc          3 of 4 items passed, 2596 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (559.69, 287.50) in rdh_top

The slice's own deck runs on other windows. The point lies over an OR2 of
the grade slice at (103.69, 42.80) in the slice's coordinates, the fault
that the release 1.1 slice's ECO mended by mirroring the cell. The grade's
ECO stage now mirrors the cell under each listed marker and reroutes its
nets. The slice's LEF and Liberty views came out byte for byte the same,
so the top's layout stayed as it was (DEF ``38962178``), and run
``slice1200-signoff-3`` ended SIGNOFF PASS again with the same figures.

============================  ======================  ======================
Figure                        slice1200-signoff-1     slice1200-signoff-3
============================  ======================  ======================
verdict                       FAIL (record only)      PASS, 28 checks
setup, func SS                +28.4 ps                +28.4 ps
hold, func FF                 +3.3 ps                 +13.7 ps
mutants, all and control      ---                     30 of 30, 20 of 20
lines and branches covered    ---                     99.7%, 99.6%
cells, taps aside             32,813                  33,884
utilisation                   52.7%                   52.8%
SLVT share                    12.6%                   12.2%
static drop VDD / VSS         ---                     0.59% / 0.54%
power, workload window        38.5 mW                 38.6 mW
============================  ======================  ======================

Top
---

==================  ===================================================  =========================================
Run                 Change                                               Result
==================  ===================================================  =========================================
grade-place-1       release 1.1 scripts at 0.833 ns                      -52.9 ps at 122 ends (top1200-timing-1):
                                                                         112 from m_axis_tready, 17 from
                                                                         s_axis_tvalid, 6 in the merger
grade-place-2       attempt 1: the port registers held in 40 um          routed -43.9 ps at 123 ends; m_axis_tready
                    regions beside their pins                            -40 to -13 ps, s_axis_tvalid to ready
                                                                         -43.9 ps, merger judge -34.6 ps
grade-skew-1        attempt 2: delay buffers on the clocks of ready      routed -10.0 ps at 115 ends, all
                    (+74 ps), the credits (+40) and the judge hits       m_axis_tready to port registers
                    (+78)
grade-skew-2        the merger's port registers +42 ps as well           +7.8 / +3.8 ps (top1200-timing-2), but
                                                                         clocks failed: ready 63.3 ps from the
                                                                         port registers' mean, limit 41.7 ps
grade-rtl-1         attempt 3: the distributor's patch; skew on the      hold -27.4 ps after repair at 114 port
                    judge hits and port registers only                   registers, not repairable without setup
grade-rtl-2         skew counted from the top flops' mean                one M2 edge over by a track; hold
                                                                         -23.7 ps
grade-rtl-3         no useful skew                                       routed -9.8 ps at 26 ends, port registers
                                                                         to m_axis_tdata
grade-rtl-4         east region 16 um deep                               routed -24.5 ps at 185 ends; reverted
grade-rtl-5         BUFx6f output buffers; the ECO stage reads           +2.7 ps, hold -6.0 ps at SS from
                    parasitics before the constraints                    m_axis_tready (top1200-timing-3)
grade-rtl-6         the patch restructured after review; hold misses     +9.7 / +1.6 ps (top1200-timing-4)
                    left by repair mended at the data pin; M2
                    adjustment 0.2
==================  ===================================================  =========================================

Port registers. Each stream has a register between an input and an output
port whose budgets add up to more than the period (``m_axis``: 550 + 550 ps,
``s_axis``: 450 + 450 ps). Placed freely, the merger's 114 port registers
spread from 11 to 183 um from the east pins, and the buffers of
``m_axis_tready`` to their selects took 122 ps. Held within 40 um of
the pins, the ``m_axis_tready`` class went from -40 ps to -13 ps.

Useful skew. Delaying a capture register's clock worked for the timing, but
sign-off holds every register on a port path within 5% of the period of
those registers' mean arrival. The distributor's ``ready`` is one, and
skewed by 74 ps it stood 63.3 ps off (``port_skew/func/SS/clk``). The port
registers behind ``m_axis_tready`` skewed later lost their hold from that
input, whose outside delay for hold is 0, and the skew of the judge hits
would have stretched the 100 ps skew across the hierarchy. The grade keeps
no useful skew.

RTL. ``s_axis_tvalid`` reached ``ready`` through 13 cells of credit and
frame logic. The grade's patch to the distributor computes the next state
for each case of the take from registers, and the late inputs select the
case (the plan, section Release 1.2 speed grade). In run ``grade-rtl-6``
the worst path into ``ready`` starts at a register and has 33 ps to spare,
and the worst from ``s_axis_tvalid`` ends on the distributor's peak count
with 16.6 ps. The review of the first
form of the patch found two copies of the frame state and two sites for
mutants that the bench cannot see; the second form selects every next
state from one set of case arrays. Both forms are proved equal to revision
2 (``make proof-ingress-1200``).

Outputs. With the port registers 35 um from the pins, the smallest output
buffer drove 14 fF with 115 ps of slew, and a 39 ps hold buffer stood before
it, since the registers are clocked before the mean arrival that the output
budgets count from. BUFx6f output buffers closed ``m_axis_tdata``.

ECO stage. The stage had read the constraints before the extracted
parasitics, so the port budgets counted from a register chosen on estimated
wires; it now reads the parasitics first, as sign-off does. In run
``grade-rtl-5`` its hold repair left the port registers behind
``m_axis_tready`` at -11.6 ps in its own view (-6.0 ps at sign-off) and
padded 1,459 other ends instead. It now mends such a miss with one buffer at
the register's data pin, where the register's own setup slack allows. In run
``grade-rtl-6`` it found both margins met and changed nothing.

=================================  ===================  ===================
Figure, sign-off timing            top1200-timing-1     top1200-timing-4
=================================  ===================  ===================
setup, func SS                     -52.9 ps             +9.7 ps
hold (worst corner)                +8.8 ps              +1.6 ps
endpoints missing setup            122                  0
port skew at SS (limit 41.7 ps)    10.9 ps              12.7 ps
=================================  ===================  ===================

What is open. The margins that the grade aims at, +20 ps of setup and +5 ps
of hold, are not reached at the top: the last run has +9.7 ps and +1.6 ps.
The binding paths are ``m_axis_tready`` into the merger's port registers,
whose setup and hold windows together are about 12 ps wide at SS.

Final layouts and sign-off
--------------------------

Run ``grade-final`` is the layouts of commit ``cf82988``: slice DEF
``04ca4c1f...`` and GDS ``af9bc532...``, top DEF ``38962178...`` and GDS
``f4d9c12f...``. A rebuild of the grade from the same scripts gave the same
files byte for byte.

The top's sign-off took three starts. Run ``top1200-signoff-2`` ran beside
the slice's and found no slice report at its drop check, which reads the
slice's power, so it was stopped. Run ``top1200-signoff-3`` ran beside CI
and was ended by the machine's memory limit. Run ``top1200-signoff-4`` ran
alone, with ``--record``:

=================================  ====================  ====================
Figure                             slice1200-signoff-3   top1200-signoff-4
=================================  ====================  ====================
verdict                            PASS, 28 checks       PASS, 29 checks
setup, func SS                     +28.4 ps              +9.7 ps
hold, worst corner                 +13.7 ps (FF)         +1.6 ps (FF)
mutants, all and control           30 of 30, 20 of 20    26 of 30, 17 of 20
lines and branches covered         99.7%, 99.6%          99.8%, 99.8%
static drop VDD / VSS              0.59% / 0.54%         1.09% / 1.23%
power, workload window             38.6 mW               316.3 mW
bench runs                         15 of 15              16 of 16
=================================  ====================  ====================

At the top, sign-off set mutant 9 of the all draw aside by its rule (a change
that shows only at a RAM's idle pins, unused reads or scan mode) and drew
another, so the all draw passed with four survivors: 21 (a constant of the
spine stage's east valid bits), 24 (bit 15 of the status crossing) and 25
and 26 (residue matcher differences in slices 1 and 2). Mutants 21, 24 and
25 are those of release 1.0.1 and keep their arguments. Mutant 26 is
observable, and the bench's ``frames`` run at seed 4 catches it, which is
now a test of its own (``make grade-bench-seeds``). The control draw's
survivors 93, 99 and 107 were examined again at 0.833 ns. All of this is
in "Mutants of the top", sections Survivors of the grade top and Control
survivors of the grade top.

The project's own checks on these layouts (run ``grade-checks``):

=====================================  ==============  ==========================
Check                                  Limit           Result
=====================================  ==============  ==========================
flat timing, func SS, setup / hold     >= 0            -4.0 / +18.5 ps, FAIL
flat timing, func FF, setup / hold     >= 0            +81.6 / +4.8 ps
flat timing, shift SS, setup / hold    >= 0            +401.5 / +18.5 ps
flat timing, shift FF, setup / hold    >= 0            +586.4 / +4.8 ps
insertion, clk pin to every sink, SS   600 ps          412 to 524 ps
insertion, clk pin to every sink, FF   ---             277 to 366 ps
skew across / in a slice, FF           ---             73.2 ps / 32.3 ps
skew in each slice, SS                 80 ps           42.1 ps
skew across the hierarchy, SS          100 ps          90.3 ps
slice registers against the view, SS   10 ps           4.6 ps
scan shift, routed netlists            every chain     4 + 35 chains pass
four-state reset run                   no unknown      pass
utilisation, slice                     51 to 53%       52.79%
SLVT share, slice / top / chip         25%             12.17% / 11.16% / 12.07%
channels between slices                12 um           7.99 um
worst drop, slice VDD / VSS            1.0%            0.586% / 0.542%
worst drop, top VDD / VSS              2.0%            1.09% / 1.23%
top netlist against its own RTL        equal           proved (every output and
                                                       slice pin)
distributor against revision 2's       equal           proved, two wrong copies
                                                       rejected
=====================================  ==============  ==========================

The flat miss runs from ``m_axis_tready`` to the merger's port register
``port_beat[0]``::

    550.0 1054.1 ^ input external delay        (reference: a register of u_slice6 at 504.1 ps)
     36.7 1198.8 ^ _24183_/Y (AO332x1_ASAP7_75t_SL)
          1194.9   data required time
            -4.0   slack (VIOLATED)

Flat timing takes the port budgets from the mean arrival over every
register of the hierarchy, slices included, which stands later than the
mean of the top's own registers that the top's sign-off uses, so the same
path has +9.7 ps there. The grade is not closed in flat timing.

Run ``handoff-1200`` wrote the grade's 39 files into
``build/handoff/grade1200`` and read them back: the top's views placed in
an empty chip, and its timing within 1.27 ps of sign-off (setup +11.0 ps
against +9.7 ps, hold +1.0 ps against +1.6 ps).
