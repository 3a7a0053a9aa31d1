Integration notes
=================

posadas-rdh is the detection head of an automotive imaging radar processor,
in ASAP7 at a 1.0 GHz core clock. It is handed to chip integration as two
hardened levels: the slice ``rdh_slice``, of which the top holds eight
copies, and the top ``rdh_top``, which the chip places as one block. The
chip connects to the top alone. The slice's views are handed over as well,
because the top's views hold each slice as a block. Both levels are signed
off (SIGNOFF PASS in run ``closure-signoff``, one ``make signoff`` of a
clean checkout, for release 1.0; release 1.0.1 passed the release bars in
run ``release-101`` with the same layouts and figures). Release 1.1 changes
the top by a functional ECO, which is not signed off (section Release 1.1),
and release 1.2 is its 1.2 GHz grade (section Release 1.2).
The open items are listed in section Deviations and open items below.

Release 1.1
-----------

Release 1.1 carries revision 2 of the interface (the interface
specification, section Revisions): trailer bit 67 flags the frame's order
and overflow errors, and ID reads 0x52444802. It is made as a functional ECO
on the routed top of release 1.0.1, so for the chip:

* The ports, pin shapes, pin order, outline, clock tree and placement of the
  top are those of release 1.0.1, which sign-off's ``frozen`` check holds.
  The floorplan, the bump plan and the pin tables below stand unchanged.
* The slices are untouched, and their views are those of release 1.0.1 byte
  for byte.
* The top's GDS, gate netlist, SPEF, timing views and virus activity are new
  (``build/handoff/eco1/rdh_top``). The change adds 21 cells to the spine and
  removes one, and reroutes the nets whose pins changed (``runs/eco1.rst``).
* Software that reads ID sees the new revision. A tracker that ignores bit
  67 of the trailer, which revision 1 sends as 0, sees no other change.

The ECO top ended sign-off under the release bars in run ``release-11``, as
in run ``signoff-11``, with every check passed but mutants, whose all draw
caught 25 of 30 against a bar of 26. The survivor that makes the difference,
mutant 9, is equivalent in function mode by the project's own proof, and the
item stands open (the project overview, section Status;
``runs/release_11.rst``). Its timing, drop and power equal release 1.0.1's
within 1.0 ps, 0.01 mV and 2 uW (``runs/eco1.rst``).

Release 1.2
-----------

Release 1.2 is the 1.2 GHz grade of revision 2 (the interface
specification, section Revisions), signed off as ``rdh_slice-1200`` and
``rdh_top-1200`` and handed over in ``build/handoff/grade1200``. For the
chip:

* ``clk`` runs at 0.833 ns. ``hclk``, the scan shift clock and every port
  budget in nanoseconds are those of release 1.1, and the latency in cycles
  is unchanged (21 measured, 26 at most).
* The outlines, the slice placement, the pin sides, the layers and the bump
  plan of this document stand. The pins' places along each side come from
  the grade's own placement and differ from release 1.1's, so the chip takes
  them from the grade's abstract.
* Insertion from the ``clk`` pin to every sink is 412 to 524 ps at SS and
  277 to 366 ps at FF, skew 90.3 ps across the hierarchy at SS (73.2 ps at FF) and 42.1 ps in a
  slice (32.3 ps at FF), and each slice's registers stand within 4.6 ps of
  its timing view's prediction (run ``grade-checks``).
* Power in the workload window at SS is 38.6 mW for the slice and 316.3 mW
  for the top with its eight slices, and the worst static drop 0.59% in the
  slice and 1.23% at the top, under the limits of 1.0% and 2.0% (runs
  ``slice1200-signoff-3`` and ``top1200-signoff-4``).
* Leakage grows with the SLVT share: about 409 uW for the chip at TT
  against 221 uW in release 1.1, and 2.77 mW against 1.63 mW at SS (the
  plan, section SLVT budget).

Release 1.2.1
-------------

Release 1.2.1 changes only the grade top's clock stage: each column's slice
clock pins take the delay that puts the slices' registers at the top's own
mean arrival (the implementation plan, section Clock budget). Ports, pins,
outlines, budgets and the grade slice are those of release 1.2, and the
grade slice's views are unchanged. For the chip:

* Insertion from the ``clk`` pin to every sink is 413.9 to 512.3 ps at SS and
  280.6 to 363.4 ps at FF (release 1.2: 412 to 524 and 277 to 366 ps), skew
  76.7 ps across the hierarchy at SS and 67.3 ps at FF (90.3 and
  73.2 ps), and 42.1 ps in a slice (32.3 ps at FF).
  Each slice's registers stand within 4.6 ps of its timing view's
  prediction (run ``release-121`` and ``make flat-clock-ff`` on its build).
