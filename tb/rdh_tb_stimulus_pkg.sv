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

endpackage
