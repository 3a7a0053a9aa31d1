Interface specification
=======================

This document specifies what is seen at the ports and registers of ``rdh_top``
and of the hardened slice ``rdh_slice``. A testbench can be written from it
alone. Arithmetic is on integers, and every result is given exactly.

Clocks and ports of rdh_top
---------------------------

=================================  =====  ===========  ==========================================
Port                               Dir    Clock        Use
=================================  =====  ===========  ==========================================
``clk``                            in     ---          core clock, 1.0 GHz
``rst_n``                          in     async        core reset, low active
``hclk``                           in     ---          fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``                        in     async        fabric reset, low active
``s_axis_tdata[127:0]``            in     ``clk``      peak stream data
``s_axis_tuser[1:0]``              in     ``clk``      bit 0 beat kind (0 row, 1 peak), bit 1 chirp configuration (0 A, 1 B)
``s_axis_tlast``                   in     ``clk``      last beat of a frame
``s_axis_tvalid``                  in     ``clk``      AXI4-Stream valid
``s_axis_tready``                  out    ``clk``      AXI4-Stream ready
``m_axis_tdata[127:0]``            out    ``clk``      detection or trailer
``m_axis_tuser[1:0]``              out    ``clk``      bit 0 beat kind (0 detection, 1 trailer), bit 1 chirp configuration of the frame
``m_axis_tlast``                   out    ``clk``      high on the trailer
``m_axis_tvalid``                  out    ``clk``      AXI4-Stream valid
``m_axis_tready``                  in     ``clk``      AXI4-Stream ready
``ahb_hsel``                       in     ``hclk``     AHB-Lite slave select
``ahb_haddr[11:0]``                in     ``hclk``     byte address
``ahb_htrans[1:0]``                in     ``hclk``     transfer type
``ahb_hwrite``                     in     ``hclk``     write when high
``ahb_hsize[2:0]``                 in     ``hclk``     ignored, every access is a 32-bit word
``ahb_hwdata[31:0]``               in     ``hclk``     write data
``ahb_hready``                     in     ``hclk``     bus ready
``ahb_hreadyout``                  out    ``hclk``     slave ready
``ahb_hrdata[31:0]``               out    ``hclk``     read data
``ahb_hresp``                      out    ``hclk``     always 0 (OKAY)
``scan_en``                        in     ---          scan shift enable, 0 in functional mode
``scan_in[34:0]``                  in     ---          scan chain inputs
``scan_out[34:0]``                 out    ---          scan chain outputs
=================================  =====  ===========  ==========================================

Scan chains 4k to 4k+3 belong to slice k. Chains 32 and 33 hold the top's
``clk`` flops and chain 34 its ``hclk`` flops. The RTL ties ``scan_out`` low.
The chains are stitched after placement. At the top, each chain has one more
flop beside its ``scan_in`` pin and one beside its ``scan_out`` pin, on the
chain's clock, so the long wires between the pins and the slices get a whole
cycle. A chain therefore shifts two more bits than it has flops inside. The scan
flops have only an inverted output, so the data inverts at every stage.

Input stream
------------

A frame is 1,024 row beats followed by its peak beats. ``s_axis_tlast`` marks
the last beat of the frame. The chirp configuration of a frame is taken from
``s_axis_tuser[1]`` of its first beat, and the bit is ignored on later beats.
Frames are expected to alternate A and B.

Row beat (``s_axis_tuser[0]`` = 0). Row beat i of a frame (i counted from 0)
carries range bin r = i / 2 and beams 8(i mod 2) to 8(i mod 2) + 7. Beam b is
the unsigned magnitude in ``tdata[16(b mod 8)+15 : 16(b mod 8)]``.

Peak beat (``s_axis_tuser[0]`` = 1):

==============  =========================================================
Bits            Field
==============  =========================================================
``[8:0]``       range bin r, 0 to 511
``[15:12]``     azimuth beam a, 0 to 15
``[22:16]``     Doppler bin d, two's complement, -64 to 63
``[47:32]``     magnitude m, unsigned
others          ignored
==============  =========================================================

Slice k owns range bins 64k to 64k + 63. Peaks of one slice must arrive in
ascending range within a frame (equal bins are allowed). Peaks of different
slices may interleave. A frame holds at most 2,048 peaks.