* The mean clock arrival that the port budgets count from is now the same,
  within 0.9 ps at SS, whether it is taken over the top's own registers
  (the top's timing view and sign-off) or over the whole hierarchy (flat
  timing). A chip that times the hierarchy flat sees the port budgets as the
  top's sign-off does.
* The grade top has 31,474 placed cells (29,956 in release 1.2); the power
  in the workload window is 316.4 mW and the worst static drop 1.23% (VSS, at ``u_slice4``).

Slice mends and bump grid
-------------------------

After release 1.2.1 the slice RTL was mended in three places (the release
notes, section Slice mends and bump grid), the 1.0 GHz top mends hold on its
routed wires, and both slices, both tops and the ECO top were laid out again
and signed off (run ``signoff-15``); the release notes list what stays open.
For the chip:

* Ports, outlines, the slice placement, the layers and the clock
  budgets are those of releases 1.0.1 and 1.2.1. The slice's outline stays
  142.2 um square at both grades.
* The function changes only where the interface specification already
  asked for it: velocity resolution after a commit that changes the spans,
  the half row of a frame that ends on the first beat of a bin, and peaks
  that arrive before their frame's rows. A frame start with candidates now
  stays in a slice until 11 cycles after it arrived (section Throughput and
  latency of the specification); a frame with all its rows is not slowed.
* The top is fed from one bump grid on a 50 um pitch shared by both rails
  (section Bumps), and its static drop is given on that grid below.
* Insertion from the ``clk`` pin to every sink at SS is 385.7 to 490.4 ps
  at 1.0 GHz and 422.2 to 516.4 ps in the grade, skew 76.3 and 71.9 ps
  across the hierarchy and 43.0 and 41.7 ps in a slice (run
  ``signoff-15``, ``make flat``). At FF it is 270.3 to 345.8 ps and 283.2 to
  365.4 ps, skew 60.0 and 66.1 ps across the hierarchy and 33.6 and 29.7 ps
  in a slice (run ``flat-clock-ff-15``, ``make flat-clock-ff`` on the same
  views).
* The 1.0 GHz top holds +11.1 ps at FF (+1.4 ps in run ``signoff-14b``): its hold
  buffers change the top's netlist and parasitics, not its ports, pins,
  outline or clock tree.
* The ECO top is ECO 1 made again on the new 1.0 GHz top, with the same
  ports, pins and outline; the grade top's ECO stage adds one clock buffer
  after the merger's port clock gate, which moves the merger's port
  registers later against the rest of the top.

Outline and floorplan
---------------------

Outlines
~~~~~~~~

=============  =====================  =================================  ==============  ================================
Level          Die (um)               Core (um)                          Core area       Utilisation
=============  =====================  =================================  ==============  ================================
``rdh_slice``  142.2 x 142.2          (1.08, 1.08) to (141.12, 141.12)   19,583.5 um2    52.7% routed (cells, taps and
                                                                                         SRAMs over the core)
``rdh_top``    603.6 x 335.7          (1.08, 1.08) to (602.52, 334.62),  24,194 um2      ---
                                      with rows in the spine alone
=============  =====================  =================================  ==============  ================================

The core areas count the standard-cell rows, as run ``slice-signoff-pass``
and run ``top-signoff-third`` recorded them, and the slice's utilisation is
that of run ``slice-signoff-drc``. Both outlines are frozen with the RTL and
stand in the sign-off limits as goals on die area (20,221 um2 and
202,629 um2).

The top is two rows of four slices about a horizontal spine. The spine
runs from y = 147.6 to y = 188.1 (40.5 um) and holds every standard cell of
the top: the distributor, the register file and the crossings at its west
end, the pipeline stage at its middle, and the stitchers and the merger at
its east end. The channels between slices are 7.992 um wide, and the
margins between the slices and the die edge are 5.4 um (5.424 um on the
west). The derivation of these sizes is in the posadas-rdh implementation
plan, section Floorplan.

Slice placement
~~~~~~~~~~~~~~~

Slice k owns range bins 64k to 64k + 63. The lower row is placed R0 and the
upper row MX, so the ports of every slice face the spine. Each origin lies
on the slice's M5 pin pitch of 0.048 um, so the router reaches the slice
pins on their tracks.

