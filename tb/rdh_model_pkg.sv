package rdh_model_pkg;

  localparam int MATCH_WINDOW = 4;
  localparam int SLICES = 8;
  localparam int SLICE_BINS = 64;
  localparam int BINS = 512;
  localparam int BEAMS = 16;
  localparam int ROW_BEATS = 1024;
  localparam int LIST_RECORDS = 256;
  localparam int SLICE_ERROR_LIMIT = 255;
  localparam int COUNTER_LIMIT = 65535;

  // list and store sizes follow the matcher window
  localparam int STORE_DEPTH = 2 * MATCH_WINDOW;
  localparam int EDGE_RECORDS = MATCH_WINDOW;
  localparam int OWN_RECORDS = LIST_RECORDS - 2 * EDGE_RECORDS;

  localparam int SUPPRESS_WINDOW = 16;
  localparam int STITCH_WINDOW = 8;
  localparam int LATENCY_LIMIT = 26;

  localparam logic [31:0] ID_VALUE = 32'h5244_4801;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCALE_A = 12'h010;
  localparam logic [11:0] ADDR_SPAN_A = 12'h014;
  localparam logic [11:0] ADDR_SCALE_B = 12'h018;
  localparam logic [11:0] ADDR_SPAN_B = 12'h01C;
  localparam logic [11:0] ADDR_MATCH_GATE = 12'h020;
  localparam logic [11:0] ADDR_SUPP_GATE = 12'h024;
  localparam logic [11:0] ADDR_FRAMES = 12'h030;
  localparam logic [11:0] ADDR_PEAKS = 12'h034;
  localparam logic [11:0] ADDR_DETECTIONS = 12'h038;
  localparam logic [11:0] ADDR_DROPPED = 12'h03C;
  localparam logic [11:0] ADDR_ERR_ORDER = 12'h040;
  localparam logic [11:0] ADDR_ERR_OVERFLOW = 12'h044;
  localparam logic [11:0] ADDR_ERR_FORMAT = 12'h048;

  typedef struct {
    int scale_a;
    int span_a;
    int scale_b;
    int span_b;
    int gr;
    int ga;
    int gv;
    int hr;
    int ha;
    int hv;
  } config_t;

  typedef struct {
    int r;
    int a;
    int d;
    int m;
  } peak_t;

  typedef struct {
    int r;
    int a;
    int v;
    int span;
  } record_t;

  typedef struct {
    int slice;
    int r;
    int a;
    int u;
    int m;
  } gate_entry_t;

  // where a peak finds a row beat of its frame
  typedef enum int {
    READ_FRAME,
    READ_BANK,
    READ_EITHER
  } read_t;

  typedef int outcome_q_t[$];

  function automatic config_t default_config();
    config_t c;
    c.scale_a = 16;
    c.span_a = 2048;
    c.scale_b = 18;
    c.span_b = 2304;
    c.gr = 2;
    c.ga = 1;
    c.gv = 64;
    c.hr = 2;
    c.ha = 1;
    c.hv = 64;
    return c;
  endfunction

  function automatic logic [31:0] gate_word(int r, int a, int v);
    logic [31:0] w;
    w = '0;
    w[2:0] = r[2:0];
    w[7:4] = a[3:0];
    w[30:16] = v[14:0];
    return w;
  endfunction

  function automatic int imax(int x, int y);
    return (x > y) ? x : y;
  endfunction

  function automatic int imin(int x, int y);
    return (x < y) ? x : y;
  endfunction

  function automatic int iabs(int x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic int clamp(int x, int lo, int hi);
    return imin(imax(x, lo), hi);
  endfunction

  function automatic bit holds(int values[$], int value);
    foreach (values[i]) begin
      if (values[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // centred residue, -floor(S/2) <= result < S - floor(S/2)
  function automatic int cmod(int x, int span);
    int m;
    m = x % span;
    if (m < 0) begin
      m = m + span;
    end
    if (m >= span - span / 2) begin
      m = m - span;
    end
    return m;
  endfunction

  function automatic int interpolate(int prev, int centre, int next);
    int den;
    int num;
    den = 2 * centre - prev - next;
    num = next - prev;
    if (den <= 0) begin
      return 0;
    end
    return clamp((8 * num) / den, -8, 8);
  endfunction

  function automatic int scale_of(config_t c, bit chirp);
    return chirp ? c.scale_b : c.scale_a;
  endfunction

  function automatic int span_of(config_t c, bit chirp);
    return chirp ? c.span_b : c.span_a;
  endfunction

  // doppler bin that folds a true velocity into a frame of this chirp
  function automatic int doppler_of(int velocity, config_t c, bit chirp);
    int s;
    int v;
    int d;
    s = scale_of(c, chirp);
    v = cmod(velocity, span_of(c, chirp));
    d = (v >= 0) ? (v + s / 2) / s : -((-v + s / 2) / s);
    return clamp(d, -64, 63);
  endfunction

  function automatic bit within_gates(gate_entry_t x, gate_entry_t y, int hr, int ha, int hv);
    return iabs(x.r - y.r) <= hr && iabs(x.a - y.a) <= ha && iabs(x.u - y.u) <= hv;
  endfunction

  function automatic logic [127:0] peak_beat(peak_t p);
    logic [127:0] data;
    data = '0;
    data[8:0] = p.r[8:0];
    data[15:12] = p.a[3:0];
    data[22:16] = p.d[6:0];
    data[47:32] = p.m[15:0];
    return data;
  endfunction

  function automatic string describe_detection(logic [127:0] data);
    return $sformatf("range %0d az %0d u %0d m %0d h %0d res %0d seq %0d frame %0d rsv %h/%h/%h",
                     data[12:0], data[23:16], $signed(data[55:32]), data[79:64],
                     $signed(data[82:80]), data[83], data[107:96], data[127:112],
                     {data[31:24], data[15:13]}, {data[63:56], data[95:84]}, data[111:108]);
  endfunction

  function automatic string describe_trailer(logic [127:0] data);
    return $sformatf("frame %0d peaks %0d detections %0d dropped %0d lost %0d chirp %0d nocand %0d rsv %h",
                     data[15:0], data[31:16], data[47:32], data[63:48], data[64], data[65],
                     data[66], data[127:67]);
  endfunction

  class frame_c;
    bit chirp;
    int image[BINS][BEAMS];
    peak_t peaks[$];
    int rows_before = ROW_BEATS;
    int rows_after = 0;
    // row beats taken ahead of each peak; a peak beyond the list follows all rows_before of them
    int rows_ahead[$];
    bit noise = 0;

    function new(bit chirp_value);
      chirp = chirp_value;
    endfunction

    function int rows_ahead_of(int index);
      if (index < rows_ahead.size()) begin
        return imin(rows_ahead[index], rows_before);
      end
      return rows_before;
    endfunction

    function logic [127:0] row_beat(int index);
      logic [127:0] data;
      int r;
      r = (index / 2) % BINS;
      for (int b = 0; b < 8; b++) begin
        data[16*b+:16] = image[r][8*(index%2)+b][15:0];
      end
      return data;
    endfunction
  endclass

  class expect_c;
    int id;
    int number;
    bit chirp;
    bit no_candidates;
    bit lost;
    config_t cfg;
    int peak_count;
    int detections;
    int dropped;
    int err_order;
    int err_overflow;
    int err_format;
    int slice_order[SLICES];
    int slice_overflow[SLICES];
    logic [127:0] trailer;
    logic [127:0] det_q[SLICES][$];
    int det_seq[SLICES][$];
    int slice_of[];
    bit kept[];
    bit resolved[];
    int cycles[];
    int fetched[];
    int fresh[];
    int neighbourhood[];
    int resolved_count;
    int slab_reads[SLICES];
    int list_reads[SLICES];
    int list_writes[SLICES];
    longint taken_cycle[];
    longint out_cycle[];
    longint first_taken;
    longint last_taken;
    realtime first_taken_ns;
    realtime last_taken_ns;
    realtime first_peak_ns;
    realtime last_peak_ns;
    longint first_peak_offered;
    longint last_peak_taken;
    int beats_total;
    int beats_taken;
    longint first_out;
    longint last_out;
    longint trailer_cycle;
    bit droppable;
    string label;
    // refinements that an early peak may also take, as range * 256 + azimuth
    int option_seq[$];
    int option_refinement[$];

    function int outstanding();
      int total;
      total = 0;
      for (int k = 0; k < SLICES; k++) begin
        total += det_q[k].size();
      end
      return total;
    endfunction
  endclass

  class rdh_model;
    int frame_number;
    bit lost_pending;
    bit has_previous;
    bit previous_chirp;
    int next_id;
    record_t prev_lo[SLICES][$];
    record_t prev_own[SLICES][$];
    record_t prev_hi[SLICES][$];
    int total_frames;
    int total_peaks;
    int total_detections;
    int total_dropped;
    int total_order;
    int total_overflow;
    int total_format;
    int bank_image[2][ROW_BEATS][8];
    bit bank_known[2][ROW_BEATS];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      frame_number = 0;
      lost_pending = 1;
      has_previous = 0;
      for (int k = 0; k < SLICES; k++) begin
        prev_lo[k].delete();
        prev_own[k].delete();
        prev_hi[k].delete();
      end
      total_frames = 0;
      total_peaks = 0;
      total_detections = 0;
      total_dropped = 0;
      total_order = 0;
      total_overflow = 0;
      total_format = 0;

      // a reset can cut a frame's rows short, so the bank contents are no longer known
      foreach (bank_known[b, i]) begin
        bank_known[b][i] = 0;
      end
    endfunction

    // error counters hold at their limit
    function int saturate(int value, int limit);
      return (value > limit) ? limit : value;
    endfunction

    function record_t prev_record(int k, int position);
      int c_lo;
      int c_own;
      c_lo = prev_lo[k].size();
      c_own = prev_own[k].size();
      if (position < c_lo) begin
        return prev_lo[k][position];
      end
      if (position < c_lo + c_own) begin
        return prev_own[k][position-c_lo];
      end
      return prev_hi[k][position-c_lo-c_own];
    endfunction

    function int own_below(int k, int bin);
      int count;
      count = 0;
      for (int i = 0; i < prev_own[k].size(); i++) begin
        if (prev_own[k][i].r < bin) begin
          count++;
        end
      end
      return count;
    endfunction

    // what a peak taken after `ahead` row beats of its frame finds at a row beat: the frame's
    // row, the word the bank held before, or either while the row is still to come
    function read_t beat_source(frame_c f, int bank, int ahead, int beat);
      if (beat < f.rows_before) begin
        if (beat < ahead) begin
          return READ_FRAME;
        end
        if (bank_known[bank][beat]) begin
          return READ_EITHER;
        end
      end else if (beat >= f.rows_before + f.rows_after && bank_known[bank][beat]) begin
        return READ_BANK;
      end
      $fatal(1, "model: a peak reads row beat %0d, which neither its frame nor the bank fixes", beat);
      return READ_BANK;
    endfunction

    // every refined range and azimuth that the rows still to come allow, each row beat read
    // either way on its own, the frame's rows alone first
    function outcome_q_t refine(frame_c f, int bank, int ahead, peak_t p);
      outcome_q_t outcomes;
      int read_bin[5];
      int read_beam[5];
      int read_beat[5];
      read_t sources[5];
      int open[$];
      read_bin = '{p.r - 1, p.r, p.r + 1, p.r, p.r};
      read_beam = '{p.a, p.a, p.a, p.a - 1, p.a + 1};
      foreach (read_bin[j]) begin
        read_beat[j] = -1;
        if (read_bin[j] >= 0 && read_bin[j] < BINS && read_beam[j] >= 0 && read_beam[j] < BEAMS) begin
          read_beat[j] = 2 * read_bin[j] + read_beam[j] / 8;
          sources[j] = beat_source(f, bank, ahead, read_beat[j]);
          if (sources[j] == READ_EITHER && !holds(open, read_beat[j])) begin
            open.push_back(read_beat[j]);
          end
        end
      end

      for (int choice = 0; choice < (1 << open.size()); choice++) begin
        int values[5];
        int outcome;
        foreach (read_bin[j]) begin
          bit from_bank;
          values[j] = 0;
          if (read_beat[j] >= 0) begin
            from_bank = sources[j] == READ_BANK;
            foreach (open[o]) begin
              if (open[o] == read_beat[j]) begin
                from_bank = choice[o];
              end
            end
            values[j] = from_bank ? bank_image[bank][read_beat[j]][read_beam[j]%8] : f.image[read_bin[j]][read_beam[j]];
          end
        end
        outcome = 256 * clamp(16 * p.r + interpolate(values[0], values[1], values[2]), 0, 8191) +
                  clamp(16 * p.a + interpolate(values[3], values[1], values[4]), 0, 255);
        if (!holds(outcomes, outcome)) begin
          outcomes.push_back(outcome);
        end
      end
      return outcomes;
    endfunction

    function expect_c process(frame_c f, config_t cfg);
      expect_c e;
      int s;
      int span;
      record_t cur_lo[SLICES][$];
      record_t cur_own[SLICES][$];
      record_t cur_hi[SLICES][$];
      int last_bin[SLICES];
      int held[SLICES][$];
      int store_lo[SLICES];
      int store_hi[SLICES];
      gate_entry_t supp_window[SLICES][$];
      // one window more than there are boundaries: the simulator loses the contents when a queue
      // method is called on an element of an array whose size is not a power of two
      gate_entry_t stitch_window[SLICES][$];
      int total_rows;

      e = new();
      e.id = next_id++;
      e.number = frame_number % 65536;
      e.chirp = f.chirp;
      e.cfg = cfg;
      e.lost = lost_pending;
      e.no_candidates = !has_previous || (f.chirp == previous_chirp);
      e.peak_count = f.peaks.size();
      e.slice_of = new[f.peaks.size()];
      e.kept = new[f.peaks.size()];
      e.resolved = new[f.peaks.size()];
      e.cycles = new[f.peaks.size()];
      e.fetched = new[f.peaks.size()];
      e.fresh = new[f.peaks.size()];
      e.neighbourhood = new[f.peaks.size()];
      e.taken_cycle = new[f.peaks.size()];
      e.out_cycle = new[f.peaks.size()];
      e.first_taken = -1;
      e.last_taken = -1;
      e.first_peak_offered = -1;
      e.last_peak_taken = -1;
      e.first_out = -1;
      e.last_out = -1;
      e.trailer_cycle = -1;
      foreach (e.out_cycle[i]) begin
        e.out_cycle[i] = -1;
        e.taken_cycle[i] = -1;
      end

      if (e.no_candidates) begin
        for (int k = 0; k < SLICES; k++) begin
          prev_lo[k].delete();
          prev_own[k].delete();
          prev_hi[k].delete();
        end
      end

      s = scale_of(cfg, f.chirp);
      span = span_of(cfg, f.chirp);
      for (int k = 0; k < SLICES; k++) begin
        last_bin[k] = -1;
        store_lo[k] = 0;
        store_hi[k] = 0;
        e.slab_reads[k] = 0;
        e.list_reads[k] = 0;
        e.list_writes[k] = 0;
      end

      foreach (f.peaks[i]) begin
        peak_t p;
        int k;
        int base;
        int refined_range;
        int refined_azimuth;
        int v;
        int c_lo;
        int c_own;
        int c_hi;
        int p_lo;
        int p_hi;
        int n;
        int fresh;
        int rows;
        bit found;
        int best_residue;
        int best_h;
        int u;
        int h_out;
        bit kept;
        gate_entry_t entry;
        logic [127:0] data;
        record_t rec;
        outcome_q_t outcomes;

        p = f.peaks[i];
        k = p.r / SLICE_BINS;
        base = SLICE_BINS * k;
        e.slice_of[i] = k;

        // refinement, first from the frame's own rows
        outcomes = refine(f, e.number % 2, f.rows_ahead_of(i), p);
        refined_range = outcomes[0] / 256;
        refined_azimuth = outcomes[0] % 256;
        if (outcomes.size() > 1) begin
          foreach (outcomes[j]) begin
            e.option_seq.push_back(i);
            e.option_refinement.push_back(outcomes[j]);
          end
        end

        // neighbourhood in the candidate frame
        c_lo = prev_lo[k].size();
        c_own = prev_own[k].size();
        c_hi = prev_hi[k].size();
        p_lo = (p.r - cfg.gr < base) ? 0 : c_lo + own_below(k, p.r - cfg.gr);
        p_hi = (p.r + cfg.gr > base + SLICE_BINS - 1) ? c_lo + c_own + c_hi : c_lo + own_below(k, p.r + cfg.gr + 1);
        n = p_hi - p_lo;
        e.neighbourhood[i] = n;

        // velocity resolution
        v = p.d * s;
        found = 0;
        best_residue = 0;
        best_h = 0;
        for (int position = p_lo; position < p_hi; position++) begin
          record_t c;
          c = prev_record(k, position);
          if (iabs(c.r - p.r) > cfg.gr || iabs(c.a - p.a) > cfg.ga) begin
            continue;
          end
          for (int h = -2; h <= 2; h++) begin
            int residue;
            residue = iabs(cmod(cmod(v + h * span, c.span) - c.v, c.span));
            if (residue > cfg.gv) begin
              continue;
            end
            if (!found || residue < best_residue ||
                (residue == best_residue && iabs(h) < iabs(best_h)) ||
                (residue == best_residue && iabs(h) == iabs(best_h) && h < best_h)) begin
              found = 1;
              best_residue = residue;
              best_h = h;
            end
          end
        end
        u = found ? v + best_h * span : v;
        h_out = found ? best_h : 0;
        e.resolved[i] = found;
        if (found) begin
          e.resolved_count++;
        end

        // candidate store and list reads
        if (n > STORE_DEPTH) begin
          fresh = n;
          store_hi[k] = p_hi;
          store_lo[k] = p_hi - STORE_DEPTH;
        end else if (store_lo[k] <= p_lo && p_lo <= store_hi[k]) begin
          fresh = imax(0, p_hi - store_hi[k]);
          store_hi[k] = imax(store_hi[k], p_hi);
          store_lo[k] = imax(store_lo[k], store_hi[k] - STORE_DEPTH);
        end else begin
          fresh = p_hi - p_lo;
          store_hi[k] = p_hi;
          store_lo[k] = imax(p_lo, p_hi - STORE_DEPTH);
        end
        e.fresh[i] = fresh;
        e.list_reads[k] += fresh;

        // decoder rows
        rows = 0;
        for (int row = p.r - 1; row <= p.r + 1; row++) begin
          bit present;
          present = 0;
          for (int j = 0; j < held[k].size(); j++) begin
            if (held[k][j] == row) begin
              present = 1;
            end
          end
          if (!present) begin
            rows++;
            held[k].push_back(row);
            if (held[k].size() > 3) begin
              void'(held[k].pop_front());
            end
            if (row >= base && row < base + SLICE_BINS) begin
              e.slab_reads[k]++;
            end
          end
        end
        e.fetched[i] = rows;
        e.cycles[i] = imax(1 + rows, imax((n + MATCH_WINDOW - 1) / MATCH_WINDOW, fresh));

        // suppressor
        entry.slice = k;
        entry.r = p.r;
        entry.a = p.a;
        entry.u = u;
        entry.m = p.m;
        kept = 1;
        for (int j = 0; j < supp_window[k].size(); j++) begin
          if (within_gates(supp_window[k][j], entry, cfg.hr, cfg.ha, cfg.hv) && supp_window[k][j].m >= p.m) begin
            kept = 0;
          end
        end
        supp_window[k].push_back(entry);
        if (supp_window[k].size() > SUPPRESS_WINDOW) begin
          void'(supp_window[k].pop_front());
        end

        // stitchers on either side
        for (int b = k - 1; b <= k; b++) begin
          bit edge_entry;
          if (b < 0 || b >= SLICES - 1) begin
            continue;
          end
          edge_entry = (b == k) ? (p.r >= base + SLICE_BINS - cfg.hr) : (p.r < base + cfg.hr);
          if (!edge_entry) begin
            continue;
          end
          if (kept) begin
            for (int j = 0; j < stitch_window[b].size(); j++) begin
              if (stitch_window[b][j].slice != k && within_gates(stitch_window[b][j], entry, cfg.hr, cfg.ha, cfg.hv) &&
                  stitch_window[b][j].m >= p.m) begin
                kept = 0;
              end
            end
          end
          stitch_window[b].push_back(entry);
          if (stitch_window[b].size() > STITCH_WINDOW) begin
            void'(stitch_window[b].pop_front());
          end
        end

        e.kept[i] = kept;
        if (kept) begin
          data = '0;
          data[12:0] = refined_range[12:0];
          data[23:16] = refined_azimuth[7:0];
          data[55:32] = u[23:0];
          data[79:64] = p.m[15:0];
          data[82:80] = h_out[2:0];
          data[83] = found;
          data[107:96] = i[11:0];
          data[127:112] = e.number[15:0];
          e.det_q[k].push_back(data);
          e.det_seq[k].push_back(i);
          e.detections++;
        end else begin
          e.dropped++;
        end

        // list records
        rec.r = p.r;
        rec.a = p.a;
        rec.v = v;
        rec.span = span;
        if (p.r < last_bin[k]) begin
          e.slice_order[k]++;
        end else if (cur_own[k].size() >= OWN_RECORDS) begin
          e.slice_overflow[k]++;
        end else begin
          last_bin[k] = p.r;
          cur_own[k].push_back(rec);
          e.list_writes[k]++;
        end
        if (k > 0 && p.r - base < cfg.gr) begin
          if (cur_hi[k-1].size() >= EDGE_RECORDS) begin
            e.slice_overflow[k-1]++;
          end else begin
            cur_hi[k-1].push_back(rec);
            e.list_writes[k-1]++;
          end
        end
        if (k < SLICES - 1 && base + SLICE_BINS - 1 - p.r < cfg.gr) begin
          if (cur_lo[k+1].size() >= EDGE_RECORDS) begin
            e.slice_overflow[k+1]++;
          end else begin
            cur_lo[k+1].push_back(rec);
            e.list_writes[k+1]++;
          end
        end
      end

      // the slice that would write the record counts the error, at most 255 a frame
      for (int k = 0; k < SLICES; k++) begin
        e.err_order += saturate(e.slice_order[k], SLICE_ERROR_LIMIT);
        e.err_overflow += saturate(e.slice_overflow[k], SLICE_ERROR_LIMIT);
      end

      // the bank keeps the rows this frame delivered; rows sent after the peaks of a short
      // frame carry data of their own
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        if (beat < f.rows_before) begin
          bank_known[e.number%2][beat] = 1;
          for (int b = 0; b < 8; b++) begin
            bank_image[e.number%2][beat][b] = f.image[beat/2][8*(beat%2)+b];
          end
        end else if (beat < f.rows_before + f.rows_after) begin
          bank_known[e.number%2][beat] = 0;
        end
      end

      total_rows = f.rows_before + f.rows_after;
      if (total_rows < ROW_BEATS) begin
        e.err_format = 1;
      end else begin
        e.err_format = total_rows - ROW_BEATS;
      end

      e.trailer = '0;
      e.trailer[15:0] = e.number[15:0];
      e.trailer[31:16] = e.peak_count[15:0];
      e.trailer[47:32] = e.detections[15:0];
      e.trailer[63:48] = e.dropped[15:0];
      e.trailer[64] = e.lost;
      e.trailer[65] = e.chirp;
      e.trailer[66] = e.no_candidates;

      for (int k = 0; k < SLICES; k++) begin
        prev_lo[k] = cur_lo[k];
        prev_own[k] = cur_own[k];
        prev_hi[k] = cur_hi[k];
      end
      has_previous = 1;
      previous_chirp = f.chirp;
      lost_pending = 0;
      frame_number++;

      total_frames++;
      total_peaks += e.peak_count;
      total_detections += e.detections;
      total_dropped += e.dropped;
      total_order = saturate(total_order + e.err_order, COUNTER_LIMIT);
      total_overflow = saturate(total_overflow + e.err_overflow, COUNTER_LIMIT);
      total_format = saturate(total_format + e.err_format, COUNTER_LIMIT);
      return e;
    endfunction
  endclass

endpackage