Format errors. Row beats are placed by their count within the frame. A row
beat after the 1,024th of its frame is dropped and counts one format error. A
frame that ends with fewer than 1,024 row beats counts one format error, and
its missing rows keep what the slab bank held before. Frame N writes slab
bank N mod 2. A peak that arrives before all rows of its frame reads each range
bin either as the bank held it before or as its own frame's row. A core reset
leaves both banks as they are, whether or not the rows of the frames that it
drops were placed, and frame 0 after it writes bank 0.

Output stream
-------------

Each detection leaves as one beat with ``m_axis_tuser[0]`` = 0. Every frame
ends with one trailer beat with ``m_axis_tuser[0]`` = 1 and ``m_axis_tlast``
= 1, also when the frame has no detections. All detections of frame N leave
before the trailer of frame N, and the trailer of frame N leaves before any
detection of frame N + 1. Detections of one slice leave in their input order.
The order between slices is free.

Detection beat:

==============  =========================================================
Bits            Field
==============  =========================================================
``[12:0]``      refined range, in 1/16 bin, unsigned
``[15:13]``     reserved, 0
``[23:16]``     refined azimuth, in 1/16 beam, unsigned
``[31:24]``     reserved, 0
``[55:32]``     velocity u, two's complement (18 bits, sign-extended)
``[63:56]``     reserved, 0
``[79:64]``     magnitude m of the peak
``[82:80]``     fold hypothesis h, two's complement, -2 to 2
``[83]``        resolved: 1 when a candidate decided the velocity
``[95:84]``     reserved, 0
``[107:96]``    peak sequence number within the frame
``[111:108]``   reserved, 0
``[127:112]``   frame number
==============  =========================================================

Trailer beat:

==============  =========================================================
Bits            Field
==============  =========================================================
``[15:0]``      frame number
``[31:16]``     peaks of the frame (peak beats taken)
``[47:32]``     detections sent in the frame
``[63:48]``     peaks dropped by the suppressor or the stitcher
``[64]``        frames lost: set on the first trailer after each core reset
``[65]``        chirp configuration of the frame
``[66]``        no candidates: the frame had no list to match against
``[67]``        list errors: 1 when the trailer adds a non-zero amount to
                ERR_ORDER or ERR_OVERFLOW (revision 2; 0 in revision 1)
others          0
==============  =========================================================

Frame numbers count frames from 0 after each core reset and wrap at 65,536.
The peak sequence number counts peak beats from 0 within each frame.

The list-errors bit is 1 when any slice counted an order error or an overflow
error in the frame, an overflow of a neighbour record included, and 0
otherwise. The frame's own counts decide it, also once ERR_ORDER or
ERR_OVERFLOW holds 65,535. Format errors do not set it. On detection beats,
bit 67 is bit 3 of the magnitude.

Frame processing
----------------

Configuration of a frame
~~~~~~~~~~~~~~~~~~~~~~~~

Each frame is processed with one configuration set, taken when its first beat
is taken: the velocity scale s and span S of its own chirp configuration, the
matcher gates (Gr, Ga, Gv) and the suppressor gates (Hr, Ha, Hv). A frame has
no candidates when it is the first frame after a core reset or when its chirp
configuration equals that of the frame before it. The candidates of a frame
are the records written by the frame before it.

A configuration is legal when, for both A and B, 1 <= s <= 255 and
128 s <= S <= 32,767, and S_A <= 2 S_B and S_B <= 2 S_A. Results for an
illegal configuration are not specified. The five hypotheses stay apart when
``|cmod(j S_A, S_B)| > 2 Gv`` and ``|cmod(j S_B, S_A)| > 2 Gv`` for
j = 1 to 4. Spans in the ratio 5:4 break this (j = 4), and the tie rule below
then decides.

Here ``cmod(x, S)`` is the residue of x modulo S in the centred range
``-floor(S/2) <= cmod(x, S) < S - floor(S/2)``.

Range and azimuth refinement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a peak at range bin r and beam a of frame N, let M(r', a') be the
magnitude that frame N's rows placed at bin r' and beam a'. A bin outside
0 to 511 or a beam outside 0 to 15 reads 0. For three magnitudes
(p, c, n) around the peak:

* den = 2c - p - n and num = n - p.
* If den <= 0, the offset is 0.
* Otherwise q = trunc(8 num / den), rounded toward zero, and the offset is q
  limited to -8 to 8.

The refined range is 16 r plus the offset of (M(r-1, a), M(r, a), M(r+1, a)),
limited to 0 to 8,191. The refined azimuth is 16 a plus the offset of
(M(r, a-1), M(r, a), M(r, a+1)), limited to 0 to 255.

Velocity resolution
~~~~~~~~~~~~~~~~~~~

The peak's folded velocity is v = d s. The hypotheses are
u_h = v + h S for h = -2 to 2.

A record carries the range bin, beam and folded velocity v_c of a peak of the
frame before, with the span S_o of that frame. A record is a candidate of the
peak when ``|r_c - r| <= Gr`` and ``|a_c - a| <= Ga``. For each hypothesis,
its residue with a candidate is ``|cmod(cmod(u_h, S_o) - v_c, S_o)|``. The
winner is the (hypothesis, candidate) pair with the smallest residue that is
at most Gv. Between equal residues the smaller ``|h|`` wins, then the
negative h. When a winner exists, u = u_h of the winning h, and the detection
is resolved. Otherwise u = v, h = 0 and the detection is unresolved. A frame
without candidates has every detection unresolved.

Note that S_o is the span of the frame that wrote the record, even when the
configuration registers have since been committed with another value.

Candidate list
~~~~~~~~~~~~~~

Each slice writes a record for each of its own peaks of the frame, in input
order, and for each record-only peak from a neighbour slice. A peak at bin r
of slice k is also sent as a record to slice k - 1 when r - 64k < Gr, and to
slice k + 1 when 64k + 63 - r < Gr. With W = ``MATCH_WINDOW`` (4 in this
design), a slice holds 256 records a frame: W from the lower neighbour, W from
the upper neighbour and 256 - 2W of its own.

* An own peak whose bin is below that of the last own record written in the
  frame is processed but not written, and counts one order error.
* An own peak that is in order but finds its 256 - 2W own places taken, or a
  neighbour record beyond W from that side, is not written and counts one
  overflow error. An order error is counted in place of an overflow error.
  A neighbour record that is not written counts in the slice that receives
  it.
* Each slice counts at most 255 order errors and 255 overflow errors in a
  frame and holds that value for the rest of the frame. ERR_ORDER and
  ERR_OVERFLOW add the counts of all slices when the frame's trailer enters
  the merger's output stage (section Registers).
* Record-only peaks are not counted as peaks of the slice. A peak near an
  edge is sent to the neighbour as a record whether or not its own slice
  writes it.

The list positions of a frame are its lower neighbour records, then its own
records, then its upper neighbour records, each in input order. For a peak at
bin r in slice k with c_lo, c_own and c_hi records in the candidate frame, and
own(b) the number of own records with bin below b, the neighbourhood is the
positions p_lo to p_hi - 1:

* p_lo = 0 when r - Gr < 64k, else c_lo + own(r - Gr).
* p_hi = c_lo + c_own + c_hi when r + Gr > 64k + 63, else
  c_lo + own(r + Gr + 1).

Only records in the neighbourhood can be candidates, and n = p_hi - p_lo.

Suppression and stitching
~~~~~~~~~~~~~~~~~~~~~~~~~

Two detections D and E are within the gates when ``|r_D - r_E| <= Hr``,
``|a_D - a_E| <= Ha`` (peak bins) and ``|u_D - u_E| <= Hv``.

Suppressor. A detection is dropped when one of the 16 detections before it in
its slice and frame is within the gates and has a magnitude at least as
large. Every detection enters the window, dropped or not.

Stitcher. An edge entry of boundary k (between slices k and k + 1) is a
detection of slice k with r >= 64(k + 1) - Hr, or of slice k + 1 with
r < 64(k + 1) + Hr. The stitcher takes the edge entries of each boundary in
input order. The boundary's window holds its last 8 edge entries,
from both slices, dropped or not. An edge entry that the suppressor kept is
dropped when an entry of the window from the other slice and the same frame
is within the gates and has a magnitude at least as large. The entry then
enters the window.

Both rules depend only on input order, so the output does not depend on
timing or backpressure. With all peaks in one slice, the two rules give the
same result as when the peaks straddle a boundary, as long as neither window
is exceeded.