=============  =====  ======  ====================  ===========  ======================
Instance       Row    Column  Origin                Orientation  Clock pin
=============  =====  ======  ====================  ===========  ======================
``u_slice0``   lower  0       (5.424, 5.4)          R0           (76.524, 147.558)
``u_slice1``   lower  1       (155.616, 5.4)        R0           (226.716, 147.558)
``u_slice2``   lower  2       (305.808, 5.4)        R0           (376.908, 147.558)
``u_slice3``   lower  3       (456.000, 5.4)        R0           (527.100, 147.558)
``u_slice4``   upper  0       (5.424, 188.1)        MX           (76.524, 188.142)
``u_slice5``   upper  1       (155.616, 188.1)      MX           (226.716, 188.142)
``u_slice6``   upper  2       (305.808, 188.1)      MX           (376.908, 188.142)
``u_slice7``   upper  3       (456.000, 188.1)      MX           (527.100, 188.142)
=============  =====  ======  ====================  ===========  ======================

The origin is the lower left corner of the placed slice. In the slice as
placed in the lower row, every port sits on the north edge, with inputs over
the west half, outputs over the east half and ``clk`` at x = 71.1. The two
slab SRAMs stand against the west edge and the two list SRAMs against the
east edge.

Layers
~~~~~~

=============  =========================  ======================  ==============================================
Level          Signal routing             Signal pins             Power
=============  =========================  ======================  ==============================================
``rdh_slice``  M1 to M6 (clock M4 to M6)  M5, north edge          M1 and M2 rails, M5 and M6 straps, pins on M6
``rdh_top``    M2 to M7 (clock M4 to M7)  M4 and M6, west and     M1 and M2 rails and M5 and M6 straps in the
                                          east edges              spine, M7 straps over the whole die, M8 and
                                                                  M9 mesh, pins on M9
=============  =========================  ======================  ==============================================

Over the slices the top routes signals on M7 only, because the slice's
abstract closes M1 to M6. M8 and M9 carry power only. Signal routing at the
top starts on M2, and M1 holds only the cell rails and pins.

Blockages and abstracts
~~~~~~~~~~~~~~~~~~~~~~~

Both abstracts are written with every layer that the level uses closed over
its whole outline, and only the pin shapes are open. The slice's abstract
closes M1 to M6 and the threshold voltage layers, and its pins are the M5
signal pins on the north edge and the M6 supply straps. The top's abstract
closes every layer that the top uses, M1 to M9, so the chip routes nothing
over the top and connects to it only at the edge pins and the M9 supply
pins. The top's abstract is written in the same way by
``flow/handoff/views.tcl``.

Inside the top, the rows outside the spine are removed, and placement
blockages close the channels between slices and the edge strips beside them,
because rows narrower than 14 um get no taps. The power grid keeps 0.5 um
round every slice. Inside the slice, the SRAMs carry a 1.0 um halo for the
grid and the taps.

Pins
----

The peak stream, the AHB-Lite slave, ``hclk``, both resets and the scan
ports enter on the west edge within the height of the spine, and the
detection stream leaves on the east edge within it. The pins stand between
y = 148.6 and y = 187.1 on M4 and M6, at least 0.128 um apart, and the flow
places each bus in that window to suit the spine's placement, so the bits of
one bus interleave with other buses. ``clk`` alone is placed by hand, at the
southwest corner. Supply pins are M9 straps over the whole die.

The tables below give each bus's edge, layers and the range of its pins
along the edge. They are printed by ``scripts/pin_table.py`` from the routed
top (``build/rdh_top/6_final.def``) and pasted here unchanged. Run it again
on a new layout and replace them.

.. printed by scripts/pin_table.py from build/rdh_top/6_final.def: rdh_top, die 603.600 x 335.700 um, 427 signal pins, 2 supply pins, places in um

.. table:: Peak stream pins of rdh_top

   =======================  ======  ====  ====  ======  ======================
   Pins                     Dir     Bits  Edge  Layers  Place
   =======================  ======  ====  ====  ======  ======================
   ``s_axis_tdata[127:0]``  input   128   west  M4, M6  y = 169.040 to 182.096
   ``s_axis_tlast``         input   1     west  M6      y = 174.544
   ``s_axis_tready``        output  1     west  M4      y = 173.820
   ``s_axis_tuser[1:0]``    input   2     west  M4, M6  y = 173.388 to 176.848
   ``s_axis_tvalid``        input   1     west  M6      y = 174.416
   =======================  ======  ====  ====  ======  ======================

.. table:: AHB-Lite pins of rdh_top

   ====================  ======  ====  ====  ======  ======================
   Pins                  Dir     Bits  Edge  Layers  Place
   ====================  ======  ====  ====  ======  ======================
   ``ahb_haddr[11:0]``   input   12    west  M4, M6  y = 164.048 to 184.144
   ``ahb_hrdata[31:0]``  output  32    west  M4, M6  y = 166.224 to 181.584
   ``ahb_hready``        input   1     west  M4      y = 166.332
   ``ahb_hreadyout``     output  1     west  M6      y = 165.968
   ``ahb_hresp``         output  1     west  M4      y = 181.452
   ``ahb_hsel``          input   1     west  M4      y = 166.188
   ``ahb_hsize[2:0]``    input   3     west  M4, M6  y = 183.888 to 184.016
   ``ahb_htrans[1:0]``   input   2     west  M6      y = 166.096 to 183.760
   ``ahb_hwdata[31:0]``  input   32    west  M4, M6  y = 148.620 to 171.728
   ``ahb_hwrite``        input   1     west  M4      y = 165.900
   ====================  ======  ====  ====  ======  ======================

