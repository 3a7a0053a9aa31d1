module rdh_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdh_model_pkg::*;
  import rdh_tb_stimulus_pkg::*;

  typedef struct {
    logic [127:0] data;
    logic [1:0] user;
    bit last;
    int id;
    int seq;
    bit first;
  } beat_t;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 1.0;
  longint cycle = 0;
  longint hcycle = 0;

  // ports
  logic [127:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  logic [34:0] scan_out;

  // a single slave, so the bus ready is its own ready
  assign ahb_hready = ahb_hreadyout;

  rdh_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // fabric clock at 400 MHz, offset so that its edges drift against the core clock
  initial begin
    #0.37;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  // run state
  rdh_model model;
  expect_c exp_q[$];
  expect_c by_id[int];
  beat_t in_q[$];
  beat_t deferred[$];
  config_t core_set;
  config_t reg_set;
  string test_name;
  int errors = 0;
  int seed = 1;
  longint watchdog_cycles = 200000;
  int valid_gap_pct = 0;
  int ready_low_pct = 0;
  bit hold_ready_low = 0;
  int stretch_period = 0;
  int stretch_low = 0;
  bit checking = 0;
  bit core_reset_window = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = -1000;
  bit fabric_reset_window = 0;
  longint fabric_fall_hcycle = 0;
  bit clk_reset_acted = 0;
  bit hclk_reset_acted = 0;
  int latency_worst = -1;

  // bus inputs change this long after the rising edge, because a flop on a gated clock could
  // otherwise take a value driven at that same edge in the simulator
  localparam real DRIVE_DELAY = 0.1;

  // a beat of a dropped frame may still leave in the cycles before m_axis_tvalid must fall
  localparam int RESET_SETTLE = 6;
  int trailers_seen = 0;

  localparam int ERROR_LIMIT = 10;

  // every check reports here and not through $error, which one simulator stops at and another
  // runs past, so that the verdict at the end counts it
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0t ERROR cycle %0d: %s", $time, cycle, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // stream inputs change at the falling edge, for the same reason, and without the extra time
  // step of a delay after every rising edge, which costs a third of the run time
  logic [127:0] drive_tdata = '0;
  logic [1:0] drive_tuser = '0;
  logic drive_tlast = 1'b0;
  logic drive_tvalid = 1'b0;
  logic drive_tready = 1'b0;

  always @(negedge clk) begin
    s_axis_tvalid <= drive_tvalid;
    s_axis_tdata <= drive_tdata;
    s_axis_tuser <= drive_tuser;
    s_axis_tlast <= drive_tlast;
    m_axis_tready <= drive_tready;
  end

  // stream input driver
  beat_t current;
  bit presenting = 0;

  always @(posedge clk) begin
    bit taken;
    taken = s_axis_tvalid && s_axis_tready;
    if (core_reset_window) begin
      if (taken && cycle - reset_fall_cycle >= 2) begin
        fail($sformatf("s_axis beat taken %0d cycles into a core reset", cycle - reset_fall_cycle));
      end
      if (taken) begin
        presenting = 0;
      end
      if (!presenting && in_q.size() > 0) begin
        current = in_q.pop_front();
        presenting = 1;
      end
      drive_tvalid = 1'b1;
      if (presenting) begin
        drive_tdata = current.data;
        drive_tuser = current.user;
        drive_tlast = current.last;
      end else begin
        drive_tdata = {$urandom, $urandom, $urandom, $urandom};
        drive_tuser = 2'($urandom);
        drive_tlast = 1'($urandom);
      end
    end else begin
      if (taken) begin
        if (!presenting) begin
          fail("s_axis beat taken while the bench offered no frame data");
        end else if (cycle - reset_rise_cycle <= 16) begin
          fail($sformatf("s_axis beat taken %0d cycles after the core reset pin rose", cycle - reset_rise_cycle));
          beat_taken(current);
        end else begin
          beat_taken(current);
        end
        presenting = 0;
      end
      if (!presenting && in_q.size() > 0 && int'($urandom_range(99, 0)) >= valid_gap_pct) begin
        current = in_q.pop_front();
        presenting = 1;
        if (current.seq == 0) begin
          by_id[current.id].first_peak_offered = cycle;
        end
      end
      drive_tvalid = presenting;
      drive_tdata = current.data;
      drive_tuser = current.user;
      drive_tlast = current.last;
    end
  end

  function automatic void beat_taken(beat_t b);
    expect_c e;
    e = by_id[b.id];
    if (b.first) begin
      e.first_taken = cycle;
      e.first_taken_ns = $realtime;
    end
    if (b.seq == 0) begin
      e.first_peak_ns = $realtime;
    end
    if (b.seq >= 0) begin
      e.taken_cycle[b.seq] = cycle;
      e.last_peak_taken = cycle;
      e.last_peak_ns = $realtime;
    end
    e.last_taken = cycle;
    e.last_taken_ns = $realtime;
    e.beats_taken++;
  endfunction

  // output monitor and scoreboard
  always @(posedge clk) begin
    if (checking && m_axis_tvalid && m_axis_tready) begin
      check_output(m_axis_tdata, m_axis_tuser, m_axis_tlast);
    end
    if (core_reset_window && cycle - reset_fall_cycle >= RESET_SETTLE && m_axis_tvalid) begin
      fail($sformatf("m_axis_tvalid high %0d cycles after rst_n fell", cycle - reset_fall_cycle + 1));
    end
    drive_tready = !hold_ready_low && int'($urandom_range(99, 0)) >= ready_low_pct &&
                     !(stretch_period > 0 && cycle % stretch_period < stretch_low);
  end

  // a beat offered and not taken stays offered, unchanged, until it is taken
  logic [127:0] offered_data;
  logic [1:0] offered_user;
  logic offered_last;
  bit offered_stalled = 0;

  always @(posedge clk) begin
    if (offered_stalled && !core_reset_window && rst_n) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell while its beat was not taken");
      end else if (m_axis_tdata !== offered_data || m_axis_tuser !== offered_user ||
                   m_axis_tlast !== offered_last) begin
        fail($sformatf("m_axis beat changed while not taken: %s became %s", describe_detection(offered_data),
                       describe_detection(m_axis_tdata)));
      end
    end
    offered_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    offered_data = m_axis_tdata;
    offered_user = m_axis_tuser;
    offered_last = m_axis_tlast;
  end

  function automatic void check_output(logic [127:0] data, logic [1:0] user, logic last);
    expect_c e;
    if (exp_q.size() == 0) begin
      fail($sformatf("output beat with no frame expected: user %b %s", user,
                     user[0] ? describe_trailer(data) : describe_detection(data)));
      return;
    end
    e = exp_q[0];
    if (user[1] !== e.chirp) begin
      fail($sformatf("frame %0d: m_axis_tuser[1] is %b, chirp is %0d", e.number, user[1], e.chirp));
    end
    if (user[0] === 1'b0) begin
      int seq;
      int k;
      int position;
      if (last !== 1'b0) begin
        fail($sformatf("frame %0d: m_axis_tlast high on a detection", e.number));
      end
      if (data[127:112] !== 16'(e.number)) begin
        fail($sformatf("detection of frame %0d while frame %0d is open (%0d detections outstanding): %s",
                       data[127:112], e.number, e.outstanding(), describe_detection(data)));
        return;
      end
      seq = int'(data[107:96]);
      if (seq >= e.peak_count) begin
        fail($sformatf("frame %0d: detection with sequence %0d beyond the frame's %0d peaks", e.number, seq,
                       e.peak_count));
        return;
      end
      k = e.slice_of[seq];
      position = -1;
      for (int j = 0; j < e.det_seq[k].size(); j++) begin
        if (e.det_seq[k][j] == seq) begin
          position = j;
        end
      end
      if (position < 0) begin
        fail($sformatf("frame %0d slice %0d: detection of peak %0d, which the model %s: %s", e.number, k, seq,
                       e.kept[seq] ? "already saw" : "drops", describe_detection(data)));
        return;
      end
      if (position != 0) begin
        fail($sformatf("frame %0d slice %0d: detection of peak %0d overtakes %0d earlier detections", e.number, k,
                       seq, position));
      end
      if (!detection_matches(e, seq, data, e.det_q[k][position])) begin
        fail($sformatf("%sframe %0d peak %0d: got %s, expected %s%s", case_name(e), e.number, seq,
                       describe_detection(data), describe_detection(e.det_q[k][position]), refinement_options(e, seq)));
      end
      if (e.label != "") begin
        $display("CASE %s: frame %0d peak %0d %s", e.label, e.number, seq, describe_detection(data));
      end
      e.det_q[k].delete(position);
      e.det_seq[k].delete(position);
      e.out_cycle[seq] = cycle;
      if (e.first_out < 0) begin
        e.first_out = cycle;
      end
      e.last_out = cycle;
    end else begin
      if (last !== 1'b1) begin
        fail($sformatf("frame %0d: m_axis_tlast low on the trailer", e.number));
      end
      if (e.outstanding() > 0 && !e.droppable) begin
        fail($sformatf("frame %0d: trailer with %0d detections still missing", e.number, e.outstanding()));
      end
      if (data !== e.trailer) begin
        fail($sformatf("frame %0d: trailer %s, expected %s", e.number, describe_trailer(data),
                       describe_trailer(e.trailer)));
      end
      e.trailer_cycle = cycle;
      trailers_seen++;
      $display("FRAME %0d chirp %0d: %0d peaks, %0d detections, %0d dropped, %0d resolved, trailer at cycle %0d",
               e.number, e.chirp, e.peak_count, e.detections, e.dropped, e.resolved_count, cycle);
      void'(exp_q.pop_front());
    end
  endfunction

  // an early peak may take any refinement that the rows still to come allow
  function automatic bit detection_matches(expect_c e, int seq, logic [127:0] data, logic [127:0] expected);
    if (data === expected) begin
      return 1;
    end
    foreach (e.option_seq[i]) begin
      if (e.option_seq[i] == seq) begin
        expected[12:0] = 13'(e.option_refinement[i] / 256);
        expected[23:16] = 8'(e.option_refinement[i] % 256);
        if (data === expected) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic string refinement_options(expect_c e, int seq);
    string text;
    text = "";
    foreach (e.option_seq[i]) begin
      if (e.option_seq[i] == seq) begin
        text = {text, $sformatf(" %0d/%0d", e.option_refinement[i] / 256, e.option_refinement[i] % 256)};
      end
    end
    return (text == "") ? "" : {", or with range/azimuth one of", text};
  endfunction

  function automatic string case_name(expect_c e);
    return (e.label == "") ? "" : {"case ", e.label, ": "};
  endfunction

  // reset monitors
  always @(posedge clk) begin
    if (!rst_n && cycle - reset_fall_cycle >= 8) begin
      clk_reset_acted <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn && hcycle - fabric_fall_hcycle >= 8) begin
      hclk_reset_acted <= 1'b1;
    end
    if (fabric_reset_window && hcycle - fabric_fall_hcycle >= 3 && ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout low during a fabric reset");
    end
    if (hclk_reset_acted && ahb_hresp !== 1'b0) begin
      fail("ahb_hresp is not OKAY");
    end
  end

  // no control output is unknown once reset has acted (four-state runs)
  always @(posedge clk) begin
    if (clk_reset_acted) begin
      assert (!$isunknown({s_axis_tready, m_axis_tvalid}))
      else fail("unknown s_axis_tready or m_axis_tvalid after reset");
      assert (!m_axis_tvalid || !$isunknown({m_axis_tlast, m_axis_tuser}))
      else fail("unknown m_axis_tlast or m_axis_tuser on a valid beat");
    end
  end

  always @(posedge hclk) begin
    if (hclk_reset_acted) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
      else fail("unknown ahb_hreadyout or ahb_hresp after reset");
    end
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles, %0d frames open, %0d beats queued", test_name, cycle,
               exp_q.size(), in_q.size());
      $error("watchdog");
      $finish;
    end
  end

  // a design that stops taking and sending beats while frames are open fails at once, and
  // not by the run's time limit
  localparam int STALL_LIMIT = 2000;
  int idle_cycles = 0;
  int idle_worst = 0;

  always @(posedge clk) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) || core_reset_window || !rst_n ||
        hold_ready_low || (in_q.size() == 0 && !presenting && exp_q.size() == 0)) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles > idle_worst) begin
        idle_worst = idle_cycles;
      end
      if (idle_cycles >= STALL_LIMIT) begin
        $display("BENCH FAIL %s: stall, no beat taken or sent for %0d cycles, %0d frames open, %0d beats queued",
                 test_name, idle_cycles, exp_q.size(), in_q.size());
        $error("stall");
        $finish;
      end
    end
  end

  // frame traffic
  function automatic beat_t make_beat(expect_c e, logic [127:0] data, bit peak, int seq, bit first, bit noise,
                                      bit chirp);
    beat_t b;
    b.data = data;
    b.user[0] = peak;
    b.user[1] = (noise && !first) ? 1'($urandom) : chirp;
    b.last = 0;
    b.id = e.id;
    b.seq = seq;
    b.first = first;
    return b;
  endfunction

  // model the frame with the set the core holds and queue its beats; peaks beyond
  // peaks_now wait in the deferred queue
  function automatic expect_c send_frame(frame_c f, int peaks_now = -1);
    expect_c e;
    beat_t beats[$];
    logic [127:0] data;
    int rows;
    e = model.process(f, core_set);
    exp_q.push_back(e);
    by_id[e.id] = e;
    rows = 0;
    foreach (f.peaks[j]) begin
      push_rows(e, f, f.rows_ahead_of(j), rows, beats);
      data = peak_beat(f.peaks[j]);
      if (f.noise) begin
        data[11:9] = 3'($urandom);
        data[31:23] = 9'($urandom);
        data[127:48] = {$urandom, $urandom, 16'($urandom)};
      end
      beats.push_back(make_beat(e, data, 1, j, beats.size() == 0, f.noise, f.chirp));
    end
    push_rows(e, f, f.rows_before, rows, beats);
    for (int i = 0; i < f.rows_after; i++) begin
      beats.push_back(make_beat(e, {$urandom, $urandom, $urandom, $urandom}, 0, -1, beats.size() == 0, f.noise,
                                f.chirp));
    end
    beats[beats.size()-1].last = 1;
    e.beats_total = beats.size();
    foreach (beats[i]) begin
      if (peaks_now >= 0 && beats[i].seq >= peaks_now) begin
        deferred.push_back(beats[i]);
      end else begin
        in_q.push_back(beats[i]);
      end
    end
    return e;
  endfunction

  // row beats of the image up to count, beyond the 1,024th random
  function automatic void push_rows(expect_c e, frame_c f, int count, ref int rows, ref beat_t beats[$]);
    logic [127:0] data;
    while (rows < count) begin
      data = (rows < ROW_BEATS) ? f.row_beat(rows) : {$urandom, $urandom, $urandom, $urandom};
      beats.push_back(make_beat(e, data, 0, -1, beats.size() == 0, f.noise, f.chirp));
      rows++;
    end
  endfunction

  function automatic void release_beats(int count);
    for (int i = 0; i < count && deferred.size() > 0; i++) begin
      in_q.push_back(deferred.pop_front());
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_input_drained(int limit = 20000);
    int waited;
    waited = 0;
    while (in_q.size() > 0 || presenting) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("input stalls with %0d beats queued", in_q.size()));
        return;
      end
    end
  endtask

  task automatic wait_taken(expect_c e, int limit = 20000);
    int waited;
    waited = 0;
    while (e.beats_taken < e.beats_total) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("frame %0d: %0d of %0d beats taken", e.number, e.beats_taken, e.beats_total));
        return;
      end
    end
  endtask

  task automatic wait_peak_taken(expect_c e, int seq, int limit = 20000);
    int waited;
    waited = 0;
    while (e.taken_cycle[seq] < 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("frame %0d: peak %0d never taken", e.number, seq));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (in_q.size() > 0 || presenting || exp_q.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("output stalls: %0d frames open, first frame %0d with %0d detections outstanding",
                       exp_q.size(), exp_q.size() ? exp_q[0].number : -1,
                       exp_q.size() ? exp_q[0].outstanding() : 0));
        return;
      end
    end
  endtask

  // ahb-lite master; the bus is sampled at the falling edge before each rising edge, because a
  // task resumed by a rising edge may already see that edge's register updates in the simulator
  task automatic ahb_edge(output logic ready, output logic [31:0] rdata);
    @(negedge hclk);
    ready = ahb_hready;
    rdata = ahb_hrdata;
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit now = 0, input logic [2:0] size = 3'd2);
    int waited;
    logic ready;
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    ahb_hsize <= size;
    waited = 0;
    do begin
      ahb_edge(ready, rdata);
      waited++;
    end while (ready !== 1'b1 && waited < 200);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? wdata : 32'($urandom);
    do begin
      ahb_edge(ready, rdata);
      waited++;
    end while (ready !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      fail($sformatf("ahb transfer to %h never completes", address));
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] ignored;
    ahb_access(1, address, wdata, ignored);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] rdata);
    ahb_access(0, address, '0, rdata);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic write_config(config_t c);
    ahb_write(ADDR_SCALE_A, 32'(c.scale_a));
    ahb_write(ADDR_SPAN_A, 32'(c.span_a));
    ahb_write(ADDR_SCALE_B, 32'(c.scale_b));
    ahb_write(ADDR_SPAN_B, 32'(c.span_b));
    ahb_write(ADDR_MATCH_GATE, gate_word(c.gr, c.ga, c.gv));
    ahb_write(ADDR_SUPP_GATE, gate_word(c.hr, c.ha, c.hv));
    reg_set = c;
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    fail("COMMIT_BUSY never falls");
  endtask

  task automatic commit();
    ahb_write(ADDR_CTRL, 32'h1);
    wait_commit_idle();
    core_set = reg_set;
  endtask

  task automatic commit_config(config_t c);
    write_config(c);
    commit();
  endtask

  task automatic check_config_registers(config_t c);
    ahb_expect(ADDR_SCALE_A, 32'(c.scale_a));
    ahb_expect(ADDR_SPAN_A, 32'(c.span_a));
    ahb_expect(ADDR_SCALE_B, 32'(c.scale_b));
    ahb_expect(ADDR_SPAN_B, 32'(c.span_b));
    ahb_expect(ADDR_MATCH_GATE, gate_word(c.gr, c.ga, c.gv));
    ahb_expect(ADDR_SUPP_GATE, gate_word(c.hr, c.ha, c.hv));
  endtask

  // counters after the traffic has settled; snapshots are at most about 20 hclk cycles old
  task automatic check_status();
    wait_idle();
    repeat (80) @(posedge hclk);
    ahb_expect(ADDR_STATUS, 32'h2);
    ahb_expect(ADDR_FRAMES, 32'(model.total_frames % 65536));
    ahb_expect(ADDR_PEAKS, 32'(model.total_peaks % 65536));
    ahb_expect(ADDR_DETECTIONS, 32'(model.total_detections % 65536));
    ahb_expect(ADDR_DROPPED, 32'(model.total_dropped % 65536));
    ahb_expect(ADDR_ERR_ORDER, 32'(model.total_order));
    ahb_expect(ADDR_ERR_OVERFLOW, 32'(model.total_overflow));
    ahb_expect(ADDR_ERR_FORMAT, 32'(model.total_format));
  endtask

  // core reset with beats offered throughout; frame 0 is offered from the cycle the pin rises
  task automatic core_reset(int low_cycles, frame_c first_frame, output expect_c first_expect);
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    core_reset_window = 1;
    foreach (exp_q[i]) begin
      exp_q[i].droppable = 1;
    end
    in_q.delete();
    deferred.delete();
    wait_cycles(imax(low_cycles - 1, RESET_SETTLE + 2));
    exp_q.delete();
    model.core_reset();
    first_expect = send_frame(first_frame);
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    core_reset_window = 0;
  endtask

  // the pulse variant releases the pin after low_cycles while the bench keeps checking
  task automatic core_reset_pulse(int low_cycles, frame_c first_frame, output expect_c first_expect);
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    core_reset_window = 1;
    foreach (exp_q[i]) begin
      exp_q[i].droppable = 1;
    end
    in_q.delete();
    deferred.delete();
    wait_cycles(low_cycles);
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    wait_cycles(RESET_SETTLE + 2 - low_cycles);
    exp_q.delete();
    model.core_reset();
    first_expect = send_frame(first_frame);
    @(negedge clk);
    core_reset_window = 0;
  endtask

  task automatic start_resets();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(24);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    checking = 1;
    wait_commit_idle();
  endtask

  function automatic frame_c scene_frame(bit chirp, ref target_t targets[$], input int clutter, input config_t c);
    frame_c f;
    peak_t peaks[$];
    f = random_frame(chirp);
    foreach (targets[i]) begin
      peaks.push_back(target_peak(targets[i], c, chirp));
    end
    for (int i = 0; i < clutter; i++) begin
      peaks.push_back(clutter_peak(0, BINS - 1));
    end
    arrange(f, peaks, 0);
    return f;
  endfunction

  function automatic void make_targets(ref target_t targets[$], input int count, input int speed);
    targets.delete();
    for (int i = 0; i < count; i++) begin
      targets.push_back(random_target(1, BINS - 2, speed));
    end
  endfunction

  // frames: ordinary traffic, both banks written twice, register reads
  task automatic test_frames();
    target_t targets[$];
    bit chirps[8] = '{0, 1, 0, 1, 0, 0, 1, 0};
    frame_c f;
    config_t c;
    expect_c wide;
    expect_c folded;
    ahb_expect(ADDR_ID, ID_VALUE);
    check_config_registers(default_config());
    make_targets(targets, 24, 3000);
    for (int i = 0; i < 8; i++) begin
      f = scene_frame(chirps[i], targets, (i == 3) ? 0 : 16, core_set);
      if (i == 3) begin
        f.peaks.delete();
      end
      f.noise = 1;
      void'(send_frame(f));
      move_targets(targets);
    end

    // spans 2:1 and 1:2, the widest pair allowed
    c = default_config();
    c.scale_a = 32;
    c.span_a = 4096;
    c.scale_b = 16;
    c.span_b = 2048;
    wait_input_drained();
    commit_config(c);
    make_targets(targets, 24, 9000);
    for (int i = 0; i < 3; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 8, core_set)));
      move_targets(targets);
    end
    c.scale_a = 16;
    c.span_a = 2048;
    c.scale_b = 32;
    c.span_b = 4096;
    wait_input_drained();
    commit_config(c);
    for (int i = 3; i < 6; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 8, core_set)));
      move_targets(targets);
    end

    // a wide velocity gate on an odd frame of span 4096 whose records have span 2048, so
    // that every hypothesis meets each record with a residue near 1000, found only when the
    // difference folds at 1024 and not at the upper bound of the frame before
    c.span_a = 2048;
    c.scale_a = 16;
    c.span_b = 4096;
    c.scale_b = 32;
    c.gv = 1000;
    wait_input_drained();
    commit_config(c);
    if (model.frame_number % 2 == 1) begin
      void'(send_frame(random_frame(1)));
    end
    f = random_frame(0);
    for (int k = 0; k < SLICES; k++) begin
      f.peaks.push_back(make_peak(SLICE_BINS * k + 20, 3 + k, -29 - k % 7, 2000 + k));
    end
    void'(send_frame(f));
    f = random_frame(1);
    for (int k = 0; k < SLICES; k++) begin
      f.peaks.push_back(make_peak(SLICE_BINS * k + 20, 3 + k, 18, 2100 + k));
    end
    wide = send_frame(f);

    // spans above 16,384, where 2S folds into the lower half of the record span, and only the
    // hypothesis +2 meets each record
    c.span_a = 30772;
    c.scale_a = 240;
    c.span_b = 16386;
    c.scale_b = 128;
    c.gv = 150;
    wait_input_drained();
    commit_config(c);
    f = random_frame(1);
    for (int k = 0; k < SLICES; k++) begin
      f.peaks.push_back(make_peak(SLICE_BINS * k + 30, 5, -42, 2200 + k));
    end
    void'(send_frame(f));
    f = random_frame(0);
    for (int k = 0; k < SLICES; k++) begin
      f.peaks.push_back(make_peak(SLICE_BINS * k + 30, 5, 63, 2300 + k));
    end
    folded = send_frame(f);
    wait_input_drained();
    commit_config(default_config());

    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_write(ADDR_ID, 32'h1234_5678);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_write(ADDR_FRAMES, 32'hFFFF);
    ahb_expect(12'h00C, 0);
    ahb_write(12'h028, 32'hFFFF_FFFF);
    ahb_expect(12'h028, 0);
    ahb_expect(12'h02C, 0);
    ahb_expect(12'h04C, 0);
    ahb_expect(12'h100, 0);
    ahb_expect(12'hFFC, 0);
    check_status();
    check_config_registers(default_config());
    if (wide.resolved_count != 6) begin
      fail($sformatf("model: %0d wide-gate probes resolve, expected 6", wide.resolved_count));
    end
    if (folded.resolved_count != SLICES) begin
      fail($sformatf("model: %0d probes of span 30772 resolve, expected %0d", folded.resolved_count, SLICES));
    end
  endtask

  // dense: neighbourhoods beyond MATCH_WINDOW and frames of fresh neighbourhoods, timed against the rule
  task automatic dense_burst(frame_c f);
    expect_c e;
    wait_idle();
    wait_cycles(40);
    e = send_frame(f);
    wait_idle();
    check_burst("DENSE", e);
  endtask

  function automatic void check_burst(string label, expect_c e);
    longint rule;
    longint measured;
    rule = LATENCY_LIMIT;
    foreach (e.cycles[i]) begin
      rule += e.cycles[i];
    end
    measured = e.last_out - e.taken_cycle[0];
    $display("%s frame %0d: %0d peaks, mean neighbourhood %0.1f, fresh records %0d, measured %0d cycles, rule %0d (%0.2f and %0.2f cycles a peak)",
             label, e.number, e.peak_count, mean(e.neighbourhood), sum(e.fresh), measured, rule,
             real'(measured) / e.peak_count, real'(rule - LATENCY_LIMIT) / e.peak_count);
    if (e.last_out < 0 || measured > rule) begin
      fail($sformatf("frame %0d: burst takes %0d cycles, beyond 26 + sum of cycles(p) = %0d", e.number, measured,
                     rule));
    end
  endfunction

  function automatic int sum(int values[]);
    int total;
    total = 0;
    foreach (values[i]) begin
      total += values[i];
    end
    return total;
  endfunction

  function automatic real mean(int values[]);
    return values.size() ? real'(sum(values)) / values.size() : 0.0;
  endfunction

  function automatic frame_c slice_frame(bit chirp, int base, int first, int last, int step, int beams[],
                                          int doppler, int magnitude);
    frame_c f;
    peak_t peaks[$];
    f = random_frame(chirp);
    for (int bin = first; bin <= last; bin += step) begin
      foreach (beams[j]) begin
        peaks.push_back(make_peak(base + bin, beams[j], doppler + j % 2, magnitude + bin));
      end
    end
    arrange(f, peaks, 1);
    return f;
  endfunction

  // groups of four bins with two records a bin, six bins apart, so that each probe in the next
  // frame finds exactly 2W records that the store does not hold
  function automatic frame_c group_frame(bit chirp, int base, bit probe);
    frame_c f;
    f = random_frame(chirp);
    for (int g = 4; g + 3 < SLICE_BINS - 2; g += 6) begin
      if (probe) begin
        f.peaks.push_back(make_peak(base + g + 1, 6, -7, 2500 + g));
      end else begin
        for (int bin = g; bin < g + 4; bin++) begin
          for (int j = 0; j < STORE_DEPTH / 4; j++) begin
            f.peaks.push_back(make_peak(base + bin, 5 + 2 * j, -8 + j, 2000 + bin));
          end
        end
      end
    end
    return f;
  endfunction

  task automatic test_dense();
    config_t c;
    c = default_config();
    c.hr = 0;
    c.ha = 0;
    c.hv = 0;
    commit_config(c);

    // slice 2: four records a bin, so each neighbourhood holds 20, more than the store, and is read afresh
    dense_burst(slice_frame(0, 128, 4, 27, 1, '{1, 5, 9, 13}, 10, 1000));
    dense_burst(slice_frame(1, 128, 4, 27, 1, '{1, 5, 9, 13}, 11, 1100));

    // slice 2 again: peaks five bins apart, every neighbourhood fresh
    dense_burst(slice_frame(0, 128, 6, 26, 5, '{5}, 11, 2000));

    // slice 7: one record a bin, then two peaks a bin over neighbourhoods of five, more than W
    dense_burst(slice_frame(1, 448, 4, 59, 1, '{7}, -20, 3000));
    dense_burst(slice_frame(0, 448, 4, 59, 1, '{8, 10}, -22, 3100));

    // slice 5: probes each bringing 2W fresh records, which fit the store
    dense_burst(group_frame(1, 320, 0));
    dense_burst(group_frame(0, 320, 1));
    dense_lists();
    rebuilt_lists();

    // probes out of order over every slice, so the candidate store jumps back, in both banks.
    // Long output stalls hold the slices with a probe at the matcher head.
    wait_idle();
    c = core_set;
    c.gr = 2;
    c.ga = 0;
    commit_config(c);
    stretch_period = 250;
    stretch_low = 150;
    for (int i = 0; i < 2; i++) begin
      void'(send_frame(record_frame(!i[0], 300, core_set)));
      void'(send_frame(shuffled_probe_frame(i[0], 300, core_set)));

      // an empty frame moves the second pair onto the other list bank
      if (i == 0) begin
        void'(send_frame(random_frame(1)));
      end
    end
    wait_idle(40000);
    stretch_period = 0;
  endtask

  // slice 0: each probe finds its record only at one end of its neighbourhood, so that a wrong
  // index entry, range gate or list word leaves it unresolved
  task automatic dense_lists();
    config_t c;
    frame_c f;
    expect_c e;
    expect_c chain[$];
    int steps[4] = '{-2, -2, 2, 2};
    int shift;
    wait_idle();
    c = core_set;
    c.ga = 0;
    c.gr = 2;
    commit_config(c);

    // records at every bin, then probes two bins above and two bins below, in both banks
    shift = 100;
    timed_frame(track_frame(0, shift, core_set), e);
    foreach (steps[i]) begin
      shift += steps[i];
      timed_frame(track_frame(!i[0], shift, core_set), e);
      chain.push_back(e);
    end

    // range gate 5, probes five bins off
    wait_input_drained();
    c.gr = 5;
    commit_config(c);
    f = short_frame(1, SLICE_BINS);
    for (int r = 1; r < SLICE_BINS; r += 4) begin
      f.peaks.push_back(track_peak(r, shift + r + ((r % 8 == 1) ? -5 : 5), core_set, 1, 1500 + r));
    end
    timed_frame(f, e);
    chain.push_back(e);

    // range gate 0 over 192 records a frame, past the middle of both list banks
    wait_input_drained();
    c.gr = 0;
    commit_config(c);
    for (int i = 0; i < 3; i++) begin
      timed_frame(heavy_frame(i[0], 48, core_set), e);
      chain.push_back(e);
    end
    expect_resolved_count(chain, '{67, 64, 63, 63, 14, 0, 192, 192});
  endtask

  // slices 1 and 2: a list that ends at bin offset 27, then a list at every bin in the same bank,
  // so that the index of the second must not keep entries of the first. The probes step back
  // below the candidate store's lower bound after each hit, and are timed against the slice rate.
  task automatic rebuilt_lists();
    config_t c;
    expect_c e;
    wait_idle();
    c = core_set;
    c.ga = 0;
    c.gr = 2;
    commit_config(c);
    void'(send_frame(pair_record_frame(1, 700, core_set, 27)));
    void'(send_frame(pair_record_frame(1, 700, core_set, SLICE_BINS - 1)));
    timed_frame(step_back_probe_frame(0, 700, core_set), e);
    if (e.resolved_count != e.peak_count) begin
      fail($sformatf("model: frame %0d resolves %0d of its %0d probes", e.number, e.resolved_count, e.peak_count));
    end
  endtask

  // alone in the top, so that a neighbourhood read afresh or a store that loses its place shows
  // as time beyond the slice rate
  task automatic timed_frame(frame_c f, output expect_c e);
    wait_idle();
    wait_cycles(40);
    e = send_frame(f);
    wait_idle();
    check_burst("LISTS", e);
  endtask

  function automatic void expect_resolved_count(expect_c frames[$], int counts[]);
    foreach (counts[i]) begin
      if (frames[i].resolved_count != counts[i]) begin
        fail($sformatf("model: frame %0d resolves %0d peaks, expected %0d", frames[i].number,
                       frames[i].resolved_count, counts[i]));
      end
    end
  endfunction

  // latency: isolated peaks, each alone in the top, each with W records that the store does not
  // hold, some behind many stale records, and three rows to fetch
  function automatic void add_records(ref peak_t peaks[$], input int first, input int spread, input int a,
                                      input int d, input int m);
    for (int j = 0; j < MATCH_WINDOW; j++) begin
      peaks.push_back(make_peak(first + (j * spread) / MATCH_WINDOW, a, d, m));
    end
  endfunction

  task automatic test_latency();
    frame_c f;
    peak_t peaks[$];
    expect_c e;
    f = random_frame(0);
    add_records(peaks, 0, 3, 4, 12, 5000);
    add_records(peaks, 62, 2, 6, -30, 4000);
    add_records(peaks, 156, 5, 8, -5, 3000);
    for (int bin = 194; bin < 234; bin++) begin
      peaks.push_back(make_peak(bin, 9, 3, 100 + bin));
    end
    add_records(peaks, 240, 5, 8, -5, 3000);
    for (int bin = 258; bin < 298; bin++) begin
      peaks.push_back(make_peak(bin, 3, -9, 100 + bin));
    end
    add_records(peaks, 320, 2, 2, 40, 6000);
    add_records(peaks, 348, 5, 8, -5, 3000);
    add_records(peaks, 422, 5, 8, -5, 3000);
    add_records(peaks, 509, 3, 11, 60, 7000);
    arrange(f, peaks, 1);
    void'(send_frame(f));
    wait_idle();

    f = random_frame(1);
    f.peaks.push_back(make_peak(0, 4, 11, 5000));
    f.peaks.push_back(make_peak(64, 6, -27, 4000));
    f.peaks.push_back(make_peak(158, 8, -4, 3000));
    f.peaks.push_back(make_peak(242, 8, -4, 3000));
    f.peaks.push_back(make_peak(319, 2, 36, 6000));
    f.peaks.push_back(make_peak(350, 8, -4, 3000));
    f.peaks.push_back(make_peak(394, 13, 0, 3000));
    f.peaks.push_back(make_peak(424, 8, -4, 3000));
    f.peaks.push_back(make_peak(511, 11, 53, 7000));
    e = send_frame(f, 0);
    wait_taken_rows(e);
    foreach (f.peaks[i]) begin
      int latency;
      release_beats(1);
      wait_peak_taken(e, i);
      wait_output(e, i);
      latency = int'(e.out_cycle[i] - e.taken_cycle[i]);
      $display("LATENCY peak %0d bin %0d slice %0d: neighbourhood %0d, fresh %0d, rows %0d, %0d cycles", i,
               f.peaks[i].r, e.slice_of[i], e.neighbourhood[i], e.fresh[i], e.fetched[i], latency);
      if (e.out_cycle[i] >= 0) begin
        latency_worst = imax(latency_worst, latency);
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("peak %0d: latency %0d cycles beyond %0d", i, latency, LATENCY_LIMIT));
        end
      end
      wait_cycles(8);
    end
    wait_idle();
    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  task automatic wait_taken_rows(expect_c e);
    wait_input_drained();
    wait_cycles(4);
    while (exp_q.size() > 0 && exp_q[0] != e) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_output(expect_c e, int seq, int limit = 400);
    int waited;
    waited = 0;
    while (e.out_cycle[seq] < 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("frame %0d: no detection for isolated peak %0d", e.number, seq));
        return;
      end
    end
  endtask

  // edges: targets crossing every slice edge, equal detections and the C/A/B case at boundaries
  task automatic test_edges();
    frame_c f;
    peak_t peaks[$];
    expect_c equal;
    expect_c shifted;
    expect_c window;
    expect_c suppressed;
    expect_c waited[4];
    int halo_values[SLICES][BEAMS];
    int up_u[SLICES];
    int down_u[SLICES];
    for (int k = 1; k < SLICES; k++) begin
      up_u[k] = random_in(-4000, 4000);
      down_u[k] = random_in(-4000, 4000);
    end
    for (int i = 0; i < 4; i++) begin
      target_t t;
      f = random_frame(i[0]);
      peaks.delete();
      for (int k = 1; k < SLICES; k++) begin
        t.r = SLICE_BINS * k - 1 + i[0];
        t.a = 3;
        t.u = up_u[k];
        t.m = 9000 + k;
        peaks.push_back(target_peak(t, core_set, i[0]));
        t.r = SLICE_BINS * k - i[0];
        t.a = 11;
        t.u = down_u[k];
        t.m = 8000 + k;
        peaks.push_back(target_peak(t, core_set, i[0]));
      end
      arrange(f, peaks, 0);
      void'(send_frame(f));
    end
    f = random_frame(0);
    peaks.delete();
    for (int i = 0; i < 20; i++) begin
      peaks.push_back(clutter_peak(140, 250));
    end
    arrange(f, peaks, 0);
    void'(send_frame(f));
    f = random_frame(1);
    f.peaks.push_back(make_peak(62, 2, 20, 5000));
    f.peaks.push_back(make_peak(63, 2, 20, 5000));
    f.peaks.push_back(make_peak(64, 2, 20, 5000));
    f.peaks.push_back(make_peak(63, 10, -17, 100));
    f.peaks.push_back(make_peak(64, 10, -17, 90));
    f.peaks.push_back(make_peak(66, 10, -17, 80));
    f.peaks.push_back(make_peak(318, 5, 7, 7000));
    f.peaks.push_back(make_peak(319, 5, 7, 7000));
    f.peaks.push_back(make_peak(320, 5, 7, 7000));
    equal = send_frame(f);
    f = random_frame(0);
    f.peaks.push_back(make_peak(73, 10, -17, 100));
    f.peaks.push_back(make_peak(74, 10, -17, 90));
    f.peaks.push_back(make_peak(76, 10, -17, 80));
    shifted = send_frame(f);

    // boundary 3 window: the strong entry at bin 254 has left the last eight edge entries when a
    // weaker one within its gates arrives at bin 256, which is therefore kept, and the last entry
    // meets an entry still inside
    f = random_frame(0);
    f.peaks.push_back(make_peak(254, 0, 0, 9000));
    for (int j = 1; j <= STITCH_WINDOW / 2; j++) begin
      f.peaks.push_back(make_peak(254, 0, 10 * j, 100));
      f.peaks.push_back(make_peak(256, 0, -10 * j, 100));
    end
    f.peaks.push_back(make_peak(256, 0, 0, 8000));
    f.peaks.push_back(make_peak(256, 1, 20, 50));
    window = send_frame(f);
    wait_idle();
    expect_kept(equal, '{1, 0, 0, 1, 0, 0, 1, 0, 0});
    expect_kept(shifted, '{1, 0, 0});
    expect_kept(window, '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0});

    // suppressed edge entries in the stitcher window, and edge entries that wait for a busy
    // neighbour, in both directions
    suppressed = send_frame(suppressed_edge_frame(0));
    waited[0] = send_frame(wait_frame(0, 0, 0));
    waited[1] = send_frame(wait_frame(0, 1, 0));
    waited[2] = send_frame(wait_frame(0, 1, 1));
    waited[3] = send_frame(wait_frame(0, 2, 1));
    wait_idle();
    if (suppressed.dropped != 2 * (SLICES - 1)) begin
      fail($sformatf("model: %0d of the suppressed edge frame dropped, expected %0d", suppressed.dropped,
                     2 * (SLICES - 1)));
    end
    foreach (waited[i]) begin
      if (waited[i].dropped != ((i % 2 == 0) ? 4 : 3)) begin
        fail($sformatf("model: wait frame %0d drops %0d", i, waited[i].dropped));
      end
    end

    // halo rows at every slice edge in both banks, each value and then its complement
    for (int k = 0; k < SLICES; k++) begin
      for (int a = 0; a < BEAMS; a++) begin
        halo_values[k][a] = random_in(3, 65532);
      end
    end
    for (int invert = 0; invert < 2; invert++) begin
      for (int i = 0; i < 4; i++) begin
        void'(send_frame(halo_frame(0, i[1], halo_values, invert[0])));
      end
    end

    // stitcher windows on every boundary while the output stalls in long stretches
    wait_idle();
    stretch_period = 250;
    stretch_low = 150;
    for (int i = 0; i < 2; i++) begin
      void'(send_frame(stitch_frame(0, core_set, i[0])));
    end
    wait_idle(60000);
    stretch_period = 0;
    early_peak_case();
    early_slices_case();
  endtask

  // bins 17 to 19 hold content X in frame 0 and Z in frame 2 of the same bank; a peak taken after
  // row beat 2 may find either in each bin, and one after the last row finds Z
  task automatic early_peak_case();
    int ranges[$] = '{284, 285, 288, 291, 292};
    frame_c f;
    expect_c e;
    config_t c;
    config_t saved;
    int found;
    int stray;
    wait_idle();
    saved = core_set;
    c = core_set;
    c.hr = 0;
    c.ha = 0;
    c.hv = 0;
    commit_config(c);
    void'(send_frame(ridge_frame(0, 3000, 1000, 0)));
    void'(send_frame(random_frame(1)));
    f = ridge_frame(0, 1000, 3000, 1);
    f.peaks.push_back(make_peak(18, 9, 0, 700));
    f.peaks.push_back(make_peak(18, 9, 1, 701));
    f.rows_ahead = '{3, ROW_BEATS};
    e = send_frame(f);
    e.label = "peaks before their frame's rows";

    // X gives 284 and Z 291, and a mix of the two bins 288, 285 or 292
    found = 0;
    stray = 0;
    foreach (e.option_seq[i]) begin
      if (e.option_seq[i] == 0 && e.option_refinement[i] % 256 == 144 && holds(ranges, e.option_refinement[i] / 256)) begin
        found++;
      end else begin
        stray++;
      end
    end
    if (e.det_q[0].size() != 2 || e.det_q[0][0][12:0] != 13'd291 || e.det_q[0][1][12:0] != 13'd291 ||
        e.det_q[0][1][23:16] != 8'd144 || found != ranges.size() || stray != 0) begin
      fail($sformatf("model: case %s gives %s and %s, with %0d of the five refinements and %0d others", e.label,
                     describe_detection(e.det_q[0][0]), describe_detection(e.det_q[0][1]), found, stray));
    end
    wait_idle();
    commit_config(saved);
  endtask

  // early peaks in every slice, each slice on a bin of its own. The three rows around a bin of
  // the first frame share offset bits 2 to 5 (12 to 14 in odd slices, 49 to 51 in even ones), so
  // each of those bits is seen set and clear in whichever cache slot a row lands. The second
  // frame's bins read the lower halo rows of slices 1 to 7. A peak after the last row must read
  // the frame's rows, whatever its slice cached for the early peak.
  task automatic early_slices_case();
    int centres[2][SLICES];
    string names[2] = '{"early peaks in every slice, middle rows", "early peaks in every slice, lower halo rows"};
    frame_c f;
    expect_c e[2];
    config_t c;
    config_t saved;
    wait_idle();
    saved = core_set;
    c = core_set;
    c.hr = 0;
    c.ha = 0;
    c.hv = 0;
    commit_config(c);
    for (int k = 0; k < SLICES; k++) begin
      centres[0][k] = SLICE_BINS * k + ((k % 2) ? 13 : 50);
      centres[1][k] = (k == 0) ? 32 : SLICE_BINS * k;
    end

    for (int i = 0; i < 2; i++) begin
      void'(send_frame(ridges_frame(i[0], centres[i], 3000, 1000, 0)));
    end
    for (int i = 0; i < 2; i++) begin
      f = ridges_frame(i[0], centres[i], 1000, 3000, 1);
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < SLICES; k++) begin
          f.peaks.push_back(make_peak(centres[i][k], (5 + 3 * k) % BEAMS, pass, 700 + 10 * pass + k));
          f.rows_ahead.push_back(pass ? ROW_BEATS : 3);
        end
      end
      e[i] = send_frame(f);
      e[i].label = names[i];
    end

    // every late peak kept, with one refinement only
    foreach (e[i]) begin
      foreach (e[i].option_seq[j]) begin
        if (e[i].option_seq[j] >= SLICES) begin
          fail($sformatf("model: case %s, late peak %0d has more than one refinement", e[i].label,
                         e[i].option_seq[j]));
        end
      end
      if (e[i].detections != 2 * SLICES) begin
        fail($sformatf("model: case %s keeps %0d detections", e[i].label, e[i].detections));
      end
    end
    wait_idle();
    commit_config(saved);
  endtask

  // stated outcomes held against the model itself
  function automatic void expect_kept(expect_c e, bit kept[]);
    foreach (kept[i]) begin
      if (e.kept[i] != kept[i]) begin
        fail($sformatf("model: frame %0d peak %0d kept is %0d, expected %0d", e.number, i, e.kept[i],
                       kept[i]));
      end
    end
  endfunction

  // commit: span changes between frames, a commit behind held output, an in-flight frame, a 5:4 span pair
  task automatic test_commit();
    target_t targets[$];
    frame_c f;
    expect_c e;
    config_t c;
    make_targets(targets, 20, 6000);
    c = core_set;
    for (int i = 0; i < 2; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 6, c)));
      move_targets(targets);
    end
    wait_input_drained();
    c.span_b = 3000;
    commit_config(c);
    for (int i = 2; i < 4; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 6, c)));
      move_targets(targets);
    end
    wait_input_drained();

    // frame 4 keeps its set although its output is held and the commit lands at its last peak
    c.hr = 0;
    c.hv = 10;
    write_config(c);
    f = scene_frame(0, targets, 6, core_set);
    add_edge_pairs(f);
    e = send_frame(f);
    wait_peak_taken(e, 0);
    hold_ready_low = 1;
    wait_peak_taken(e, e.peak_count - 2);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_commit_idle();
    core_set = reg_set;
    f = scene_frame(1, targets, 6, core_set);
    add_edge_pairs(f);
    void'(send_frame(f));
    wait_cycles(300);
    hold_ready_low = 0;
    move_targets(targets);
    for (int i = 6; i < 10; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 2, core_set)));
      move_targets(targets);
    end
    void'(send_frame(scene_frame(0, targets, 6, core_set)));
    move_targets(targets);

    // frame 11 is in flight while the span of A changes
    f = scene_frame(1, targets, 40, core_set);
    e = send_frame(f);
    move_targets(targets);
    c = reg_set;
    c.span_a = 2600;
    write_config(c);
    wait_peak_taken(e, 0);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_commit_idle();
    core_set = reg_set;
    for (int i = 12; i < 14; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 6, core_set)));
      move_targets(targets);
    end
    wait_input_drained();

    // spans 5:4, where hypotheses -2 and +2 meet
    c = reg_set;
    c.scale_a = 20;
    c.span_a = 2560;
    c.scale_b = 16;
    c.span_b = 2048;
    commit_config(c);
    foreach (targets[i]) begin
      if (i % 2 == 0) begin
        targets[i].u = (i % 4 == 0) ? 5200 + i : -5150 - i;
      end
    end
    for (int i = 14; i < 17; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 4, core_set)));
      move_targets(targets);
    end
    record_span_case();
    large_quotient_case();
  endtask

  function automatic void add_edge_pairs(frame_c f);
    peak_t peaks[$];
    peaks = f.peaks;
    f.peaks.delete();
    peaks.push_back(make_peak(191, 7, 30, 3000));
    peaks.push_back(make_peak(192, 7, 30, 3000));
    peaks.push_back(make_peak(383, 12, -50, 3000));
    peaks.push_back(make_peak(384, 12, -50, 3001));
    arrange(f, peaks, 0);
  endfunction

  // frame B writes records of span 2,304, then both spans become 23,040, ten times that, so
  // d = 16j folds onto v_c = 0 under every hypothesis and the tie goes to h = 0
  task automatic record_span_case();
    int doppler[SLICES] = '{0, 16, -16, 32, -32, 48, -48, 63};
    frame_c f;
    expect_c e;
    config_t c;
    wait_idle();
    c = default_config();
    c.gr = 0;
    c.ga = 0;
    c.gv = 0;
    c.hr = 0;
    c.ha = 0;
    c.hv = 0;
    commit_config(c);
    for (int i = 0; i < 2; i++) begin
      f = random_frame(i[0]);
      for (int k = 0; k < SLICES; k++) begin
        f.peaks.push_back(make_peak(SLICE_BINS * k + 10, 0, 0, 1));
      end
      void'(send_frame(f));
    end
    wait_idle();

    c.scale_a = 144;
    c.span_a = 23040;
    c.scale_b = 100;
    c.span_b = 23040;
    commit_config(c);
    f = random_frame(0);
    for (int k = 0; k < SLICES; k++) begin
      f.peaks.push_back(make_peak(SLICE_BINS * k + 10, 0, doppler[k], 1));
    end
    e = send_frame(f);
    e.label = "records of a smaller span";
    for (int k = 0; k < SLICES; k++) begin
      logic [127:0] data;
      data = e.det_q[k].size() ? e.det_q[k][0] : '0;
      if (e.det_q[k].size() != 1 || int'($signed(data[55:32])) != 144 * doppler[k] || data[82:80] != 3'd0 ||
          data[83] != (k < SLICES - 1)) begin
        fail($sformatf("model: case records of a smaller span, slice %0d gives %s", k, describe_detection(data)));
      end
    end
  endtask

  // records of span 255 met by a set of scale 255 and span 32,767, so that mu = 128 and q = d
  // over the whole Doppler range. Every record has v = 0 and the velocity gate is 127, so each
  // peak resolves at h = 0, and a wrong residue moves it to another h. The first peak follows
  // its frame start at once and needs the new set's constants.
  task automatic large_quotient_case();
    frame_c f;
    expect_c e;
    config_t c;
    peak_t records[$];
    peak_t peaks[$];
    wait_idle();
    c = default_config();
    c.scale_a = 1;
    c.span_a = 255;
    c.scale_b = 1;
    c.span_b = 255;
    c.gr = 0;
    c.ga = 0;
    c.gv = 127;
    c.hr = 0;
    c.ha = 0;
    c.hv = 0;
    commit_config(c);
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < SLICE_BINS; j++) begin
        int a;
        int d;
        a = (j + k) % BEAMS;
        d = (37 * j + 11 * k) % 128 - 64;
        records.push_back(make_peak(SLICE_BINS * k + j, a, 0, 100 + j));
        peaks.push_back(make_peak(SLICE_BINS * k + j, a, d, 2000 + j));
      end
    end
    void'(send_frame(random_frame(0)));
    f = random_frame(1);
    arrange(f, records, 1);
    void'(send_frame(f));
    wait_input_drained();

    c.scale_a = 255;
    c.span_a = 32767;
    c.scale_b = 255;
    c.span_b = 32767;
    commit_config(c);
    f = random_frame(0);
    arrange(f, peaks, 1);
    f.rows_ahead = '{0};
    e = send_frame(f);
    e.label = "large quotient, first peak at its frame start";
    if (e.resolved_count != e.peak_count || e.detections != e.peak_count || f.peaks[0].d != -64) begin
      fail($sformatf("model: case %s resolves %0d and keeps %0d of %0d peaks", e.label, e.resolved_count,
                     e.detections, e.peak_count));
    end
    for (int k = 0; k < SLICES; k++) begin
      foreach (e.det_q[k][j]) begin
        if (e.det_q[k][j][82:80] != 3'd0) begin
          fail($sformatf("model: case %s, slice %0d gives %s", e.label, k, describe_detection(e.det_q[k][j])));
        end
      end
    end
    wait_idle();
  endtask

  // core reset in mid-traffic after an odd and an even number of commits
  task automatic test_core_reset();
    target_t targets[$];
    frame_c f;
    expect_c e;
    config_t c;
    make_targets(targets, 16, 3000);
    for (int i = 0; i < 2; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 8, core_set)));
      move_targets(targets);
    end
    c = core_set;
    c.span_a = 2200;
    c.gv = 90;
    c.hr = 1;
    commit_config(c);
    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    e = send_frame(scene_frame(1, targets, 60, core_set));
    move_targets(targets);
    wait_peak_taken(e, 30);
    fork
      begin
        repeat (70) @(posedge hclk);
        ahb_expect(ADDR_STATUS, 32'h0, 32'h2);
      end
      core_reset(240, scene_frame(0, targets, 8, core_set), e);
    join
    if (e.lost !== 1) begin
      fail("model: first frame after reset lacks the lost flag");
    end
    move_targets(targets);
    void'(send_frame(scene_frame(1, targets, 8, core_set)));
    move_targets(targets);
    check_status();

    c.span_b = 2500;
    c.ga = 2;
    commit_config(c);
    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    e = send_frame(scene_frame(1, targets, 60, core_set));
    move_targets(targets);
    wait_peak_taken(e, 20);
    core_reset_pulse(1, scene_frame(0, targets, 8, core_set), e);
    move_targets(targets);
    for (int i = 1; i < 3; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 8, core_set)));
      move_targets(targets);
    end
    check_status();
  endtask

  // fabric reset in mid-traffic after an odd and an even number of commits
  task automatic fabric_reset(logic [11:0] address, bit write, logic [31:0] value, logic [31:0] expected);
    logic [31:0] rdata;
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_fall_hcycle = hcycle;
    fabric_reset_window = 1;
    repeat (12) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_reset_window = 0;
    ahb_access(write, address, value, rdata, 1);
    if (!write && rdata !== expected) begin
      fail($sformatf("read of %h in the first cycle after the fabric reset gives %h, expected %h", address, rdata,
                     expected));
    end
    reg_set = default_config();
    if (write) begin
      ahb_expect(address, value);
      reg_set.span_b = int'(value);
    end
    repeat (100) @(posedge hclk);
    wait_commit_idle();
    core_set = default_config();
  endtask

  task automatic test_fabric_reset();
    target_t targets[$];
    expect_c e;
    config_t c;
    make_targets(targets, 16, 3000);
    for (int i = 0; i < 2; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 8, core_set)));
      move_targets(targets);
    end
    wait_input_drained();
    c = core_set;
    c.span_b = 2600;
    c.hr = 1;
    c.gv = 100;
    commit_config(c);
    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    e = send_frame(scene_frame(1, targets, 60, core_set));
    move_targets(targets);
    wait_peak_taken(e, 10);
    fabric_reset(ADDR_SPAN_B, 1, 32'd2500, 0);
    wait_taken(e);
    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    wait_input_drained();
    commit();
    void'(send_frame(scene_frame(1, targets, 8, core_set)));
    move_targets(targets);
    wait_input_drained();

    c = reg_set;
    c.scale_a = 15;
    c.span_a = 2400;
    c.ha = 3;
    commit_config(c);
    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    e = send_frame(scene_frame(1, targets, 60, core_set));
    move_targets(targets);
    wait_peak_taken(e, 10);
    fabric_reset(ADDR_MATCH_GATE, 0, 0, gate_word(2, 1, 64));
    wait_taken(e);
    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    void'(send_frame(scene_frame(1, targets, 8, core_set)));
    check_status();
    check_config_registers(default_config());
  endtask

  // frame 2 ends on the first row beat of bin 200, which places beams 0 to 7 of that bin, while
  // beams 8 to 15 keep the values of frame 0, the last full frame of the bank
  task automatic short_bin_case();
    frame_c f;
    frame_c first;
    expect_c e;
    config_t c;
    config_t saved;
    logic [31:0] format_before;
    logic [31:0] format_after;
    wait_idle();
    repeat (80) @(posedge hclk);
    ahb_read(ADDR_ERR_FORMAT, format_before);
    saved = core_set;
    c = core_set;
    c.hr = 0;
    c.ha = 0;
    c.hv = 0;
    commit_config(c);
    first = random_frame(0);
    void'(send_frame(first));
    void'(send_frame(random_frame(1)));
    f = random_frame(0);
    f.rows_before = 2 * 200 + 1;
    for (int a = 0; a < BEAMS; a++) begin
      f.image[199][a] = 100;
      if (a < 8) begin
        f.image[200][a] = 60000;
      end
    end
    for (int a = 0; a < 8; a++) begin
      f.peaks.push_back(make_peak(199, a, a - 8, 500 + a));
    end
    for (int a = 0; a < BEAMS; a++) begin
      f.peaks.push_back(make_peak(200, a, a - 8, 600 + a));
    end
    e = send_frame(f);
    e.label = "short frame ending on the first row beat of a bin";

    // bin 200 as stated, held against the model
    for (int a = 0; a < BEAMS; a++) begin
      int row[3];
      int range;
      int azimuth;
      logic [127:0] data;
      for (int j = -1; j <= 1; j++) begin
        row[j+1] = (a + j < 0 || a + j >= BEAMS) ? 0 : (a + j < 8) ? 60000 : first.image[200][a+j];
      end
      range = 16 * 200 + interpolate(100, row[1], first.image[201][a]);
      azimuth = 16 * a + interpolate(row[0], row[1], row[2]);
      data = (e.det_q[3].size() == 24) ? e.det_q[3][8+a] : '0;
      if (data[12:0] != 13'(range) || data[23:16] != 8'(azimuth) || (a == 0 && azimuth != 8)) begin
        fail($sformatf("model: case %s, beam %0d gives %s, expected range %0d azimuth %0d", e.label, a,
                       describe_detection(data), range, azimuth));
      end
    end
    if (e.err_format != 1) begin
      fail($sformatf("model: case %s counts %0d format errors", e.label, e.err_format));
    end

    wait_idle();
    repeat (80) @(posedge hclk);
    ahb_read(ADDR_ERR_FORMAT, format_after);
    if (format_after !== format_before + 1 || format_after !== 32'(model.total_format)) begin
      fail($sformatf("case %s: ERR_FORMAT reads %0d after the frame and %0d before it, expected %0d", e.label,
                     format_after, format_before, model.total_format));
    end
    commit_config(saved);
  endtask

  // short frames ending on the first beat of bin 64k and of bin 64k - 1, for k = 1 to 7: each
  // places its staged half in one slice's own row and in its neighbour's halo row, and peaks at
  // the bin and on either side of it read that row from both slices. Bin 64k falls on frame
  // parity k mod 2.
  task automatic short_edges_case();
    frame_c f;
    expect_c e;
    config_t c;
    config_t saved;
    int ends[2];
    peak_t peaks[$];
    wait_idle();
    saved = core_set;
    c = core_set;
    c.hr = 0;
    c.ha = 0;
    c.hv = 0;
    commit_config(c);
    for (int k = 1; k < SLICES; k++) begin
      if (model.frame_number % 2 == k % 2) begin
        ends = '{SLICE_BINS * k, SLICE_BINS * k - 1};
      end else begin
        ends = '{SLICE_BINS * k - 1, SLICE_BINS * k};
      end
      foreach (ends[i]) begin
        f = random_frame(i[0]);
        peaks.delete();
        f.rows_before = 2 * ends[i] + 1;
        for (int r = ends[i] - 1; r <= ends[i] + 1; r++) begin
          for (int a = 0; a < BEAMS; a++) begin
            peaks.push_back(make_peak(r, a, a - 8, 500 + 16 * (r - ends[i] + 1) + a));
          end
        end
        arrange(f, peaks, 1);
        e = send_frame(f);
        e.label = $sformatf("short frame ending on the first beat of bin %0d", ends[i]);
        if (e.detections != peaks.size() || e.err_format != 1) begin
          fail($sformatf("model: case %s keeps %0d detections and counts %0d format errors", e.label,
                         e.detections, e.err_format));
        end
      end
    end
    wait_idle();
    commit_config(saved);
  endtask

  // errors: order, list overflow and format errors, then frames that read the lists they left
  task automatic test_errors();
    frame_c f;
    peak_t peaks[$];
    expect_c first;
    expect_c probes;
    expect_c edge_overflow;
    config_t c;
    c = default_config();
    c.ga = 0;
    commit_config(c);
    f = random_frame(0);
    peaks.push_back(make_peak(128 + 10, 6, 5, 900));
    peaks.push_back(make_peak(128 + 20, 6, 5, 900));
    peaks.push_back(make_peak(128 + 15, 6, 5, 900));
    peaks.push_back(make_peak(128 + 25, 6, 5, 900));
    peaks.push_back(make_peak(128 + 30, 6, 5, 900));
    // slice 3 fills its own records, the last eight at bin 252, and ten more overflow; then bin
    // 252 again overflows, since order is judged against the last record written, and bin 251
    // is an order error in place of an overflow; slice 5 sends ten records to slice 4, of which
    // W fit; with the azimuth gate at 0 each probed record has a beam of its own
    for (int j = 0; j < OWN_RECORDS - 8; j++) begin
      peaks.push_back(make_peak(192 + 2 + (j * 54) / (OWN_RECORDS - 8), j % 16, (j % 40) - 20, 500 + j));
    end
    for (int j = 0; j < 8; j++) begin
      peaks.push_back(make_peak(252, j, -60 + 12 * j, 900 + j));
    end
    for (int j = 0; j < 10; j++) begin
      peaks.push_back(make_peak(253 + j / 8, 8 + j % 8, -54 + 12 * j, 950 + j));
    end
    peaks.push_back(make_peak(252, 15, 30, 990));
    peaks.push_back(make_peak(251, 15, 40, 991));
    for (int j = 0; j < 10; j++) begin
      peaks.push_back(make_peak(320 + j / 5, j, -60 + 12 * j, 700 + j));
    end
    // the out-of-order peak must stay third in its slice, so slice 2 goes in as written
    f.peaks = peaks;
    first = send_frame(f);

    // each probe matches one record by velocity, so it resolves exactly when that record was written
    f = random_frame(1);
    peaks.delete();
    peaks.push_back(make_peak(128 + 16, 6, 4, 800));
    peaks.push_back(make_peak(128 + 21, 6, 4, 800));
    peaks.push_back(make_peak(128 + 26, 6, 4, 800));
    for (int j = 0; j < 8; j++) begin
      peaks.push_back(make_peak(252, j, doppler_of(16 * (-60 + 12 * j), core_set, 1), 600 + j));
      peaks.push_back(make_peak(253, 8 + j, doppler_of(16 * (-54 + 12 * j), core_set, 1), 650 + j));
    end
    for (int j = 0; j < 10; j++) begin
      peaks.push_back(make_peak(319, j, doppler_of(16 * (-60 + 12 * j), core_set, 1), 680 + j));
    end
    arrange(f, peaks, 0);
    probes = send_frame(f);

    f = random_frame(0);
    f.rows_before = ROW_BEATS - 1;
    peaks.delete();
    for (int i = 0; i < 16; i++) begin
      peaks.push_back(clutter_peak(1, 440));
    end
    arrange(f, peaks, 0);
    void'(send_frame(f));

    f = random_frame(1);
    f.rows_before = ROW_BEATS + 2;
    f.rows_after = 1;
    peaks.delete();
    peaks.push_back(make_peak(1, 3, 9, 4000));
    peaks.push_back(make_peak(0, 6, 9, 4100));
    for (int i = 0; i < 12; i++) begin
      peaks.push_back(clutter_peak(64, 500));
    end
    arrange(f, peaks, 0);
    void'(send_frame(f));

    f = random_frame(0);
    peaks.delete();
    for (int i = 0; i < 16; i++) begin
      peaks.push_back(clutter_peak(0, 511));
    end
    arrange(f, peaks, 0);
    void'(send_frame(f));

    // slice 6 fills its upper records and overflows once, then takes a lower record, which
    // counts no overflow
    f = random_frame(1);
    for (int j = 0; j < EDGE_RECORDS + 1; j++) begin
      f.peaks.push_back(make_peak(448, j, 10 + j, 1200 + j));
    end
    f.peaks.push_back(make_peak(383, 12, -10, 1300));
    edge_overflow = send_frame(f);
    check_status();
    if (edge_overflow.err_overflow != 1) begin
      fail($sformatf("model: %0d overflow errors at slice 6, expected 1", edge_overflow.err_overflow));
    end
    if (probes.resolved_count != 2 + 8 + EDGE_RECORDS) begin
      fail($sformatf("model: %0d probes resolve, expected %0d", probes.resolved_count, 2 + 8 + EDGE_RECORDS));
    end
    if (first.err_order != 2 || first.err_overflow != 11 + 10 - EDGE_RECORDS) begin
      fail($sformatf("model: %0d order and %0d overflow errors, expected 2 and %0d", first.err_order,
                     first.err_overflow, 11 + 10 - EDGE_RECORDS));
    end

    short_bin_case();
    short_edges_case();

    // ERR_FORMAT past 65,535: one frame of extra row beats, then a short frame that must not wrap it
    f = random_frame(0);
    f.rows_before = ROW_BEATS + (COUNTER_LIMIT - model.total_format);
    f.peaks.push_back(make_peak(200, 3, 7, 2000));
    void'(send_frame(f));
    f = short_frame(1, 300);
    f.peaks.push_back(make_peak(100, 5, -7, 2100));
    void'(send_frame(f));
    wait_idle(80000);
    check_status();
    if (model.total_format != COUNTER_LIMIT) begin
      fail($sformatf("model: %0d format errors, expected %0d", model.total_format, COUNTER_LIMIT));
    end
  endtask

  // backpressure on both streams, output held across a frame edge
  task automatic test_backpressure();
    target_t targets[$];
    frame_c f;
    expect_c e;
    peak_t peaks[$];
    make_targets(targets, 20, 3000);
    valid_gap_pct = 30;
    ready_low_pct = 40;
    for (int i = 0; i < 2; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 12, core_set)));
      move_targets(targets);
    end
    f = scene_frame(0, targets, 12, core_set);
    move_targets(targets);
    peaks = f.peaks;
    foreach (peaks[i]) begin
      if (peaks[i].r / SLICE_BINS == 3) begin
        peaks[i].r = 192 + 20;
      end
    end
    f.peaks.delete();
    arrange(f, peaks, 0);
    for (int j = 0; j < 12; j++) begin
      f.peaks.push_back(make_peak(192 + 30 + j / 3, 1 + j % 4, 12, 2000 + j));
    end
    e = send_frame(f);

    f = random_frame(1);
    peaks.delete();
    foreach (targets[i]) begin
      if (targets[i].r / SLICE_BINS != 3) begin
        peaks.push_back(target_peak(targets[i], core_set, 1));
      end
    end
    arrange(f, peaks, 0);
    f.peaks.push_front(make_peak(192 + 33, 4, doppler_of(12 * 16 + 5, core_set, 1), 2100));
    void'(send_frame(f));
    wait_peak_taken(e, e.peak_count - 3);
    hold_ready_low = 1;
    wait_cycles(1400);
    hold_ready_low = 0;
    for (int i = 4; i < 7; i++) begin
      void'(send_frame(scene_frame(i[0], targets, 12, core_set)));
      move_targets(targets);
    end
    wait_idle(40000);
    valid_gap_pct = 0;
    ready_low_pct = 0;

    // suppressor windows in every slice while the output stalls in long stretches
    stretch_period = 250;
    stretch_low = 150;
    for (int i = 0; i < 4; i++) begin
      int pair[];
      pair = new[2];
      pair[0] = i;
      pair[1] = i + 4;
      void'(send_frame(window_frame(0, core_set, i[0], pair)));
    end
    wait_idle(80000);
    stretch_period = 0;
    check_status();
  endtask

  // workload: full windows on toggling data in every slice, one peak a cycle at the top, then
  // slice 0 alone at one peak a cycle
  localparam int VIRUS_BIN = 32;
  localparam int VIRUS_PEAKS = 224;

  task automatic test_workload();
    config_t c;
    frame_c f;
    expect_c frames[$];
    expect_c burst;
    longint peak_cycles;
    longint peak_beats;
    longint out_cycles;
    longint out_beats;
    longint window;
    int bank;
    c = default_config();
    c.gr = 7;
    c.ga = 15;
    c.gv = 32767;
    c.hr = 0;
    c.ha = 0;
    c.hv = 0;
    commit_config(c);

    // every slice
    for (int i = 0; i < 6; i++) begin
      f = toggle_frame(i[0], i[1]);
      for (int j = 0; j < 24; j++) begin
        for (int k = 0; k < SLICES; k++) begin
          bit odd;
          odd = (j + k + i) % 2;
          f.peaks.push_back(make_peak(SLICE_BINS * k + 9 + 2 * j, odd ? 5 : 10, odd ? 42 : -43,
                                      odd ? 16'hAAAA : 16'h5555));
        end
      end
      frames.push_back(send_frame(f));
    end

    // slice 0: W records around one bin, then a burst on that bin in which every peak finds them
    // all in its gates and differs from the 16 before it, so none is suppressed
    f = toggle_frame(0, 0);
    for (int j = 0; j < MATCH_WINDOW; j++) begin
      f.peaks.push_back(make_peak(VIRUS_BIN - 1 + (j * 3) / MATCH_WINDOW, 4 * j + 1, j[0] ? 37 : -38,
                                  j[0] ? 16'hA5A5 : 16'h5A5A));
    end
    frames.push_back(send_frame(f));
    f = toggle_frame(1, 1);
    for (int j = 0; j < VIRUS_PEAKS; j++) begin
      f.peaks.push_back(make_peak(VIRUS_BIN, j[0] ? 5 : 10, j[0] ? 10 + (j / 2) % 40 : -11 - (j / 2) % 40,
                                  j[0] ? 16'hAAAA : 16'h5555));
    end
    burst = send_frame(f);
    wait_idle();

    peak_cycles = 0;
    peak_beats = 0;
    out_cycles = 0;
    out_beats = 0;
    for (int i = 2; i < 6; i++) begin
      peak_beats += frames[i].peak_count;
      peak_cycles += frames[i].last_peak_taken - frames[i].first_peak_offered;
      out_beats += frames[i].detections;
      out_cycles += frames[i].last_out - frames[i].first_out + 1;
      $display("WORKLOAD frame %0d: %0d peaks in %0d cycles, %0d detections in %0d cycles, trailer %0d cycles after the last detection",
               frames[i].number, frames[i].peak_count, frames[i].last_peak_taken - frames[i].first_peak_offered,
               frames[i].detections, frames[i].last_out - frames[i].first_out + 1,
               frames[i].trailer_cycle - frames[i].last_out);
    end
    $display("FIGURE peak_rate_pct %0.1f", 100.0 * peak_beats / imax(1, peak_cycles));
    $display("FIGURE detection_rate_pct %0.1f", 100.0 * out_beats / imax(1, out_cycles));
    $display("FIGURE top_virus_start_ns %0d", longint'(frames[2].first_taken_ns));
    $display("FIGURE top_virus_end_ns %0d", longint'(frames[5].last_taken_ns));
    window = frames[5].last_taken - frames[2].first_taken + 1;
    for (int k = 0; k < SLICES; k++) begin
      for (int b = 0; b < 2; b++) begin
        longint slab;
        longint list;
        slab = 0;
        list = 0;
        for (int i = 2; i < 6; i++) begin
          if (frames[i].number % 2 == b) begin
            slab += SLICE_BINS + frames[i].slab_reads[k];
            list += frames[i].list_writes[k];
          end else begin
            list += frames[i].list_reads[k];
          end
        end
        $display("ACCESS slice%0d_slab_bank%0d %0.1f", k, b, 100.0 * slab / window);
        $display("ACCESS slice%0d_list_bank%0d %0.1f", k, b, 100.0 * list / window);
      end
    end

    // the burst holds its rows ahead of its peaks, so its slab bank is only read during the window
    check_burst("VIRUS", burst);
    if (burst.dropped != 0 || burst.resolved_count != VIRUS_PEAKS || sum(burst.neighbourhood) != VIRUS_PEAKS * MATCH_WINDOW) begin
      fail($sformatf("model: burst drops %0d, resolves %0d of %0d peaks over %0d records", burst.dropped,
                     burst.resolved_count, VIRUS_PEAKS, sum(burst.neighbourhood)));
    end
    window = burst.last_peak_taken - burst.first_peak_offered;
    $display("FIGURE slice_peak_rate_pct %0.1f", 100.0 * VIRUS_PEAKS / imax(1, window));
    $display("FIGURE slice_virus_start_ns %0d", longint'(burst.first_peak_ns));
    $display("FIGURE slice_virus_end_ns %0d", longint'(burst.last_peak_ns));
    bank = burst.number % 2;
    $display("ACCESS slice_virus_slice0_slab_bank%0d %0.1f", bank, 100.0 * burst.slab_reads[0] / window);
    $display("ACCESS slice_virus_slice0_slab_bank%0d 0.0", 1 - bank);
    $display("ACCESS slice_virus_slice0_list_bank%0d %0.1f", bank, 100.0 * burst.list_writes[0] / window);
    $display("ACCESS slice_virus_slice0_list_bank%0d %0.1f", 1 - bank, 100.0 * burst.list_reads[0] / window);
  endtask

  // ahb: access rules, back-to-back write and commit, commits that meet
  task automatic test_ahb();
    target_t targets[$];
    config_t c;
    logic [31:0] value;
    make_targets(targets, 16, 3000);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_STATUS, 32'h2);
    check_config_registers(default_config());
    write_ones(default_config());
    ahb_access(1, ADDR_SPAN_A, 32'd2100, value, 0, 3'd0);
    ahb_expect(ADDR_SPAN_A, 32'd2100);
    idle_transfers(ADDR_SPAN_A, 32'd3333);
    ahb_expect(ADDR_SPAN_A, 32'd2100);
    ahb_write(ADDR_SPAN_A, 32'd2048);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_STATUS, 32'h2);
    ahb_expect(ADDR_CTRL, 32'h0);

    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    wait_input_drained();
    ahb_pipelined('{ADDR_SPAN_B, ADDR_CTRL}, '{32'd2900, 32'h1});
    wait_commit_idle();
    reg_set.span_b = 2900;
    core_set = reg_set;
    void'(send_frame(scene_frame(1, targets, 8, core_set)));
    move_targets(targets);
    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    wait_input_drained();

    // the second commit follows two cycles behind the first, before any crossing can
    // return, so it is ignored and the core keeps 3100
    c = reg_set;
    c.span_b = 3100;
    write_config(c);
    ahb_pipelined('{ADDR_CTRL, ADDR_SPAN_B, ADDR_CTRL}, '{32'h1, 32'd3400, 32'h1});
    wait_commit_idle();
    core_set = c;
    reg_set.span_b = 3400;
    ahb_expect(ADDR_SPAN_B, 32'd3400);
    void'(send_frame(scene_frame(1, targets, 8, core_set)));
    move_targets(targets);
    void'(send_frame(scene_frame(0, targets, 8, core_set)));
    move_targets(targets);
    wait_input_drained();
    commit();
    void'(send_frame(scene_frame(1, targets, 8, core_set)));
    check_status();
  endtask

  // every writable bit set, then the set restored; bits outside the fields read 0
  task automatic write_ones(config_t restore);
    logic [11:0] addresses[6] = '{ADDR_SCALE_A, ADDR_SPAN_A, ADDR_SCALE_B, ADDR_SPAN_B, ADDR_MATCH_GATE,
                                  ADDR_SUPP_GATE};
    logic [31:0] fields[6] = '{32'hFF, 32'h7FFF, 32'hFF, 32'h7FFF, 32'h7FFF_00F7, 32'h7FFF_00F7};
    foreach (addresses[i]) begin
      ahb_write(addresses[i], 32'hFFFF_FFFF);
      ahb_expect(addresses[i], fields[i]);
    end
    write_config(restore);
    check_config_registers(restore);
  endtask

  task automatic idle_transfers(logic [11:0] address, logic [31:0] wdata);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= address;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hwdata <= wdata;
    ahb_htrans <= 2'b01;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b10;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // writes in consecutive address phases, each data phase overlapping the next address phase
  task automatic ahb_pipelined(logic [11:0] addresses[], logic [31:0] values[]);
    int waited;
    logic ready;
    logic [31:0] ignored;
    waited = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    foreach (addresses[i]) begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b1;
      ahb_haddr <= addresses[i];
      if (i > 0) begin
        ahb_hwdata <= values[i-1];
      end
      do begin
        ahb_edge(ready, ignored);
        waited++;
      end while (ready !== 1'b1 && waited < 200);
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= values[values.size()-1];
    do begin
      ahb_edge(ready, ignored);
      waited++;
    end while (ready !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      fail("pipelined ahb writes never complete");
    end
  endtask

  // saturation: more than 255 order and overflow errors in one slice and frame, then the
  // error registers driven past 65,535
  task automatic test_saturation();
    frame_c f;
    expect_c heavy;
    expect_c probes;
    expect_c e;
    expect_c first;
    int count;
    longint start;

    // slice 3 fills its own records, overflows 300 times in order and then counts 300 order
    // errors; slice 5 sends 300 lower edge records, so slice 4 overflows 296 times on records alone
    f = random_frame(0);
    for (int j = 0; j < OWN_RECORDS; j++) begin
      f.peaks.push_back(make_peak(192 + 2 + (j * 56) / OWN_RECORDS, j % BEAMS, (j % 100) - 50, 300 + j));
    end
    for (int j = 0; j < 300; j++) begin
      f.peaks.push_back(make_peak(249, j % BEAMS, (j % 90) - 45, 600 + j));
      f.peaks.push_back(make_peak(320 + j % 2, j % BEAMS, 20 - j % 40, 700 + j));
    end
    for (int j = 0; j < 300; j++) begin
      f.peaks.push_back(make_peak(240, j % BEAMS, 45 - j % 90, 900 + j));
    end
    heavy = send_frame(f);
    check_status();
    if (heavy.slice_order[3] != 300 || heavy.slice_overflow[3] != 300 || heavy.slice_overflow[4] != 296 ||
        heavy.slice_order[5] != 149 || heavy.err_order != 404 || heavy.err_overflow != 510) begin
      fail($sformatf("model: heavy frame counts order %0d/%0d/%0d, overflow %0d/%0d, totals %0d and %0d",
                     heavy.slice_order[3], heavy.slice_order[4], heavy.slice_order[5], heavy.slice_overflow[3],
                     heavy.slice_overflow[4], heavy.err_order, heavy.err_overflow));
    end

    // each probe meets one of slice 3's records by beam and velocity, so it resolves only
    // when the list holds that record and none of the refused ones took its place
    f = random_frame(1);
    for (int j = 0; j < OWN_RECORDS; j += 31) begin
      f.peaks.push_back(make_peak(192 + 2 + (j * 56) / OWN_RECORDS, j % BEAMS,
                                  doppler_of(16 * ((j % 100) - 50), core_set, 1), 1500 + j));
    end
    probes = send_frame(f);
    wait_idle();
    if (probes.resolved_count == 0) begin
      fail("model: no probe of slice 3's list resolves");
    end

    // every slice counts 255 order errors a frame at one edge and sends its 256 peaks as records
    // across it, so that its partner overflows 252 times; the frames have no rows, and all but the
    // first have no candidates, being of one chirp, which keeps them at one beat a cycle
    start = cycle;
    count = 0;
    while (model.total_order < COUNTER_LIMIT || model.total_overflow < COUNTER_LIMIT) begin
      f = new(0);
      f.rows_before = 0;
      for (int j = 0; j < 256; j++) begin
        for (int k = 0; k < SLICES; k++) begin
          int bin;
          if (k % 2 == 0) begin
            bin = SLICE_BINS * k + ((j == 0) ? 63 : 62);
          end else begin
            bin = SLICE_BINS * k + ((j == 0) ? 1 : 0);
          end
          f.peaks.push_back(make_peak(bin, (j + k) % BEAMS, (j % 120) - 60, 1 + (j * 7 + k) % 5000));
        end
      end
      e = send_frame(f);
      count++;
      wait_input_drained(10000);
    end
    check_status();
    $display("SATURATION %0d frames in %0d cycles: order %0d, overflow %0d", count, cycle - start,
             model.total_order, model.total_overflow);
    if (e.err_order != SLICES * SLICE_ERROR_LIMIT || e.err_overflow != SLICES * (SLICE_ERROR_LIMIT - 3)) begin
      fail($sformatf("model: saturating frame counts %0d order and %0d overflow errors", e.err_order,
                     e.err_overflow));
    end

    // one-beat frames, the shortest a frame can be, timed for the frame counter
    wait_idle();
    for (int i = 0; i < 65; i++) begin
      bit chirp;
      chirp = i % 2;
      f = new(chirp);
      f.rows_before = 1;
      e = send_frame(f);
      if (i == 0) begin
        first = e;
      end
    end
    wait_idle();
    $display("FIGURE one_beat_frame_cycles %0.2f", real'(e.trailer_cycle - first.trailer_cycle) / 64);
    check_status();
  endtask

  // hand-worked cases, so a broken model cannot pass unnoticed
  function automatic void model_self_check();
    rdh_model m;
    frame_c f;
    expect_c e;
    config_t c;
    logic [127:0] expected;
    int cmod_cases[5][3] = '{'{5, 4, 1}, '{6, 4, -2}, '{-3, 4, 1}, '{2, 5, 2}, '{3, 5, -2}};
    int interpolation_cases[5][4] = '{'{100, 200, 150, 2}, '{150, 200, 100, -2}, '{0, 10, 100, 0},
                                      '{0, 100, 99, 7}, '{10, 20, 29, 8}};
    foreach (cmod_cases[i]) begin
      if (cmod(cmod_cases[i][0], cmod_cases[i][1]) != cmod_cases[i][2]) begin
        fail($sformatf("model: cmod(%0d, %0d) is %0d", cmod_cases[i][0], cmod_cases[i][1],
                       cmod(cmod_cases[i][0], cmod_cases[i][1])));
      end
    end
    foreach (interpolation_cases[i]) begin
      if (interpolate(interpolation_cases[i][0], interpolation_cases[i][1], interpolation_cases[i][2]) !=
          interpolation_cases[i][3]) begin
        fail($sformatf("model: interpolation case %0d is wrong", i));
      end
    end

    // spans 5:4: hypotheses -2 and +2 give residue 0, and the tie goes to -2
    c = default_config();
    c.scale_a = 20;
    c.span_a = 2560;
    c.scale_b = 16;
    c.span_b = 2048;
    m = new();
    f = new(1);
    f.peaks.push_back(make_peak(100, 3, -59, 500));
    void'(m.process(f, c));
    f = new(0);
    f.image[100][3] = 40;
    f.image[101][3] = 20;
    f.image[100][4] = 10;
    f.peaks.push_back(make_peak(100, 3, 4, 500));
    e = m.process(f, c);
    expected = '0;
    expected[12:0] = 13'(1600 + 2);
    expected[23:16] = 8'(48 + 1);
    expected[55:32] = -24'sd5040;
    expected[79:64] = 16'd500;
    expected[82:80] = -3'sd2;
    expected[83] = 1'b1;
    expected[127:112] = 16'd1;
    if (e.det_q[1].size() != 1 || e.det_q[1][0] !== expected) begin
      fail($sformatf("model: 5:4 tie case gives %s", e.det_q[1].size() ? describe_detection(e.det_q[1][0]) : "none"));
    end
    if (e.trailer !== 128'h0001_0001_0001) begin
      fail($sformatf("model: trailer %s", describe_trailer(e.trailer)));
    end
  endfunction

  initial begin
    model_self_check();
    model = new();
    core_set = default_config();
    reg_set = default_config();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frames";
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    start_resets();
    // twice each run's length
    case (test_name)
      "frames": watchdog_cycles = 40000;
      "dense": watchdog_cycles = 48000;
      "latency": watchdog_cycles = 6000;
      "edges": watchdog_cycles = 77000;
      "commit": watchdog_cycles = 52000;
      "core_reset": watchdog_cycles = 26000;
      "fabric_reset": watchdog_cycles = 24000;
      "errors": watchdog_cycles = 180000;
      "backpressure": watchdog_cycles = 47000;
      "workload": watchdog_cycles = 20000;
      "ahb": watchdog_cycles = 15000;
      "saturation": watchdog_cycles = 146000;
      default: watchdog_cycles = 200000;
    endcase
    case (test_name)
      "frames": test_frames();
      "dense": test_dense();
      "latency": test_latency();
      "edges": test_edges();
      "commit": test_commit();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "workload": test_workload();
      "ahb": test_ahb();
      "saturation": test_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    if (exp_q.size() > 0) begin
      fail($sformatf("%0d frames never completed", exp_q.size()));
    end

    // stray beats after the last trailer still fail; the verdict is printed between clock edges
    // so that no monitor prints after it
    wait_cycles(64);
    @(negedge clk);
    $display("%s: %0d frames checked in %0d cycles", test_name, trailers_seen, cycle);
    $display("FIGURE idle_worst_cycles %0d", idle_worst);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