Throughput and latency
----------------------

Slice rate. The peak decoder keeps the last three rows it fetched in the
frame. A peak needs rows r - 1, r and r + 1, and f is the number of them not
held, each fetched in one cycle, rows outside the image included. The
candidate store holds up to 2W list positions [s_lo, s_hi), empty at each
frame start. A frame without candidates has n = 0 for every peak. For a peak
with neighbourhood [p_lo, p_hi):

* when n > 2W, the neighbourhood does not fit the store and is read afresh:
  k = n, and afterwards s_hi = p_hi and s_lo = p_hi - 2W;
* otherwise, when s_lo <= p_lo <= s_hi, k = max(0, p_hi - s_hi), and afterwards
  s_hi = max(s_hi, p_hi) and s_lo = max(s_lo, s_hi - 2W);
* otherwise k = n, and afterwards s_hi = p_hi and s_lo = p_lo.

A peak then takes cycles(p) = max(1 + f, ceil(n / W), k) in the slice. A
record-only peak, a frame start and a frame end each take one cycle. The
start of a frame with candidates also stays in the slice until the matcher
has derived the frame's constants for velocity resolution, 11 cycles after
the start reached the slice, or up to 21 when the frame before started less
than 11 cycles earlier. A frame with all its rows reaches its first peak
long after that. A burst of peaks into one idle slice, with
``m_axis_tready`` held high and the other slices idle, leaves its last
detection at most 26 + sum of cycles(p) cycles after its first peak is taken.

The requirements ask for one peak a cycle while the neighbourhood holds at
most ``MATCH_WINDOW`` candidates. This holds when k <= 1, which is the case
when each peak adds at most one record to the store, as in ordinary traffic.
A list bank delivers one record a cycle, so a peak whose neighbourhood brings
k fresh records takes k cycles. A scene in which every peak needs its whole
neighbourhood afresh takes n cycles a peak.

Top rate. The top takes one beat a cycle and sends one beat a cycle, when no
slice's input queue is full and ``m_axis_tready`` is high. Each slice queues
16 beats that are not rows. ``s_axis_tready`` is low for the two cycles after
each frame's last beat, while the frame end and the next frame start are sent
to the slices.

Latency. Without contention, a detection leaves at most 26 cycles after its
peak is taken, counted from the cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are high to the cycle in which ``m_axis_tvalid`` and
``m_axis_tready`` are high. Without contention means that ``m_axis_tready``
is high, the peak is the only peak in the top, all 1,024 rows of its frame
have been taken, and its neighbourhood holds at most W records. Each further fresh
record adds one cycle.

Frame overlap. Frame N starts in the slices only after the trailer of frame
N - 2 has left, so ``s_axis_tready`` stays low before frame N's first beat
until then.

Registers
---------

The register file is an AHB-Lite slave on ``hclk``. Every access is a
32-bit word access. ``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored, so a
byte or halfword address reaches the word that holds it. ``ahb_hresp`` is
always OKAY, and every transfer completes without wait states except one held
at the end of a fabric reset (section Resets). A read of a reserved address
returns 0, and a write to a read-only or reserved address is ignored.

=========  ===============  =====  ===============================================  ============
Address    Name             Type   Fields                                           Reset
=========  ===============  =====  ===============================================  ============
0x000      ID               RO     [31:0] 0x52444802, [7:0] is the revision         0x52444802
0x004      CTRL             WO     [0] COMMIT: write 1 to commit, reads 0           ---
0x008      STATUS           RO     [0] COMMIT_BUSY, [1] CORE_READY                  0
0x010      SCALE_A          RW     [7:0] s for A                                    16
0x014      SPAN_A           RW     [14:0] S for A                                   2048
0x018      SCALE_B          RW     [7:0] s for B                                    18
0x01C      SPAN_B           RW     [14:0] S for B                                   2304
0x020      MATCH_GATE       RW     [2:0] Gr, [7:4] Ga, [30:16] Gv                   0x0040_0012
0x024      SUPP_GATE        RW     [2:0] Hr, [7:4] Ha, [30:16] Hv                   0x0040_0012
0x030      FRAMES           RO     [15:0] trailers counted                          0
0x034      PEAKS            RO     [15:0] peak beats passed to the slices           0
0x038      DETECTIONS       RO     [15:0] detection beats counted                   0
0x03C      DROPPED          RO     [15:0] peaks dropped by suppressor or stitcher   0
0x040      ERR_ORDER        RO     [15:0] order errors                              0
0x044      ERR_OVERFLOW     RO     [15:0] overflow errors                           0
0x048      ERR_FORMAT       RO     [15:0] format errors                             0
=========  ===============  =====  ===============================================  ============