.. table:: Detection stream pins of rdh_top

   =======================  ======  ====  ====  ======  ======================
   Pins                     Dir     Bits  Edge  Layers  Place
   =======================  ======  ====  ====  ======  ======================
   ``m_axis_tdata[127:0]``  output  128   east  M4, M6  y = 161.724 to 181.840
   ``m_axis_tlast``         output  1     east  M6      y = 170.064
   ``m_axis_tready``        input   1     east  M4      y = 169.788
   ``m_axis_tuser[1:0]``    output  2     east  M6      y = 169.936 to 171.600
   ``m_axis_tvalid``        output  1     east  M6      y = 169.808
   =======================  ======  ====  ====  ======  ======================

.. table:: Clocks and resets pins of rdh_top

   ===========  =====  ====  ====  ======  ===========
   Pins         Dir    Bits  Edge  Layers  Place
   ===========  =====  ====  ====  ======  ===========
   ``clk``      input  1     west  M4      y = 1.980
   ``hclk``     input  1     west  M4      y = 165.324
   ``hresetn``  input  1     west  M6      y = 165.840
   ``rst_n``    input  1     west  M4      y = 173.532
   ===========  =====  ====  ====  ======  ===========

.. table:: Scan pins of rdh_top

   ==================  ======  ====  ====  ======  ======================
   Pins                Dir     Bits  Edge  Layers  Place
   ==================  ======  ====  ====  ======  ======================
   ``scan_en``         input   1     west  M6      y = 164.816
   ``scan_in[34:0]``   input   35    west  M4, M6  y = 148.764 to 187.088
   ``scan_out[34:0]``  output  35    west  M4, M6  y = 149.840 to 186.060
   ==================  ======  ====  ====  ======  ======================

.. table:: Supply pins of rdh_top

   =======  =====  ========  ======  =====  =====  ====================
   Pin      Layer  Straps    Shapes  Width  Pitch  Run
   =======  =====  ========  ======  =====  =====  ====================
   ``VDD``  M9     vertical  100     2.000  6.000  x = 7.080 to 601.080
   ``VSS``  M9     vertical  100     2.000  6.000  x = 4.080 to 598.080
   =======  =====  ========  ======  =====  =====  ====================

The 100 straps of each rail run the full height of the die, from
y = 1.071 to y = 334.539, and the VSS straps stand 3.0 um west of the VDD
straps.

Clock entry
~~~~~~~~~~~

``clk`` is a 0.084 x 0.024 um pin on M4 at (0.042, 1.980), the lowest M4
track clear of the southwest corner, where the package places the clock
generator. The margin west of the lower row holds no rows, so the trunk runs
north from the pin in that margin without a repeater to its first buffer at
the west end of the spine. ``hclk`` enters among the other west-edge pins and has a
tree of its own in the spine.

Pins of the slice
~~~~~~~~~~~~~~~~~

The slice's pins matter only to a user of its own views. Every signal pin is
on M5 on the north edge (the south edge for the MX row), and the tables are
printed by the same script from the routed slice
(``build/rdh_slice/6_1_eco.def``).

.. printed by scripts/pin_table.py from build/rdh_slice/6_1_eco.def: rdh_slice, die 142.200 x 142.200 um, 275 signal pins, 2 supply pins, places in um

.. table:: Clock and reset pins of rdh_slice

   =========  =====  ====  =====  ======  ==========
   Pins       Dir    Bits  Edge   Layers  Place
   =========  =====  ====  =====  ======  ==========
   ``clk``    input  1     north  M5      x = 71.100
   ``rst_n``  input  1     north  M5      x = 60.252
   =========  =====  ====  =====  ======  ==========

.. table:: Ingress pins of rdh_slice

   =======================  =====  ====  =====  ======  ====================
   Pins                     Dir    Bits  Edge   Layers  Place
   =======================  =====  ====  =====  ======  ====================
   ``in_credit``            input  1     north  M5      x = 70.044
   ``in_data[127:0]``       input  128   north  M5      x = 27.036 to 69.852
   ``in_kind[2:0]``         input  3     north  M5      x = 66.204 to 66.588
   ``in_parity``            input  1     north  M5      x = 66.012
   ``in_slice_index[2:0]``  input  3     north  M5      x = 65.436 to 67.932
   ``in_tag[11:0]``         input  12    north  M5      x = 59.100 to 65.244
   ``in_valid``             input  1     north  M5      x = 64.476
   ``in_wait[11:0]``        input  12    north  M5      x = 59.292 to 67.740
   =======================  =====  ====  =====  ======  ====================

