`timescale 1ns/1ps

module saida_mbt_tb;

  import saida_model_pkg::*;

  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;
  localparam longint      STEP_MAX = 64'h8000;
  localparam longint      WATCHDOG_CYCLES = 60000;
  localparam int          LATENCY_LIMIT = 20;

  // Saida-MBT interface, Clocks and resets, Sample lanes and Register map
  localparam int          POWER_ON_CYCLES = 11;
  localparam int          CORE_LOW_MIN = 9;
  localparam int          CFG_LEAD_MIN = 11;
  localparam int          CFG_TRAIL_MIN = 3;
  localparam int          READY_LIMIT = 200;
  localparam int          STATUS_LEAD = 8;

  // Saida-MBT specification, Control path and Reset of both domains: smp_ready rises in the slices'
  // cycle 111 with no AXI4-Lite traffic, and their cycle c starts at the core edge E(c+2), where E0
  // is the first edge at which core_rst_n is high
  localparam int          READY_AFTER_RESET = 2 + 111;

  // Saida-MBT specification, Control path: the resend puts profile p into the issue register in the
  // slices' cycle 77 + p; and Saida-MBT interface, Registers: a profile write taken during it delays
  // smp_ready by at most 11 core cycles
  localparam int          RESEND_FIRST = 77;
  localparam int          RESEND_WRITE_DELAY = 11;

  // Saida-MBT specification, Control path: cfg_clk cycles from the address handshake to bvalid or
  // rvalid, less the slice number for the slice operations
  localparam int          LOCAL_CYCLES = 1;
  localparam int          PROFILE_WRITE_CYCLES = 10;
  localparam int          QUEUE_OP_CYCLES = 15;
  localparam int          COUNTER_READ_CYCLES = 14;

  // run settings
  string test_name;
  int    seed;
  bit    debug;
  real   period_ns;
  real   half_high;
  real   half_low;
  real   drive_skew;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [31:0]  smp_valid;
  logic [287:0] smp_queue;
  logic [639:0] smp_depth;
  logic         smp_ready;
  logic [47:0]  ts_value;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         cfg_phase;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  saida_mbt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .smp_valid      (smp_valid),
    .smp_queue      (smp_queue),
    .smp_depth      (smp_depth),
    .smp_ready      (smp_ready),
    .ts_value       (ts_value),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .cfg_phase      (cfg_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  saida_model model;

  // errors and verdict
  int errors;
  longint cycle;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // random numbers, own generator so that every simulator gives the same stimulus
  longint unsigned stimulus_state;
  longint unsigned ready_state;

  function automatic longint unsigned next_random(longint unsigned x);
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  function automatic int below(int n);
    stimulus_state = next_random(stimulus_state);
    return int'((stimulus_state >> 20) % longint'(n));
  endfunction

  // clock
  bit clock_run = 1'b0;

  initial begin
    core_clk = 1'b0;
    wait (clock_run);
    forever begin
      #(half_low);
      core_clk = 1'b1;
      #(half_high);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // sample lanes, timestamp and its policy, one plan entry a cycle
  typedef struct {
    logic [31:0]  valid;
    logic [287:0] queue;
    logic [639:0] depth;
    longint       step;
  } lanes_t;

  lanes_t next_lanes;
  lanes_t plan [$];
  longint ts_increment;
  int     ts_freeze;

  function automatic lanes_t no_lanes();
    lanes_t x;
    x.valid = '0;
    x.queue = '0;
    x.depth = '0;
    x.step = -1;
    return x;
  endfunction

  function automatic void lane(int s, int l, int q, int depth);
    int k;
    k = s * LANES + l;
    next_lanes.valid[k] = 1'b1;
    next_lanes.queue[9*k +: 9] = 9'(q);
    next_lanes.depth[20*k +: 20] = 20'(depth);
  endfunction

  function automatic void step_ts(longint step);
    next_lanes.step = step;
  endfunction

  task automatic present();
    plan.push_back(next_lanes);
    next_lanes = no_lanes();
    while (plan.size() > 1) begin
      @(posedge core_clk);
    end
  endtask

  task automatic idle(int n);
    repeat (n) begin
      present();
    end
  endtask

  task automatic quiet(int n);
    repeat (n) begin
      step_ts(0);
      present();
    end
  endtask

  task automatic settle();
    while (plan.size() > 0) begin
      @(posedge core_clk);
    end
    repeat (2) begin
      @(posedge core_clk);
    end
  endtask

  always @(posedge core_clk) begin
    lanes_t cur;
    longint step;
    cur = (plan.size() > 0) ? plan.pop_front() : no_lanes();
    step = (cur.step >= 0) ? cur.step : ((ts_freeze > 0) ? 0 : ts_increment);
    if (step > STEP_MAX) begin
      fail("bench error: timestamp step above 2^15");
    end
    smp_valid <= cur.valid;
    smp_queue <= cur.queue;
    smp_depth <= cur.depth;
    ts_value <= ts_value + 48'(step);
  end

  // export ready
  int tready_mode;
  int tready_percent;

  always @(posedge core_clk) begin
    ready_state = next_random(ready_state);
    case (tready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ((ready_state >> 20) % 100) < longint'(tready_percent);
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // scoreboard state
  bit     loose_records;
  bit     check_latency;
  int     latency_limit;
  longint max_latency;
  longint exported [SLICES];
  longint lost_reported [SLICES];
  bit     lost_saturated [SLICES];
  longint exported_total;
  longint last_export_cycle;
  bit     have_last;
  logic [47:0] last_time;
  int     last_slice;
  longint samples_offered;
  record_t last_export [int];
  int      export_count [int];
  longint updates_presented;
  longint full_cycles;
  longint double_beats;
  int     lost_allowed [SLICES];

  function automatic void clear_scoreboard();
    for (int s = 0; s < SLICES; s++) begin
      exported[s] = 0;
      lost_reported[s] = 0;
      lost_saturated[s] = 1'b0;
      lost_allowed[s] = 0;
    end
    exported_total = 0;
    have_last = 1'b0;
    samples_offered = 0;
    full_cycles = 0;
    double_beats = 0;
  endfunction

  function automatic void take_record(logic [127:0] word);
    record_t got;
    record_t expected;
    int      s;
    string   text;
    longint  latency;
    got = unpack_record(word);
    s = int'(got.queue[11:9]);
    if (have_last && (earlier(got.end_time, last_time) || (got.end_time == last_time && s < last_slice))) begin
      fail($sformatf("export order: slice %0d end %012h after slice %0d end %012h", s, got.end_time, last_slice, last_time));
    end
    have_last = 1'b1;
    last_time = got.end_time;
    last_slice = s;
    exported[s]++;
    exported_total++;
    last_export_cycle = cycle;
    lost_reported[s] += got.lost;
    if (got.lost == 5'd31) begin
      lost_saturated[s] = 1'b1;
    end

    // a case that drops records on purpose may see the loss on any later record of the slice
    if (!loose_records && got.lost != 0 && int'(got.lost) <= lost_allowed[s]) begin
      lost_allowed[s] -= int'(got.lost);
      got.lost = '0;
    end
    last_export[int'(got.queue)] = got;
    if (export_count.exists(int'(got.queue))) begin
      export_count[int'(got.queue)]++;
    end else begin
      export_count[int'(got.queue)] = 1;
    end
    text = model.consume(s, got, loose_records, expected);
    if (text != "") begin
      record_t ignored;
      fail($sformatf("slice %0d: %s: exported %s; model next %s (%0d outstanding)",
                     s, text, record_text(got), record_text(expected), model.pending[s].size()));
      // step past the mismatch so that one fault does not hide the rest
      if (!loose_records) begin
        void'(model.consume(s, got, 1'b1, ignored));
      end
      return;
    end
    latency = cycle - expected.cycle;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (check_latency && latency > latency_limit) begin
      fail($sformatf("record of queue %0d left %0d cycles after its sample (limit %0d)", got.queue, latency, latency_limit));
    end
  endfunction

  // monitor: model, export, stream rules
  bit          stream_held;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic        held_last;
  bit          core_reset_event;
  bit          outputs_known;
  bit          ready_seen;

  logic [47:0] ts_log [$];
  logic [47:0] stage_time;
  bit          ready_log [64];

  // records seen on the export since power-on, never cleared
  longint      port_records;
  longint      port_records_at_fall;

  always @(posedge core_clk) begin
    ts_log.push_back(ts_value);
    if (ts_log.size() > TS_LAG + 1) begin
      void'(ts_log.pop_front());
    end
    stage_time = ts_log[0];
    ready_log[cycle % 64] = smp_ready === 1'b1;
    model.step(cycle, stage_time, smp_ready === 1'b1, smp_valid, smp_queue, smp_depth);
    if (smp_ready === 1'b1) begin
      samples_offered += $countones(smp_valid);
      if (smp_valid == '1) begin
        full_cycles++;
      end
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (core_rst_n !== 1'b1) begin
        fail("export transfer while the core reset is low");
      end
      port_records += (m_axis_tkeep === 32'hFFFF_FFFF) ? 2 : 1;
      if (m_axis_tlast !== 1'b1) begin
        fail("m_axis_tlast low on a beat");
      end
      if (m_axis_tkeep === 32'h0000_FFFF) begin
        take_record(m_axis_tdata[127:0]);
        if (m_axis_tdata[255:128] !== '0) begin
          fail("slot 1 of a beat with one record is not zero");
        end
      end else if (m_axis_tkeep === 32'hFFFF_FFFF) begin
        take_record(m_axis_tdata[127:0]);
        take_record(m_axis_tdata[255:128]);
        double_beats++;
      end else begin
        fail($sformatf("m_axis_tkeep %08h", m_axis_tkeep));
      end
    end

    if (stream_held && !core_reset_event && core_rst_n === 1'b1) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before its transfer");
      end else if (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last) begin
        fail("m_axis payload changed while stalled");
      end
    end
    stream_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_data = m_axis_tdata;
    held_keep = m_axis_tkeep;
    held_last = m_axis_tlast;

    // smp_ready falls only with a core reset
    if (ready_seen && !core_reset_event && core_rst_n === 1'b1 && smp_ready !== 1'b1) begin
      fail("smp_ready fell without a core reset");
    end
    ready_seen = smp_ready === 1'b1;
    core_reset_event = 1'b0;

    if (outputs_known) begin
      if ($isunknown({smp_ready, m_axis_tvalid, cfg_phase, s_axil_awready, s_axil_wready, s_axil_arready,
                      s_axil_bvalid, s_axil_rvalid})) begin
        fail("control output unknown");
      end
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tdata[127:0]})) begin
        fail("export beat unknown");
      end
    end
  end

  // the divider runs on through a reset of either domain alone
  int   reset_calm;
  logic last_core_rst_n;
  logic last_cfg_rst_n;
  logic last_phase;

  always @(posedge core_clk) begin
    if (core_rst_n !== last_core_rst_n || cfg_rst_n !== last_cfg_rst_n) begin
      reset_calm = 0;
    end else if (reset_calm < 1000) begin
      reset_calm++;
    end
    if (outputs_known && reset_calm >= 4 && (core_rst_n === 1'b1 || cfg_rst_n === 1'b1) && cfg_phase === last_phase) begin
      fail($sformatf("cfg_phase stayed %b for two cycles (core_rst_n %b, cfg_rst_n %b)", cfg_phase, core_rst_n, cfg_rst_n));
    end
    last_core_rst_n = core_rst_n;
    last_cfg_rst_n = cfg_rst_n;
    last_phase = cfg_phase;
  end

  // ready and valid outputs are masked while their reset input is low
  function automatic void check_core_masked();
    if (smp_ready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("core reset low but smp_ready %b m_axis_tvalid %b", smp_ready, m_axis_tvalid));
    end
  endfunction

  function automatic void check_cfg_masked();
    if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
      fail($sformatf("cfg reset low but awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
  endfunction

  always @(posedge core_clk or negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      check_core_masked();
    end
    if (cfg_rst_n === 1'b0) begin
      check_cfg_masked();
    end
  end

  // reset events for the model
  int  cfg_resets;
  bit  profiles_open;

  always @(negedge core_rst_n) begin
    port_records_at_fall = port_records;
    core_reset_event = 1'b1;
    model.core_reset(1'b0);
    clear_scoreboard();
    #0.001;
    check_core_masked();
  end

  always @(negedge cfg_rst_n) begin
    cfg_resets++;
    #0.001;
    check_cfg_masked();
  end

  // Overlapping resets act as a reset of both domains only within the interface's bounds, counted
  // in core edges from the first edge that sees each input low (core G, cfg F) or high again (core
  // E, cfg H). Outside them the queues' profiles and the table are left open until read back.
  longint core_low_edge;
  longint cfg_low_edge;
  longint cfg_high_edge;
  logic   core_was;
  logic   cfg_was;

  always @(posedge core_clk) begin
    if (cfg_rst_n === 1'b0 && cfg_was !== 1'b0) begin
      cfg_low_edge = cycle;
    end
    if (cfg_rst_n === 1'b1 && cfg_was === 1'b0) begin
      cfg_high_edge = cycle;
    end
    if (core_rst_n === 1'b0 && core_was !== 1'b0) begin
      core_low_edge = cycle;
    end
    if (core_rst_n === 1'b1 && core_was === 1'b0 && outputs_known) begin
      bit cfg_low;
      cfg_low = cfg_rst_n !== 1'b1;
      if (cfg_low_edge <= cycle && (cfg_low || cfg_high_edge >= core_low_edge)) begin
        if (cycle - core_low_edge >= CORE_LOW_MIN && cycle - cfg_low_edge >= CFG_LEAD_MIN &&
            (cfg_low || cfg_high_edge - core_low_edge >= CFG_TRAIL_MIN)) begin
          model.clear_profiles();
          model.table_reset();
        end else begin
          profiles_open = 1'b1;
        end
      end
    end
    core_was = core_rst_n;
    cfg_was = cfg_rst_n;
  end

  // AXI4-Lite master on cfg_clk edges
  typedef struct {
    bit          answered;
    logic [1:0]  resp;
    logic [31:0] data;
    longint      accepted;
    longint      at;
  } reply_t;

  bit     auto_freeze;
  bit     expect_b;
  bit     expect_r;
  longint aw_accepted;
  longint ar_accepted;
  int     ready_delay;

  task automatic cfg_edge();
    int n;
    n = 0;
    do begin
      @(posedge core_clk);
      n++;
      if (n == 8) begin
        fail("cfg_phase stopped");
      end
    end while (cfg_phase !== 1'b1);
  endtask

  // requests are served one at a time by a single process, in order
  typedef struct {
    bit          write;
    bit          paired;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } request_t;

  request_t axi_requests [$];
  reply_t   axi_write_replies [int];
  reply_t   axi_read_replies [int];
  int       axi_issued;
  int       axi_served;

  function automatic int axi_push(bit write, bit paired, logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    request_t request;
    request.write = write;
    request.paired = paired;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    axi_requests.push_back(request);
    axi_issued++;
    return axi_issued;
  endfunction

  initial begin
    wait (clock_run);
    forever begin
      request_t request;
      reply_t   write_reply;
      reply_t   read_reply;
      int       resets;
      int       waited;
      int       b_wait;
      int       r_wait;
      bit       aw_done;
      bit       w_done;
      bit       ar_done;
      bit       b_done;
      bit       r_done;
      bit       frozen;
      wait (axi_requests.size() > 0);
      request = axi_requests.pop_front();
      write_reply = '{answered: 1'b0, resp: 2'b0, data: 32'b0, accepted: 0, at: 0};
      read_reply = write_reply;
      frozen = auto_freeze && core_address(request.addr);
      if (frozen) begin
        ts_freeze++;
      end
      resets = cfg_resets;
      cfg_edge();
      aw_done = !request.write;
      w_done = !request.write;
      b_done = !request.write;
      ar_done = request.write && !request.paired;
      r_done = ar_done;
      #(drive_skew);
      if (request.write) begin
        s_axil_awaddr = request.addr;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = request.data;
        s_axil_wstrb = request.strb;
        s_axil_wvalid = 1'b1;
        s_axil_bready = (ready_delay == 0);
      end
      if (!ar_done) begin
        s_axil_araddr = request.addr;
        s_axil_arvalid = 1'b1;
        s_axil_rready = (ready_delay == 0);
      end
      waited = 0;
      b_wait = 0;
      r_wait = 0;
      while (!(b_done && r_done) && cfg_resets == resets) begin
        bit     take_b;
        bit     take_r;
        bit     take_aw;
        bit     take_w;
        bit     take_ar;
        longint now;
        cfg_edge();
        if (cfg_resets != resets) begin
          break;
        end
        now = cycle;
        take_b = aw_done && w_done && !b_done && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
        take_r = ar_done && !r_done && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
        take_aw = !aw_done && s_axil_awready === 1'b1;
        take_w = !w_done && s_axil_wready === 1'b1;
        take_ar = !ar_done && s_axil_arready === 1'b1;
        if (take_b) begin
          write_reply.answered = 1'b1;
          write_reply.resp = s_axil_bresp;
          write_reply.at = now;
        end
        if (take_r) begin
          read_reply.answered = 1'b1;
          read_reply.resp = s_axil_rresp;
          read_reply.data = s_axil_rdata;
          read_reply.at = now;
        end
        if ((take_aw || take_w) && (aw_done || take_aw) && (w_done || take_w)) begin
          write_reply.accepted = now;
        end
        if (take_ar) begin
          read_reply.accepted = now;
        end
        if (debug) begin
          $display("axi cycle %0d addr %04h aw %0b w %0b b %0b ar %0b r %0b | awready %b wready %b bvalid %b arready %b rvalid %b",
                   now, request.addr, aw_done, w_done, b_done, ar_done, r_done, s_axil_awready, s_axil_wready,
                   s_axil_bvalid, s_axil_arready, s_axil_rvalid);
        end
        #(drive_skew);
        if (cfg_resets != resets) begin
          break;
        end
        if (take_b) begin
          b_done = 1'b1;
          s_axil_bready = 1'b0;
          expect_b = 1'b0;
        end else if (aw_done && w_done && !b_done) begin
          b_wait++;
          if (b_wait >= ready_delay) begin
            s_axil_bready = 1'b1;
          end
        end
        if (take_r) begin
          r_done = 1'b1;
          s_axil_rready = 1'b0;
          expect_r = 1'b0;
        end else if (ar_done && !r_done) begin
          r_wait++;
          if (r_wait >= ready_delay) begin
            s_axil_rready = 1'b1;
          end
        end
        if (take_aw) begin
          aw_done = 1'b1;
          aw_accepted = now;
          s_axil_awvalid = 1'b0;
        end
        if (take_w) begin
          w_done = 1'b1;
          s_axil_wvalid = 1'b0;
        end
        if (aw_done && w_done && !b_done) begin
          expect_b = 1'b1;
        end
        if (take_ar) begin
          ar_done = 1'b1;
          ar_accepted = now;
          s_axil_arvalid = 1'b0;
        end
        if (ar_done && !r_done) begin
          expect_r = 1'b1;
        end
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AXI4-Lite operation on %04h not finished", request.addr));
          break;
        end
      end
      if (cfg_resets != resets || waited > 2000) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        expect_b = 1'b0;
        expect_r = 1'b0;
      end
      axi_served++;
      axi_write_replies[axi_served] = write_reply;
      axi_read_replies[axi_served] = read_reply;
      if (frozen) begin
        fork
          begin
            repeat (8) begin
              @(posedge core_clk);
            end
            ts_freeze--;
          end
        join_none
      end
    end
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output reply_t reply);
    int id;
    id = axi_push(1'b1, 1'b0, addr, data, strb);
    wait (axi_served >= id);
    reply = axi_write_replies[id];
  endtask

  task automatic axi_read(input logic [15:0] addr, output reply_t reply);
    int id;
    id = axi_push(1'b0, 1'b0, addr, 32'b0, 4'b0);
    wait (axi_served >= id);
    reply = axi_read_replies[id];
  endtask

  // a write and a read of one address offered in the same cfg cycle
  task automatic axi_write_read(input logic [15:0] addr, input logic [31:0] data,
                                output reply_t write_reply, output reply_t read_reply);
    int id;
    id = axi_push(1'b1, 1'b1, addr, data, 4'hF);
    wait (axi_served >= id);
    write_reply = axi_write_replies[id];
    read_reply = axi_read_replies[id];
  endtask

  // slave response rules, checked on cfg_clk edges
  bit          b_held;
  bit          r_held;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  int          cfg_resets_seen;

  always @(posedge core_clk) begin
    if (cfg_phase === 1'b1 && cfg_rst_n === 1'b1) begin
      if (cfg_resets_seen == cfg_resets) begin
        if (b_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp)) begin
          fail("write response changed before its handshake");
        end
        if (r_held && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata)) begin
          fail("read data changed before its handshake");
        end
      end
      if (s_axil_bvalid === 1'b1 && !expect_b) begin
        fail("write response with no write outstanding");
      end
      if (s_axil_rvalid === 1'b1 && !expect_r) begin
        fail("read data with no read outstanding");
      end

      // the slave serves one operation at a time, so it takes no address or data while a response is owed
      if ((expect_b || expect_r) && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1)) begin
        fail($sformatf("awready %b wready %b arready %b while a response is outstanding",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      end
      b_held = s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1;
      r_held = s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1;
      held_bresp = s_axil_bresp;
      held_rresp = s_axil_rresp;
      held_rdata = s_axil_rdata;
      cfg_resets_seen = cfg_resets;
    end
  end

  // register access helpers that keep the model in step
  function automatic void note_write(logic [15:0] addr, logic [31:0] data);
    if (addr >= 16'h0100 && addr < 16'h0180) begin
      int p;
      p = (int'(addr) - 16'h0100) / 8;
      if (addr[2] == 1'b0) begin
        model.start_threshold[p] = data[19:0];
      end else begin
        model.end_threshold[p] = data[19:0];
      end
    end else if (addr >= 16'h8000 && addr < 16'hC000) begin
      model.set_queue_profile((int'(addr) - 16'h8000) / 4, data[3:0]);
    end
  endfunction

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    reply_t reply;
    axi_write(addr, data, 4'hF, reply);
    if (!reply.answered || reply.resp != OKAY) begin
      fail($sformatf("write %08h to %04h answered %0b resp %0d", data, addr, reply.answered, reply.resp));
    end else begin
      note_write(addr, data);
    end
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reply_t reply;
    axi_read(addr, reply);
    if (!reply.answered || reply.resp != OKAY) begin
      fail($sformatf("read of %04h answered %0b resp %0d", addr, reply.answered, reply.resp));
    end
    data = reply.data;
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, data, value));
    end
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp, string what);
    reply_t reply;
    axi_write(addr, data, strb, reply);
    if (!reply.answered || reply.resp != resp) begin
      fail($sformatf("%s: write to %04h answered %0b resp %0d, expected %0d", what, addr, reply.answered, reply.resp, resp));
    end
  endtask

  task automatic read_expect(logic [15:0] addr, logic [1:0] resp, logic [31:0] value, string what);
    reply_t reply;
    axi_read(addr, reply);
    if (!reply.answered || reply.resp != resp || reply.data !== value) begin
      fail($sformatf("%s: read of %04h answered %0b resp %0d data %08h, expected resp %0d data %08h",
                     what, addr, reply.answered, reply.resp, reply.data, resp, value));
    end
  endtask

  // the master takes every response at the first cfg edge that offers it
  task automatic expect_cycles(reply_t reply, int cycles, string what);
    int taken;
    taken = int'(reply.at - reply.accepted) / 2 - 1;
    if (!reply.answered || taken != cycles) begin
      fail($sformatf("%s: response %0d cfg cycles after the address handshake, specified %0d", what, taken, cycles));
    end
  endtask

  // STATUS is sampled between the address handshake and the edge that offers the data, so smp_ready
  // must be high STATUS_LEAD cycles after the later of the two when bit 0 is set, and still low
  // STATUS_LEAD cycles after the earlier one when it is clear
  task automatic status_against_ready(output logic ready);
    reply_t reply;
    axi_read(ADDR_STATUS, reply);
    ready = reply.data[0];
    while (cycle <= reply.accepted + 2 + STATUS_LEAD) begin
      @(posedge core_clk);
    end
    if (ready && !ready_log[(reply.accepted + 2 + STATUS_LEAD) % 64]) begin
      fail("STATUS bit 0 set, but smp_ready low STATUS_LEAD cycles later");
    end
    if (!ready && ready_log[(reply.accepted + STATUS_LEAD) % 64]) begin
      fail("STATUS bit 0 clear, but smp_ready high STATUS_LEAD cycles after the address");
    end
  endtask

  task automatic set_profile(int p, int start_threshold, int end_threshold);
    reg_write(addr_start(p), 32'(start_threshold));
    reg_write(addr_end(p), 32'(end_threshold));
  endtask

  task automatic set_queue_profile(int queue, int p);
    reg_write(addr_queue(queue), 32'(p));
  endtask

  task automatic check_queue(int queue, string what);
    logic [31:0] data;
    logic [31:0] value;
    reg_read(addr_queue(queue), data);
    model.control_read(queue, stage_time);
    value = {23'b0, model.queue_active(queue), 4'b0, model.queue_profile(queue)};
    if (data !== value) begin
      fail($sformatf("%s: queue %0d reads %08h, model %08h", what, queue, data, value));
    end
  endtask

  task automatic check_table(string what);
    for (int p = 0; p < PROFILES; p++) begin
      reg_expect(addr_start(p), {12'b0, model.start_threshold[p]}, what);
      reg_expect(addr_end(p), {12'b0, model.end_threshold[p]}, what);
    end
  endtask

  // counters against the model, after the engine has drained
  task automatic check_counters(string what);
    logic [31:0] data;
    for (int s = 0; s < SLICES; s++) begin
      longint dropped;
      dropped = model.records_made[s] - model.records_matched[s];
      reg_expect(addr_counter(s, 0), 32'(model.samples_applied[s]), {what, " SAMPLES_APPLIED"});
      reg_expect(addr_counter(s, 1), 32'(model.updates_dropped[s]), {what, " UPDATES_DROPPED"});
      reg_expect(addr_counter(s, 2), 32'(dropped), {what, " RECORDS_DROPPED"});
      reg_expect(addr_counter(s, 3), 32'(model.records_matched[s]), {what, " RECORDS_MADE"});
      if (!lost_saturated[s] && lost_reported[s] != dropped) begin
        fail($sformatf("%s: slice %0d records report %0d lost, %0d dropped", what, s, lost_reported[s], dropped));
      end
      if (lost_saturated[s] && lost_reported[s] > dropped) begin
        fail($sformatf("%s: slice %0d records report %0d lost, only %0d dropped", what, s, lost_reported[s], dropped));
      end
    end
    reg_expect(ADDR_EXPORTED, 32'(exported_total), {what, " RECORDS_EXPORTED"});
  endtask

  // a record checked against values worked out by hand, beside the model
  function automatic void expect_record(int queue, int count, int duration, logic [19:0] peak,
                                        logic [13:0] ttp, logic [3:0] profile, logic long_burst, string what);
    record_t r;
    if (!export_count.exists(queue) || export_count[queue] != count) begin
      fail($sformatf("%s: queue %0d exported %0d records, expected %0d", what, queue,
                     export_count.exists(queue) ? export_count[queue] : 0, count));
      return;
    end
    r = last_export[queue];
    if ((duration >= 0 && r.duration != 24'(duration)) || r.peak != peak || r.ttp != ttp || r.profile != profile || r.long_burst != long_burst) begin
      fail($sformatf("%s: queue %0d record %s, expected duration %0d peak %0d ttp %04h profile %0d long %0b",
                     what, queue, record_text(r), duration, peak, ttp, profile, long_burst));
    end
  endfunction

  // wait until every model record has left or is given up as dropped
  task automatic drain(string what);
    int  waited;
    int  calm;
    tready_mode = 0;
    settle();
    waited = 0;
    calm = 0;
    while (calm < 24) begin
      @(posedge core_clk);
      waited++;
      if (model.pending_total() == 0 && model.buffered() == 0 && m_axis_tvalid !== 1'b1) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (model.pending_total() > 0 && cycle - last_export_cycle > 400 && waited > 400) begin
        break;
      end
    end
    if (model.pending_total() > 0 && !loose_records) begin
      for (int s = 0; s < SLICES; s++) begin
        if (model.pending[s].size() > 0) begin
          fail($sformatf("%s: slice %0d holds %0d records never exported, first %s", what, s,
                         model.pending[s].size(), record_text(model.pending[s][0])));
          model.pending[s].delete();
        end
      end
    end
  endtask

  // resets
  task automatic wait_ready(string what);
    int n;
    n = 0;
    while (smp_ready !== 1'b1) begin
      @(posedge core_clk);
      n++;
      if (n > READY_LIMIT) begin
        fail($sformatf("%s: smp_ready not high %0d cycles after the reset", what, n));
        return;
      end
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #1;
    check_core_masked();
    check_cfg_masked();
    clock_run = 1'b1;
    repeat (POWER_ON_CYCLES + 1) begin
      @(posedge core_clk);
    end
    #(half_high / 2);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    wait_ready("power-on");
    outputs_known = 1'b1;
  endtask

  task automatic core_reset(real before_edge, int hold);
    @(posedge core_clk);
    #(period_ns - before_edge);
    core_rst_n = 1'b0;
    repeat (hold) begin
      @(posedge core_clk);
    end
    #(half_high / 2);
    core_rst_n = 1'b1;
  endtask

  // lane values for traffic
  int profile_of_traffic;

  function automatic int traffic_depth();
    int r;
    r = below(100);
    if (r < 3) begin
      return 5000 + below(60000);
    end else if (r < 6) begin
      return below(100);
    end
    return 600 + below(300);
  endfunction

  // background traffic on chosen queues, a few lanes a slice
  bit bg_run;
  bit bg_done;
  int bg_lanes;
  int bg_queues [SLICES][$];
  int bg_exclude;

  task automatic background();
    bg_done = 1'b0;
    while (bg_run) begin
      for (int s = 0; s < SLICES; s++) begin
        if (bg_queues[s].size() > 0) begin
          for (int l = 0; l < bg_lanes; l++) begin
            int q;
            q = bg_queues[s][below(bg_queues[s].size())];
            if (s * QUEUES + q != bg_exclude && below(2) == 0) begin
              lane(s, l, q, traffic_depth());
            end
          end
        end
      end
      present();
    end
    bg_done = 1'b1;
  endtask

  task automatic stop_background();
    bg_run = 1'b0;
    wait (bg_done);
  endtask

  // common profile set-up
  task automatic setup_profiles();
    set_profile(0, 1000, 200);
    set_profile(1, 2000, 500);
    set_profile(2, 4000, 100);
    set_profile(3, 1500, 1000);
  endtask

  task automatic test_workload();
    int     queues [$];
    longint applied;
    longint cycles;
    real    start_ns;
    setup_profiles();
    for (int i = 0; i < 24; i++) begin
      int q;
      q = below(SLICES * QUEUES);
      queues.push_back(q);
      set_queue_profile(q, 1 + i % 3);
    end
    tready_mode = 1;
    tready_percent = 90;
    settle();
    full_cycles = 0;
    start_ns = $realtime;
    $display("FIGURE storm_start_ns %0.1f", start_ns);
    for (int c = 0; c < 12000; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        int half;
        int turn;
        half = c % 2;
        turn = (c / 2 + s) % 4;
        for (int l = 0; l < LANES; l++) begin
          lane(s, l, queue_at(4 * half + (l + turn) % 4, below(64)), traffic_depth());
        end
        if (below(16) == 0) begin
          lane(s, 3, next_lanes.queue[9*(s*LANES+2) +: 9], traffic_depth());
        end
      end
      present();
    end
    settle();
    $display("FIGURE storm_end_ns %0.1f", $realtime);
    cycles = full_cycles;
    drain("workload");
    check_counters("workload");
    applied = 0;
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] data;
      reg_read(addr_counter(s, 0), data);
      applied += data;
    end
    $display("workload: %0d cycles at full rate, %0d samples applied, %0d records, %0d beats of two",
             cycles, applied, exported_total, double_beats);
    if (cycles != 12000) begin
      fail($sformatf("workload: %0d full-rate cycles, expected 12000", cycles));
    end
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE samples_per_cycle %0.3f", real'(applied) / real'(cycles));
    if (applied != 32 * cycles) begin
      fail("workload: samples were dropped");
    end
  endtask

  task automatic test_latency();
    int order [$];
    auto_freeze = 1'b0;
    set_profile(0, 1000, 200);
    settle();
    check_latency = 1'b1;
    latency_limit = LATENCY_LIMIT;
    max_latency = 0;
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        int q;
        q = queue_at((round * 3 + s) % BANKS, below(64));
        lane(s, below(LANES), q, 3000 + below(1000));
        present();
        idle(3 + below(10));
        lane(s, below(LANES), q, 50);
        present();
        idle(36);
      end
    end
    drain("latency");
    if (exported_total != 32) begin
      fail($sformatf("latency: %0d records exported, expected 32", exported_total));
    end
    $display("FIGURE record_latency_cycles %0d", max_latency);
    check_latency = 1'b0;
    auto_freeze = 1'b1;
    check_counters("latency");
  endtask

  task automatic test_random();
    longint dropped;
    longint offered;
    real    percent;
    real    specified;
    case (COLLISION_DEPTH)
      2: specified = 0.63;
      3: specified = 0.12;
      4: specified = 0.024;
      5: specified = 0.004;
      default: specified = 0.0007;
    endcase
    set_profile(0, 20'hFC000, 20'h3FFF);
    settle();
    tready_mode = 1;
    tready_percent = 80;
    for (int c = 0; c < 16000; c++) begin
      for (int k = 0; k < 32; k++) begin
        lane(k / LANES, k % LANES, below(QUEUES), below(1 << 20));
      end
      present();
    end
    drain("random");
    check_counters("random");
    dropped = 0;
    offered = 0;
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] data;
      reg_read(addr_counter(s, 1), data);
      dropped += data;
      offered += model.updates_offered[s];
    end
    percent = 100.0 * real'(dropped) / real'(offered);
    $display("random: %0d of %0d updates dropped", dropped, offered);
    $display("FIGURE random_drop_pct %0.4f", percent);
    if (percent < 0.8 * specified || percent > 1.25 * specified) begin
      fail($sformatf("random: drop rate %0.4f%%, specified %0.4f%%", percent, specified));
    end
  endtask

  // review case 1 in several slices at once, so equal end times meet across slices: queues 0, 8 and 16
  // of bank 0 end in one cycle and queues 1 and 24 in the next, so bank 0 applies its ends late
  task automatic order_case_one(input int slices [$]);
    int queues [5] = '{0, 8, 16, 1, 24};
    foreach (queues[i]) begin
      foreach (slices[k]) begin
        lane(slices[k], 0, queues[i], 3000 + 100 * i);
      end
      present();
    end
    idle(4);
    foreach (slices[k]) begin
      lane(slices[k], 0, 0, 100);
      lane(slices[k], 1, 8, 100);
      lane(slices[k], 2, 16, 100);
    end
    present();
    foreach (slices[k]) begin
      lane(slices[k], 0, 1, 100);
      lane(slices[k], 1, 24, 100);
    end
    present();
  endtask

  // review case 3: all eight banks of a slice end a burst in the same cycle, with fillers that keep
  // banks 0 to 3 busy until then; no buffer holds more than two updates
  task automatic order_case_three(input int slices [$]);
    int ends [8];
    for (int b = 0; b < BANKS; b++) begin
      ends[b] = queue_at(b, 5);
    end
    for (int b = 0; b < BANKS; b++) begin
      foreach (slices[k]) begin
        lane(slices[k], 0, ends[b], 2500 + b);
      end
      present();
    end
    idle(4);
    foreach (slices[k]) begin
      lane(slices[k], 0, queue_at(3, 10), 700);
      lane(slices[k], 1, queue_at(3, 11), 700);
      lane(slices[k], 2, queue_at(3, 12), 700);
    end
    present();
    foreach (slices[k]) begin
      lane(slices[k], 0, queue_at(1, 10), 700);
      lane(slices[k], 1, queue_at(1, 11), 700);
      lane(slices[k], 2, ends[1], 100);
      lane(slices[k], 3, ends[3], 100);
    end
    present();
    foreach (slices[k]) begin
      lane(slices[k], 0, queue_at(0, 10), 700);
      lane(slices[k], 1, ends[0], 100);
      lane(slices[k], 2, queue_at(2, 10), 700);
      lane(slices[k], 3, ends[2], 100);
    end
    present();
    foreach (slices[k]) begin
      for (int l = 0; l < LANES; l++) begin
        lane(slices[k], l, ends[4 + l], 100);
      end
    end
    present();
  endtask

  // four ends in the banks after bank x, then one end in bank x on each of three cycles running; bank
  // x then holds two records waiting behind the first four, so its third end is dropped
  task automatic order_case_banks(int x);
    int ends [4][$];
    int row;
    row = 12 + 3 * x;
    for (int k = 1; k <= 4; k++) begin
      ends[0].push_back(int'(queue_at((x + k) % BANKS, row)));
    end
    for (int k = 1; k <= 3; k++) begin
      ends[k].push_back(int'(queue_at(x, row + k - 1)));
    end
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        foreach (ends[k][i]) begin
          lane(s, i, ends[k][i], 2000 + 100 * k + i);
        end
      end
      present();
    end
    idle(4);
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        foreach (ends[k][i]) begin
          lane(s, i, ends[k][i], 100);
        end
      end
      present();
    end
    settle();
    for (int s = 0; s < SLICES; s++) begin
      int found;
      found = -1;
      foreach (model.pending[s][i]) begin
        if (model.pending[s][i].queue == 12'(s * QUEUES + ends[3][0])) begin
          found = i;
        end
      end
      if (found < 0 || model.pending[s].size() != 7) begin
        fail($sformatf("order: bank case left %0d records in slice %0d", model.pending[s].size(), s));
      end else begin
        model.pending[s].delete(found);
        lost_allowed[s]++;
      end
    end
  endtask

  // seven ends in the other banks, then ends in bank x on two cycles running and a third two cycles
  // later; the first two still wait behind the seven, so the third finds bank x full and is dropped
  task automatic order_case_late(int x);
    int ahead [2][$];
    int own [3];
    int row;
    row = 2 + 5 * x;
    for (int k = 1; k < BANKS; k++) begin
      ahead[(k - 1) / 4].push_back(int'(queue_at((x + k) % BANKS, row)));
    end
    for (int k = 0; k < 3; k++) begin
      own[k] = int'(queue_at(x, row + 1 + k));
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < 2; k++) begin
        for (int s = 0; s < SLICES; s++) begin
          foreach (ahead[k][i]) begin
            lane(s, i, ahead[k][i], phase == 0 ? 2000 + 10 * i : 100);
          end
        end
        present();
      end
      for (int k = 0; k < 3; k++) begin
        if (phase == 1 && k == 2) begin
          idle(1);
        end
        for (int s = 0; s < SLICES; s++) begin
          lane(s, k, own[k], phase == 0 ? 2500 + k : 100);
        end
        present();
      end
      if (phase == 0) begin
        idle(4);
      end
    end
    settle();
    for (int s = 0; s < SLICES; s++) begin
      int found;
      found = -1;
      foreach (model.pending[s][i]) begin
        if (model.pending[s][i].queue == 12'(s * QUEUES + own[2])) begin
          found = i;
        end
      end
      if (found < 0 || model.pending[s].size() != 10) begin
        fail($sformatf("order: late bank case left %0d records in slice %0d", model.pending[s].size(), s));
      end else begin
        model.pending[s].delete(found);
        lost_allowed[s]++;
      end
    end
  endtask

  task automatic test_order();
    int    lower [$];
    int    upper [$];
    set_profile(0, 1000, 200);
    settle();
    tready_mode = 0;

    lower = '{0, 3, 7};
    order_case_one(lower);
    idle(6);
    settle();
    foreach (lower[k]) begin
      if (model.pending[lower[k]].size() != 5) begin
        fail($sformatf("order: case 1 made %0d records in slice %0d", model.pending[lower[k]].size(), lower[k]));
        foreach (model.pending[lower[k]][i]) begin
          $display("  model record %s", record_text(model.pending[lower[k]][i]));
        end
      end
    end
    drain("order case 1");

    upper = '{2, 5};
    order_case_three(upper);
    settle();
    foreach (upper[k]) begin
      int n;
      n = 0;
      foreach (model.pending[upper[k]][i]) begin
        if (model.pending[upper[k]][i].end_time == model.pending[upper[k]][0].end_time) begin
          n++;
        end
      end
      if (n != 8) begin
        fail($sformatf("order: case 3 ended %0d bursts in one cycle in slice %0d", n, upper[k]));
      end
    end
    drain("order case 3");

    for (int x = 0; x < BANKS; x++) begin
      order_case_banks(x);
      drain("order bank case");
      order_case_late(x);
      drain("order late bank case");
      for (int s = 0; s < SLICES; s++) begin
        if (lost_allowed[s] != 0) begin
          fail($sformatf("order: slice %0d reported no loss for the dropped record", s));
          lost_allowed[s] = 0;
        end
      end
    end

    // both cases again with a stalled export, so the records meet in the merge chain
    tready_mode = 2;
    lower = '{1, 4, 6};
    order_case_one(lower);
    upper = '{0, 7};
    order_case_three(upper);
    idle(20);
    tready_mode = 1;
    tready_percent = 30;
    drain("order cases under stall");

    // equal end times from a held timestamp: the higher slice ends first in real time
    for (int s = 0; s < SLICES; s++) begin
      lane(s, 0, 40 + s, 3000);
    end
    present();
    idle(4);
    quiet(TS_LAG);
    step_ts(0);
    lane(6, 0, 46, 100);
    present();
    quiet(2);
    step_ts(0);
    lane(1, 0, 41, 100);
    lane(5, 1, 45, 100);
    present();
    quiet(1);
    step_ts(0);
    lane(0, 2, 40, 100);
    lane(7, 3, 47, 100);
    present();
    quiet(6);
    drain("equal end times");

    // burst ends spread over all slices under random traffic and a random export stall
    tready_mode = 1;
    tready_percent = 40;
    for (int c = 0; c < 1500; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          if (below(4) != 0) begin
            lane(s, l, below(48), traffic_depth());
          end
        end
      end
      present();
    end
    drain("order traffic");
    check_counters("order");
  endtask

  int threshold_rounds [SLICES][PROFILES];

  // each profile of each slice at its thresholds on every lane: one below the start, the start, one
  // above the end and the end
  task automatic threshold_round(int start_value [PROFILES], int end_value [PROFILES]);
    int depths [4];
    for (int p = 0; p < PROFILES; p++) begin
      set_profile(p, start_value[p], end_value[p]);
    end
    settle();
    for (int turn = 0; turn < LANES; turn++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int c = 0; c < 4; c++) begin
          for (int s = 0; s < SLICES; s++) begin
            for (int l = 0; l < LANES; l++) begin
              int p;
              p = 4 * c + (l + turn) % LANES;
              depths = '{start_value[p] - 1, start_value[p], end_value[p] + 1, end_value[p]};
              lane(s, l, queue_at(p % BANKS, 20 + p), depths[phase]);
            end
          end
          present();
        end
        idle(6);
      end
      drain("thresholds");
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PROFILES; p++) begin
          expect_record(s * QUEUES + int'(queue_at(p % BANKS, 20 + p)), ++threshold_rounds[s][p], -1,
                        20'(start_value[p]), 14'h0, 4'(p), 1'b0, "threshold boundaries");
        end
      end
    end
  endtask

  task automatic test_profiles();
    int start_value [PROFILES];
    int end_value [PROFILES];
    int swapped_start [PROFILES];
    int swapped_end [PROFILES];
    tready_mode = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PROFILES; p++) begin
        set_queue_profile(s * QUEUES + int'(queue_at(p % BANKS, 20 + p)), p);
        threshold_rounds[s][p] = 0;
      end
    end

    // thresholds with mixed bits, then each register with the inverse of the other one
    for (int p = 0; p < PROFILES; p++) begin
      start_value[p] = 20'h40000 + below(20'h7FFFF);
      end_value[p] = start_value[p] - 20'h1000 - below(20'h30000);
      swapped_start[p] = 20'hFFFFF ^ end_value[p];
      swapped_end[p] = 20'hFFFFF ^ start_value[p];
    end
    threshold_round(start_value, end_value);
    threshold_round(swapped_start, swapped_end);
    check_counters("thresholds");

    // groups of every shape in every slice, two slices at a time to keep the export below one
    // record a cycle
    set_profile(0, 1000, 200);
    settle();
    for (int pair = 0; pair < 4; pair++) begin
      for (int c = 0; c < 500; c++) begin
        for (int s = pair; s < SLICES; s += 4) begin
          for (int l = 0; l < LANES; l++) begin
            if (below(8) != 0) begin
              lane(s, l, queue_at(1 + below(3), 40 + s), below(3000));
            end
          end
        end
        present();
      end
    end
    drain("groups");
    check_counters("groups");
  endtask

  task automatic test_incast();
    longint dropped;
    longint offered;
    set_profile(0, 1000, 200);
    settle();
    tready_mode = 1;
    tready_percent = 90;
    for (int c = 0; c < 2000; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          int port;
          port = 4 * (c % 2) + l;
          lane(s, l, 64 * port + 5, traffic_depth());
        end
      end
      present();
    end
    drain("incast");
    for (int s = 0; s < SLICES; s++) begin
      if (model.updates_dropped[s] != 0) begin
        fail("incast: the model drops updates of one traffic class");
      end
    end
    check_counters("incast");

    for (int s = 0; s < SLICES; s++) begin
      offered -= model.updates_offered[s];
      dropped -= model.updates_dropped[s];
    end
    for (int c = 0; c < 1000; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        int rows [LANES];
        for (int l = 0; l < LANES; l++) begin
          bit fresh;
          do begin
            rows[l] = below(64);
            fresh = 1'b1;
            for (int m = 0; m < l; m++) begin
              if (rows[m] == rows[l]) begin
                fresh = 1'b0;
              end
            end
          end while (!fresh);
          lane(s, l, queue_at(s % BANKS, rows[l]), traffic_depth());
        end
      end
      present();
    end
    drain("worst bank");
    check_counters("worst bank");
    for (int s = 0; s < SLICES; s++) begin
      offered += model.updates_offered[s];
      dropped += model.updates_dropped[s];
    end
    $display("FIGURE worst_bank_drop_pct %0.3f", 100.0 * real'(dropped) / real'(offered));
    if (real'(dropped) < 0.745 * real'(offered) || real'(dropped) > 0.75 * real'(offered)) begin
      fail($sformatf("worst bank: %0d of %0d updates dropped, expected 75%%", dropped, offered));
    end
  endtask

  // a sample cycle with the timestamp held around it, so a sweep that takes the bank changes no time
  task automatic held_sample(int s, int l, int q, int depth);
    quiet(6);
    step_ts(0);
    lane(s, l, q, depth);
    present();
    quiet(4);
  endtask

  task automatic fast_forward(longint units);
    while (units > 0) begin
      longint step;
      step = (units > STEP_MAX) ? STEP_MAX : units;
      step_ts(step);
      present();
      units -= step;
    end
  endtask

  // bursts in rows 0 and 63 of every bank of every slice: each peaks at an age between 2^14 and 2^23,
  // then sees no sample until it ends 2^24 + 2^20 after its start, so only the sweep marks it long
  task automatic sweep_rows();
    int rows [2] = '{0, 63};
    int depths [3] = '{2000, 2500, 100};
    int earlier_count [int];
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 16; k++) begin
        int q;
        q = s * QUEUES + int'(queue_at(k % BANKS, rows[k / BANKS]));
        earlier_count[q] = export_count.exists(q) ? export_count[q] : 0;
      end
    end
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1) begin
        fast_forward(64'h2_3456);
      end else if (phase == 2) begin
        fast_forward(64'h110_0000 - 64'h2_3456);
      end
      quiet(6);
      for (int c = 0; c < 4; c++) begin
        step_ts(0);
        for (int s = 0; s < SLICES; s++) begin
          for (int l = 0; l < LANES; l++) begin
            int k;
            k = 4 * c + l;
            lane(s, l, queue_at(k % BANKS, rows[k / BANKS]), depths[phase]);
          end
        end
        present();
      end
      quiet(4);
    end
    drain("rows 0 and 63");
    foreach (earlier_count[q]) begin
      expect_record(q, earlier_count[q] + 1, 'hFFFFFF, 20'd2500, 14'h3FFF, 4'd0, 1'b1, "burst kept long by the sweep alone");
    end
  endtask

  // a bank flooded with one new update a cycle while the sweep takes every other cycle keeps its buffer
  // full, so every other bank cycle taken drops one more update; each queue read therefore costs its
  // bank exactly one update, whether or not it meets a sweep, because a sweep put off by it still runs
  bit flood_run;
  bit flood_done;
  bit flood_shift;
  int flood_half;

  // The flood runs on with the time held after its last step until the sweep of that step, which
  // takes the bank cycle of the samples taken SWEEP_LAG edges later, has met a full bank.
  task automatic flood();
    int tail;
    flood_done = 1'b0;
    tail = 0;
    while (tail < SWEEP_LAG + 1) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          lane(s, l, queue_at(4 * flood_half + l, below(64)), below(500));
        end
      end
      step_ts((flood_run && !flood_shift) ? 64'h4000 : 0);
      flood_shift = 1'b0;
      if (!flood_run) begin
        tail++;
      end
      present();
    end
    flood_done = 1'b1;
  endtask

  task automatic flood_reads();
    auto_freeze = 1'b0;
    for (int half = 0; half < 2; half++) begin
      flood_half = half;
      flood_shift = 1'b0;
      flood_run = 1'b1;
      fork
        flood();
      join_none
      repeat (16) begin
        @(posedge core_clk);
      end

      // two reads a bank with the sweep moved by one cycle between them, so one of the two meets it
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int k = 0; k < 2; k++) begin
            check_queue(s * QUEUES + int'(queue_at(4 * half + l, 3 + s)), "queue read in a full bank");
            model.control_in_full_bank(s);
            flood_shift = 1'b1;
            repeat (3) begin
              @(posedge core_clk);
            end
          end
        end
      end
      repeat (16) begin
        @(posedge core_clk);
      end
      flood_run = 1'b0;
      wait (flood_done);
    end
    auto_freeze = 1'b1;
    drain("queue reads in full banks");
    check_counters("queue reads in full banks");
  endtask

  task automatic test_long();
    int qa;
    int qb;
    int qc;
    int qd;
    int qe;
    int qf;
    longint dropped;
    set_profile(0, 1000, 200);
    settle();
    qa = 2 * QUEUES + 10;
    qb = 5 * QUEUES + 77;
    qc = 0 * QUEUES + 300;
    qd = 7 * QUEUES + 511;
    qe = 3 * QUEUES + 3;

    // qa is held past 2^24 with samples, qb sees no sample for more than 2^24, qc ends between 2^23
    // and 2^24, qd ends below 2^23, qe is short; every peak but qe's comes later than 0x3FFF
    held_sample(2, 0, qa % QUEUES, 2000);
    held_sample(5, 1, qb % QUEUES, 2000);
    held_sample(0, 2, qc % QUEUES, 2000);
    held_sample(7, 3, qd % QUEUES, 2000);
    fast_forward(64'h2_0000);
    held_sample(5, 0, qb % QUEUES, 3000);
    held_sample(0, 1, qc % QUEUES, 3000);
    held_sample(3, 0, qe % QUEUES, 5000);
    held_sample(2, 1, qa % QUEUES, 2500);
    fast_forward(64'h1_0000);
    held_sample(3, 2, qe % QUEUES, 100);
    held_sample(7, 0, qd % QUEUES, 4000);
    for (int k = 0; k < 7; k++) begin
      fast_forward(64'h10_0000);
      held_sample(2, k % LANES, qa % QUEUES, 900);
    end
    held_sample(7, 1, qd % QUEUES, 150);
    for (int k = 0; k < 5; k++) begin
      fast_forward(64'h10_0000);
      held_sample(2, k % LANES, qa % QUEUES, 900);
    end
    held_sample(0, 0, qc % QUEUES, 50);
    settle();
    check_queue(qb, "long gap, mid-burst");
    check_queue(qa, "long burst, mid-burst");
    for (int k = 0; k < 9; k++) begin
      fast_forward(64'h10_0000);
      held_sample(2, k % LANES, qa % QUEUES, 800);
    end
    held_sample(2, 2, qa % QUEUES, 9000);
    fast_forward(64'h10_0000);
    held_sample(2, 3, qa % QUEUES, 100);
    held_sample(5, 2, qb % QUEUES, 100);
    quiet(4);
    drain("long");
    if (exported_total != 5) begin
      fail($sformatf("long: %0d records exported, expected 5", exported_total));
    end
    expect_record(qa, 1, 'hFFFFFF, 20'd9000, 14'h3FFF, 4'd0, 1'b1, "burst held past 2^24");
    expect_record(qb, 1, 'hFFFFFF, 20'd3000, 14'h3FFF, 4'd0, 1'b1, "long gap");
    expect_record(qc, 1, 'hFFFFFF, 20'd3000, 14'h3FFF, 4'd0, 1'b1, "ended between 2^23 and 2^24");
    expect_record(qd, 1, 'h73_0000, 20'd4000, 14'h3FFF, 4'd0, 1'b0, "ended below 2^23");
    expect_record(qe, 1, 'h1_0000, 20'd5000, 14'h0, 4'd0, 1'b0, "short burst");
    check_counters("long");

    // a peak and an end just past 2^24, where age bits 23:0 are small again
    qf = 1 * QUEUES + 200;
    held_sample(1, 0, qf % QUEUES, 2000);
    fast_forward(64'h100_0100);
    held_sample(1, 1, qf % QUEUES, 2500);
    fast_forward(64'h1000);
    held_sample(1, 2, qf % QUEUES, 100);
    drain("peak past 2^24");
    expect_record(qf, 1, 'hFFFFFF, 20'd2500, 14'h3FFF, 4'd0, 1'b1, "peak past 2^24");

    // while the timestamp steps by 2^15 every cycle the sweep takes every bank cycle, so the first
    // two updates of a bank wait in its buffer and the later ones are dropped
    dropped = model.updates_dropped[4];
    for (int c = 0; c < 20; c++) begin
      step_ts(STEP_MAX);
      if (c >= 8 && c < 12) begin
        for (int l = 0; l < LANES; l++) begin
          lane(4, l, queue_at(l, 40 + c), 3000 + c);
        end
      end
      present();
    end
    quiet(8);
    fast_forward(64'h40);
    for (int c = 8; c < 12; c++) begin
      quiet(6);
      step_ts(0);
      for (int l = 0; l < LANES; l++) begin
        lane(4, l, queue_at(l, 40 + c), 100);
      end
      present();
      quiet(4);
    end
    drain("samples under the sweep");
    if (model.updates_dropped[4] - dropped != 8) begin
      fail($sformatf("sweep: the model dropped %0d updates, expected 8", model.updates_dropped[4] - dropped));
    end
    for (int l = 0; l < LANES; l++) begin
      for (int c = 8; c < 12; c++) begin
        int q;
        q = 4 * QUEUES + int'(queue_at(l, 40 + c));
        if (c < 10) begin
          expect_record(q, 1, 'h40, 20'(3000 + c), 14'h0, 4'd0, 1'b0, "update held through the sweep");
        end else if (export_count.exists(q)) begin
          fail($sformatf("sweep: queue %0d exported a record from a dropped update", q));
        end
      end
    end
    check_counters("sweep");

    // queue writes and reads while the sweep takes every bank cycle
    auto_freeze = 1'b0;
    ts_increment = STEP_MAX;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        set_queue_profile(s * QUEUES + int'(queue_at(b, 50 + s)), 1 + (s + b) % 15);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        check_queue(s * QUEUES + int'(queue_at(b, 50 + s)), "queue operation under the sweep");
      end
    end
    ts_increment = 1;
    auto_freeze = 1'b1;
    check_counters("queue operations under the sweep");

    sweep_cycle();
    sweep_rows();
    flood_reads();
  endtask

  // Three updates to one bank in the sweep's cycle fill its buffer and lose one, and three a cycle
  // earlier or later lose none, so the drop counter shows which bank cycle the sweep took.
  task automatic sweep_cycle();
    for (int offset = SWEEP_LAG - 1; offset <= SWEEP_LAG + 1; offset++) begin
      longint dropped;
      dropped = model.updates_dropped[6];
      quiet(8);
      step_ts(STEP_MAX);
      present();
      quiet(offset - 1);
      step_ts(0);
      for (int l = 0; l < 3; l++) begin
        lane(6, l, queue_at(2, 20 + l), 100);
      end
      present();
      quiet(8);
      settle();
      if (model.updates_dropped[6] - dropped != ((offset == SWEEP_LAG) ? 1 : 0)) begin
        fail($sformatf("bench error: the model dropped %0d updates for samples %0d edges after a sweep's time step",
                       model.updates_dropped[6] - dropped, offset));
      end
      reg_expect(addr_counter(6, 1), 32'(model.updates_dropped[6]),
                 $sformatf("UPDATES_DROPPED with samples %0d edges after a sweep's time step", offset));
    end
    drain("sweep cycle");
    check_counters("sweep cycle");
  endtask

  task automatic test_stall();
    longint wrap_start;
    set_profile(0, 1000, 200);
    settle();
    loose_records = 1'b1;

    // review case 8: records wait in slices 3, 5 and 1 while the timestamp runs on by more than 2^23
    tready_mode = 2;
    lane(3, 0, 100, 3000);
    lane(5, 1, 101, 3000);
    lane(1, 2, 102, 3000);
    present();
    idle(5);
    lane(3, 0, 100, 10);
    present();
    idle(3);
    lane(5, 1, 101, 10);
    lane(1, 2, 102, 10);
    present();
    quiet(8);
    fast_forward(64'h90_0000);
    held_sample(0, 0, 200, 3000);
    held_sample(2, 1, 201, 3000);
    held_sample(6, 2, 202, 3000);
    held_sample(6, 2, 202, 10);
    fast_forward(64'h1_0000);
    quiet(6);
    step_ts(0);
    lane(0, 0, 200, 10);
    lane(2, 1, 201, 10);
    present();
    quiet(4);
    fast_forward(64'h20_0000);
    tready_mode = 1;
    tready_percent = 50;
    drain("stall across 2^23");
    for (int s = 0; s < SLICES; s++) begin
      if (model.records_skipped[s] != 0) begin
        fail($sformatf("stall: slice %0d lost records in review case 8", s));
      end
    end

    // overflow of slice 4's records under a stalled export: every record is exported or counted
    // the last round drops more than 255 records before the next one leaves, so the count saturates
    for (int round = 0; round < 3; round++) begin
      tready_mode = 2;
      for (int c = 0; c < ((round == 2) ? 300 : 45 + 25 * round); c++) begin
        lane(4, 0, 2 * (c % 250), 1500);
        lane(4, 1, 2 * (c % 250), 100);
        lane(4, 2, 2 * (c % 250) + 1, 1600);
        lane(4, 3, 2 * (c % 250) + 1, 150);
        present();
      end
      idle(10);
      tready_mode = 1;
      tready_percent = 70;
      idle(150);
      for (int k = 0; k < 4; k++) begin
        lane(4, 0, 300 + k, 1500);
        lane(4, 1, 300 + k, 100);
        present();
        idle(3);
      end
      drain("record overflow");
    end
    $display("stall: slice 4 exported %0d records, %0d dropped", model.records_matched[4], model.records_skipped[4]);
    if (model.records_skipped[4] == 0) begin
      fail("stall: no record was dropped, the overflow case was not reached");
    end
    if (!lost_saturated[4]) begin
      fail("stall: no record reported 31 lost records");
    end
    check_counters("stall");

    // timestamp wrap with records in several slices
    loose_records = 1'b0;
    wrap_start = exported_total;
    ts_increment = 0;
    settle();
    fast_forward(longint'(48'hFFFF_FFFF_FFFF - ts_value) - 40);
    check_latency = 1'b1;
    latency_limit = LATENCY_LIMIT + 12;
    held_sample(0, 0, 6, 3000);
    held_sample(1, 0, 7, 3000);
    held_sample(2, 0, 11, 3000);
    held_sample(4, 1, 8, 3000);
    held_sample(6, 2, 9, 3000);
    held_sample(7, 3, 10, 3000);
    fast_forward(39);
    held_sample(6, 0, 9, 10);
    fast_forward(1);
    quiet(6);
    step_ts(0);
    lane(1, 1, 7, 10);
    lane(0, 2, 6, 10);
    present();
    quiet(4);
    fast_forward(1);
    quiet(6);
    step_ts(0);
    lane(4, 1, 8, 10);
    lane(2, 3, 11, 10);
    present();
    quiet(4);
    fast_forward(1);
    held_sample(7, 3, 10, 10);
    ts_increment = 1;
    idle(30);
    drain("timestamp wrap");
    if (exported_total - wrap_start != 6) begin
      fail($sformatf("wrap: %0d records exported, expected 6", exported_total - wrap_start));
    end
    check_latency = 1'b0;
    check_counters("wrap");
  endtask

  int threshold_writes;

  task automatic test_core_reset();
    logic status;
    int   earlier_records [SLICES];
    real  offsets [5];
    reply_t reply;
    int   touched [$];
    logic [31:0] data;
    setup_profiles();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 3; i++) begin
        int q;
        q = 8 * i + s;
        bg_queues[s].push_back(q);
        touched.push_back(s * QUEUES + q);
        set_queue_profile(s * QUEUES + q, 1 + (i + s) % 3);
      end
    end
    tready_mode = 1;
    tready_percent = 80;
    bg_lanes = 2;
    bg_exclude = -1;
    bg_run = 1'b1;
    fork
      background();
    join_none
    repeat (300) begin
      @(posedge core_clk);
    end

    // core reset alone in mid-traffic; STATUS follows smp_ready
    read_expect(ADDR_STATUS, OKAY, 32'd1, "STATUS before a core reset");
    core_reset(0.3, 6);
    read_expect(ADDR_STATUS, OKAY, 32'd0, "STATUS during the bank rewrite");
    read_expect(ADDR_ID, OKAY, ID_VALUE, "ID during the bank rewrite");
    do begin
      status_against_ready(status);
    end while (!status);
    wait_ready("core reset");
    repeat (100) begin
      @(posedge core_clk);
    end
    stop_background();
    drain("core reset");
    foreach (touched[i]) begin
      check_queue(touched[i], "profile after core reset");
    end
    check_table("table after core reset");
    check_counters("core reset");

    // a core reset while every slice holds records behind a stalled export, with threshold writes
    // running through the reset, the bank rewrite and the profile resend
    tready_mode = 2;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int l = 0; l < LANES; l++) begin
            lane(s, l, queue_at(l + 4 * (c % 2), 30 + c), (k == 0) ? 3000 : 100);
          end
        end
        present();
      end
      idle(4);
    end
    idle(20);
    threshold_writes = 0;
    fork
      for (int k = 1; k <= 30; k++) begin
        reg_write(addr_start(3), 32'(1500 + 10 * k));
        threshold_writes = k;
      end
    join_none
    wait (threshold_writes == 4);
    core_reset(0.3, 4);
    wait (threshold_writes == 30);
    wait_ready("records held at a core reset");
    tready_mode = 1;
    for (int s = 0; s < SLICES; s++) begin
      int q;
      q = 8 * ((5 - s % 3) % 3) + s;
      earlier_records[s] = export_count.exists(s * QUEUES + q) ? export_count[s * QUEUES + q] : 0;
      lane(s, 0, q, 1750);
      present();
      idle(3);
      lane(s, 1, q, 1850);
      present();
      idle(3);
      lane(s, 2, q, 900);
      present();
      idle(3);
    end
    drain("records held at a core reset");
    for (int s = 0; s < SLICES; s++) begin
      expect_record(s * QUEUES + 8 * ((5 - s % 3) % 3) + s, earlier_records[s] + 1, 4, 20'd1850, 14'd0, 4'd3, 1'b0, "threshold written through a core reset");
    end
    check_counters("records held at a core reset");

    // a sample offered in every cycle of the reset is taken first in the cycle smp_ready rises
    fork
      core_reset(0.2, 4);
    join_none
    repeat (2) begin
      @(posedge core_clk);
    end
    for (int c = 0; c < 260; c++) begin
      lane(3, 1, 77, 1100 + c);
      present();
    end
    lane(3, 1, 77, 150);
    present();
    drain("first sample");
    check_counters("first sample");

    // a write in the first cfg cycle after the reset ends
    core_reset(0.1, 4);
    axi_write(addr_queue(6 * QUEUES + 99), 32'd3, 4'hF, reply);
    if (!reply.answered || reply.resp != OKAY) begin
      fail("write in the first cfg cycle after a core reset failed");
    end else begin
      note_write(addr_queue(6 * QUEUES + 99), 32'd3);
    end
    check_queue(6 * QUEUES + 99, "write after core reset");
    settle();
    lane(6, 0, 99, 1600);
    present();
    idle(5);
    lane(6, 0, 99, 900);
    present();
    drain("write after core reset");

    // a read and a write in flight when the core reset falls
    ar_accepted = 0;
    fork
      axi_read(addr_queue(2 * QUEUES + 8), reply);
      begin
        wait (ar_accepted != 0);
        core_reset(0.4, 5);
      end
    join
    if (!reply.answered || reply.resp != SLVERR) begin
      fail($sformatf("read in flight at a core reset answered %0b resp %0d", reply.answered, reply.resp));
    end
    wait_ready("read in flight");
    aw_accepted = 0;
    fork
      axi_write(addr_queue(4 * QUEUES + 17), 32'd5, 4'hF, reply);
      begin
        wait (aw_accepted != 0);
        core_reset(0.4, 5);
      end
    join
    if (!reply.answered || reply.resp != SLVERR) begin
      fail($sformatf("write in flight at a core reset answered %0b resp %0d", reply.answered, reply.resp));
    end
    wait_ready("write in flight");
    reg_read(addr_queue(4 * QUEUES + 17), data);
    if (data[3:0] != 4'd5 && data[3:0] != model.queue_profile(4 * QUEUES + 17)) begin
      fail($sformatf("queue written in flight reads profile %0d", data[3:0]));
    end
    model.set_queue_profile(4 * QUEUES + 17, data[3:0]);

    // resets a little before a clock edge, with traffic and a profile write in flight
    offsets = '{0.001, 0.010, 0.050, 0.200, 0.450};
    foreach (offsets[k]) begin
      int victim;
      int old_profile;
      victim = touched[(5 * k + 2) % touched.size()];
      old_profile = model.queue_profile(victim);
      bg_exclude = victim;
      bg_run = 1'b1;
      fork
        background();
      join_none
      repeat (40 + 7 * k) begin
        @(posedge core_clk);
      end
      aw_accepted = 0;
      fork
        axi_write(addr_queue(victim), 32'(old_profile ^ 4'd9), 4'hF, reply);
        begin
          wait (aw_accepted != 0);
          repeat (k % 3) begin
            @(posedge core_clk);
          end
          core_reset(offsets[k] * period_ns / 0.909, 3);
        end
      join
      do begin
        status_against_ready(status);
      end while (!status);
      wait_ready("reset before an edge");
      repeat (20) begin
        @(posedge core_clk);
      end
      stop_background();
      reg_read(addr_queue(victim), data);
      if (data[3:0] != old_profile && data[3:0] != (old_profile ^ 9)) begin
        fail($sformatf("queue %0d written across a core reset reads profile %0d", victim, data[3:0]));
      end
      if (reply.answered && reply.resp == OKAY && data[3:0] != (old_profile ^ 9)) begin
        fail($sformatf("queue %0d write answered OKAY before a core reset but reads profile %0d", victim, data[3:0]));
      end
      $display("core reset %0.3f ns before an edge: profile write answered %0b resp %0d, queue %0d reads profile %0d",
               offsets[k], reply.answered, reply.resp, victim, data[3:0]);
      model.set_queue_profile(victim, data[3:0]);
      drain("reset before an edge");
      foreach (touched[i]) begin
        check_queue(touched[i], "profile after a core reset before an edge");
      end
    end
    bg_exclude = -1;
    check_counters("core reset offsets");

    // the shortest core resets, low across one or two clock edges, stepped over a queue write on its
    // way to the core while every slice holds records behind a stalled export
    for (int width = 2; width >= 1; width--) begin
      for (int delay = 0; delay < 6; delay++) begin
        int victim;
        int old_profile;
        victim = touched[(3 * delay + width) % touched.size()];
        old_profile = model.queue_profile(victim);
        tready_mode = 2;
        for (int k = 0; k < 2; k++) begin
          for (int c = 0; c < 4; c++) begin
            for (int s = 0; s < SLICES; s++) begin
              for (int l = 0; l < LANES; l++) begin
                lane(s, l, queue_at(l + 4 * (c % 2), 40 + c), (k == 0) ? 3000 : 100);
              end
            end
            present();
          end
          idle(4);
        end
        idle(20);
        aw_accepted = 0;
        fork
          axi_write(addr_queue(victim), 32'(old_profile ^ 4'd6), 4'hF, reply);
          begin
            wait (aw_accepted != 0);
            repeat (delay + 1) begin
              @(negedge core_clk);
            end
            #(drive_skew);
            core_rst_n = 1'b0;
            repeat (width) begin
              @(posedge core_clk);
            end
            #(half_high / 2);
            core_rst_n = 1'b1;
          end
        join
        do begin
          status_against_ready(status);
        end while (!status);
        wait_ready("short core reset");
        tready_mode = 1;
        reg_read(addr_queue(victim), data);
        if (!reply.answered) begin
          fail($sformatf("queue write across a core reset of %0d edges, %0d cycles after its address, not answered", width, delay));
        end else if (reply.resp == OKAY && data[3:0] != (old_profile ^ 6)) begin
          fail($sformatf("queue %0d write answered OKAY across a core reset of %0d edges but reads profile %0d", victim, width, data[3:0]));
        end
        if (data[3:0] != old_profile && data[3:0] != (old_profile ^ 6)) begin
          fail($sformatf("queue %0d written across a core reset of %0d edges reads profile %0d", victim, width, data[3:0]));
        end
        model.set_queue_profile(victim, data[3:0]);
        drain("short core reset");
      end
    end
    check_counters("short core resets");

    // a reset low across one edge under incast traffic and with no AXI4-Lite traffic: smp_ready
    // rises READY_AFTER_RESET cycles after the first edge with core_rst_n high, and no update of
    // the samples taken after it is dropped
    fork
      for (int c = 0; c < 400; c++) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int l = 0; l < LANES; l++) begin
            lane(s, l, 64 * (4 * (c % 2) + l) + 5, traffic_depth());
          end
        end
        present();
      end
      begin
        longint released;
        repeat (60) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        #(drive_skew);
        core_rst_n = 1'b0;
        @(posedge core_clk);
        released = cycle + 1;
        #(half_high / 2);
        core_rst_n = 1'b1;
        @(posedge core_clk iff smp_ready === 1'b1);
        if (cycle != released + READY_AFTER_RESET + 1) begin
          fail($sformatf("smp_ready rose %0d cycles after the first edge with core_rst_n high, specified %0d",
                         cycle - released - 1, READY_AFTER_RESET));
        end
      end
    join
    drain("incast across a one-edge core reset");
    check_counters("incast across a one-edge core reset");

    // a threshold write taken during the profile resend, after its profile has gone out, reaches
    // every slice before smp_ready rises
    for (int s = 0; s < SLICES; s++) begin
      set_queue_profile(s * QUEUES + 200 + s, 2);
    end
    settle();
    fork
      begin
        longint released;
        core_reset(0.3, 4);
        @(posedge core_clk);
        released = cycle;
        while (cycle < released + 2 + RESEND_FIRST + 2) begin
          @(posedge core_clk);
        end
        reg_write(addr_start(2), 32'(model.start_threshold[2] + 123));
        @(posedge core_clk iff smp_ready === 1'b1);
        if (cycle > released + READY_AFTER_RESET + 1 + RESEND_WRITE_DELAY) begin
          fail($sformatf("smp_ready rose %0d cycles after a core reset with a threshold write in the resend",
                         cycle - released - 1));
        end
      end
    join
    for (int s = 0; s < SLICES; s++) begin
      lane(s, s % LANES, 200 + s, model.start_threshold[2] - 1);
    end
    present();
    idle(3);
    for (int s = 0; s < SLICES; s++) begin
      lane(s, s % LANES, 200 + s, model.start_threshold[2]);
    end
    present();
    idle(3);
    for (int s = 0; s < SLICES; s++) begin
      lane(s, s % LANES, 200 + s, 10);
    end
    present();
    drain("threshold written during the resend");
    for (int s = 0; s < SLICES; s++) begin
      expect_record(s * QUEUES + 200 + s, 1, 4, 20'(model.start_threshold[2]), 14'd0, 4'd2, 1'b0,
                    "threshold written during the resend");
    end
    check_counters("threshold written during the resend");

    // RECORDS_EXPORTED read at the clear edge of a core reset, with records streaming out
    bg_run = 1'b1;
    fork
      record_stream();
    join_none
    for (int round = 0; round < 8; round++) begin
      repeat (60 + 3 * round) begin
        @(posedge core_clk);
      end
      exported_at_clear_edge();
      wait_ready("read at the clear edge");
    end
    repeat (60) begin
      @(posedge core_clk);
    end
    stop_background();
    drain("read at the clear edge");
    check_counters("read at the clear edge");
  endtask

  // one burst a slice every eight cycles, the slices staggered, so about one record a cycle leaves
  task automatic record_stream();
    int c;
    bg_done = 1'b0;
    c = 0;
    while (bg_run) begin
      for (int s = 0; s < SLICES; s++) begin
        int q;
        q = 300 + ((c + s) / 8) % 16;
        case ((c + s) % 8)
          0: lane(s, s % LANES, q, 3000);
          4: lane(s, s % LANES, q, 100);
          default: ;
        endcase
      end
      present();
      c++;
    end
    bg_done = 1'b1;
  endtask

  // The read is offered after cfg edge e0, so it takes its value at S = e0+4. core_rst_n falls in
  // the cycle that ends at e0+1, so the counter clears at S too, and the read must return the
  // records of the beats transferred at S-2 and earlier.
  task automatic exported_at_clear_edge();
    reply_t reply;
    longint base;
    longint first_edge;
    longint expected;
    base = port_records_at_fall;
    ar_accepted = 0;
    fork
      axi_read(ADDR_EXPORTED, reply);
      begin
        @(posedge s_axil_arvalid);
        first_edge = cycle - 1;
        #(half_high / 2);
        core_rst_n = 1'b0;
        while (cycle < first_edge + 3) begin
          @(negedge core_clk);
        end
        expected = port_records - base;
        repeat (2) begin
          @(posedge core_clk);
        end
        #(half_high / 2);
        core_rst_n = 1'b1;
      end
    join
    if (ar_accepted != first_edge + 2) begin
      fail($sformatf("bench error: RECORDS_EXPORTED read taken %0d cycles after its cfg edge", ar_accepted - first_edge));
    end
    if (expected == 0) begin
      fail("bench error: no record left before the read at the clear edge");
    end
    if (!reply.answered || reply.resp != OKAY || reply.data !== 32'(expected)) begin
      fail($sformatf("RECORDS_EXPORTED read at the clear edge answered %0b resp %0d data %0d, %0d records left by S-2",
                     reply.answered, reply.resp, reply.data, expected));
    end
  endtask

  task automatic test_cfg_reset();
    reply_t reply;
    setup_profiles();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 8; i++) begin
        bg_queues[s].push_back(16 * i + s);
      end
      set_queue_profile(s * QUEUES + 16 + s, 2);
    end
    tready_mode = 1;
    tready_percent = 80;
    bg_lanes = 3;
    bg_run = 1'b1;
    auto_freeze = 1'b0;
    fork
      background();
    join_none
    repeat (200) begin
      @(posedge core_clk);
    end

    // cfg reset alone while idle, then a read in the first cfg cycle after it
    cfg_edge();
    #(half_high / 2);
    cfg_rst_n = 1'b0;
    repeat (12) begin
      @(posedge core_clk);
    end
    first_access_after_cfg_reset(1'b0);

    // a read in flight is dropped without a response; a write follows in the first cfg cycle
    ar_accepted = 0;
    fork
      axi_read(addr_counter(3, 0), reply);
      begin
        wait (ar_accepted != 0);
        #(half_high / 2);
        cfg_rst_n = 1'b0;
      end
    join
    if (reply.answered) begin
      fail("a read in flight at a cfg reset was answered");
    end
    repeat (10) begin
      @(posedge core_clk);
    end
    first_access_after_cfg_reset(1'b1);
    repeat (200) begin
      @(posedge core_clk);
    end
    stop_background();
    auto_freeze = 1'b1;
    drain("cfg reset");
    check_table("table after cfg reset");
    check_counters("cfg reset");

    // writes in flight at a cfg reset take effect or not, and the slices follow the table
    for (int k = 0; k < 8; k++) begin
      logic [15:0] addr;
      logic [31:0] data;
      logic [31:0] value;
      int          victim;
      victim = (k % SLICES) * QUEUES + 48 + k;
      addr = (k < 4) ? addr_queue(victim) : addr_start(2);
      data = (k < 4) ? 32'd7 : 32'(4000 + 10 * k);
      aw_accepted = 0;
      fork
        axi_write(addr, data, 4'hF, reply);
        begin
          wait (aw_accepted != 0);
          repeat (k % 4) begin
            @(posedge core_clk);
          end
          #(half_high / 2);
          cfg_rst_n = 1'b0;
        end
      join
      repeat (6) begin
        @(posedge core_clk);
      end
      cfg_edge();
      #(half_high / 2);
      cfg_rst_n = 1'b1;
      repeat (4) begin
        cfg_edge();
      end
      reg_read(addr, value);
      if (k < 4) begin
        if (value[3:0] != 4'd7 && value[3:0] != model.queue_profile(victim)) begin
          fail($sformatf("queue %0d written across a cfg reset reads profile %0d", victim, value[3:0]));
        end
        if (reply.answered && reply.resp == OKAY && value[3:0] != 4'd7) begin
          fail($sformatf("queue %0d write answered OKAY before a cfg reset but reads profile %0d", victim, value[3:0]));
        end
        model.set_queue_profile(victim, value[3:0]);
      end else begin
        if (value[19:0] != data[19:0] && value[19:0] != model.start_threshold[2]) begin
          fail($sformatf("threshold written across a cfg reset reads %0d", value[19:0]));
        end
        model.start_threshold[2] = value[19:0];
      end
      $display("cfg reset %0d cycles after a write to %04h: answered %0b, reads %08h", k % 4, addr, reply.answered, value);
      check_queue(victim, "queue written across a cfg reset");
      for (int s = 0; s < SLICES; s++) begin
        check_queue(s * QUEUES + 16 + s, "queue profile after a cfg reset");
        check_queue(s * QUEUES, "queue 0 after a cfg reset");
      end

      // every slice judges samples with the table's threshold
      settle();
      for (int s = 0; s < SLICES; s++) begin
        lane(s, 0, 16 + s, model.start_threshold[2] - 1);
      end
      present();
      idle(2);
      for (int s = 0; s < SLICES; s++) begin
        lane(s, 1, 16 + s, model.start_threshold[2]);
      end
      present();
      idle(3);
      for (int s = 0; s < SLICES; s++) begin
        lane(s, 2, 16 + s, 50);
      end
      present();
      drain("threshold after a cfg reset");
    end
    check_table("table after writes across a cfg reset");
    check_counters("writes across a cfg reset");

    // threshold writes behind queue reads that a cfg reset dropped
    for (int k = 2; k <= 3; k++) begin
      write_behind_dropped_read(k);
    end
    check_table("table after writes behind dropped reads");
    check_counters("writes behind dropped reads");
  endtask

  // The write is taken in the first cfg cycle after the reset, while the dropped read of slice 0 is
  // still on the control chain. Slice 0 holds a new profile last, so every sample that it takes from
  // the write's OKAY response on must start a burst under the new start threshold.
  task automatic write_behind_dropped_read(int fall_edges);
    reply_t read_reply;
    reply_t write_reply;
    int     queues [$];
    int     earlier [$];
    int     missed;
    for (int k = 0; k < 12; k++) begin
      queues.push_back(int'(queue_at(k % BANKS, 56 + k / BANKS)));
    end
    set_profile(9, 3000, 500);
    foreach (queues[i]) begin
      if (model.queue_profile(queues[i]) != 4'd9) begin
        set_queue_profile(queues[i], 9);
      end
      earlier.push_back(export_count.exists(queues[i]) ? export_count[queues[i]] : 0);
    end
    settle();

    ar_accepted = 0;
    fork
      axi_read(addr_queue(queues[0]), read_reply);
      begin
        wait (ar_accepted != 0);
        repeat (fall_edges) begin
          cfg_edge();
        end
        #(half_high / 2);
        cfg_rst_n = 1'b0;
      end
    join
    if (read_reply.answered) begin
      fail("a queue read in flight at a cfg reset was answered");
    end
    repeat (2) begin
      cfg_edge();
    end
    #(half_high / 2);
    cfg_rst_n = 1'b1;

    axi_write(addr_start(9), 32'd1500, 4'hF, write_reply);
    if (!write_reply.answered || write_reply.resp != OKAY) begin
      fail($sformatf("threshold write after a cfg reset answered %0b resp %0d", write_reply.answered, write_reply.resp));
      return;
    end
    note_write(addr_start(9), 32'd1500);

    // The write reaches the bridge five core cycles after its handshake, and the read's done would
    // have reached it three before its response. A later write misses the read, so stop there.
    if (write_reply.accepted + 5 >= read_reply.accepted + 2 * QUEUE_OP_CYCLES - 3) begin
      fail($sformatf("bench error: threshold write taken %0d cycles after the dropped read, too late to meet it",
                     write_reply.accepted - read_reply.accepted));
    end

    foreach (queues[i]) begin
      lane(0, i % LANES, queues[i], 2000);
      present();
    end
    idle(4);
    foreach (queues[i]) begin
      lane(0, i % LANES, queues[i], 100);
      present();
    end
    drain("threshold write behind a dropped read");

    missed = 0;
    foreach (queues[i]) begin
      if ((export_count.exists(queues[i]) ? export_count[queues[i]] : 0) != earlier[i] + 1) begin
        missed++;
      end
    end
    $display("cfg reset %0d cfg edges after a queue read: threshold write taken %0d cycles after the read and answered %0d cycles later, %0d of %0d bursts missed",
             fall_edges, write_reply.accepted - read_reply.accepted, write_reply.at - write_reply.accepted, missed, queues.size());
    if (missed != 0) begin
      fail($sformatf("threshold write answered OKAY before slice 0 held it: %0d of %0d samples after the response met the old threshold",
                     missed, queues.size()));
    end
  endtask

  // release the cfg reset just after a cfg edge and offer a transfer as the domain leaves reset
  task automatic first_access_after_cfg_reset(bit write);
    reply_t reply;
    int     waited;
    bit     accepted;
    cfg_edge();
    #(half_high / 2);
    cfg_rst_n = 1'b1;
    cfg_edge();
    if (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0) begin
      fail("AXI4-Lite ready one cfg edge after the reset input rose");
    end
    cfg_edge();
    if (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0) begin
      fail("AXI4-Lite ready two cfg edges after the reset input rose");
    end
    #(drive_skew);
    if (write) begin
      s_axil_awaddr = addr_end(5);
      s_axil_awvalid = 1'b1;
      s_axil_wdata = 32'h0000_0444;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
    end else begin
      s_axil_araddr = addr_start(2);
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
    end
    cfg_edge();
    if (write) begin
      accepted = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
    end else begin
      accepted = s_axil_arready === 1'b1;
    end
    #(drive_skew);
    if (!accepted) begin
      fail($sformatf("%s offered in the first cfg cycle after a cfg reset was not accepted", write ? "write" : "read"));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    expect_b = write;
    expect_r = !write;
    waited = 0;
    while (waited < 200) begin
      bit          got_b;
      bit          got_r;
      logic [1:0]  resp;
      logic [31:0] data;
      cfg_edge();
      waited++;
      got_b = write && s_axil_bvalid === 1'b1;
      got_r = !write && s_axil_rvalid === 1'b1;
      resp = write ? s_axil_bresp : s_axil_rresp;
      data = s_axil_rdata;
      if (got_b || got_r) begin
        #(drive_skew);
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        expect_b = 1'b0;
        expect_r = 1'b0;
        if (resp != OKAY) begin
          fail("first access after a cfg reset answered SLVERR");
        end
        if (got_b) begin
          note_write(addr_end(5), 32'h0000_0444);
        end else if (data !== {12'b0, model.start_threshold[2]}) begin
          fail($sformatf("read after a cfg reset returned %08h", data));
        end
        break;
      end
    end
    if (waited >= 200) begin
      fail("no response to the first access after a cfg reset");
    end
  endtask

  task automatic test_power_on();
    int touched [$];
    setup_profiles();
    for (int i = 0; i < 16; i++) begin
      int q;
      q = 256 * i + 3 * i;
      touched.push_back(q);
      set_queue_profile(q, 1 + i % 3);
      bg_queues[q / QUEUES].push_back(q % QUEUES);
    end
    tready_mode = 1;
    tready_percent = 80;
    bg_lanes = 2;
    bg_run = 1'b1;
    fork
      background();
    join_none
    repeat (400) begin
      @(posedge core_clk);
    end

    // both resets, overlapping, in mid-traffic
    @(posedge core_clk);
    #(half_high / 3);
    core_rst_n = 1'b0;
    repeat (3) begin
      @(posedge core_clk);
    end
    #(half_high / 3);
    cfg_rst_n = 1'b0;
    repeat (CFG_LEAD_MIN + 1) begin
      @(posedge core_clk);
    end
    #(half_high / 2);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready("both resets");
    stop_background();
    drain("both resets");
    foreach (touched[i]) begin
      check_queue(touched[i], "profile after both resets");
    end
    check_table("table after both resets");
    check_counters("both resets");

    // the same set-up again
    setup_profiles();
    foreach (touched[i]) begin
      set_queue_profile(touched[i], 1 + i % 3);
    end
    bg_run = 1'b1;
    fork
      background();
    join_none
    repeat (600) begin
      @(posedge core_clk);
    end
    stop_background();
    drain("after both resets");
    foreach (touched[i]) begin
      check_queue(touched[i], "profile set up again");
    end
    check_counters("power-on");

    // overlapping resets that meet the three bounds exactly
    overlap_reset(CORE_LOW_MIN, CORE_LOW_MIN - CFG_LEAD_MIN, CFG_TRAIL_MIN);
    wait_ready("overlap at its bounds");
    if (profiles_open) begin
      fail("overlap at its bounds not taken as a reset of both domains");
    end
    foreach (touched[i]) begin
      check_queue(touched[i], "profile after an overlap at its bounds");
    end
    check_table("table after an overlap at its bounds");

    // each bound missed by one cycle: the profiles are read back, and the core reset still acts
    for (int miss = 0; miss < 3; miss++) begin
      int cleared;
      setup_profiles();
      foreach (touched[i]) begin
        set_queue_profile(touched[i], 1 + i % 3);
      end
      case (miss)
        0: overlap_reset(CORE_LOW_MIN - 1, CORE_LOW_MIN - 1 - CFG_LEAD_MIN, CFG_TRAIL_MIN);
        1: overlap_reset(CORE_LOW_MIN, CORE_LOW_MIN - CFG_LEAD_MIN + 1, CFG_TRAIL_MIN);
        default: overlap_reset(CORE_LOW_MIN, CORE_LOW_MIN - CFG_LEAD_MIN, CFG_TRAIL_MIN - 1);
      endcase
      wait_ready("overlap that misses a bound");
      if (!profiles_open) begin
        fail($sformatf("bench error: overlap %0d was taken as meeting the bounds", miss));
      end
      cleared = 0;
      foreach (touched[i]) begin
        logic [31:0] data;
        reg_read(addr_queue(touched[i]), data);
        model.set_queue_profile(touched[i], data[3:0]);
        cleared += (data[3:0] == 4'd0);
      end
      for (int p = 0; p < PROFILES; p++) begin
        logic [31:0] data;
        reg_read(addr_start(p), data);
        model.start_threshold[p] = data[19:0];
        reg_read(addr_end(p), data);
        model.end_threshold[p] = data[19:0];
      end
      profiles_open = 1'b0;
      $display("overlap missing bound %0d by one cycle: %0d of %0d queues read profile 0, profile 1 start %0d",
               miss + 1, cleared, touched.size(), model.start_threshold[1]);
      bg_run = 1'b1;
      fork
        background();
      join_none
      repeat (300) begin
        @(posedge core_clk);
      end
      stop_background();
      drain("overlap that misses a bound");
      check_counters("overlap that misses a bound");
    end

    // the other queues are left undefined, so a reset within the bounds ends the run
    overlap_reset(CORE_LOW_MIN + 2, -2, CORE_LOW_MIN);
    wait_ready("overlap within its bounds");
    foreach (touched[i]) begin
      check_queue(touched[i], "profile after an overlap within its bounds");
    end
    check_table("table after an overlap within its bounds");
    check_counters("overlap within its bounds");

    // the configuration domain released 2 to 9 cycles ahead of the core domain
    for (int lag = 2; lag <= 9; lag++) begin
      cfg_released_first(lag);
    end
    check_table("table after the cfg domain was released first");
    check_counters("cfg domain released first");
  endtask

  // Both resets fall together for 16 cycles, and cfg_rst_n rises in the cycle that ends at edge R,
  // lag cycles ahead of core_rst_n. The cfg domain leaves reset over R and R+1, so from R+1 on
  // cfg_phase must not be high on two edges running, and a write offered from R on is taken at R+3.
  task automatic cfg_released_first(int lag);
    reply_t      reply;
    logic [15:0] addr;
    logic [31:0] data;
    longint      release_edge;
    bit          phase [$];
    addr = addr_start(lag);
    data = 32'(2000 + 111 * lag);
    @(posedge core_clk);
    #(half_high / 3);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (16) begin
      @(posedge core_clk);
    end
    #(half_high / 2);
    cfg_rst_n = 1'b1;
    fork
      axi_write(addr, data, 4'hF, reply);
      begin
        @(posedge core_clk);
        release_edge = cycle;
        phase.push_back(cfg_phase === 1'b1);
        for (int i = 1; i <= lag + 6; i++) begin
          if (i == lag) begin
            #(half_high / 2);
            core_rst_n = 1'b1;
          end
          @(posedge core_clk);
          phase.push_back(cfg_phase === 1'b1);
        end
      end
    join
    for (int i = 1; i < phase.size() - 1; i++) begin
      if (phase[i] && phase[i + 1]) begin
        fail($sformatf("cfg domain released %0d cycles before the core domain: cfg_phase high at R+%0d and R+%0d",
                       lag, i, i + 1));
      end
    end
    if (!reply.answered || reply.resp != OKAY) begin
      fail($sformatf("write offered as the cfg domain left reset answered %0b resp %0d", reply.answered, reply.resp));
    end else begin
      if (reply.accepted != release_edge + 3) begin
        fail($sformatf("cfg domain released %0d cycles before the core domain: write taken at R+%0d, specified R+3",
                       lag, reply.accepted - release_edge));
      end
      note_write(addr, data);
    end
    wait_ready("cfg domain released first");
    reg_expect(addr, data, "threshold written as the cfg domain left reset");
  endtask

  // both resets driven edge by edge: with G0 the first edge that sees core_rst_n low, edge G0+i sees
  // it low for 0 <= i < core_edges and cfg_rst_n low for cfg_from <= i < cfg_to
  task automatic overlap_reset(int core_edges, int cfg_from, int cfg_to);
    int first;
    int last;
    first = (cfg_from < 0) ? cfg_from : 0;
    last = (cfg_to > core_edges) ? cfg_to : core_edges;
    @(posedge core_clk);
    for (int i = first; i <= last; i++) begin
      #(half_high / 3);
      core_rst_n = (i >= 0 && i < core_edges) ? 1'b0 : 1'b1;
      cfg_rst_n = (i >= cfg_from && i < cfg_to) ? 1'b0 : 1'b1;
      @(posedge core_clk);
    end
  endtask

  task automatic test_merge();
    int          timed_slices [3] = '{0, 3, 7};
    reply_t      wreply;
    reply_t      rreply;
    logic [31:0] data;
    set_profile(1, 1000, 200);
    set_profile(2, 5000, 1000);
    for (int q = 0; q < 16; q++) begin
      set_queue_profile(q, 1);
      set_queue_profile(5 * QUEUES + q, 1);
    end
    settle();
    repeat (12) begin
      @(posedge core_clk);
    end

    // 1500 then 150 in one cycle: one zero-length record with peak 1500
    lane(0, 0, 1, 1500);
    lane(0, 1, 1, 150);
    present();
    idle(3);

    // active burst, then 1500 and 1200 on lanes 1 and 3: peak 1500, no end
    lane(0, 0, 2, 1100);
    present();
    idle(4);
    lane(0, 0, 3, 700);
    lane(0, 1, 2, 1500);
    lane(0, 2, 4, 700);
    lane(0, 3, 2, 1200);
    present();
    idle(3);

    // dip and recover in one cycle does not end; recover and dip does
    lane(0, 0, 5, 1300);
    present();
    idle(3);
    lane(0, 2, 5, 150);
    lane(0, 3, 5, 1100);
    present();
    idle(3);
    lane(0, 0, 5, 1100);
    lane(0, 1, 5, 150);
    lane(0, 2, 2, 100);
    present();
    idle(3);

    // four lanes of one queue, and two groups in one cycle
    lane(5, 0, 6, 300);
    lane(5, 1, 6, 2500);
    lane(5, 2, 6, 900);
    lane(5, 3, 6, 100);
    present();
    lane(5, 0, 7, 1800);
    lane(5, 1, 15, 1900);
    lane(5, 2, 7, 1700);
    lane(5, 3, 15, 1950);
    present();
    idle(2);
    lane(5, 0, 15, 2100);
    lane(5, 1, 7, 190);
    lane(5, 2, 15, 100);
    lane(5, 3, 7, 2000);
    present();
    lane(5, 0, 7, 10);
    present();

    // back to back updates of one queue use the word being written
    lane(5, 2, 8, 1200);
    present();
    lane(5, 1, 8, 1400);
    present();
    lane(5, 3, 8, 1300);
    present();
    lane(5, 0, 8, 1450);
    present();
    lane(5, 0, 8, 100);
    present();

    // the same queue behind another queue of its bank
    lane(0, 0, queue_at(3, 20), 700);
    lane(0, 1, queue_at(3, 21), 700);
    lane(0, 2, 11, 1500);
    present();
    lane(0, 0, 11, 1600);
    present();
    lane(0, 0, 11, 100);
    present();
    idle(10);
    drain("merge samples");
    expect_record(1, 1, 0, 20'd1500, 14'd0, 4'd1, 1'b0, "start and end in one update");
    expect_record(2, 1, -1, 20'd1500, 14'd5, 4'd1, 1'b0, "largest depth of a group");
    expect_record(5, 1, 8, 20'd1300, 14'd0, 4'd1, 1'b0, "dip and recover");
    expect_record(5 * QUEUES + 6, 1, 0, 20'd2500, 14'd0, 4'd1, 1'b0, "four lanes of one queue");
    expect_record(5 * QUEUES + 8, 1, 4, 20'd1450, 14'd3, 4'd1, 1'b0, "back to back updates");
    expect_record(11, 1, 2, 20'd1600, 14'd1, 4'd1, 1'b0, "same queue behind its bank");
    expect_record(5 * QUEUES + 7, 1, 5, 20'd2000, 14'd4, 4'd1, 1'b0, "two groups in one bank");
    expect_record(5 * QUEUES + 15, 1, 2, 20'd2100, 14'd2, 4'd1, 1'b0, "two groups in one bank");

    // queue profile write against samples of the same queue
    lane(0, 0, 12, 1500);
    present();
    idle(3);
    lane(0, 0, 12, 900);
    present();
    settle();
    set_queue_profile(12, 2);
    lane(0, 0, 12, 950);
    present();
    idle(4);
    check_queue(12, "profile write");

    // a threshold write applies to samples after its response
    lane(0, 0, 13, 1500);
    present();
    idle(3);
    lane(0, 0, 13, 1150);
    present();
    settle();
    reg_write(addr_end(1), 32'd1200);
    lane(0, 0, 13, 1150);
    present();
    idle(3);
    reg_write(addr_end(1), 32'd200);
    drain("profile writes");
    expect_record(12, 1, -1, 20'd1500, 14'd0, 4'd2, 1'b0, "profile write");
    expect_record(13, 1, -1, 20'd1500, 14'd0, 4'd1, 1'b0, "threshold write");

    // register rules
    read_expect(ADDR_ID, OKAY, ID_VALUE, "ID");
    read_expect(ADDR_STATUS, OKAY, 32'd1, "STATUS");
    read_expect(ADDR_EXPORTED, OKAY, 32'(exported_total), "RECORDS_EXPORTED");
    write_expect(addr_start(3), 32'h0001_2345, 4'b0111, SLVERR, "partial strobe");
    write_expect(addr_start(3), 32'h0001_2345, 4'b0000, SLVERR, "empty strobe");
    reg_expect(addr_start(3), {12'b0, model.start_threshold[3]}, "partial strobe changes nothing");
    write_expect(addr_queue(14), 32'd7, 4'b0001, SLVERR, "partial strobe on a queue");
    check_queue(14, "partial strobe on a queue changes nothing");
    read_expect(16'h000C, SLVERR, 32'd0, "unmapped");
    read_expect(16'h0180, SLVERR, 32'd0, "unmapped");
    read_expect(16'h1080, SLVERR, 32'd0, "unmapped");
    read_expect(16'h4000, SLVERR, 32'd0, "unmapped");
    read_expect(16'hC000, SLVERR, 32'd0, "unmapped");
    read_expect(16'h0001, SLVERR, 32'd0, "unaligned");
    read_expect(16'h0102, SLVERR, 32'd0, "unaligned");
    read_expect(16'h1003, SLVERR, 32'd0, "unaligned");
    read_expect(16'h8005, SLVERR, 32'd0, "unaligned");
    write_expect(16'h0109, 32'h1, 4'hF, SLVERR, "unaligned write");
    write_expect(16'h800E, 32'h3, 4'hF, SLVERR, "unaligned write");
    check_queue(3, "unaligned write changes nothing");
    write_expect(16'h0200, 32'h1, 4'hF, SLVERR, "unmapped write");
    write_expect(16'hC004, 32'h1, 4'hF, SLVERR, "unmapped write");
    write_expect(ADDR_ID, 32'h0, 4'hF, SLVERR, "ID write");
    write_expect(ADDR_STATUS, 32'h0, 4'hF, SLVERR, "STATUS write");
    write_expect(ADDR_EXPORTED, 32'h0, 4'hF, SLVERR, "RECORDS_EXPORTED write");
    write_expect(addr_counter(2, 0), 32'h0, 4'hF, SLVERR, "counter write");
    write_expect(addr_counter(7, 3), 32'h0, 4'hF, SLVERR, "counter write");
    read_expect(ADDR_ID, OKAY, ID_VALUE, "ID after a write");
    reg_write(addr_end(4), 32'hFFFF_FFFF);
    reg_expect(addr_end(4), 32'h000F_FFFF, "unnamed bits");
    reg_write(addr_queue(9), 32'hABCD_EF7A);
    check_queue(9, "unnamed queue bits");
    reg_write(addr_queue(9), 32'd1);

    // a write and a read of one register offered in the same cycle: the write goes first
    axi_write_read(addr_start(6), 32'h0000_0ABC, wreply, rreply);
    if (!wreply.answered || wreply.resp != OKAY || !rreply.answered || rreply.resp != OKAY) begin
      fail("write and read in one cycle not both answered OKAY");
    end else begin
      note_write(addr_start(6), 32'h0000_0ABC);
      if (rreply.data !== 32'h0000_0ABC) begin
        fail($sformatf("read beside a write returned %08h, expected the new value", rreply.data));
      end
      if (rreply.at < wreply.at) begin
        fail("read beside a write answered before the write");
      end
    end
    axi_write_read(addr_queue(5 * QUEUES + 3), 32'd4, wreply, rreply);
    note_write(addr_queue(5 * QUEUES + 3), 32'd4);
    if (rreply.data !== 32'd4 || rreply.at < wreply.at) begin
      fail($sformatf("queue read beside a write returned %08h", rreply.data));
    end

    // response times with the bridge otherwise idle
    axi_read(ADDR_ID, rreply);
    expect_cycles(rreply, LOCAL_CYCLES, "ID read");
    axi_read(ADDR_STATUS, rreply);
    expect_cycles(rreply, LOCAL_CYCLES, "STATUS read");
    axi_read(ADDR_EXPORTED, rreply);
    expect_cycles(rreply, LOCAL_CYCLES, "RECORDS_EXPORTED read");
    axi_read(addr_end(6), rreply);
    expect_cycles(rreply, LOCAL_CYCLES, "profile read");
    axi_write(addr_end(6), 32'd150, 4'hF, wreply);
    note_write(addr_end(6), 32'd150);
    expect_cycles(wreply, PROFILE_WRITE_CYCLES, "profile write");
    foreach (timed_slices[i]) begin
      int s;
      int q;
      s = timed_slices[i];
      q = s * QUEUES + 100 + s;
      axi_write(addr_queue(q), 32'd5, 4'hF, wreply);
      note_write(addr_queue(q), 32'd5);
      expect_cycles(wreply, QUEUE_OP_CYCLES - s, $sformatf("queue write in slice %0d", s));
      axi_read(addr_queue(q), rreply);
      expect_cycles(rreply, QUEUE_OP_CYCLES - s, $sformatf("queue read in slice %0d", s));
      if (rreply.data !== 32'd5) begin
        fail($sformatf("queue %0d reads %08h after a write of 5", q, rreply.data));
      end
      axi_read(addr_counter(s, 3), rreply);
      expect_cycles(rreply, COUNTER_READ_CYCLES - s, $sformatf("counter read in slice %0d", s));
    end

    // held response ready
    ready_delay = 3;
    reg_expect(addr_start(6), 32'h0000_0ABC, "held read ready");
    set_profile(7, 333, 22);
    check_queue(5 * QUEUES + 3, "held queue read ready");
    ready_delay = 8;
    write_expect(ADDR_ID, 32'h0, 4'hF, SLVERR, "held write response");
    reg_write(addr_end(7), 32'd23);
    read_expect(16'h0006, SLVERR, 32'd0, "held read response");
    ready_delay = 0;
    check_table("merge");
    check_counters("merge");
  endtask

  // each run in a process of its own
  bit started = 1'b0;
  bit finished = 1'b0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "order") begin
      test_order();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "incast") begin
      test_incast();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "long") begin
      test_long();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      test_stall();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "power_on") begin
      test_power_on();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "profiles") begin
      test_profiles();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "merge") begin
      test_merge();
      finished = 1'b1;
    end
  end

  initial begin
    wait (clock_run);
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin
    errors = 0;
    cycle = 0;
    clock_run = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    debug = $test$plusargs("debug");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    half_high = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    half_low = period_ns - half_high;
    drive_skew = half_high / 4;
    stimulus_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    ready_state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 8);
    for (int k = 0; k < 4; k++) begin
      void'(below(2));
    end

    model = new();
    next_lanes = no_lanes();
    ts_increment = 1;
    ts_freeze = 0;
    tready_mode = 0;
    tready_percent = 100;
    loose_records = 1'b0;
    check_latency = 1'b0;
    latency_limit = LATENCY_LIMIT;
    max_latency = 0;
    auto_freeze = 1'b1;
    ready_delay = 0;
    bg_run = 1'b0;
    bg_done = 1'b1;
    bg_lanes = 1;
    bg_exclude = -1;
    outputs_known = 1'b0;
    stream_held = 1'b0;
    ready_seen = 1'b0;
    core_reset_event = 1'b0;
    reset_calm = 0;
    cfg_resets = 0;
    cfg_resets_seen = 0;
    expect_b = 1'b0;
    expect_r = 1'b0;
    aw_accepted = 0;
    ar_accepted = 0;
    axi_issued = 0;
    axi_served = 0;
    last_export_cycle = 0;
    port_records = 0;
    port_records_at_fall = 0;
    clear_scoreboard();

    smp_valid = '0;
    smp_queue = '0;
    smp_depth = '0;
    m_axis_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    case (test_name)
      "long": ts_value = 48'h0123_4000_0100;
      "stall": ts_value = 48'hFFFF_FFFF_FFFF - 48'h180_0000 - 48'h2345;
      default: ts_value = 48'h0000_0000_0100;
    endcase

    power_on();
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "latency", "random", "order", "incast", "long", "stall",
                            "core_reset", "cfg_reset", "power_on", "merge", "profiles"})) begin
      fail({"unknown test ", test_name});
      finished = 1'b1;
    end
    started = 1'b1;
    wait (finished);
    $display("test %s: %0d cycles, %0d records exported, %0d errors", test_name, cycle, exported_total, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
