package saida_model_pkg;

  localparam int SLICES = 8;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int QUEUES = 512;
  localparam int COLLISION_DEPTH = 2;
  localparam int PROFILES = 16;

  // Saida-MBT interface, Sample lanes and Updates, drops and timing: a sample's time is ts_value
  // TS_LAG edges before it is taken, and a change of time bits 47:15 gives the sweep the bank cycle
  // of the samples taken SWEEP_LAG edges after the change
  localparam int TS_LAG = 3;
  localparam int SWEEP_LAG = 5;

  localparam logic [47:0] LONG_AGE = 48'h80_0000;
  localparam logic [19:0] START_RESET = 20'hFFFFF;
  localparam logic [19:0] END_RESET = 20'h0;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5341_4944;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_EXPORTED = 16'h0008;

  function automatic logic [15:0] addr_start(int p);
    return 16'(16'h0100 + 8 * p);
  endfunction

  function automatic logic [15:0] addr_end(int p);
    return 16'(16'h0104 + 8 * p);
  endfunction

  function automatic logic [15:0] addr_counter(int s, int k);
    return 16'(16'h1000 + 16 * s + 4 * k);
  endfunction

  function automatic logic [15:0] addr_queue(int q);
    return 16'(16'h8000 + 4 * q);
  endfunction

  // served by the core domain, so held while smp_ready is low
  function automatic bit core_address(logic [15:0] addr);
    return addr >= 16'h1000;
  endfunction

  typedef struct {
    logic [8:0]  queue;
    logic [19:0] max_depth;
    logic [19:0] last_depth;
    int          samples;
    longint      cycle;
  } update_t;

  typedef struct {
    logic [47:0] end_time;
    logic [23:0] duration;
    logic [19:0] peak;
    logic [13:0] ttp;
    logic [3:0]  profile;
    logic [11:0] queue;
    logic        long_burst;
    logic [4:0]  lost;
    longint      cycle;
  } record_t;

  typedef struct {
    logic        active;
    logic [3:0]  profile;
    logic [47:0] start;
    logic [19:0] peak;
    logic [13:0] ttp;
    logic        long_burst;
  } queue_state_t;

  function automatic logic [2:0] bank_of(logic [8:0] queue);
    return queue[2:0] ^ queue[8:6];
  endfunction

  function automatic logic [5:0] row_of(logic [8:0] queue);
    return queue[8:3];
  endfunction

  // queue that lives in the given bank and row
  function automatic logic [8:0] queue_at(int bank, int row);
    logic [5:0] r;
    logic [2:0] b;
    r = 6'(row);
    b = 3'(bank);
    return {r, b ^ r[5:3]};
  endfunction

  // a earlier than b, modulo 2^48
  function automatic bit earlier(logic [47:0] a, logic [47:0] b);
    logic [47:0] d;
    d = a - b;
    return d[47];
  endfunction

  function automatic logic [127:0] pack_record(record_t r);
    logic [127:0] w;
    w = '0;
    w[47:0]    = r.end_time;
    w[71:48]   = r.duration;
    w[91:72]   = r.peak;
    w[105:92]  = r.ttp;
    w[109:106] = r.profile;
    w[121:110] = r.queue;
    w[122]     = r.long_burst;
    w[127:123] = r.lost;
    return w;
  endfunction

  function automatic record_t unpack_record(logic [127:0] w);
    record_t r;
    r.end_time   = w[47:0];
    r.duration   = w[71:48];
    r.peak       = w[91:72];
    r.ttp        = w[105:92];
    r.profile    = w[109:106];
    r.queue      = w[121:110];
    r.long_burst = w[122];
    r.lost       = w[127:123];
    r.cycle      = 0;
    return r;
  endfunction

  function automatic bit same_record(record_t a, record_t b);
    return a.end_time == b.end_time && a.duration == b.duration && a.peak == b.peak &&
           a.ttp == b.ttp && a.profile == b.profile && a.queue == b.queue &&
           a.long_burst == b.long_burst;
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("queue %0d end %012h duration %06h peak %0d ttp %04h profile %0d long %0b lost %0d",
                     r.queue, r.end_time, r.duration, r.peak, r.ttp, r.profile, r.long_burst, r.lost);
  endfunction

  class saida_model;

    logic [19:0]  start_threshold [PROFILES];
    logic [19:0]  end_threshold [PROFILES];
    queue_state_t state [SLICES][QUEUES];
    update_t      buffer [SLICES][BANKS][$];
    record_t      pending [SLICES][$];

    longint samples_applied [SLICES];
    longint updates_offered [SLICES];
    longint updates_dropped [SLICES];
    longint records_made [SLICES];
    longint records_matched [SLICES];
    longint records_skipped [SLICES];
    logic [47:0] last_now;
    bit          sweep_due [SWEEP_LAG - TS_LAG];
    longint peak_buffer;

    function new();
      last_now = '0;
      power_on();
    endfunction

    function void clear_counters();
      for (int s = 0; s < SLICES; s++) begin
        samples_applied[s] = 0;
        updates_offered[s] = 0;
        updates_dropped[s] = 0;
        records_made[s]    = 0;
        records_matched[s] = 0;
        records_skipped[s] = 0;
      end
      peak_buffer = 0;
    endfunction

    // core reset: burst state, buffers, records and counters go, the profile field stays unless clear_all
    function void core_reset(bit clear_all);
      for (int s = 0; s < SLICES; s++) begin
        for (int q = 0; q < QUEUES; q++) begin
          logic [3:0] keep;
          keep = clear_all ? 4'd0 : state[s][q].profile;
          state[s][q] = '{active: 1'b0, profile: keep, start: '0, peak: '0, ttp: '0, long_burst: 1'b0};
        end
        for (int b = 0; b < BANKS; b++) begin
          buffer[s][b].delete();
        end
        pending[s].delete();
      end
      foreach (sweep_due[k]) begin
        sweep_due[k] = 1'b0;
      end
      clear_counters();
    endfunction

    function void table_reset();
      for (int p = 0; p < PROFILES; p++) begin
        start_threshold[p] = START_RESET;
        end_threshold[p]   = END_RESET;
      end
    endfunction

    function void power_on();
      table_reset();
      core_reset(1'b1);
    endfunction

    function void clear_profiles();
      for (int s = 0; s < SLICES; s++) begin
        for (int q = 0; q < QUEUES; q++) begin
          state[s][q].profile = 4'd0;
        end
      end
    endfunction

    function void set_queue_profile(int queue, logic [3:0] profile);
      state[queue / QUEUES][queue % QUEUES].profile = profile;
    endfunction

    function logic [3:0] queue_profile(int queue);
      return state[queue / QUEUES][queue % QUEUES].profile;
    endfunction

    function bit queue_active(int queue);
      return state[queue / QUEUES][queue % QUEUES].active;
    endfunction

    function bit long_now(queue_state_t w, logic [47:0] now);
      logic [47:0] age;
      age = now - w.start;
      return w.long_burst | (w.active && age >= LONG_AGE);
    endfunction

    // control read at time now: only the long flag is written back
    function void control_read(int queue, logic [47:0] now);
      int s;
      int q;
      s = queue / QUEUES;
      q = queue % QUEUES;
      if (state[s][q].active) begin
        state[s][q].long_burst = long_now(state[s][q], now);
      end
    endfunction

    // the stored 24-bit long flag is replaced by the full-time age: a sweep visits an active burst
    // between 2^23 and 2^24 of age, so the flag is set exactly when the full age reaches 2^23
    function void apply(int s, update_t u, logic [47:0] now);
      queue_state_t w;
      logic [3:0]   p;
      logic [47:0]  age;
      logic         long1;
      logic         started;
      logic         start_hit;
      logic         end_hit;
      record_t      r;
      w = state[s][u.queue];
      p = w.profile;
      age = now - w.start;
      long1 = long_now(w, now);
      started = 1'b0;
      start_hit = u.max_depth >= start_threshold[p];
      end_hit = u.last_depth <= end_threshold[p];
      if (!w.active && start_hit) begin
        w.active = 1'b1;
        w.start = now;
        w.peak = u.max_depth;
        w.ttp = '0;
        w.long_burst = 1'b0;
        started = 1'b1;
        long1 = 1'b0;
      end else if (w.active && u.max_depth > w.peak) begin
        w.peak = u.max_depth;
        if (long1) begin
          w.ttp = 14'h3FFF;
        end else if (age > 48'h3FFF) begin
          w.ttp = 14'h3FFF;
        end else begin
          w.ttp = age[13:0];
        end
      end
      if (w.active && !started) begin
        w.long_burst = long1;
      end
      if (w.active && end_hit) begin
        w.active = 1'b0;
        r.end_time = now;
        r.duration = started ? 24'd0 : (long1 ? 24'hFFFFFF : age[23:0]);
        r.peak = w.peak;
        r.ttp = w.ttp;
        r.profile = p;
        r.queue = 12'(s * QUEUES + int'(u.queue));
        r.long_burst = started ? 1'b0 : long1;
        r.lost = '0;
        r.cycle = u.cycle;
        pending[s].push_back(r);
        records_made[s]++;
      end
      state[s][u.queue] = w;
    endfunction

    // one presentation cycle: group, steer, buffer, apply in bank order
    function void step(longint cycle, logic [47:0] now, bit accept,
                       logic [31:0] valid, logic [287:0] queue, logic [639:0] depth);
      bit sweep;

      // now already lags ts_value by TS_LAG, so a change seen here takes every bank
      // SWEEP_LAG - TS_LAG steps later
      sweep = sweep_due[0];
      for (int k = 0; k < SWEEP_LAG - TS_LAG - 1; k++) begin
        sweep_due[k] = sweep_due[k + 1];
      end
      sweep_due[SWEEP_LAG - TS_LAG - 1] = now[47:15] != last_now[47:15];
      last_now = now;
      for (int s = 0; s < SLICES; s++) begin
        update_t fresh [BANKS][$];
        bit      used [LANES];
        for (int l = 0; l < LANES; l++) begin
          used[l] = 1'b0;
        end
        if (accept) begin
          for (int l = 0; l < LANES; l++) begin
            int lane;
            lane = s * LANES + l;
            if (valid[lane] && !used[l]) begin
              update_t u;
              u.queue = queue[9*lane +: 9];
              u.max_depth = depth[20*lane +: 20];
              u.last_depth = depth[20*lane +: 20];
              u.samples = 1;
              u.cycle = cycle;
              for (int m = l + 1; m < LANES; m++) begin
                int other;
                other = s * LANES + m;
                if (valid[other] && queue[9*other +: 9] == u.queue) begin
                  used[m] = 1'b1;
                  u.samples++;
                  if (depth[20*other +: 20] > u.max_depth) begin
                    u.max_depth = depth[20*other +: 20];
                  end
                  u.last_depth = depth[20*other +: 20];
                end
              end
              fresh[bank_of(u.queue)].push_back(u);
              updates_offered[s]++;
            end
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          update_t take;
          bit      have;
          have = 1'b0;
          if (!sweep && buffer[s][b].size() > 0) begin
            take = buffer[s][b].pop_front();
            have = 1'b1;
          end else if (!sweep && fresh[b].size() > 0) begin
            take = fresh[b].pop_front();
            have = 1'b1;
            samples_applied[s] += take.samples;
          end
          foreach (fresh[b][i]) begin
            if (buffer[s][b].size() < COLLISION_DEPTH) begin
              buffer[s][b].push_back(fresh[b][i]);
              samples_applied[s] += fresh[b][i].samples;
            end else begin
              updates_dropped[s]++;
            end
          end
          if (buffer[s][b].size() > peak_buffer) begin
            peak_buffer = buffer[s][b].size();
          end
          if (have) begin
            apply(s, take, now);
          end
        end
      end
    endfunction

    // a control update took the cycle of a bank whose buffer stays full, so a new update of that cycle
    // is dropped instead of appended
    function void control_in_full_bank(int s);
      updates_dropped[s]++;
      samples_applied[s]--;
    endfunction

    function int buffered();
      int n;
      n = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          n += buffer[s][b].size();
        end
      end
      return n;
    endfunction

    function int pending_total();
      int n;
      n = 0;
      for (int s = 0; s < SLICES; s++) begin
        n += pending[s].size();
      end
      return n;
    endfunction

    // strict: the record must be the slice's next one and carry no loss; loose: exported records
    // must form an in-order subsequence of the slice's records, the gaps being dropped records
    function string consume(int s, record_t got, bit loose, output record_t expected);
      int found;
      found = -1;
      if (pending[s].size() == 0) begin
        expected = got;
        return "no record of this slice is expected";
      end
      expected = pending[s][0];
      if (!loose) begin
        if (!same_record(pending[s][0], got)) begin
          return "record differs from the model";
        end
        if (got.lost != 0) begin
          return "record reports lost records where none were dropped";
        end
        found = 0;
      end else begin
        foreach (pending[s][i]) begin
          if (same_record(pending[s][i], got)) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          return "record matches no outstanding record of the model";
        end
      end
      expected = pending[s][found];
      records_skipped[s] += found;
      records_matched[s]++;
      for (int i = 0; i <= found; i++) begin
        void'(pending[s].pop_front());
      end
      return "";
    endfunction

  endclass

endpackage