.. table:: Egress pins of rdh_slice

   ==================  ======  ====  =====  ======  ====================
   Pins                Dir     Bits  Edge   Layers  Place
   ==================  ======  ====  =====  ======  ====================
   ``out_credit``      output  1     north  M5      x = 83.100
   ``out_data[99:0]``  output  100   north  M5      x = 72.156 to 91.932
   ``out_kind``        output  1     north  M5      x = 92.124
   ``out_valid``       output  1     north  M5      x = 92.316
   ==================  ======  ====  =====  ======  ====================

.. table:: Scan pins of rdh_slice

   =================  ======  ====  =====  ======  ====================
   Pins               Dir     Bits  Edge   Layers  Place
   =================  ======  ====  =====  ======  ====================
   ``scan_en``        input   1     north  M5      x = 57.372
   ``scan_in[3:0]``   input   4     north  M5      x = 39.900 to 61.212
   ``scan_out[3:0]``  output  4     north  M5      x = 74.652 to 92.508
   =================  ======  ====  =====  ======  ====================

.. table:: Supply pins of rdh_slice

   =======  =====  ==========  ======  =====  =====  ====================
   Pin      Layer  Straps      Shapes  Width  Pitch  Run
   =======  =====  ==========  ======  =====  =====  ====================
   ``VDD``  M6     horizontal  26      0.288  5.400  y = 2.814 to 137.814
   ``VSS``  M6     horizontal  26      0.288  5.400  y = 2.430 to 137.430
   =======  =====  ==========  ======  =====  =====  ====================

Port budgets
------------

The top's constraints give each port the share of the period that the
chip may use outside the top. An input delay is the time after the clock
edge at which the neighbour's data arrives at the pin, and an output delay is
the time the neighbour needs before the next edge. The clock edge is the one
that reaches the register of the level with the mean clock arrival, so the
budgets assume that the neighbour's registers are clocked together with the
top's (section Clocks below). The minimum delay is 0 on every budgeted port,
so hold at the boundary is checked against a neighbour whose data changes no
earlier than that edge.

=====================================  =======  ============  ============  ===========================
Ports                                  Clock    ``func``      ``shift``     Note
=====================================  =======  ============  ============  ===========================
``s_axis_tdata``, ``s_axis_tuser``,    clk      450 ps in     3.0 ns        CFAR engine adjacent
``s_axis_tlast``, ``s_axis_tvalid``
``s_axis_tready``                      clk      450 ps out    3.0 ns
``m_axis_tdata``, ``m_axis_tuser``,    clk      550 ps out    3.0 ns        tracker across the die
``m_axis_tlast``, ``m_axis_tvalid``
``m_axis_tready``                      clk      550 ps in     3.0 ns
``ahb_*`` inputs                       hclk     1.1 ns in     3.0 ns
``ahb_hreadyout``, ``ahb_hrdata``,     hclk     1.1 ns out    3.0 ns
``ahb_hresp``
``scan_in[33:0]``, ``scan_out[33:0]``  clk      0.5 ns        3.0 ns
``scan_in[34]``, ``scan_out[34]``      hclk     0.5 ns        3.0 ns
``rst_n``                              clk      0.5 ns in     held at 1     counted from the clock
                                                                            edge at the pin
``hresetn``                            hclk     0.5 ns in     held at 1
``scan_en``                            ---      held at 0     held at 1     not timed
=====================================  =======  ============  ============  ===========================

The reset pins are asserted asynchronously. Their paths into the first
stage of each synchroniser are bounded by a maximum delay of 1.0 ns and have
no hold check, and the path from ``hresetn`` that holds ``ahb_hreadyout`` high stays
timed on ``hclk``. Every path between ``clk`` and ``hclk`` is a handshake
crossing with the same 1.0 ns bound and no hold check. ``scan_en`` is a
constant in each mode, so the chip must settle it before the first clock
edge of a mode and hold it there.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF in the constraints. Clock uncertainty is 30 ps for setup and 8 ps for
hold, with a 5% derate on cell and net delays at every corner. The timing
views and the constraints of each mode are part of the hand-off (section
Rebuilding the views).

The slice's own ports are budgeted for the top, not for the chip. Every
slice port is registered inside the slice, and the slice's constraints give
the top 550 ps on each side in ``func`` and 3.0 ns in ``shift``, with a
minimum delay of 0.