Configuration commit. Writes to SCALE_A to SUPP_GATE change only the register
file. A write of 1 to CTRL.COMMIT copies them into the committed set and
carries the committed set to the core. COMMIT_BUSY is high from that write
until the core has taken the set. A commit written while COMMIT_BUSY is high
is ignored. The core applies the newest set it holds to every frame whose
first beat it takes after the set arrived. A frame never changes its set.

Status. The counters live in the core and count from 0 after a core reset.
FRAMES, PEAKS, DETECTIONS and DROPPED wrap at 65,536. The error counters
ERR_ORDER, ERR_OVERFLOW and ERR_FORMAT saturate at 65,535 and hold that
value until the next core reset, so that a count never reads small after
many errors.

The distributor counts a peak beat in PEAKS when it passes the beat to its
slice, so while the slice queues are full up to two taken peak beats are not
yet counted. It counts a format error in ERR_FORMAT when it drops a row beat
after the 1,024th, and for a short frame when it passes the frame's end to the
slices. The merger counts a detection beat in DETECTIONS when the beat enters
its output stage. When a frame's trailer enters that stage, the merger counts
it in FRAMES and adds the frame's dropped peaks to DROPPED and its order and
overflow error sums to ERR_ORDER and ERR_OVERFLOW. The output stage holds at
most four beats that have not yet left on ``m_axis``.

The core sends a snapshot of all counters to the register file whenever the
previous snapshot has been taken, so a read returns values at most about 20
``hclk`` cycles old. The core side of this crossing is not reset by
``hresetn``, so the first snapshot after a fabric reset can date from before
that reset. Counter registers read 0 after a fabric reset until that snapshot
arrives. During a core reset, and until the first snapshot after it, they
return the last snapshot from before the core reset. CORE_READY is high when
the core is out of reset and holds a configuration.

Where requests meet:

* A register write and a commit in back-to-back transfers: the commit takes
  the written value.
* Two commits in a row: the second is taken if COMMIT_BUSY had fallen before
  it, and ignored otherwise. COMMIT_BUSY is also high during the transfer
  that follows a fabric reset and during the transfer that a core reset
  requests, and a commit written then is ignored.
* A commit that arrives while a frame is under way applies from the next
  frame start, never inside a frame.
* Bits of a register that the table does not list read 0.

Resets
------

Each reset pin is asynchronous to its clock and is synchronised into its own
domain in two stages. The synchronised reset is held for 16 cycles after the
pin rises. Every register resets synchronously, so a reset takes effect only
while its clock runs. Each pin must stay low for at least three cycles of its
own clock with that clock running, which covers the two synchroniser stages
and the start of the 16-cycle hold. If ``hclk`` stands while ``hresetn`` is
low at power-up, the register file's side of the configuration crossing keeps
its power-up state, and the core can then take an unreset configuration set
and accept frames with it.

Core reset (``rst_n`` low, ``hresetn`` high):

* ``s_axis_tready`` is low in the cycle in which the synchronised reset
  asserts, and stays low while it is asserted. Beats taken in the two cycles
  between the pin's fall and that cycle are lost with their frame.
* The datapath is flushed: frames under way are dropped, ``m_axis_tvalid``
  falls within 6 cycles of the pin's fall and a beat under way is abandoned,
  and no trailer is sent for the dropped frames.
* After the synchronised reset ends, the core requests the committed set from
  the register file and keeps ``s_axis_tready`` low until it has arrived. The
  first beat taken then starts frame 0, which has no candidates.
* The first trailer after the reset has the frames-lost bit set.
* The register file keeps its values. Status counters restart from 0.

Fabric reset (``hresetn`` low, ``rst_n`` high):

* The registers return to their reset values, and the register file commits
  them to the core as soon as the synchronised reset ends. That commit carries
  the reset values. A write held across the end of the reset changes only its
  register and reaches the core with the next commit.
