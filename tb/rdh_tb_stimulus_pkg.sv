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

  // peaks at bin 63 in every beam, each on the edge of a range offset step: with rows 62 to 64 at
  // n - 3, n + 2 and n the offset is 3, and any other value of bin 64 moves it
  function automatic frame_c halo_frame(bit chirp, int halo[BEAMS]);
    frame_c f;
    f = short_frame(chirp, SLICE_BINS);
    for (int a = 0; a < BEAMS; a++) begin
      f.image[SLICE_BINS-2][a] = halo[a] - 3;
      f.image[SLICE_BINS-1][a] = halo[a] + 2;
      f.image[SLICE_BINS][a] = halo[a];
      f.peaks.push_back(make_peak(SLICE_BINS - 1, a, 5 * a - 40, 3000 + a));
    end
    return f;
  endfunction

  // the suppressor window at every depth: a reference, fillers too weak to drop anything, then a
  // peak at the edge of the gates; magnitudes grow from group to group, so only the reference
  // can drop it
  function automatic frame_c window_frame(bit chirp, config_t c, bit beam_high);
    frame_c f;
    int bin;
    int group;
    int steps;
    f = short_frame(chirp, SLICE_BINS);
    steps = c.hv / scale_of(c, chirp);
    bin = 0;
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
        f.peaks.push_back(make_peak(bin, a, d, m));
        for (int j = 1; j < depth; j++) begin
          f.peaks.push_back(make_peak(bin, random_in(0, 15), random_in(-64, 63), random_in(1, 9)));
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
        f.peaks.push_back(p);
        bin = p.r;
        group++;
      end
    end
    return f;
  endfunction

endpackage