Clocks
------

==========  ==============  ==============  ===================================
Clock       ``func``        ``shift``       Pin
==========  ==============  ==============  ===================================
``clk``     1.0 ns          10 ns           southwest corner, M4
``hclk``    2.5 ns          10 ns           west edge, M4, asynchronous to clk
==========  ==============  ==============  ===================================

The ``clk`` trunk runs north from the corner to the spine, then east along
the spine to the centre of the die, and splits as an H-tree to four taps,
one at the clock pins' x of each column. Each tap feeds a driver for the
clock pins of the column's two slices and a leaf for the top's flops near
that column. The trunk nets are routed at twice the width and spacing. The
slices are delayed so that their flops see the edge when the top's flops
do. The structure and its budgets are
derived in the implementation plan, section Clock tree.

The chip must balance the clocks of the top's neighbours to the insertion
delay below, measured from the ``clk`` pin with its driving cell to every
flop and SRAM clock pin of the whole hierarchy, slices included. The figures
come from flat timing of the hierarchy in ``func``, with the derate applied
and common path pessimism removed, on the layouts of run
``closure-signoff``: at SS by that run's ``make flat``, and at FF by
``make flat-clock-ff`` (run ``flat-clock-ff-closure``).

=====================================  ==========  =====================  =====================
Figure                                 Limit       SS                     FF
=====================================  ==========  =====================  =====================
``clk`` insertion, pin to every sink   600 ps      428 to 528 ps          291 to 370 ps
skew within each slice                 80 ps       48.6 ps                35.4 ps
skew across the hierarchy              100 ps      77.4 ps                62.9 ps
skew of the top's own flops            ---         68.0 ps                54.9 ps
spread of the slice clock pins         ---         2.9 ps                 3.3 ps
``hclk`` insertion, pin to every sink  ---         127 to 153 ps          78 to 97 ps
``hclk`` skew                          ---         20.0 ps                15.9 ps
=====================================  ==========  =====================  =====================

The insertion and skew limits are judged at the slow corner. Hold at FF is
met across the hierarchy in both modes, with +5.5 ps of worst hold slack,
and worst setup at SS is +41.0 ps in ``func``.

Each column's slices are balanced with the tree that the slice's timing
view gives at the slew of its clock pin. The view is written from the
routed slice's extracted parasitics, so its clock arc includes the tree's
wires and the pin's wire to its root buffer, and its clock pin carries that
wire's capacitance (9.4 fF). Flat timing puts each slice's registers within
1.1 ps of the arrival that the view predicts at SS and within 0.9 ps at FF.

Power
-----

Grid
~~~~

The top's grid is built by ``flow/rdh_top/pdn.tcl``. Each rail has straps
of its own on each layer below, and the pitch is that of one rail.

=======  ==========  ==========  ==========  ==========================================
Layer    Direction   Width (um)  Pitch (um)  Use
=======  ==========  ==========  ==========  ==========================================
M1, M2   horizontal  0.018       row         cell rails of the spine
M5       vertical    0.120       5.4         spine straps
M6       horizontal  0.288       5.4         spine straps
M7       vertical    0.544       5.4         straps over the whole die, dropped onto
                                             the slices' M6 supply pins
M8       horizontal  2.0         6.0         mesh
M9       vertical    2.0         6.0         mesh and supply pins, under the bumps
=======  ==========  ==========  ==========  ==========================================

The slice's grid is M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and
M6 straps (0.288 um, 5.4 um pitch), and the M6 straps are its supply pins.
The SRAMs' M4 supply bars are strapped from M5.

Bumps
~~~~~

The top is fed from one bump grid on a 50 um pitch over the whole outline,
shared by both rails. VDD and VSS alternate along each row and column, so
each rail has half of the bumps, and each bump sits on a 20 um pad over the
M9 straps.

==================================  =======  ====  =====  ===============
First bump from the die's lower     Columns  Rows  Pitch  Bumps a rail
left corner (um)
==================================  =======  ====  =====  ===============
(26.80, 17.85), VDD                 12       7     50 um  42
==================================  =======  ====  =====  ===============

Sign-off feeds each rail at points 2.5 um apart along every M9 strap of
that rail under each pad. ``scripts/bump_sources.py`` centres the grid on
the die and writes these points from the routed top's M9 straps into
``signoff/rdh_top.bumps.toml``. It must be run again whenever the grid or
the outline changes. The slice is fed over its M6 supply pins.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of each rail at SS, 18.9 mV at 0.63 V. The drops of the
two levels add, so the slice takes 1.0% (6.3 mV) and the top 2.0%
(12.6 mV). The load is the power-virus workload of the testbench at both
levels.

