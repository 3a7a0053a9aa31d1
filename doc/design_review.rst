Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix in the
plan, and the bench run (``+test=NAME``) or flow run that covers it. A second
round (rows SR-1 to SR-6) took cases found later by reading the plan and the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A list bank gives one record a cycle, so peaks with eight fresh
       candidates each need more cycles than the requirements' rate rule.
     - serious
     - The slice rule is max(1 + rows, ceil(n/W), k). The requirements' rule
       holds for k <= 1. The fresh-record case is a stated deviation: a peak
       whose whole neighbourhood is fresh takes n cycles.
     - ``dense``
   * - DR-2
     - An isolated peak whose candidates lie behind 40 stale records waits for
       them and misses 26 cycles.
     - serious
     - An index of the first record of each range bin. The reader starts at
       the neighbourhood as soon as the peak reaches the queue head.
     - ``latency``
   * - DR-3
     - A target that moves from bin 191 to bin 192 between frames finds no
       candidate, because slice 3 never reads slice 2's list.
     - serious
     - Peaks within the matcher range gate of an edge are also sent to the
       neighbour as records, kept in reserved list addresses.
     - ``edges``
   * - DR-4
     - The kit's ``fakeram_256x64`` model ORs writes into the old word, so the
       third use of a bank matches records that never existed.
     - serious
     - Own models of both SRAMs with plain writes. Read data is used only in
       the cycle after its read.
     - ``frames`` (at least four frames)
   * - DR-5
     - A commit changes the B span between frames, and the next frame reduces
       the old records with the new span.
     - serious
     - Each list bank keeps the span of the frame that wrote it.
     - ``commit``
   * - DR-6
     - A commit reaches the last peaks of a frame, so an edge detection
       depends on output backpressure.
     - serious
     - Two configuration sets chosen by frame parity. A frame start waits
       until the frame two back has left the top.
     - ``commit``
   * - DR-7
     - A toggle handshake leaves core and registers apart after an even
       number of commits and a reset.
     - serious
     - Four-phase handshakes, and each reset ends in one defined transfer.
     - ``core_reset``, ``fabric_reset``
   * - DR-8
     - A beat is taken while the core is in reset, and a gated bank never
       takes its synchronous reset.
     - serious
     - ``s_axis_tready`` is forced low in the cycle the synchronised reset
       asserts. Clock gates of banks with reset values are enabled in reset.
     - ``core_reset``, four-state reset run
   * - DR-9
     - Insertion delay of 400 + 180 ps becomes 609 ps with the 5% derate.
     - serious
     - Derated budgets of 380 ps (top) and 180 ps (slice), a double-width
       trunk, a trial tree at the first placement.
     - trial clock tree, flat insertion script
   * - DR-10
     - Skew of 20 + 70 ps becomes 110 to 120 ps with OCV on unshared clock
       paths.
     - serious
     - Slice skew 70 ps, slice pins within 10 ps, port registers on one
       branch.
     - flat skew script
   * - DR-11
     - The SRAM inputs need 2,000 to 3,400 hold buffers, and the outline was
       sized at 52% without them.
     - serious
     - The outline follows the measured area. ``MATCH_WINDOW`` is set on the
       placed cell count.
     - first placement record, utilisation check
   * - DR-12
     - A one-cycle reset leaves credits in flight, and the distributor
       overfills a slice queue.
     - minor
     - The synchronised reset lasts at least 16 cycles.
     - ``core_reset`` (short pulse)
   * - DR-13
     - An out-of-order peak written to the list stops the next frame's reader
       early.
     - minor
     - Out-of-order peaks are counted and not written.
     - ``errors``
   * - DR-14
     - A core reset in mid-frame leaves a packet open, and the next trailer
       closes two frames.
     - minor
     - The first trailer after a core reset carries the frames-lost bit.
     - ``core_reset``
   * - DR-15
     - With spans 5:4, hypotheses -2 and +2 give equal residues.
     - minor
     - Ties go to the smaller abs(h), then the negative h. The specification
       states the span pairs that keep the hypotheses apart.
     - ``commit`` (5:4 pair)
   * - DR-16
     - Equal detections are kept inside a slice and dropped across an edge.
     - minor
     - One rule in suppressor and stitcher: a detection is dropped when an
       earlier one within all gates is at least as strong.
     - ``edges`` (bins 62, 63, 64)
   * - DR-17
     - Slice port budgets of 650 + 350 ps fill the period and leave nothing
       for skew and OCV.
     - minor
     - 550 ps for the top on each side, with a minimum delay for hold.
     - flat timing across the hierarchy
   * - DR-18
     - One beat a cycle cannot access every SRAM in every cycle, as the
       power-virus definition asks.
     - serious
     - Each SRAM counts 2 mW. The workload reaches the highest access rate
       the ports allow and its record states the rate of each macro.
     - ``workload``
   * - SR-1
     - With the output stalled, the round-robin merger sends a detection of
       frame N + 1 before the rest of frame N and its trailer.
     - serious
     - A frame barrier in the merger: a slice that has ended frame N offers
       nothing of frame N + 1 until frame N's trailer has left.
     - ``backpressure``
   * - SR-2
     - A peak of frame N + 1 directly behind the last peak of frame N reads the
       list before that peak's record is written.
     - serious
     - Records are written when an entry leaves the queue head, before any
       later entry starts its reads.
     - ``backpressure``
   * - SR-3
     - A commit taken at frame 11's start overwrites the span that frame 11's
       candidates, written by frame 10, still need.
     - serious
     - Each list bank keeps its writer frame's span and scale. The matcher
       reduces candidates with the bank's span.
     - ``commit``
   * - SR-4
     - The workload exercises each matcher about one cycle in eight, so the
       slice IR analysis sees an eighth of the worst activity.
     - serious
     - The workload's second phase sends 224 peaks back to back into slice 0,
       each with W candidates in every gate, so that slice matches a full
       window every cycle. The slice's power is taken from that phase and
       counts for each of the eight copies at the top.
     - ``workload`` (second phase); the IR analysis at both levels, not run
       yet
   * - SR-5
     - An AHB-Lite write in the first cycle after ``hresetn`` rises is lost
       while the register file is still in reset.
     - serious
     - The address-phase capture takes priority over the stretched reset, and
       the transfer is held with ``ahb_hreadyout`` low until the register
       file leaves reset.
     - ``fabric_reset``
   * - SR-6
     - A detection that the stitcher drops has already suppressed another
       detection in its own slice, so the result depends on the slice edge.
     - serious
     - Every detection enters the suppressor window and every edge entry the
       stitcher window, dropped or not. Both rules then depend only on input
       order.
     - ``edges`` (bins 63, 64, 66 and the same case inside one slice)

