Sign-off of the routed slice
============================

Run ``slice-signoff-first`` took the slice of commit ``4f6671b`` through
routing, fill and stream (``make slice-final``) and ran ``signoff run
signoff/rdh_slice.toml`` on it in full. Excerpt:
``runs/excerpts/rdh_slice_signoff_first.txt``.

=====================================  ==================  ==================
Figure                                 Limit               Result
=====================================  ==================  ==================
die                                    ---                 142.2 x 142.2 um
utilisation, routed (cells, taps,      52% within 1 point  52.5%
SRAMs over the core)
setup, SS, func                        >= 0                +44.2 ps
hold, FF, func and shift               >= 0                +7.1 ps
hold, SS                               >= 0                +19.7 ps
port register skew                     50 ps               7.8 ps
clock slew, TT                         60 ps               30.3 ps
router markers, opens, shorts          0                   0, 0, 0
power, workload's full-rate window     ---                 32.9 mW (SS)
static IR drop, VDD / VSS              1%                  0.48% / 0.42%
                                                           at (77.5, 140.7)
coverage, lines / branches             90%                 99.7% / 99.6%
mutants, all / control                 85% / 70%           70% / 80%
SLVT share                             25%                 0.9%
=====================================  ==================  ==================

Verdict: SIGNOFF FAIL. Failed items:

* ``electrical``: six hold buffers drove 0.41 ns of slew at SS against
  0.32 ns; the ports ``in_credit``, ``in_valid`` and ``scan_in[0]`` met logic
  with no buffer.
* ``drc``: two markers of rule V0.M1.AUX.3, at (84.32, 39.02) and
  (39.21, 107.59).
* ``record``: no row in ``runs/signoff.csv`` yet.
* ``mutants`` (open, in ``signoff/pending``): 21 of 30.

The placement stage now buffers every port and the repair stage repairs
slew after hold repair with a 25 ps margin; the next run shows their
effect.

Run ``slice-signoff-eco`` took commit ``f2868e4`` (ports buffered at
placement, slew repaired after hold repair, then the ECO stage on the
routed database) through a full ``signoff run --record`` on a clean copy
of the commit. Excerpt: ``runs/excerpts/rdh_slice_signoff_eco.txt``;
figures in ``runs/signoff.csv``.

=====================================  ==================  ==================
Figure                                 Limit               Result
=====================================  ==================  ==================
utilisation, routed                    52% within 1 point  52.7%
cells without taps                     ---                 33,229
setup, SS, func                        >= 0                +52.2 ps
hold, FF, func and shift               >= 0                +7.3 ps
slew and capacitance, all corners      Liberty limits      met
router markers, opens, shorts          0                   0, 0, 0
LVS (traced), gate-level runs          clean               clean; 22 of 22 runs pass
power, workload's full-rate window     ---                 33.0 mW (SS)
static IR drop, VDD / VSS              1%                  0.50% worst (3.15 mV)
deck markers not in stock blocks       0                   1 (V0.M1.AUX.3)
mutants, all / control                 85% / 70%           70% / 80%
=====================================  ==================  ==================

Verdict: SIGNOFF FAIL: 25 checks pass; drc fails on one V0.M1.AUX.3 marker at (78.81, 44.69), now a row in ``signoff/pending``, and mutants stay open (21 of 30). Setup, hold, slew, routing, LVS, equivalence, gate-level runs, power and IR pass.

Run ``slice-signoff-drc`` took commit ``4503b20`` through a full ``signoff
run --record`` on a clean copy. The ECO stage now also mirrors the one cell
under the marker (``_41436_``, an AO22x1 in an FS row) and reroutes its
seven nets; the slice's views came out byte for byte the same. Excerpt:
``runs/excerpts/rdh_slice_signoff_drc.txt``.

=====================================  ==================  ==================
Figure                                 Limit               Result
=====================================  ==================  ==================
setup, SS, func                        >= 0                +52.3 ps
hold, FF, func and shift               >= 0                +7.3 ps
deck markers not in stock blocks       0                   0
power, workload's full-rate window     ---                 33.0 mW (SS)
static IR drop, VDD                    1%                  0.43% (2.68 mV) at (77.4, 140.7), M1
static IR drop, VSS                    1%                  0.50% (3.15 mV) at (77.0, 71.3), M1
SLVT share / utilisation               25% / 52% +-1       0.98% / 52.70%
mutants, all / control                 85% / 70%           70% / 80%
=====================================  ==================  ==================

Verdict: SIGNOFF OPEN: 26 checks pass and only ``mutants`` stays open
(21 of 30, pending). The drop per rail and its location, the SLVT share
and the utilisation are the project's own figures (``make check-ir-slice``
on this run's maps, ``make check-layout-slice``). The deck ran on 45 of
the slice's 225 windows, as the command samples them; the drop figures
count each SRAM at the power that its Liberty view gives (19.3 mW for the
four), not the 2 mW each of the requirements, so they overstate the drop.

Run ``slice-signoff-pass`` took commit ``5c7ba55`` through a full
``signoff run --record`` on a clean copy. The layout is that of
``slice-signoff-drc``; the bench now holds stimulus aimed at the five
mutants that survived it (probes one bin past the range gate at each slice
edge, a gate at which only a folded residue matches, out-of-order probes
under long output stalls, and a list overflow by a lower record). Excerpt:
``runs/excerpts/rdh_slice_signoff_pass.txt``.

=====================================  ==================  ==================
Figure                                 Limit               Result
=====================================  ==================  ==================
setup, SS / hold, FF                   >= 0                +52.3 ps / +7.3 ps
static IR drop, worst rail             1%                  0.50% (3.15 mV)
power, workload's full-rate window     ---                 33.0 mW (SS)
line / branch coverage                 90%                 99.7% / 99.6%
mutants, all / control                 85% / 70%           100% / 100%
bench runs, total simulation time      40 s                20.9 s
=====================================  ==================  ==================

Verdict: SIGNOFF PASS, with 27 checks passed and none open. The deck ran
on 45 of the slice's 225 windows, as the command samples them.