=============  ======  ==============================  ==============================  =====================
Level          Limit   VDD                             VSS                             Run
=============  ======  ==============================  ==============================  =====================
``rdh_slice``  1.0%    0.46% (2.91 mV) at              0.43% (2.69 mV) at              ``signoff-15``
                       (77.4, 140.7) on M1             (77.4, 140.4) on M1
``rdh_top``    2.0%    1.15% (7.23 mV) at              1.11% (7.02 mV) at              ``signoff-15``
                       (76.5, 260.0) in ``u_slice4``   (226.7, 75.3) in ``u_slice1``
grade slice    1.0%    0.65% (4.09 mV) at              0.52% (3.30 mV) at              ``signoff-15``
                       (77.6, 140.7) on M1             (77.2, 140.4) on M1
grade top      2.0%    1.36% (8.55 mV) at              1.32% (8.31 mV) at              ``signoff-15``
                       (76.5, 260.0) in ``u_slice4``   (226.7, 75.3) in ``u_slice1``
=============  ======  ==============================  ==============================  =====================

The top's analysis takes each slice as one node at its supply pins, so the
worst drops of the two levels add to 1.61% at 1.0 GHz and 2.01% in the
grade, against 3%. On the bump arrays that the top was analysed with before
(a 50 um array for each rail, 168 bumps in all) the 1.0 GHz top's drop was
0.93% on VDD and 1.05% on VSS (run ``closure-signoff``).

The drop figures count each SRAM at the power that its Liberty view gives
(19.3 mW for the four SRAMs of a slice), not at the 2 mW each of the
requirements, and each slice counts in the top's analysis with the 33 mW of
its own full-rate window. Both levels' drops are therefore pessimistic. They
are estimates, because the SRAMs have a typical view only.

Power in the workload window at SS, also an estimate for the same reason:
33.0 mW for the slice (run ``slice-signoff-pass``) and 270.1 mW for the
top with its eight slices (run ``closure-signoff``).

Resets
------

Each clock domain has its own reset pin, and either can be asserted alone.
The behaviour of each reset, alone and together, and what a transfer in the
first cycle after it sees, are specified in the interface specification,
section Resets.

===========  =======  ===========  =================================================
Pin          Domain   Active       Clears
===========  =======  ===========  =================================================
``rst_n``    clk      low          the datapath, frames under way and the status
                                   counters, but not the register file
``hresetn``  hclk     low          the register file, which returns to its reset
                                   values and commits them to the core
===========  =======  ===========  =================================================

Each pin is asynchronous to its clock and is synchronised into its domain in
two stages, and the synchronised reset is held for 16 cycles of that domain
after the pin rises. Every register resets synchronously, so each pin must
stay low for at least three cycles of its own clock with that clock running.
A reset during which its clock stands does nothing, and ``hclk`` must
therefore run while ``hresetn`` is low at power-up. The slices take their
reset from a register at the top, so the chip sees the two pins alone. The chip can release the two resets in either
order. After ``rst_n`` is released, the core requests the committed
configuration from the register file and keeps ``s_axis_tready`` low until
the set has arrived, so the peak stream stalls until then. The set crosses
by a handshake between the two clocks, so ``hclk`` must run for it to
arrive. STATUS.CORE_READY tells software when the core is ready. When
both resets are asserted together, the core starts with the default
configuration. During scan shift both pins are held high.

Scan
----

Every flop is a scan flop, and every chain holds flops of one clock domain.
The chains are stitched after global placement along a serpentine over the
level, cut into chains of equal length, and no chain ends on the first stage
of a synchroniser. At the top, a flop on the chain's clock stands beside
each ``scan_in`` and ``scan_out`` pin, so each chain at the top shifts two
more bits than it holds flops behind the pins. Chain numbering and the data
inversion along a chain are specified in the interface specification,
section Clocks and ports of rdh_top.

=================  =====================  ======  ===========  ================  ================
Level              Ports                  Clock   Chains       Flops a chain     Bits a chain
=================  =====================  ======  ===========  ================  ================
``rdh_slice``      ``scan_in[3:0]``,      clk     4            2,215             2,215
                   ``scan_out[3:0]``
``rdh_top``        ``scan_in[31:0]``,     clk     32 (4k to    2,215 in the      2,217
                   ``scan_out[31:0]``             4k + 3 in    slice
                                                  slice k)
``rdh_top``        ``scan_in[33:32]``,    clk     2            4,793 and 4,794   4,795 and 4,796
                   ``scan_out[33:32]``
``rdh_top``        ``scan_in[34]``,       hclk    1            322               324
                   ``scan_out[34]``
=================  =====================  ======  ===========  ================  ================

