package rdh_tb_stimulus_pkg;

  import rdh_model_pkg::*;

  typedef struct {
    int r;
    int a;
    int u;
    int m;
    int step;
  } target_t;

  function automatic int random_in(int lo, int hi);
    return lo + int'($urandom_range(hi - lo, 0));
  endfunction

  function automatic frame_c random_frame(bit chirp);
    frame_c f;
    f = new(chirp);
    for (int r = 0; r < BINS; r++) begin
      for (int a = 0; a < BEAMS; a++) begin
        f.image[r][a] = random_in(0, 65535);
      end
    end
    return f;
  endfunction

  // alternating bit patterns, inverted from one frame to the next
  function automatic frame_c toggle_frame(bit chirp, bit phase);
    frame_c f;
    f = new(chirp);
    for (int r = 0; r < BINS; r++) begin
      for (int a = 0; a < BEAMS; a++) begin
        f.image[r][a] = (((r + a) % 2) ^ phase) ? 16'hAAAA : 16'h5555;
        f.image[r][a] = f.image[r][a] ^ (((r * 7 + a * 3) % 5) << 2);
      end
    end
    return f;
  endfunction

  function automatic peak_t make_peak(int r, int a, int d, int m);
    peak_t p;
    p.r = r;
    p.a = a;
    p.d = d;
    p.m = m;
    return p;
  endfunction

  function automatic peak_t target_peak(target_t t, config_t c, bit chirp);
    return make_peak(t.r, t.a, doppler_of(t.u, c, chirp), t.m);
  endfunction

  function automatic peak_t clutter_peak(int lo, int hi);
    return make_peak(random_in(lo, hi), random_in(0, 15), random_in(-64, 63), random_in(1, 65535));
  endfunction

  function automatic target_t random_target(int lo, int hi, int speed);
    target_t t;
    t.r = random_in(lo, hi);
    t.a = random_in(0, 15);
    t.u = random_in(-speed, speed);
    t.m = random_in(200, 65535);
    t.step = random_in(-1, 1);
    return t;
  endfunction

  function automatic void move_targets(ref target_t targets[$]);
    foreach (targets[i]) begin
      targets[i].r = clamp(targets[i].r + targets[i].step, 1, BINS - 2);
    end
  endfunction

  // peaks of each slice in ascending range, slices interleaved at random or in turn
  function automatic void arrange(frame_c f, peak_t unsorted[$], bit in_turn);
    peak_t per_slice[SLICES][$];
    int remaining;
    int k;
    foreach (unsorted[i]) begin
      per_slice[unsorted[i].r / SLICE_BINS].push_back(unsorted[i]);
    end
    remaining = unsorted.size();
    for (int s = 0; s < SLICES; s++) begin
      per_slice[s].sort(p) with (p.r);
    end
    k = 0;
    while (remaining > 0) begin
      if (!in_turn) begin
        k = random_in(0, SLICES - 1);
      end
      while (per_slice[k].size() == 0) begin
        k = (k + 1) % SLICES;
      end
      f.peaks.push_back(per_slice[k].pop_front());
      remaining--;
      k = (k + 1) % SLICES;
    end
  endfunction

  // rows 0 to last_row only, so the frame is short and counts one format error
  function automatic frame_c short_frame(bit chirp, int last_row);
    frame_c f;
    f = random_frame(chirp);
    f.rows_before = 2 * (last_row + 1);
    return f;
  endfunction

  // every magnitude 100 but bins 17 to 19, which hold below, 4,000 + 100 ((a + shift) mod 3) and
  // above in beam a
  function automatic frame_c ridge_frame(bit chirp, int below, int above, int shift);
    frame_c f;
    f = new(chirp);
    for (int r = 0; r < BINS; r++) begin
      for (int a = 0; a < BEAMS; a++) begin
        f.image[r][a] = 100;
      end
    end
    for (int a = 0; a < BEAMS; a++) begin
      f.image[17][a] = below;
      f.image[18][a] = 4000 + 100 * ((a + shift) % 3);
      f.image[19][a] = above;
    end
    return f;
  endfunction

  // the same ridge centred on each bin of centres, for early peaks in several slices at once
  function automatic frame_c ridges_frame(bit chirp, int centres[], int below, int above, int shift);
    frame_c f;
    f = new(chirp);
    for (int r = 0; r < BINS; r++) begin
      for (int a = 0; a < BEAMS; a++) begin
        f.image[r][a] = 100;
      end
    end
    foreach (centres[i]) begin
      for (int a = 0; a < BEAMS; a++) begin
        f.image[centres[i]-1][a] = below;
        f.image[centres[i]][a] = 4000 + 100 * ((a + shift) % 3);
        f.image[centres[i]+1][a] = above;
      end
    end
    return f;
  endfunction

  // a track index fixes a beam and a true velocity; with the azimuth gate at 0 a probe finds
  // only the record of the frame before that shares its index
  function automatic int track_velocity(int index);
    return (index * 1373) % 8801 - 4400;
  endfunction

  function automatic peak_t track_peak(int r, int index, config_t c, bit chirp, int m);
    return make_peak(r, index % BEAMS, doppler_of(track_velocity(index), c, chirp), m);
  endfunction

  // one peak a bin over slice 0, on track index bin + shift; eight peaks of slice 1 at bins 64
  // and 65 reach slice 0 as records between its peaks, and must leave its candidate store alone
  function automatic frame_c track_frame(bit chirp, int shift, config_t c);
    frame_c f;
    int bin;
    f = short_frame(chirp, SLICE_BINS + 2);
    for (int r = 0; r < SLICE_BINS; r++) begin
      f.peaks.push_back(track_peak(r, r + shift, c, chirp, 1000 + r));
      if (r % 8 == 4) begin
        bin = SLICE_BINS + r / 32;
        f.peaks.push_back(track_peak(bin, bin + shift + BEAMS * (r / 8), c, chirp, 1100 + r));
      end
    end
    return f;
  endfunction

  // four peaks a bin with beams four apart, so that slice 0 writes past the middle of its list bank
  function automatic frame_c heavy_frame(bit chirp, int bin_count, config_t c);
    frame_c f;
    f = short_frame(chirp, bin_count);
    for (int r = 0; r < bin_count; r++) begin
      for (int j = 0; j < 4; j++) begin
        f.peaks.push_back(track_peak(r, 1024 + BEAMS * (4 * r + j) + (r + 4 * j) % BEAMS, c, chirp, 2000 + r));
      end
    end
    return f;
  endfunction

  // the suppressor window at every depth, in one slice from its first bin: a reference, fillers
  // too weak to drop anything, then a peak at the edge of the gates. Magnitudes grow from group
  // to group, so only the reference can drop it.
  function automatic void window_peaks(ref peak_t peaks[$], input int base, input config_t c, input bit chirp,
                                       input bit beam_high);
    int bin;
    int group;
    int steps;
    steps = c.hv / scale_of(c, chirp);
    bin = base;
    group = 0;
    for (int depth = 1; depth <= SUPPRESS_WINDOW; depth++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int a;
        int d;
        int m;
        int sign;
        int beam_sign;
        peak_t p;
        m = 1000 + 40 * group + random_in(0, 3);
        a = beam_high ? random_in(9, 13) : random_in(2, 6);
        sign = random_in(0, 1) ? 1 : -1;
        beam_sign = random_in(0, 1) ? 1 : -1;
        d = (sign > 0) ? random_in(-64, 62 - steps) : random_in(-63 + steps, 63);
        peaks.push_back(make_peak(bin, a, d, m));
        for (int j = 1; j < depth; j++) begin
          peaks.push_back(make_peak(bin, random_in(0, 15), random_in(-64, 63), random_in(1, 9)));
        end

        // dropped after a gap, dropped right behind the fillers, or kept by one step
        p = make_peak(bin, a + beam_sign * c.ha, d + sign * steps, m);
        if (kind == 0) begin
          p.r = bin + c.hr;
          p.m = m - group % 2;
        end else if (kind == 2) begin
          case (group % 4)
            0: p.r = bin + c.hr + 1;
            1: p.a = a + beam_sign * (c.ha + 1);
            2: p.d = d + sign * (steps + 1);
            default: p.m = m + 1 + group % 2;
          endcase
        end
        peaks.push_back(p);
        bin = p.r;
        group++;
      end
    end
  endfunction

  // window sequences in the given slices, taken in turn so that each keeps its own order
  function automatic frame_c window_frame(bit chirp, config_t c, bit beam_high, int slices[]);
    frame_c f;
    peak_t per_slice[SLICES][$];
    int remaining;
    f = random_frame(chirp);
    remaining = 0;
    foreach (slices[i]) begin
      window_peaks(per_slice[i], SLICE_BINS * slices[i], c, chirp, beam_high);
      remaining += per_slice[i].size();
    end
    while (remaining > 0) begin
      foreach (slices[i]) begin
        if (per_slice[i].size() > 0) begin
          f.peaks.push_back(per_slice[i].pop_front());
          remaining--;
        end
      end
    end
    return f;
  endfunction

  // halo rows at every slice edge: in the beams of one parity a peak at the slice's first bin
  // reads its lower halo row, in the others a peak at its last bin reads the upper one. Rows
  // around the peak hold n + 2 at the peak, n - 3 inside and n in the halo, so the offset is 3
  // and any other halo value moves it.
  function automatic frame_c halo_frame(bit chirp, bit odd_low, int values[SLICES][BEAMS], bit invert);
    frame_c f;
    peak_t low_peaks[$];
    peak_t high_peaks[$];
    f = random_frame(chirp);
    for (int k = 0; k < SLICES; k++) begin
      for (int a = 0; a < BEAMS; a++) begin
        int n;
        int first;
        n = invert ? 65535 - values[k][a] : values[k][a];
        first = SLICE_BINS * k;
        if (a % 2 == int'(odd_low)) begin
          if (k > 0) begin
            f.image[first-1][a] = n;
            f.image[first][a] = n + 2;
            f.image[first+1][a] = n - 3;
            low_peaks.push_back(make_peak(first, a, 5 * a - 40, 3000 + 16 * k + a));
          end
        end else if (k < SLICES - 1) begin
          f.image[first+SLICE_BINS-2][a] = n - 3;
          f.image[first+SLICE_BINS-1][a] = n + 2;
          f.image[first+SLICE_BINS][a] = n;
          high_peaks.push_back(make_peak(first + SLICE_BINS - 1, a, 5 * a - 40, 3500 + 16 * k + a));
        end
      end
    end
    foreach (low_peaks[i]) begin
      f.peaks.push_back(low_peaks[i]);
    end
    foreach (high_peaks[i]) begin
      f.peaks.push_back(high_peaks[i]);
    end
    return f;
  endfunction

  // the stitcher window at every depth on every boundary: a reference on one side, fillers from
  // both sides too weak to drop anything, then a peak from the other side at the edge of the
  // gates. One depth past the window shows that the reference has left it.
  function automatic frame_c stitch_frame(bit chirp, config_t c, bit beam_high);
    frame_c f;
    int steps;
    int group;
    f = random_frame(chirp);
    steps = c.hv / scale_of(c, chirp);
    group = 0;
    for (int depth = 1; depth <= STITCH_WINDOW + 1; depth++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int b = 0; b < SLICES - 1; b++) begin
          int boundary;
          int side;
          int a;
          int d;
          int m;
          int sign;
          int beam_sign;
          peak_t p;
          boundary = SLICE_BINS * (b + 1);
          side = random_in(0, 1);
          m = 1000 + 40 * group + random_in(0, 3);
          a = beam_high ? random_in(9, 13) : random_in(2, 6);
          sign = random_in(0, 1) ? 1 : -1;
          beam_sign = random_in(0, 1) ? 1 : -1;
          d = (sign > 0) ? random_in(-64, 62 - steps) : random_in(-63 + steps, 63);
          f.peaks.push_back(make_peak(side ? boundary : boundary - 1, a, d, m));
          for (int j = 1; j < depth; j++) begin
            f.peaks.push_back(make_peak(random_in(boundary - c.hr, boundary + c.hr - 1), random_in(0, 15),
                                        random_in(-64, 63), random_in(1, 9)));
          end

          // dropped at the range boundary, dropped by its neighbour, or kept by one step
          p = make_peak(side ? boundary - 1 : boundary, a + beam_sign * c.ha, d + sign * steps, m);
          if (kind == 0) begin
            p.r = side ? boundary - c.hr + 1 : boundary + c.hr - 1;
            p.m = m - group % 2;
          end else if (kind == 2) begin
            case (group % 4)
              0: begin
                f.peaks[f.peaks.size()-depth].r = side ? boundary + c.hr - 1 : boundary - c.hr;
                p.r = side ? boundary - c.hr : boundary + c.hr - 1;
              end
              1: p.a = a + beam_sign * (c.ha + 1);
              2: p.d = d + sign * (steps + 1);
              default: p.m = m + 1 + group % 2;
            endcase
          end
          f.peaks.push_back(p);
        end
        group++;
      end
    end
    return f;
  endfunction

  // on every boundary a detection of the lower slice is suppressed by a stronger one two bins
  // inside, and still enters the stitcher window, where it drops a weaker detection of the
  // upper slice
  function automatic frame_c suppressed_edge_frame(bit chirp);
    frame_c f;
    f = random_frame(chirp);
    for (int b = 0; b < SLICES - 1; b++) begin
      f.peaks.push_back(make_peak(SLICE_BINS * (b + 1) - 3, 4, 5, 6000 + b));
      f.peaks.push_back(make_peak(SLICE_BINS * (b + 1) - 1, 4, 5, 5000 + b));
      f.peaks.push_back(make_peak(SLICE_BINS * (b + 1), 4, 5, 4000 + b));
    end
    return f;
  endfunction

  // every other slice is kept busy by fifteen peaks that each fetch three rows, and then sends
  // an edge entry. Its idle neighbour sends a weaker one within the gates, which reaches the
  // merger first and must wait there to be dropped. An entry at a slice's lower edge after
  // its busy peaks is an order error, which leaves it out of the list only.
  function automatic frame_c wait_frame(bit chirp, int first, bit from_above);
    frame_c f;
    int busy[$];
    f = random_frame(chirp);
    for (int k = first; k < SLICES; k += 2) begin
      if (from_above ? k > 0 : k < SLICES - 1) begin
        busy.push_back(k);
      end
    end
    for (int j = 0; j < 15; j++) begin
      foreach (busy[i]) begin
        f.peaks.push_back(make_peak(SLICE_BINS * busy[i] + (from_above ? 12 : 4) + 3 * j, 1, j - 7, 100 + j));
      end
    end
    foreach (busy[i]) begin
      f.peaks.push_back(make_peak(SLICE_BINS * busy[i] + (from_above ? 0 : SLICE_BINS - 1), 7, 9, 6000 + i));
    end
    foreach (busy[i]) begin
      f.peaks.push_back(make_peak(from_above ? SLICE_BINS * busy[i] - 1 : SLICE_BINS * (busy[i] + 1), 8, 9,
                                  5000 + i));
    end
    return f;
  endfunction

  // one record a bin over the whole image, each on the track index of its bin
  function automatic frame_c record_frame(bit chirp, int shift, config_t c);
    frame_c f;
    peak_t peaks[$];
    f = random_frame(chirp);
    for (int r = 0; r < BINS; r++) begin
      peaks.push_back(track_peak(r, r + shift, c, chirp, 1000 + r % SLICE_BINS));
    end
    arrange(f, peaks, 1);
    return f;
  endfunction

  // one record a bin over slices 1 and 2, from each slice's first bin to bin offset last
  function automatic frame_c pair_record_frame(bit chirp, int shift, config_t c, int last);
    frame_c f;
    peak_t peaks[$];
    f = random_frame(chirp);
    for (int k = 1; k <= 2; k++) begin
      for (int r = SLICE_BINS * k; r <= SLICE_BINS * k + last; r++) begin
        peaks.push_back(track_peak(r, r + shift, c, chirp, 1000 + r % SLICE_BINS));
      end
    end
    arrange(f, peaks, 1);
    return f;
  endfunction

  // probes over slices 1 and 2 in groups of three, six bins apart, with one record a bin and
  // a range gate of 2. The first probe of a group is read afresh and finds its record at the
  // top of its neighbourhood. The second hits the store, either four bins up, so that the store
  // drops its lowest position, or two bins up, so that it keeps it. The third then needs the
  // position just below the store and finds its record at the bottom of its neighbourhood.
  function automatic frame_c step_back_probe_frame(bit chirp, int shift, config_t c);
    frame_c f;
    int offsets[3];
    int targets[3];
    f = random_frame(chirp);
    for (int b = 2; b + 4 < SLICE_BINS - c.gr; b += 6) begin
      if (b % 12 == 2) begin
        offsets = '{b, b + 4, b};
      end else begin
        offsets = '{b, b + 2, b - 1};
      end
      targets = '{offsets[0] + c.gr, offsets[1] + c.gr, offsets[2] - c.gr};
      for (int i = 0; i < 3; i++) begin
        for (int k = 1; k <= 2; k++) begin
          f.peaks.push_back(track_peak(SLICE_BINS * k + offsets[i], SLICE_BINS * k + targets[i] + shift, c, chirp,
                                       1300 + offsets[i]));
        end
      end
    end
    return f;
  endfunction

  // a probe at every bin of every slice in random order, each on the track of a record up to
  // the range gate away, so that the candidate store jumps back and forth. At each slice edge
  // one probe takes the track of a neighbour record one bin beyond the gate, and stays unresolved.
  function automatic frame_c shuffled_probe_frame(bit chirp, int shift, config_t c);
    frame_c f;
    peak_t per_slice[SLICES][$];
    f = random_frame(chirp);
    for (int k = 0; k < SLICES; k++) begin
      for (int r = SLICE_BINS * k; r < SLICE_BINS * (k + 1); r++) begin
        int target;
        target = clamp(r + random_in(-c.gr, c.gr), 0, BINS - 1);
        if (k < SLICES - 1 && r == SLICE_BINS * (k + 1) - c.gr) begin
          target = r + c.gr + 1;
        end
        if (k > 0 && r == SLICE_BINS * k + c.gr - 1) begin
          target = r - c.gr - 1;
        end
        per_slice[k].push_back(track_peak(r, target + shift, c, chirp, 1200 + r % SLICE_BINS));
      end
      per_slice[k].shuffle();
    end
    for (int i = 0; i < SLICE_BINS; i++) begin
      for (int k = 0; k < SLICES; k++) begin
        f.peaks.push_back(per_slice[k][i]);
      end
    end
    return f;
  endfunction

endpackage