* The core goes on. A frame under way finishes with the set it took at its
  start, and the default set applies from the next frame that starts after
  the commit arrives.
* ``ahb_hreadyout`` is high while the reset is asserted. A transfer whose
  address phase comes in the first cycle after ``hresetn`` rises, or at any
  time before the synchronised reset ends, is held with ``ahb_hreadyout`` low
  in its data phase and is carried out once the register file is out of
  reset. A write then takes effect and a read returns the reset value,
  except that a read of STATUS returns COMMIT_BUSY 1 and CORE_READY as the
  core stands.

Both resets together: the core behaves as after a core reset, and the set it
receives is the default set.

Slice ports
-----------

The slice is hardened and placed eight times. Every port is registered inside
the slice. ``MATCH_WINDOW`` is 4 and is not overridden by the top.

==========================  =====  ===================================================
Port                        Dir    Use
==========================  =====  ===================================================
``clk``                     in     core clock
``rst_n``                   in     synchronous reset, low active, from the top's per-slice register
``scan_en``                 in     scan shift enable
``scan_in[3:0]``            in     scan chain inputs
``scan_out[3:0]``           out    scan chain outputs
``in_slice_index[2:0]``     in     k, tied at the top
``in_valid``                in     a beat for this slice
``in_kind[2:0]``            in     0 frame start, 1 row, 2 peak, 3 record, 4 frame end
``in_parity``               in     frame number bit 0
``in_tag[11:0]``            in     row beat index 0 to 1,023, or peak sequence number
``in_wait[11:0]``           in     peaks sent to the neighbour that the stitcher waits on
``in_data[127:0]``          in     row half, peak fields or frame start fields
``out_credit``              out    one queue entry freed (pulse)
``out_valid``               out    an output entry
``out_kind``                out    0 detection, 1 frame end
``out_data[99:0]``          out    detection or frame end fields
``in_credit``               in     one output slot freed at the top (pulse)
==========================  =====  ===================================================

A peak, a record, a frame start and a frame end each use one queue entry and
one credit. The top starts with 16 credits for each slice. The slice returns
exactly one detection entry for each own peak, kept or dropped. Rows need no
credit, because they write the slab bank of their own frame, which no earlier
frame still reads. The slice starts with 4 output credits.

Frame start fields (``in_data``): [0] chirp configuration, [15:8] s,
[30:16] S, [34:32] Gr, [39:36] Ga, [62:48] Gv, [66:64] Hr, [71:68] Ha,
[94:80] Hv, [111:96] frame number, [112] no candidates.

Peak and record fields (``in_data``) are those of the input peak beat. For a
peak within Hr of a slice edge, ``in_wait`` is the number of own peaks of the
frame (record copies not counted) sent to the neighbour across that edge
before it. Frame end fields: [15:0] frame number.

Detection fields (``out_data``): [12:0] refined range, [20:13] refined
azimuth, [38:21] u, [54:39] m, [57:55] h, [58] resolved, [59] kept by the
suppressor, [68:60] range bin, [72:69] beam, [84:73] sequence number,
[96:85] wait count, [97] lower edge entry, [98] upper edge entry, [99]
parity. Frame end fields: [15:0] frame number, [23:16] order errors and
[31:24] overflow errors of the frame (each held at 255), [99] parity.

Revisions
---------

The low byte of ID gives the revision of this interface that a netlist
carries. This document specifies revision 2.

========  ==========  ==========  =========================================
Revision  ID          Releases    Change
========  ==========  ==========  =========================================
1         0x52444801  1.0, 1.0.1  first release
2         0x52444802  1.1, 1.2    trailer bit 67 (list errors), made as a
                                  functional ECO on the routed top of
                                  1.0.1, with the slices unchanged; 1.2
                                  is its 1.2 GHz grade, laid out afresh
========  ==========  ==========  =========================================

Release 1.2 runs ``clk`` at 0.833 ns with the function of revision 2 and the
same cycle counts: the latency bound stays at 26 cycles, and the bench's
``latency`` run measures 21 cycles at 0.833 ns (runs
``slice1200-signoff-3``, ``release-12`` on commit ``4ead3e9`` and
``release-121`` on commit ``f3b0f31``), as at 1.0 ns. The port budgets in nanoseconds are
those of release 1.1.