The lengths are those stitched in the layouts of runs ``slice-signoff-pass``
and ``top-signoff-third``, which ``make scan-shift`` shifted through every
chain. Chain 33 is the longest and sets the number of shift cycles of a
load, 4,796.

``scan_en`` is held at 1 through shift and at 0 in functional operation. It
drives the scan enable of every flop and the test enable of every clock
gate, so gated registers shift too. In ``shift`` both ``clk`` and ``hclk``
run at 10 ns (100 MHz), and both resets are held inactive.

No chain crosses between the domains, and the shift constraints time no
path between ``clk`` and ``hclk`` beyond the 1.0 ns crossing bound. The two
domains can therefore be shifted together. The scan shift simulation
(``make scan-shift``) drives ``clk`` and ``hclk`` from one 100 MHz waveform
and shifts all 35 chains of the top in the same cycles, and this is the
only order that has been simulated. Shifting one domain after the other, or
from separate clock sources, has not been simulated. The simulation checks
connectivity and polarity only, without timing, and shift timing rests on
the sign-off and flat timing runs of the ``shift`` mode.

Registers
---------

The register file is an AHB-Lite slave on ``hclk`` with a 12-bit byte
address. Its map, the reset value of each register and the configuration
commit are specified in the interface specification, section Registers, and
the ports in its section Clocks and ports of rdh_top. Every access is a
32-bit word access, and ``ahb_hresp`` is always OKAY.

Deviations and open items
-------------------------

Both levels are signed off in run ``closure-signoff`` and, under the
release bars, in run ``release-101``. The project
overview (posadas-rdh, section Status) keeps the current list of open
items, and each deviation from the requirements is stated in the
specification. The items that concern integration:

* The top's mutant score is 26 of 30 against a bar of 26, with one mutant
  counted as equivalent by the check's own proof, which has timed out in an
  earlier run.
* The scan shift simulation checks connectivity and polarity only, with
  ``clk`` and ``hclk`` on one waveform.
* The drop and power figures count each slice at its own full-rate power
  and each SRAM at its Liberty view's power, so they are pessimistic
  estimates. The workload cannot access every SRAM in every cycle through
  one input port, and its second phase feeds one slice at full rate, whose
  power stands for all eight at the top.
* Both levels are larger than planned. The slice is 142.2 um square and the
  die 603.6 x 335.7 um, against 125 um and 535 x 300 um in the plan.
  ``MATCH_WINDOW`` is 4, the value nearest the planned cell count, and the
  whole design holds 295,345 placed cells (run ``closure-signoff``) against
  the estimate of 207,000.
* A peak whose neighbourhood brings k records that the candidate store does
  not hold takes k cycles in its slice. The requirements' rate of one peak
  a cycle holds when k is at most one, as in ordinary traffic.

Rebuilding the views
--------------------

Every view is rebuilt from a checkout with the installed tools, the sign-off
command and the ASAP7 platform in ``$FLOW_HOME``. Nothing under ``build/``
is committed. The flow runs with ``THREADS`` threads (4 unless given), and
``make signoff`` with 8 unless ``THREADS`` is given.

=================  ================================================================
Target             Result
=================  ================================================================
``make slice``     the slice through routing, fill, ECO and stream, and its
                   abstract, timing views and parasitics of SS, TT and FF in
                   ``build/rdh_slice``
``make top``       the top through routing, fill and stream in ``build/rdh_top``,
                   from the slice's abstract and timing views
``make signoff``   both levels rebuilt, both sign-off runs in ``build/signoff``,
                   then flat timing, the four-state reset run, the scan shift
                   simulation, the layout, drop and access checks and a summary
``make handoff``   the hand-off views of each level in
                   ``build/handoff/rdh_slice`` and ``build/handoff/rdh_top``
=================  ================================================================

``make handoff`` writes, for each level, the GDS, the LEF abstract, the
Liberty timing views at SS, TT and FF, the gate netlist, the SPEF of each
corner, the SDC of each mode (``func`` and ``shift``), the virus activity
with its window and the IR reports with their drop maps, followed by a
checksum file. It rebuilds nothing, so ``make slice``, ``make top`` and the
two sign-off runs (or ``make signoff``) come first. The files and the way
each is written are described in Hand-off views, section Files of each
level, and ``make handoff-readback`` reads the top's views back as
integration will.

The bump feed points are not rewritten by ``make``. After a change of the
top's grid or outline, ``python3 scripts/bump_sources.py
build/rdh_top/6_final.def signoff/rdh_top.bumps.toml`` writes them again
from the routed top, ahead of the top's sign-off run. The pin tables of this
document are printed by ``python3 scripts/pin_table.py
build/rdh_top/6_final.def`` and, for the slice, from
``build/rdh_slice/6_1_eco.def``.