Release 1.2 distributor
-----------------------

The grade's patch to the distributor (the plan, section Release 1.2 speed
grade) was reviewed once, by reading it case by case, by rerunning and
extending its equivalence proof with eight wrong copies, by running the bench
with the patch at 0.833 ns, and by switching in ten mutants of the new code
one at a time. The rows give what was found and where it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Action
     - Covered by
   * - GR-1
     - Two mutants of the first form survive the whole bench: the
       ``s_axis_tready`` term held at 1 in the take case of the occupancy or
       of the frame state. Each changes ``s_axis_tready`` only while credits
       run short, which no run checks cycle by cycle.
     - serious
     - The second form takes the case's take from one term that feeds the
       credits, frames and frame state too. The bench is locked and gains no
       check of ``s_axis_tready`` under credit backpressure; this weakness
       stands.
     - sign-off mutants of ``rdh_top-1200``
   * - GR-2
     - The proof treats values as 0 or 1 and gated flops as plain flops, and
       its one wrong copy tested a single select.
     - minor
     - A second wrong copy takes the case from ``ready`` without the reset
       terms of ``s_axis_tready``; both must be rejected.
     - ``make proof-ingress-1200-bad``
   * - GR-3
     - With ``s_axis_tvalid`` or ``s_axis_tlast`` unknown while ready is high,
       the patched ``ready`` is unknown less often than revision 2's.
     - note
     - None: the bench drives both from 0, never unknown.
     - four-state run of the grade
   * - GR-4
     - ``s_axis_tvalid`` still reaches about 364 flop bits through the take,
       among them the spine data and three clock-gate enables.
     - minor
     - Timed on the routed top: the worst of them has 16.6 ps to spare.
     - run ``grade-final``
   * - GR-5
     - The first form described the frame state twice, once for the flops
       and once for ready.
     - minor
     - The second form selects every next state from one set of case arrays.
     - ``make proof-ingress-1200``
   * - GR-6
     - Style: a long comment, a suffix that is not a word, index arithmetic
       for three named cases.
     - minor
     - Named cases ``NO_TAKE``, ``TAKE`` and ``TAKE_LAST``, arrays named
       ``case_*``, one short comment.
     - ---
   * - GR-7
     - The plan had no section for the grade, and the bench's stall check
       patches lines that the grade removes.
     - minor
     - The plan's section Release 1.2 speed grade. The stall check stays a
       check of the release 1.1 distributor and has no grade twin.
     - ---
   * - GR-8
     - The distributor grows by about 12% in generic cells.
     - note
     - None: a small share of the top.
     - ---
