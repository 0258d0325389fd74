module niihau_cdr_tb;

  localparam int PINS = 32;
  localparam int RECORD_BITS = 48;
  localparam int HISTORY = 81920;
  localparam int SESSIONS = 128;
  localparam real OUT_PERIOD = 10.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_NS = 200.0;

  // bits between a pin's last delivered bit and the last bit driven before a disarm
  localparam int TAIL_BITS = 52;

  // arm load to the first record of every pin: sync, clear pass, eight epochs, 32 records on the port
  localparam int ACQUISITION_CYCLES = 3000;

  // stamp minus first sample of the record varies by the word wait (16) and the bit length (8)
  localparam int STAMP_SPREAD = 24;

  // the ring may act on the third ring_clk edge after rst_n rises and acts from the fourth
  localparam int RING_RESET_EDGES = 3;

  // control and status fields
  localparam int ARM = 0;
  localparam int CORE_RESET = 1;
  localparam int OUT_RESET = 2;
  localparam int TEST_START = 3;
  localparam logic [9:0] CONTROL_DEFAULT = 10'h080;
  localparam int ST_ARMED = 64;
  localparam int ST_PENDING = 65;
  localparam int ST_BUSY = 66;
  localparam int ST_DONE = 67;
  localparam int ST_REFUSED = 68;
  localparam int ST_FAIL = 69;
  localparam int ST_CORE_RESET = 77;
  localparam int ST_OUT_RESET = 78;
  localparam int ST_FIFO_EMPTY = 79;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STOP = 3;
  localparam int READY_COUNT = 4;
  localparam int READY_HOLD_NONZERO = 5;

  logic [31:0] probe;
  logic        core_clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_in;
  logic        ring_load;
  wire         ring_out;
  logic        test_mode;
  logic        scan_en;
  logic        out_clk;
  logic        out_ready;
  wire         out_fwd;
  wire  [7:0]  out_data;
  wire         out_valid;

  niihau_cdr dut (
    .probe(probe),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .out_clk(out_clk),
    .out_ready(out_ready),
    .out_fwd(out_fwd),
    .out_data(out_data),
    .out_valid(out_valid)
  );

  string       test_name;
  int          pin_total = PINS;
  bit          verbose;
  int unsigned seed;
  real         core_period;
  int          errors;
  bit          started;
  bit          finished;

  // clocks
  realtime core_half;
  bit      core_stop;
  realtime core_first_rise;
  realtime out_first_rise;
  real     out_period;
  realtime ring_stretch;

  // a stopped core clock stays low and restarts on its own grid of rising edges
  task automatic run_core_clock();
    core_clk = 0;
    forever begin
      #(core_half);
      core_clk = !core_stop;
      #(core_half);
      core_clk = 0;
    end
  endtask

  task automatic run_out_clock();
    realtime high;
    high = $floor(out_period * 500.0 + 0.5) / 1000.0;
    out_clk = 0;
    #(out_first_rise - (out_period - high));
    forever begin
      #(out_period - high);
      out_clk = 1;
      #(high);
      out_clk = 0;
    end
  endtask

  // the ring host may stretch a low phase to place the next rising edge
  task automatic run_ring_clock(realtime start);
    ring_clk = 0;
    #(start);
    forever begin
      #(RING_PERIOD / 2);
      if (ring_stretch > 0) begin
        #(ring_stretch);
        ring_stretch = 0;
      end
      ring_clk = 1;
      #(RING_PERIOD / 2);
      ring_clk = 0;
    end
  endtask

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  function automatic real torus_distance(real a, real b);
    real d;
    d = fraction(a - b);
    return d > 0.5 ? 1.0 - d : d;
  endfunction

  // earliest time after start whose phase in the core and output periods is nearest the targets
  function automatic realtime place_edge(realtime start, real core_target, real out_target);
    realtime best;
    real best_cost;
    best = start;
    best_cost = 2.0;
    for (int step = 0; step < 9000; step++) begin
      realtime t;
      real cost;
      t = start + step * 0.01;
      cost = torus_distance((t - core_first_rise) / (2.0 * core_half), core_target)
           + torus_distance((t - out_first_rise) / out_period, out_target);
      if (cost < best_cost - 1e-9) begin
        best = t;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  function automatic string phase_text(realtime t);
    return $sformatf("core phase %0.2f, out phase %0.2f",
                     fraction((t - core_first_rise) / (2.0 * core_half)),
                     fraction((t - out_first_rise) / out_period));
  endfunction

  // core cycle of a time, counted from the first rising edge
  function automatic longint core_index(realtime t);
    return longint'($floor((t - core_first_rise) / (2.0 * core_half) + 1e-6));
  endfunction

  // earliest time from start at the given phase of the core period
  function automatic realtime core_phase_time(realtime start, real phase);
    real periods;
    periods = $ceil((start - core_first_rise) / (2.0 * core_half) - phase);
    return core_first_rise + (periods + phase) * 2.0 * core_half;
  endfunction

  // time since the last rising core_clk edge
  function automatic real core_offset(realtime t);
    return fraction((t - core_first_rise) / (2.0 * core_half)) * 2.0 * core_half;
  endfunction

  // rst_n falls at least this long after a core_clk edge. it clears the FIFO's port A registers
  // without a clock, and the macro model reports a change inside its 1.38 ns hold window after a write
  localparam real RESET_CLEARANCE = 1.5;

  function automatic realtime clear_of_core_edge(realtime t);
    real offset;
    offset = core_offset(t);
    return offset < RESET_CLEARANCE ? t + RESET_CLEARANCE - offset : t;
  endfunction

  // reporting
  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("BENCH FAIL t=%0.1f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 20) begin
      finished = 1;
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // stimulus
  int unsigned pin_seed [PINS];
  int          pin_phase [PINS];
  int          pin_ppm [PINS];
  bit          history [PINS][HISTORY];
  longint      cycle;

  function automatic longint bit_of_sample(int pin, longint k);
    return ((k + pin_phase[pin]) * (longint'(1000000) + pin_ppm[pin])) / 8000000;
  endfunction

  function automatic longint first_sample(int pin, longint n);
    longint rate;
    rate = longint'(1000000) + pin_ppm[pin];
    return (n * 8000000 + rate - 1) / rate - pin_phase[pin];
  endfunction

  function automatic longint bits_driven(int pin);
    return cycle == 0 ? 0 : bit_of_sample(pin, cycle - 1) + 1;
  endfunction

  function automatic void generate_history();
    for (int pin = 0; pin < pin_total; pin++) begin
      logic [30:0] state;
      state = pin_seed[pin][30:0];
      if (state == 0) state = 31'h1;
      for (int n = 0; n < HISTORY; n++) begin
        logic data;
        data = state[30] ^ state[27];
        state = {state[29:0], data};
        history[pin][n] = data;
      end
    end
  endfunction

  // pins driven from a list of edge cycles in place of the data stream, low before the first edge
  localparam int EDGES = 64;
  bit     custom_pin [PINS];
  longint custom_edges [PINS][EDGES];
  int     custom_edge_count [PINS];

  function automatic bit custom_level(int pin, longint k);
    bit level;
    level = 0;
    for (int i = 0; i < custom_edge_count[pin]; i++) if (custom_edges[pin][i] <= k) level = ~level;
    return level;
  endfunction

  function automatic void add_edge(int pin, longint k);
    if (custom_edge_count[pin] == EDGES) begin
      fail($sformatf("pin %0d: more than %0d edges", pin, EDGES));
      return;
    end
    custom_edges[pin][custom_edge_count[pin]] = k;
    custom_edge_count[pin]++;
  endfunction

  // pins held low from a given cycle on, and the scan inputs held low in scan shift
  longint pin_silent_from [PINS];
  bit     scan_in_low;

  function automatic bit silent(int pin, longint k);
    return pin_silent_from[pin] >= 0 && k >= pin_silent_from[pin];
  endfunction

  always @(negedge core_clk) begin
    for (int pin = 0; pin < pin_total; pin++) begin
      longint n;
      n = bit_of_sample(pin, cycle);
      if (n >= HISTORY) begin
        fail("stimulus history exhausted");
        finish_bench();
      end
      if (silent(pin, cycle) || scan_in_low && pin < 8) begin
        probe[pin] <= 1'b0;
      end else begin
        probe[pin] <= custom_pin[pin] ? custom_level(pin, cycle) : history[pin][n];
      end
    end
    cycle <= cycle + 1;
  end

  // sessions: one per arming of the capture
  longint session_start [SESSIONS];
  longint session_end [SESSIONS];
  bit     session_disarmed [SESSIONS];
  bit     session_stamp_known [SESSIONS];
  int     session_offset [SESSIONS];
  int     session_low [SESSIONS];
  int     session_high [SESSIONS];
  int     sessions;
  bit     session_open;
  bit     session_empty [SESSIONS];
  bit     first_loss_forbidden;

  // the one pin that carries data while the FIFO is held full, and its records that arrived
  localparam int OVERFLOW_RECORDS = 512;
  int     overflow_pin;
  int     overflow_session;
  bit     overflow_delivered [OVERFLOW_RECORDS];

  function automatic void open_session(string why);
    if (session_open) return;
    if (sessions == SESSIONS) begin
      fail("too many sessions");
      return;
    end
    session_start[sessions] = cycle;
    session_end[sessions] = -1;
    session_disarmed[sessions] = 0;
    session_stamp_known[sessions] = 0;
    session_empty[sessions] = 0;
    session_low[sessions] = 0;
    session_high[sessions] = 0;
    align[sessions] = -1;
    model_on[sessions] = 1;
    candidate_session = -1;
    model_margin[sessions] = int'(control[9:4]);
    align_candidates.delete();
    $display("t=%0.1f ns cycle %0d: session %0d opens (%s)", $realtime, cycle, sessions, why);
    sessions++;
    session_open = 1;
  endfunction

  function automatic void close_session(bit disarmed, string why);
    if (!session_open) return;
    session_end[sessions - 1] = cycle;
    session_disarmed[sessions - 1] = disarmed;
    session_open = 0;
    $display("t=%0.1f ns cycle %0d: session %0d closes (%s)", $realtime, cycle, sessions - 1, why);
  endfunction

  // scoreboard
  int     pin_session [PINS];
  longint pin_next [PINS];
  longint pin_session_first [PINS][SESSIONS];
  longint pin_session_next [PINS][SESSIONS];
  bit     pin_session_loss [PINS][SESSIONS];
  int     pin_count [PINS];
  int     pin_stamp [PINS];
  bit     pin_gap_ok [PINS];
  longint run_first [PINS];
  longint run_last [PINS];
  longint run_matched [PINS];
  int     pin_records [PINS];
  int     pin_losses [PINS];
  int     pin_inserts [PINS];
  int     pin_drops [PINS];
  int     records_total;
  bit     records_barred;
  string  barred_reason;
  bit     loss_allowed;
  bit     wrap_direction_checked;
  longint loss_forbidden_after;

  function automatic logic [47:0] payload_at(int pin, longint n);
    logic [47:0] value;
    for (int i = 0; i < RECORD_BITS; i++) value[RECORD_BITS - 1 - i] = history[pin][n + i];
    return value;
  endfunction

  function automatic longint locate(int pin, longint from, logic [47:0] payload);
    longint limit;
    logic [47:0] value;
    limit = bits_driven(pin) - RECORD_BITS;
    if (from < 0) from = 0;
    if (from > limit) return -1;
    value = payload_at(pin, from);
    for (longint n = from; n <= limit; n++) begin
      if (n > from) value = {value[46:0], history[pin][n + RECORD_BITS - 1]};
      if (value == payload) return n;
    end
    return -1;
  endfunction

  function automatic longint first_bit_after(int pin, longint k);
    longint n;
    n = k <= 0 ? 0 : bit_of_sample(pin, k);
    while (first_sample(pin, n) < k) n++;
    return n;
  endfunction

  function automatic int wrapped(int value);
    value = value % 1024;
    if (value < 0) value += 1024;
    return value >= 512 ? value - 1024 : value;
  endfunction

  function automatic void process_record(logic [63:0] record);
    int pin;
    bit loss;
    int stamp;
    logic [47:0] payload;
    longint n;
    longint gap;
    int session;
    bit found;
    bit contiguous;

    records_total++;
    if ($isunknown(record)) begin
      fail($sformatf("record %0d has unknown bits: %h", records_total, record));
      return;
    end
    pin = int'(record[63:59]);
    loss = record[58];
    stamp = int'(record[57:48]);
    payload = record[47:0];
    pin_records[pin]++;
    if (loss) pin_losses[pin]++;

    if (records_barred) fail($sformatf("pin %0d record delivered while %s", pin, barred_reason));
    if (custom_pin[pin]) begin
      threshold_record(pin, loss, stamp, payload);
      return;
    end

    found = 0;
    contiguous = 0;
    gap = 0;
    session = pin_session[pin];
    n = -1;

    // continuation of the pin's own stream
    if (session >= 0) begin
      longint expected;
      longint limit;
      expected = pin_next[pin];
      limit = bits_driven(pin);
      if (session_end[session] >= 0) limit = first_bit_after(pin, session_end[session] + 9);
      if (expected + RECORD_BITS <= limit && payload_at(pin, expected) == payload) begin
        found = 1;
        contiguous = 1;
        n = expected;
        if (loss) fail($sformatf("pin %0d record at bit %0d follows its predecessor but has the loss bit set", pin, n));
      end else if (loss || pin_gap_ok[pin]) begin
        for (longint candidate = expected + RECORD_BITS; candidate + RECORD_BITS <= limit; candidate += RECORD_BITS) begin
          if (payload_at(pin, candidate) == payload) begin
            found = 1;
            n = candidate;
            gap = candidate - expected;
            break;
          end
        end
      end
    end

    // first record of a later session
    if (!found && session + 1 < sessions) begin
      longint from;
      from = first_bit_after(pin, session_start[session + 1]);
      n = locate(pin, from, payload);
      if (n >= 0) begin
        found = 1;
        session = session + 1;
        while (session + 1 < sessions && session_start[session + 1] <= first_sample(pin, n)) session++;
        pin_session[pin] = session;
        pin_count[pin] = 0;
        if (run_first[pin] < 0) run_first[pin] = n;
      end
    end

    if (!found) begin
      if (session >= 0) begin
        fail($sformatf("pin %0d record (loss %0d, stamp %0d) payload %h: expected bit %0d with payload %h, and it matches no allowed position",
                       pin, loss, stamp, payload, pin_next[pin], payload_at(pin, pin_next[pin])));
      end else begin
        fail($sformatf("pin %0d record (loss %0d, stamp %0d) payload %h matches none of the pin's driven bits since the capture was armed",
                       pin, loss, stamp, payload));
      end
      return;
    end
    pin_gap_ok[pin] = 0;
    if (session_empty[session]) begin
      fail($sformatf("pin %0d record at bit %0d belongs to session %0d, which must deliver nothing", pin, n, session));
    end
    if (first_loss_forbidden && !contiguous && gap == 0 && loss) begin
      fail($sformatf("pin %0d first record of session %0d at bit %0d carries the loss bit", pin, session, n));
    end

    // losses
    if (gap > 0) begin
      if (!loss_allowed || first_sample(pin, n) > loss_forbidden_after && loss_forbidden_after > 0) begin
        fail($sformatf("pin %0d lost %0d bits before bit %0d (loss bit %0d)", pin, gap, n, loss));
      end
    end

    // after a core reset the output side finishes what it has taken from the fifo (output register,
    // prefetched record and one read in flight) and the fifo contents are discarded
    if (session <= core_reset_session && $realtime > core_reset_time) begin
      core_reset_records++;
      if (core_reset_records > 3) begin
        fail($sformatf("pin %0d record at bit %0d of session %0d: record %0d from before the core reset, finished %0.1f ns after it, where at most 3 may follow",
                       pin, n, session, core_reset_records, $realtime - core_reset_time));
      end
    end

    // bits must lie inside the capture window
    if (session_end[session] >= 0 && first_sample(pin, n + RECORD_BITS - 1) > session_end[session] + 8) begin
      fail($sformatf("pin %0d record at bit %0d holds bits driven after the capture ended at cycle %0d",
                     pin, n, session_end[session]));
    end

    // stamps
    if (stamp % 16 != pin % 16) begin
      fail($sformatf("pin %0d record at bit %0d has stamp %0d, whose slot is not the pin's", pin, n, stamp));
    end
    begin
      int offset;
      offset = int'((stamp - first_sample(pin, n)) % 1024);
      if (offset < 0) offset += 1024;
      if (!session_stamp_known[session]) begin
        session_stamp_known[session] = 1;
        session_offset[session] = offset;
      end else begin
        int delta;
        delta = wrapped(offset - session_offset[session]);
        if (delta < session_low[session]) session_low[session] = delta;
        if (delta > session_high[session]) session_high[session] = delta;
        if (session_high[session] - session_low[session] > STAMP_SPREAD) begin
          fail($sformatf("pin %0d record at bit %0d: stamp %0d is %0d cycles off the session's stamp to sample relation (spread %0d to %0d, limit %0d)",
                         pin, n, stamp, delta, session_low[session], session_high[session], STAMP_SPREAD));
        end
      end
    end
    if (pin_count[pin] > 0 && contiguous) begin
      longint span;
      int step;
      span = first_sample(pin, n) - first_sample(pin, n - RECORD_BITS);
      step = int'(span) + wrapped(stamp - pin_stamp[pin] - int'(span));
      if (step % 16 != 0 || step < span - STAMP_SPREAD || step > span + STAMP_SPREAD) begin
        fail($sformatf("pin %0d record at bit %0d: stamp step %0d over %0d driven cycles, 368, 384 or 400 expected", pin, n, step, span));
      end
      if (step == 368) pin_inserts[pin]++;
      if (step == 400) pin_drops[pin]++;

      // with the hysteresis margin in force the phase only follows the drift, so inserts need a fast pin
      if (wrap_direction_checked && (step == 368 && pin_ppm[pin] <= 0 || step == 400 && pin_ppm[pin] >= 0)) begin
        fail($sformatf("pin %0d at %0d ppm: stamp step %0d at bit %0d shows an %s", pin, pin_ppm[pin], step, n, step == 368 ? "insert" : "drop"));
      end
    end

    if (verbose) begin
      $display("t=%0.1f ns cycle %0d: pin %0d record at bit %0d (first sample %0d), session %0d, loss %0d, gap %0d, stamp %0d",
               $realtime, cycle, pin, n, first_sample(pin, n), session, loss, gap, stamp);
    end
    pin_stamp[pin] = stamp;
    pin_next[pin] = n + RECORD_BITS;
    pin_count[pin]++;
    if (pin_count[pin] == 1) pin_session_first[pin][session] = n;
    pin_session_next[pin][session] = n + RECORD_BITS;
    pin_session_loss[pin][session] = loss;
    run_last[pin] = n + RECORD_BITS - 1;
    run_matched[pin] += RECORD_BITS;
    model_check(pin, session, n, stamp, payload);
  endfunction

  // lane model of the specification (capture, histogram, picker, selector) on the driven samples. its
  // alignment, the stream sample captured in the first ARMED cycle, is the same for every pin of a session
  // and is found from the first records within the window that the stamp leaves
  longint align [SESSIONS];
  bit     model_on [SESSIONS];
  int     model_margin [SESSIONS];
  longint align_candidates [$];
  int     candidate_session;
  int     model_base [PINS][SESSIONS];
  int     model_session [PINS];
  longint model_align [PINS];
  longint model_word [PINS];
  int     model_counts [PINS][8];
  int     model_store [PINS][16][8];
  int     model_window [PINS][8];
  int     model_slot [PINS];
  int     model_phase [PINS];
  int     model_wrap [PINS];
  bit     model_lock [PINS];
  int     model_bits [PINS];
  bit     model_value [PINS][HISTORY];
  int     model_stamp [PINS][HISTORY];
  int     model_word_of [PINS][HISTORY];

  function automatic bit sample_at(int pin, longint k);
    if (k < 0 || silent(pin, k)) return 1'b0;
    return custom_pin[pin] ? custom_level(pin, k) : history[pin][bit_of_sample(pin, k)];
  endfunction

  function automatic void model_start(int pin, int session, longint alignment);
    model_session[pin] = session;
    model_align[pin] = alignment;
    model_word[pin] = pin % 16;
    for (int k = 0; k < 8; k++) begin
      model_counts[pin][k] = 0;
      model_window[pin][k] = 0;
      for (int e = 0; e < 16; e++) model_store[pin][e][k] = 0;
    end
    model_slot[pin] = 0;
    model_phase[pin] = 0;
    model_wrap[pin] = 0;
    model_lock[pin] = 0;
    model_bits[pin] = 0;
  endfunction

  function automatic void model_put(int pin, bit value, longint word);
    if (model_bits[pin] >= HISTORY) return;
    model_value[pin][model_bits[pin]] = value;
    model_stamp[pin][model_bits[pin]] = int'(word % 1024);
    model_word_of[pin][model_bits[pin]] = int'(word);
    model_bits[pin]++;
  endfunction

  // one word of the pin: selector on the state as read, then the epoch close
  function automatic void model_word_step(int pin, int margin);
    longint word;
    logic [16:0] samples;
    int s;
    word = model_word[pin];
    for (int i = 0; i < 17; i++) samples[i] = sample_at(pin, model_align[pin] + word - 16 + i);
    s = model_phase[pin];
    if (model_lock[pin]) begin
      if (model_wrap[pin] == 1) model_put(pin, samples[0], word);
      if (model_wrap[pin] != 2) model_put(pin, samples[s + 1], word);
      model_put(pin, samples[s + 9], word);
    end
    for (int k = 0; k < 8; k++) begin
      model_counts[pin][k] += int'(samples[k + 1] ^ samples[k]) + int'(samples[k + 9] ^ samples[k + 8]);
    end
    model_wrap[pin] = 0;
    if ((word % 256) / 16 == pin % 16) begin
      int sums [8];
      int centre;
      int total;
      for (int k = 0; k < 8; k++) begin
        model_window[pin][k] += model_counts[pin][k] - model_store[pin][model_slot[pin]][k];
        model_store[pin][model_slot[pin]][k] = model_counts[pin][k];
        model_counts[pin][k] = 0;
      end
      model_slot[pin] = (model_slot[pin] + 1) % 16;
      for (int k = 0; k < 8; k++) sums[k] = model_window[pin][(k + 7) % 8] + model_window[pin][k] + model_window[pin][(k + 1) % 8];
      centre = 0;
      for (int k = 1; k < 8; k++) if (sums[k] > sums[centre]) centre = k;
      if (sums[centre] > sums[(s + 4) % 8] + margin) begin
        int distance;
        int next;
        distance = ((centre + 4) % 8 - s + 8) % 8;
        next = distance >= 1 && distance <= 4 ? (s + 1) % 8 : (s + 7) % 8;
        if (s == 7 && next == 0) model_wrap[pin] = 2;
        if (s == 0 && next == 7) model_wrap[pin] = 1;
        model_phase[pin] = next;
      end else begin
        total = 0;
        for (int k = 0; k < 8; k++) total += model_window[pin][k];
        if (total >= 16) model_lock[pin] = 1;
      end
    end
    model_word[pin] = word + 16;
  endfunction

  // record r of the pin under an alignment, or 0 when the model makes no such record in time
  function automatic bit model_record(int pin, int session, longint alignment, int r, output logic [47:0] payload, output int stamp);
    if (model_session[pin] != session || model_align[pin] != alignment) begin
      model_start(pin, session, alignment);
    end
    while (model_bits[pin] < RECORD_BITS * (r + 1) && model_word[pin] < longint'(RECORD_BITS) * 16 * (r + 8) + 4096) begin
      model_word_step(pin, model_margin[session]);
    end
    if (model_bits[pin] < RECORD_BITS * (r + 1)) return 0;
    for (int i = 0; i < RECORD_BITS; i++) payload[RECORD_BITS - 1 - i] = model_value[pin][RECORD_BITS * r + i];
    stamp = model_stamp[pin][RECORD_BITS * r];
    return 1;
  endfunction

  function automatic void model_check(int pin, int session, longint n, int stamp, logic [47:0] payload);
    int r;
    logic [47:0] expected;
    int expected_stamp;
    if (!model_on[session]) return;
    if (align[session] < 0 && candidate_session != session && align_candidates.size() != 0) return;
    if (model_base[pin][session] < 0) return;
    r = model_base[pin][session] + int'((n - pin_session_first[pin][session]) / RECORD_BITS);

    // alignment window from the first record of the session
    if (align[session] < 0 && n == pin_session_first[pin][session] && pin_session_loss[pin][session]) return;
    if (align[session] < 0 && align_candidates.size() == 0) begin
      if (r != 0) return;
      candidate_session = session;
      for (int turn = 0; turn < 4; turn++) begin
        longint word;
        word = stamp + 1024 * turn;
        for (longint a = first_sample(pin, n) - word; a <= first_sample(pin, n + 1) - 1 - word + 16; a++) begin
          if (a < session_start[session] + 200) continue;
          if (model_record(pin, session, a, 0, expected, expected_stamp) && expected == payload && expected_stamp == stamp) begin
            align_candidates.push_back(a);
          end
        end
      end
      if (align_candidates.size() == 0) begin
        fail($sformatf("pin %0d first record at bit %0d (stamp %0d) of session %0d: no alignment of the lane model gives it",
                       pin, n, stamp, session));
        model_on[session] = 0;
        return;
      end
    end

    // narrow the candidates with every record until one is left
    if (align[session] < 0) begin
      longint kept [$];
      foreach (align_candidates[i]) begin
        if (model_record(pin, session, align_candidates[i], r, expected, expected_stamp) && expected == payload && expected_stamp == stamp) begin
          kept.push_back(align_candidates[i]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("pin %0d record %0d at bit %0d (stamp %0d) of session %0d: no alignment of the lane model left",
                       pin, r, n, stamp, session));
        model_on[session] = 0;
        align_candidates.delete();
        return;
      end
      align_candidates = kept;
      if (align_candidates.size() == 1) begin
        align[session] = align_candidates[0];
        align_candidates.delete();
        $display("t=%0.1f ns: session %0d captures stream sample %0d in its first ARMED cycle", $realtime, session, align[session]);
      end
      return;
    end

    // a first record after a loss is found among the model's records
    if (n == pin_session_first[pin][session] && pin_session_loss[pin][session]) begin
      model_base[pin][session] = -1;
      for (int i = 1; i < 64; i++) begin
        if (model_record(pin, session, align[session], i, expected, expected_stamp) && expected == payload) begin
          model_base[pin][session] = i;
          r = i;
          break;
        end
      end
      if (model_base[pin][session] < 0) begin
        fail($sformatf("pin %0d first record of session %0d at bit %0d follows a loss and matches no record of the lane model", pin, session, n));
        return;
      end
    end

    if (pin == overflow_pin && session == overflow_session && r >= 0 && r < OVERFLOW_RECORDS) overflow_delivered[r] = 1;
    if (!model_record(pin, session, align[session], r, expected, expected_stamp)) begin
      fail($sformatf("pin %0d record %0d at bit %0d of session %0d: the lane model has no such record yet", pin, r, n, session));
    end else if (expected != payload || expected_stamp != stamp) begin
      fail($sformatf("pin %0d record %0d at bit %0d of session %0d: stamp %0d payload %h, the lane model gives stamp %0d payload %h",
                     pin, r, n, session, stamp, payload, expected_stamp, expected));
    end
  endfunction

  // complete records at a disarm must all be delivered
  function automatic void check_session_end(int session);
    if (session < 0 || session >= sessions || session_end[session] < 0 || !session_disarmed[session]) begin
      fail($sformatf("session %0d was not ended by a disarm", session));
      return;
    end
    for (int pin = 0; pin < pin_total; pin++) begin
      longint driven;
      if (pin_session_first[pin][session] < 0) continue;
      driven = bit_of_sample(pin, session_end[session] - 1);
      if (pin_session_next[pin][session] - 1 < driven - TAIL_BITS) begin
        fail($sformatf("pin %0d: last delivered bit %0d, but bit %0d was driven before the disarm at cycle %0d (tail limit %0d bits)",
                       pin, pin_session_next[pin][session] - 1, driven, session_end[session], TAIL_BITS));
      end
    end
  endfunction

  // output port
  int          ready_mode;
  int          ready_percent;
  int          stop_byte;
  bit          out_hold;
  bit          chip_in_reset;
  int          byte_count;
  logic [63:0] assembling;
  longint      bytes_total;
  realtime     fwd_rise;
  realtime     byte_time;
  bit          fwd_pending;
  int          quiet_cycles;
  realtime     core_reset_time;
  int          core_reset_session;
  int          core_reset_records;
  bit          held;
  logic [7:0]  held_data;
  int          ready_budget;
  realtime     last_transfer;
  bit          port_ignored;

  always @(negedge out_clk) begin
    if (fwd_pending && fwd_rise != byte_time) fail("out_fwd did not rise with the out_clk edge of a transfer");
    fwd_pending = 0;
    case (ready_mode)
      READY_HIGH: out_ready <= 1;
      READY_LOW: out_ready <= 0;
      READY_RANDOM: out_ready <= ($urandom % 100) < ready_percent;
      READY_STOP: begin
        if (out_valid === 1'b1 && byte_count == stop_byte) begin
          out_ready <= 0;
          ready_mode = READY_LOW;
        end else begin
          out_ready <= 1;
        end
      end
      READY_COUNT: out_ready <= ready_budget > 0;
      READY_HOLD_NONZERO: begin
        if (out_valid === 1'b1 && out_data !== 8'h00) begin
          out_ready <= 0;
          ready_mode = READY_LOW;
        end else begin
          out_ready <= 1;
        end
      end
      default: out_ready <= 1;
    endcase
  end

  always @(posedge out_fwd) fwd_rise = $realtime;

  always @(negedge ring_clk) begin
    if (chip_in_reset && ring_out !== 1'b0) fail($sformatf("ring_out is %b while rst_n is low", ring_out));
  end

  always @(posedge out_clk) begin
    if (started && !port_ignored) begin
      if (out_valid === 1'b1) quiet_cycles = 0;
      else quiet_cycles++;
      if (chip_in_reset && (out_valid !== 1'b0 || out_data !== 8'h00)) begin
        fail($sformatf("out_valid %b, out_data %h while rst_n is low", out_valid, out_data));
      end
      if (!out_hold && held && out_valid === 1'b1 && out_data !== held_data) begin
        fail($sformatf("out_data changed from %h to %h while out_ready was 0", held_data, out_data));
      end
      if (!out_hold && held && out_valid !== 1'b1 && byte_count == 0) fail("out_valid fell before byte 0 of a record was taken");
      held = !out_hold && out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = out_data;
      if (out_hold) begin
        if (out_valid !== 1'b0) fail($sformatf("out_valid is %b while the output logic is in reset", out_valid));
      end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if ($isunknown(out_data)) fail("out_data unknown in a transfer");
        assembling = {assembling[55:0], out_data};
        byte_count++;
        bytes_total++;
        byte_time = $realtime;
        last_transfer = $realtime;
        if (ready_mode == READY_COUNT && ready_budget > 0) ready_budget--;
        fwd_pending = 1;
        if (byte_count == 8) begin
          byte_count = 0;
          process_record(assembling);
        end
      end else if (out_valid !== 1'b1 && byte_count != 0) begin
        fail($sformatf("out_valid is %b after byte %0d of a record", out_valid, byte_count));
        byte_count = 0;
      end else if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail($sformatf("out_valid is %b", out_valid));
      end
    end
  end

  function automatic void out_reset_begin();
    out_hold = 1;
    byte_count = 0;
    for (int pin = 0; pin < pin_total; pin++) pin_gap_ok[pin] = 1;
  endfunction

  // register ring
  logic [9:0]  control;
  bit          status_fresh;
  int          accesses;

  function automatic void on_load(logic [9:0] value);
    logic [9:0] previous;
    previous = control;
    control = value;
    accesses++;
    if (!previous[CORE_RESET] && value[CORE_RESET]) begin
      if (fetch_position >= 0 && byte_count == fetch_position && out_valid === 1'b1) fetch_position = -1;
      core_reset_time = $realtime;
      core_reset_session = sessions - 1;
      core_reset_records = 0;
      close_session(0, "core reset");
      for (int pin = 0; pin < pin_total; pin++) pin_gap_ok[pin] = 1;
    end
    if (previous[CORE_RESET] && !value[CORE_RESET] && value[ARM]) open_session("core reset released while armed");
    if (!previous[OUT_RESET] && value[OUT_RESET]) out_reset_begin();
    if (previous[9:4] != value[9:4] && session_open && model_on[sessions - 1]) begin
      model_on[sessions - 1] = 0;
      $display("t=%0.1f ns: margin changed within session %0d, lane model off", $realtime, sessions - 1);
    end
    if (previous[OUT_RESET] && !value[OUT_RESET]) out_hold = 0;
    if (!previous[CORE_RESET] && !value[CORE_RESET]) begin
      if (!previous[ARM] && value[ARM]) open_session("arm");
      if (previous[ARM] && !value[ARM]) close_session(1, "disarm");
    end
  endfunction

  // ring host: one process serves the shift and load requests of the tests
  bit          ring_busy;
  bit          ring_shift_request;
  bit          ring_load_request;
  logic [95:0] ring_frame_in;
  logic [95:0] ring_frame_out;
  logic [9:0]  ring_value;
  realtime     ring_at;

  // every low phase drives the next edge, so no edge passes between two requests
  always begin
    @(negedge ring_clk);
    if (ring_busy) begin
      if (ring_shift_request) begin
        for (int i = 0; i < 96; i++) begin
          if (i > 0) @(negedge ring_clk);
          ring_frame_out[i] = ring_out;
          ring_in = ring_frame_in[i];
          ring_load = 0;
        end
        status_fresh = 0;
      end
      if (ring_load_request) begin
        if (ring_shift_request) @(negedge ring_clk);
        ring_in = 1'($urandom);
        ring_load = 1;
        if (ring_at > $realtime + RING_PERIOD / 2) ring_stretch = ring_at - ($realtime + RING_PERIOD / 2);
        @(posedge ring_clk);
        if (ring_at > 0 && ($realtime < ring_at - 0.001 || $realtime > ring_at + 0.001)) begin
          fail($sformatf("ring load edge at %0.3f ns, planned at %0.3f ns", $realtime, ring_at));
        end
        on_load(ring_value);
        status_fresh = 1;
      end
      ring_busy = 0;
    end else begin
      ring_in = chip_in_reset ? 1'($urandom) : 1'b0;
      ring_load = chip_in_reset ? 1'($urandom) : 1'b0;
      status_fresh = 0;
    end
  end

  task automatic ring_shift(input logic [95:0] frame_in, output logic [95:0] frame_out);
    ring_frame_in = frame_in;
    ring_shift_request = 1;
    ring_load_request = 0;
    ring_busy = 1;
    wait (!ring_busy);
    frame_out = ring_frame_out;
  endtask

  // load edge, optionally placed at a given time
  task automatic ring_load_at(logic [9:0] value, realtime at);
    ring_value = value;
    ring_at = at;
    ring_shift_request = 0;
    ring_load_request = 1;
    ring_busy = 1;
    wait (!ring_busy);
  endtask

  task automatic ring_access_at(logic [9:0] value, realtime at, output logic [95:0] status);
    bit fresh;
    fresh = status_fresh;
    ring_frame_in = {$urandom, $urandom, $urandom};
    ring_frame_in[9:0] = value;
    ring_value = value;
    ring_at = at;
    ring_shift_request = 1;
    ring_load_request = 1;
    ring_busy = 1;
    wait (!ring_busy);
    status = ring_frame_out;
    if (fresh) check_status_common(status);
  endtask

  task automatic ring_access(logic [9:0] value, output logic [95:0] status);
    ring_access_at(value, 0, status);
  endtask

  task automatic ring_write(logic [9:0] value);
    logic [95:0] status;
    ring_access(value, status);
  endtask

  // status captured at the load of this access
  task automatic ring_status(output logic [95:0] status);
    ring_write(control);
    ring_access(control, status);
  endtask

  // status captured at the previous load, one access ago at most
  task automatic ring_poll(output logic [95:0] status);
    if (!status_fresh) ring_write(control);
    ring_access(control, status);
  endtask

  function automatic void check_status_common(logic [95:0] status);
    if ($isunknown(status)) fail($sformatf("status has unknown bits: %h", status));
    if (status[95:80] != 0) fail($sformatf("status bits 95:80 are %h, not zero", status[95:80]));
  endfunction

  function automatic logic [9:0] with_margin(logic [9:0] value, int margin);
    value[9:4] = 6'(margin);
    return value;
  endfunction

  task automatic arm_capture();
    logic [9:0] value;
    value = control;
    value[ARM] = 1;
    value[TEST_START] = 0;
    ring_write(value);
  endtask

  task automatic disarm_capture();
    logic [9:0] value;
    value = control;
    value[ARM] = 0;
    value[TEST_START] = 0;
    ring_write(value);
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_records(int count, int timeout, string what);
    longint limit;
    limit = cycle + timeout;
    forever begin
      int short_pins;
      string names;
      short_pins = 0;
      names = "";
      for (int pin = 0; pin < pin_total; pin++) begin
        if (pin_session[pin] != sessions - 1 || pin_count[pin] < count) begin
          short_pins++;
          names = {names, $sformatf(" %0d", pin)};
        end
      end
      if (short_pins == 0) break;
      if (cycle > limit) begin
        fail($sformatf("%s: pins%s have fewer than %0d records in session %0d after %0d cycles",
                       what, names, count, sessions - 1, timeout));
        break;
      end
      wait_cycles(64);
    end
  endtask

  task automatic wait_more(int count, int timeout, string what);
    int target [PINS];
    longint limit;
    limit = cycle + timeout;
    for (int pin = 0; pin < pin_total; pin++) target[pin] = pin_records[pin] + count;
    forever begin
      int short_pins;
      string names;
      short_pins = 0;
      names = "";
      for (int pin = 0; pin < pin_total; pin++) begin
        if (pin_session[pin] != sessions - 1 || pin_records[pin] < target[pin]) begin
          short_pins++;
          names = {names, $sformatf(" %0d", pin)};
        end
      end
      if (short_pins == 0) break;
      if (cycle > limit) begin
        fail($sformatf("%s: pins%s delivered fewer than %0d more records in %0d cycles", what, names, count, timeout));
        break;
      end
      wait_cycles(64);
    end
  endtask

  task automatic wait_drain();
    ready_mode = READY_HIGH;
    quiet_cycles = 0;
    while (quiet_cycles < 300) @(negedge out_clk);
    if (byte_count != 0) fail($sformatf("stream stopped after byte %0d of a record", byte_count));
  endtask

  task automatic chip_reset(realtime at);
    at = clear_of_core_edge(at > $realtime ? at : $realtime);
    if (at > $realtime) #(at - $realtime);
    rst_n = 0;
    close_session(0, "rst_n");
    out_reset_begin();
    control = CONTROL_DEFAULT;
    #(1.0);
    chip_in_reset = 1;
    #(RESET_NS - RING_PERIOD / 2 - 1.0);
    chip_in_reset = 0;
    #(RING_PERIOD / 2);
    rst_n = 1;
    out_hold = 0;
    status_fresh = 0;
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
  endtask

  // pin settings
  function automatic void random_pins();
    for (int pin = 0; pin < pin_total; pin++) begin
      pin_seed[pin] = $urandom;
      pin_phase[pin] = int'($urandom % 8);
      pin_ppm[pin] = int'($urandom % 1001) - 500;
    end
  endfunction

  function automatic void workload_pins();
    for (int pin = 0; pin < pin_total; pin++) begin
      pin_seed[pin] = (pin + 1) * 32'h2545F491;
      pin_phase[pin] = (3 * pin) % 8;
      pin_ppm[pin] = (pin * 389) % 1001 - 500;
    end
  endfunction

  function automatic void report_pins();
    for (int pin = 0; pin < pin_total; pin++) begin
      $display("pin %2d: phase %0d, %4d ppm, %0d records, %0d with loss, first bit %0d, last bit %0d, inserts seen %0d, drops seen %0d",
               pin, pin_phase[pin], pin_ppm[pin], pin_records[pin], pin_losses[pin], run_first[pin], run_last[pin],
               pin_inserts[pin], pin_drops[pin]);
    end
  endfunction

  function automatic void report_throughput(bit figure);
    longint span;
    longint matched;
    span = 0;
    matched = 0;
    for (int pin = 0; pin < pin_total; pin++) begin
      if (run_first[pin] < 0) continue;
      span += run_last[pin] - run_first[pin] + 1;
      matched += run_matched[pin];
    end
    if (figure) begin
      $display("FIGURE throughput_pct %0.3f", span == 0 ? 0.0 : 100.0 * matched / span);
      $display("FIGURE lost_bits %0d", span - matched);
    end else begin
      $display("delivered %0d of %0d bits between each pin's first and last delivered bit", matched, span);
    end
    if (span - matched != 0) fail($sformatf("%0d bits lost of %0d", span - matched, span));
    if (span == 0) fail("no bits delivered");
  endfunction

  function automatic void check_locked(logic [95:0] status);
    if (status[63:32] != 32'hFFFF_FFFF) fail($sformatf("lock status %h, all pins expected", status[63:32]));
    if (status[31:0] != 0) fail($sformatf("overflow status %h in a run without loss", status[31:0]));
    if (status[ST_ARMED] !== 1'b1 || status[ST_PENDING] !== 1'b0) fail("status does not show the capture armed");
    if (status[ST_CORE_RESET] || status[ST_OUT_RESET]) fail("status shows a domain in reset");
  endfunction

  // tests
  task automatic test_workload();
    logic [95:0] status;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    $display("FIGURE peak_start_ns %0.1f", $realtime);
    ring_status(status);
    check_locked(status);
    wait_records(30, 16000, "workload");
    $display("FIGURE peak_end_ns %0.1f", $realtime);
    ring_status(status);
    check_locked(status);
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(2750);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    ring_status(status);
    if (status[ST_ARMED] || status[ST_PENDING] || !status[ST_FIFO_EMPTY]) fail($sformatf("status %h after the drain", status[79:64]));
    report_pins();
    report_throughput(1);
  endtask

  task automatic test_tracking();
    logic [95:0] status;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    ring_status(status);
    check_locked(status);
    wait_records(30, 16000, "tracking");
    ring_status(status);
    check_locked(status);
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
    report_throughput(0);
  endtask

  task automatic test_wrap();
    int inserts;
    int drops;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    wait_records(48, 20000, "wrap");
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
    report_throughput(0);
    inserts = 0;
    drops = 0;
    for (int pin = 0; pin < pin_total; pin++) begin
      inserts += pin_inserts[pin];
      drops += pin_drops[pin];
    end
    // records start on a word's first bit after acquisition, so the first insert of a pin shows as a stamp
    // step of 368 and a drop as 400 only after an earlier insert or drop has moved the start to the second bit
    $display("records spanning an insert %0d, a drop %0d", inserts, drops);
    if (inserts == 0) fail("no record shows an insert");
    if (drops == 0) fail("no record shows a drop");
  endtask

  task automatic test_disarm();
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    wait_records(2, 1000, "acquisition");
    for (int position = 0; position < 8; position++) begin
      int ended;
      int queued;
      wait_cycles(100 + int'($urandom % 300));
      stop_byte = position;
      ready_mode = READY_STOP;
      wait (ready_mode == READY_LOW);
      wait_cycles(100 + int'($urandom % 700));
      $display("t=%0.1f ns: disarm with the serializer stopped at byte %0d", $realtime, position);
      disarm_capture();
      ended = sessions - 1;
      queued = records_total;
      wait_cycles(int'($urandom % 200));
      wait_drain();
      $display("t=%0.1f ns: %0d records delivered after the disarm", $realtime, records_total - queued);
      check_session_end(ended);
      arm_capture();
      wait_records(1, ACQUISITION_CYCLES, "re-arm");
      wait_records(2, 1000, "re-arm");
    end
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  task automatic test_backpressure();
    logic [95:0] status;
    longint release_cycle;
    loss_allowed = 1;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    wait_records(2, 1000, "acquisition");
    fill_until_overflow("overflow", status);
    if (!status[ST_ARMED]) fail("capture not armed during the overflow");

    // single slots free up while the buffers overflow, so choices meet overflows
    ready_percent = 5;
    ready_mode = READY_RANDOM;
    wait_cycles(3000);
    ready_mode = READY_LOW;
    ring_write(control);
    release_cycle = cycle;
    loss_forbidden_after = release_cycle + 1024;
    $display("t=%0.1f ns cycle %0d: out_ready high again", $realtime, cycle);
    ready_mode = READY_HIGH;
    forever begin
      int waiting;
      waiting = 0;
      for (int pin = 0; pin < pin_total; pin++) begin
        if (first_sample(pin, pin_next[pin]) < loss_forbidden_after + 3 * 400) waiting++;
      end
      if (waiting == 0) break;
      if (cycle > release_cycle + 12000) begin
        fail($sformatf("%0d pins did not deliver records after the release", waiting));
        break;
      end
      wait_cycles(64);
    end
    for (int pin = 0; pin < pin_total; pin++) begin
      if (pin_losses[pin] == 0) fail($sformatf("pin %0d shows no record with the loss bit", pin));
    end
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  task automatic test_ring();
    logic [95:0] pattern;
    logic [95:0] second;
    logic [95:0] seen;
    logic [95:0] status;
    int margins [6];
    margins = '{0, 63, 1, 32, 5, 8};
    wrap_direction_checked = 0;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");

    // ring is a 96-bit delay line between loads
    for (int round = 0; round < 2; round++) begin
      logic [95:0] frame;
      pattern = {$urandom, $urandom, $urandom};
      second = {$urandom, $urandom, $urandom};
      ring_shift(pattern, status);
      check_status_common(status);
      ring_shift(second, seen);
      if (seen !== pattern) fail($sformatf("ring returned %h after 96 shifts, sent %h", seen, pattern));
      frame = {$urandom, $urandom, $urandom};
      frame[9:0] = control;
      ring_shift(frame, seen);
      if (seen !== second) fail($sformatf("ring returned %h after 96 shifts, sent %h", seen, second));
      ring_load_at(control, 0);
      ring_access(control, status);
      check_locked(status);
    end

    // margin changes during traffic
    foreach (margins[i]) begin
      ring_write(with_margin(control, margins[i]));
      $display("t=%0.1f ns: margin %0d", $realtime, margins[i]);
      wait_cycles(1500 + int'($urandom % 1000));
      ring_poll(status);
      if (status[ST_ARMED] !== 1'b1) fail("capture no longer armed after a margin change");
      if (status[31:0] != 0) fail($sformatf("overflow status %h", status[31:0]));
    end

    // back-to-back reads
    repeat (4) begin
      ring_poll(status);
      check_locked(status);
    end
    wait_records(12, 30000, "ring traffic");
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    ring_status(status);
    if (status[ST_ARMED] || !status[ST_FIFO_EMPTY]) fail($sformatf("status %h after disarm and drain", status[79:64]));

    // a session armed at another margin follows the lane model with that margin
    ring_write(with_margin(control, 2));
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition at margin 2");
    wait_records(6, 3000, "records at margin 2");
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  task automatic test_rearm();
    logic [95:0] status;
    int ended;
    int kept;
    loss_allowed = 1;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    wait_records(2, 1000, "acquisition");

    // fill the fifo and overflow the buffers
    fill_until_overflow("overflow", status);
    disarm_capture();
    ended = sessions - 1;

    // arm while full records wait behind the full fifo
    arm_capture();
    ring_write(control);
    ring_access(control, status);
    if (status[ST_PENDING] !== 1'b1 || status[ST_ARMED] !== 1'b0) fail($sformatf("arm request: status %h, arm_pending expected", status[79:64]));
    ring_access(control, status);
    if (status[ST_PENDING] !== 1'b1 || status[ST_ARMED] !== 1'b0) fail($sformatf("arm request: status %h, still pending expected", status[79:64]));

    // arm dropped while pending clears nothing, so the overflow flags stay set
    disarm_capture();
    ring_write(control);
    ring_access(control, status);
    if (status[ST_PENDING] || status[ST_ARMED] || status[31:0] != 32'hFFFF_FFFF) begin
      fail($sformatf("arm dropped while pending: status %h, overflow %h, disarmed with every flag kept expected", status[79:64], status[31:0]));
    end
    arm_capture();
    ring_write(control);
    ring_access(control, status);
    if (status[ST_PENDING] !== 1'b1 || status[ST_ARMED] !== 1'b0) fail($sformatf("second arm request: status %h, arm_pending expected", status[79:64]));
    ready_mode = READY_HIGH;
    wait_records(2, 40000, "capture after the re-arm");
    ring_poll(status);
    if (status[ST_ARMED] !== 1'b1) fail("capture not armed after the pending records drained");

    // records taken after the disarm are the first after the overflow, so they carry the loss bit
    kept = 0;
    for (int pin = 0; pin < pin_total; pin++) begin
      longint last;
      last = pin_session_next[pin][ended] - 1;
      if (!pin_session_loss[pin][ended]) continue;
      kept++;
      if (last < bit_of_sample(pin, session_end[ended] - 1) - TAIL_BITS) begin
        fail($sformatf("pin %0d: record kept at the disarm ends at bit %0d, driven at cycle %0d, long before the disarm at cycle %0d",
                       pin, last, first_sample(pin, last), session_end[ended]));
      end
    end
    $display("records kept at the disarm and delivered after the re-arm: %0d", kept);
    if (kept == 0) fail("no full record was kept at the disarm");
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  // start request: one load with test_start 1, then one with 0
  task automatic request_test(logic [9:0] value);
    value[TEST_START] = 1;
    ring_write(value);
    value[TEST_START] = 0;
    ring_write(value);
  endtask

  task automatic test_memtest();
    logic [95:0] status;
    logic [9:0] value;
    int polls;
    bit busy_seen;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    wait_records(2, 1000, "acquisition");

    // refused while armed with records queued
    ready_mode = READY_LOW;
    wait_cycles(200);
    request_test(control);
    ring_access(control, status);
    if (status[ST_REFUSED] !== 1'b1 || status[ST_BUSY] !== 1'b0 || status[ST_DONE] !== 1'b0 || status[ST_ARMED] !== 1'b1) begin
      fail($sformatf("start while armed: status %h, refused and still armed expected", status[79:64]));
    end
    ready_mode = READY_HIGH;
    wait_more(3, 8000, "stream after the refused start");

    // refused while disarmed with records in the fifo
    ready_mode = READY_LOW;
    disarm_capture();
    request_test(control);
    ring_access(control, status);
    if (status[ST_REFUSED] !== 1'b1 || status[ST_BUSY] !== 1'b0 || status[ST_DONE] !== 1'b0) begin
      fail($sformatf("start with records queued: status %h, refused expected", status[79:64]));
    end

    // accepted once drained, with arm raised while it runs
    wait_drain();
    check_session_end(sessions - 1);
    records_barred = 1;
    barred_reason = "the memory test runs";
    request_test(control);
    value = control;
    value[ARM] = 1;
    ring_write(value);
    polls = 0;
    busy_seen = 0;
    do begin
      ring_poll(status);
      polls++;
      if (status[ST_BUSY]) busy_seen = 1;
      if (polls == 1 && (status[ST_DONE] || status[ST_REFUSED] || !status[ST_BUSY])) begin
        fail($sformatf("start when disarmed and drained: status %h, test_busy alone expected", status[79:64]));
      end
    end while (!(status[ST_DONE] && !status[ST_BUSY]) && polls < 40);
    $display("t=%0.1f ns: memory test status %h after %0d polls", $realtime, status[79:64], polls);
    if (!busy_seen) fail("test_busy never seen");
    if (!status[ST_DONE]) fail("memory test did not finish");
    if (status[ST_FAIL +: 8] != 0) fail($sformatf("memory test fail bits %b", status[ST_FAIL +: 8]));
    if (status[ST_REFUSED]) fail("test_refused still set after an accepted start");
    ring_poll(status);
    ring_poll(status);
    if (status[ST_ARMED] || status[ST_PENDING]) fail($sformatf("status %h: capture arming after the test without arm seen 0", status[79:64]));

    // a core reset ends a running test without test_done
    disarm_capture();
    request_test(control);
    ring_access(control, status);
    if (status[ST_BUSY] !== 1'b1) fail($sformatf("second start: status %h, test_busy expected", status[79:64]));
    value = control;
    value[CORE_RESET] = 1;
    ring_write(value);
    $display("t=%0.1f ns: core reset during the memory test", $realtime);
    value[CORE_RESET] = 0;
    ring_write(value);
    ring_write(value);
    ring_access(value, status);
    if (status[ST_BUSY] || status[ST_DONE] || status[ST_REFUSED] || status[ST_FAIL +: 8] != 0 || status[ST_CORE_RESET]) begin
      fail($sformatf("status %h after a core reset during the test, all test bits 0 expected", status[79:64]));
    end
    records_barred = 0;

    // capture again after arm is seen 0
    disarm_capture();
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "capture after the memory test");
    wait_records(3, 1500, "capture after the memory test");
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  // resets: core, out and both, at the minimum length and at every clock offset
  task automatic test_resets(string which);
    logic [95:0] status;
    logic [9:0] value;
    loss_allowed = 1;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    for (int round = 0; round < 16; round++) begin
      bit armed;
      real core_target;
      real out_target;
      realtime at;
      armed = round % 2 == 0;
      core_target = ((round / 2) + 0.5) / 8.0;
      out_target = ((3 * round) % 8 + 0.5) / 8.0;

      // random start state, with a backlog in the fifo at every fourth reset
      ready_percent = 40 + int'($urandom % 61);
      ready_mode = round % 4 == 0 ? READY_LOW : READY_RANDOM;
      wait_cycles(int'($urandom % 500) + (round % 4 == 0 ? 200 : 0));
      if (!armed) disarm_capture();
      if (!armed && $urandom % 2 == 0) wait_cycles(int'($urandom % 300));

      // reset edge
      value = control;
      if (which == "reset_all" && round % 4 >= 2) begin
        value[CORE_RESET] = 1;
        value[OUT_RESET] = 1;
      end else if (which == "reset_core") begin
        value[CORE_RESET] = 1;
      end else if (which == "reset_out") begin
        value[OUT_RESET] = 1;
      end
      if (which == "reset_all" && round % 4 < 2) begin
        at = clear_of_core_edge(place_edge($realtime + 20.0, core_target, out_target));
        $display("t=%0.1f ns: rst_n low (%s, %s)", at, armed ? "armed" : "disarmed", phase_text(at));
        ready_mode = READY_HIGH;

        // rst_n acts without a clock, and a stopped core domain shows itself in reset until its clock
        // runs. the output domain may also wait there for the core's answer to the handshake
        core_stop = round == 4;
        chip_reset(at);
        ring_access(CONTROL_DEFAULT, status);
        if (status !== 96'h0) fail($sformatf("first frame after rst_n is %h, zeros expected", status));
        ring_access(CONTROL_DEFAULT, status);
        if (core_stop) begin
          $display("t=%0.1f ns: core_clk stopped through rst_n, status %h", $realtime, status[79:64]);
          if (status[ST_CORE_RESET] !== 1'b1 || status[ST_ARMED] || status[ST_PENDING] || !status[ST_FIFO_EMPTY]) begin
            fail($sformatf("status %h after rst_n with core_clk stopped: core_in_reset and fifo_empty expected", status[79:64]));
          end
          core_stop = 0;
          ring_write(CONTROL_DEFAULT);
          ring_access(CONTROL_DEFAULT, status);
        end
        if (status[ST_ARMED] || status[ST_PENDING] || status[ST_CORE_RESET] || status[ST_OUT_RESET] || !status[ST_FIFO_EMPTY]) begin
          fail($sformatf("status after rst_n %h", status[79:64]));
        end
      end else begin
        logic [95:0] frame;

        // an output reset through a stopped core clock completes once the core clock runs again
        core_stop = which == "reset_out" && round == 6;
        frame = {$urandom, $urandom, $urandom};
        frame[9:0] = value;
        ring_shift(frame, status);
        at = place_edge($realtime + 1.5 * RING_PERIOD + 0.5, core_target, out_target);
        $display("t=%0.1f ns: %s set (%s, %s)", at, which, armed ? "armed" : "disarmed", phase_text(at));
        ring_load_at(value, at);
        value[CORE_RESET] = 0;
        value[OUT_RESET] = 0;
        frame = {$urandom, $urandom, $urandom};
        frame[9:0] = value;
        ring_shift(frame, status);
        at = place_edge($realtime + 1.5 * RING_PERIOD + 0.5, 1.0 - core_target, fraction(out_target + 0.5));
        ready_mode = READY_HIGH;
        ring_load_at(value, at);
        $display("t=%0.1f ns: released (%s)", at, phase_text(at));

        // access in the first ring cycle after the release
        ring_access(control, status);
        check_status_common(status);
        if (which != "reset_out" && status[ST_CORE_RESET] !== 1'b1) fail($sformatf("status %h at the release: core_in_reset expected", status[79:64]));
        if (which != "reset_core" && status[ST_OUT_RESET] !== 1'b1) fail($sformatf("status %h at the release: out_in_reset expected", status[79:64]));
        ring_access(control, status);
        if (core_stop) begin
          $display("t=%0.1f ns: core_clk stopped through the output reset, status %h", $realtime, status[79:64]);
          if (status[ST_CORE_RESET] !== 1'b0) fail($sformatf("status %h with core_clk stopped: core_in_reset set by an output reset", status[79:64]));
          core_stop = 0;
          ring_write(control);
          ring_access(control, status);
        end
        if (status[ST_CORE_RESET] || status[ST_OUT_RESET]) fail($sformatf("status %h: a domain still in reset", status[79:64]));
      end
      if (!control[ARM]) arm_capture();
      wait_more(1, 12000, $sformatf("stream after reset %0d", round));
      if (which == "reset_core") $display("t=%0.1f ns: %0d records from before the core reset followed it", $realtime, core_reset_records);
    end
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  // soft core resets while records stream, loaded shortly after core_clk edges so that some land
  // inside the FIFO macros' hold window after a write, which happens in about one cycle in twelve.
  // seven in eight load 0.02 to 0.3 ns after an edge, the rest spread over the cycle
  localparam int WRITE_RESETS = 64;

  task automatic test_reset_writes();
    logic [95:0] status;
    loss_allowed = 1;
    ready_mode = READY_HIGH;
    arm_capture();
    for (int round = 0; round < WRITE_RESETS; round++) begin
      logic [9:0] value;
      logic [95:0] frame;
      real offset;
      realtime at;
      if (round % 8 == 7) offset = 0.3 + (round / 8 + 0.5) / (WRITE_RESETS / 8) * (2.0 * core_half - 0.3);
      else offset = 0.02 + 0.28 * (round % 8) / 6.0;

      // every pin streaming, so the framer writes the FIFO
      wait_records(1, ACQUISITION_CYCLES, $sformatf("stream before core reset %0d", round));

      // load edge at least one and a half ring periods after the shift, where the host can place it
      value = control;
      value[CORE_RESET] = 1;
      frame = {$urandom, $urandom, $urandom};
      frame[9:0] = value;
      ring_shift(frame, status);
      at = core_phase_time($realtime + 1.5 * RING_PERIOD + 1.0, offset / (2.0 * core_half));
      $display("t=%0.3f ns: core reset %0d loads %0.3f ns after a core_clk edge", at, round, core_offset(at));
      ring_load_at(value, at);

      // released, and the part re-arms with arm still 1
      value[CORE_RESET] = 0;
      ring_write(value);
    end
    wait_records(1, ACQUISITION_CYCLES, "stream after the last core reset");
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  // with margin 19, epoch X of every lane 0 pin holds 19 edges at phase 2 and one at phase 3, so
  // T[2] = 20 = T[4] + margin and that close locks without a step. one more edge at phase 2 in epoch
  // X + 1 gives T[2] = 21 on even pins, which must step from phase 0 to 7 with an insert, while the best
  // of the lower pair is T[1] = 20 or, with 20 more edges at phase 7 on pins 2 mod 4, T[0] = 20. odd
  // pins stay at the threshold, through an edge at phase 5 (T[4] = 2) or no edge in epoch X + 1
  localparam int THRESHOLD_MARGIN = 19;
  int     threshold_session;
  longint threshold_lock_word [PINS];
  longint threshold_insert_word [PINS];
  int     threshold_records [PINS];

  // edges at the first samples of the given phase after a close, counted in the pin's next word
  function automatic void threshold_edges(int pin, longint close, int phase, int count);
    longint offset;
    offset = (phase - (close - pin)) % 8;
    if (offset < 0) offset += 8;
    for (int i = 0; i < count; i++) add_edge(pin, align[threshold_session] + close + 1 + offset + 8 * i);
  endfunction

  // a lane 0 record: its stamp from the bits written per word once locked (two, three at the insert),
  // then stamp and payload against the lane model
  function automatic void threshold_record(int pin, bit loss, int stamp, logic [47:0] payload);
    int r;
    longint first;
    longint word;
    logic [47:0] expected;
    int expected_stamp;
    string rule;
    r = threshold_records[pin];
    threshold_records[pin]++;
    if (loss) fail($sformatf("pin %0d record %0d has the loss bit set", pin, r));
    if (threshold_lock_word[pin] < 0) begin
      fail($sformatf("pin %0d record %0d (stamp %0d) delivered before its edges were driven", pin, r, stamp));
      return;
    end

    first = longint'(RECORD_BITS) * r;
    word = threshold_lock_word[pin];
    while (first >= (word == threshold_insert_word[pin] ? 3 : 2)) begin
      first -= word == threshold_insert_word[pin] ? 3 : 2;
      word += 16;
    end
    rule = threshold_insert_word[pin] < 0 ? "no step" : $sformatf("a step with an insert at word %0d", threshold_insert_word[pin]);
    if (stamp != int'(word % 1024)) begin
      fail($sformatf("pin %0d record %0d: stamp %0d, where lock from word %0d and %s put its first bit in word %0d (stamp %0d)",
                     pin, r, stamp, threshold_lock_word[pin], rule, word, word % 1024));
    end

    if (!model_record(pin, threshold_session, align[threshold_session], r, expected, expected_stamp)) begin
      fail($sformatf("pin %0d record %0d: the lane model has no such record", pin, r));
    end else if (expected != payload || expected_stamp != stamp) begin
      fail($sformatf("pin %0d record %0d: stamp %0d payload %h, the lane model gives stamp %0d payload %h",
                     pin, r, stamp, payload, expected_stamp, expected));
    end
  endfunction

  task automatic test_threshold();
    logic [95:0] status;
    longint base;
    longint limit;
    ready_mode = READY_HIGH;
    arm_capture();
    threshold_session = sessions - 1;

    // lane 1 carries data and gives the alignment while lane 0 stays low
    limit = cycle + ACQUISITION_CYCLES + 1000;
    while (align[threshold_session] < 0 && cycle < limit) wait_cycles(16);
    if (align[threshold_session] < 0) begin
      fail("threshold: the lane 1 records gave no alignment of the lane model");
      return;
    end

    // lane 1 acquires at the reset margin, since a margin of 19 can lock random data far from its
    // centre. lane 0 windows are still empty, where no margin steps or locks, so the lane model
    // keeps the new margin for lane 0 from the first word
    ring_write(with_margin(control, THRESHOLD_MARGIN));
    model_margin[threshold_session] = THRESHOLD_MARGIN;

    // epoch X of pin p follows its close at word base + 17p, ahead of the samples driven so far
    base = ((cycle - align[threshold_session] + 64) / 256 + 1) * 256;
    for (int pin = 0; pin < 16; pin++) begin
      longint close;
      close = base + 17 * pin;
      threshold_edges(pin, close, 2, 19);
      threshold_edges(pin, close, 3, 1);
      if (pin % 4 == 1) threshold_edges(pin, close, 5, 1);
      if (pin % 4 == 2) threshold_edges(pin, close, 7, 20);
      if (pin % 4 != 3) threshold_edges(pin, close + 256, 2, 1);
      threshold_lock_word[pin] = close + 256 + 16;
      threshold_insert_word[pin] = pin % 2 == 0 ? close + 512 + 16 : -1;
    end
    $display("t=%0.1f ns cycle %0d: lane 0 edges driven from word %0d, margin %0d", $realtime, cycle, base, THRESHOLD_MARGIN);

    // three records of each lane 0 pin span the insert
    limit = cycle + 6000;
    forever begin
      string names;
      names = "";
      for (int pin = 0; pin < 16; pin++) if (threshold_records[pin] < 3) names = {names, $sformatf(" %0d", pin)};
      if (names == "") break;
      if (cycle > limit) begin
        fail($sformatf("threshold: pins%s delivered fewer than 3 records", names));
        break;
      end
      wait_cycles(64);
    end
    ring_status(status);
    check_locked(status);
    disarm_capture();
    wait_drain();
    check_session_end(threshold_session);
    for (int pin = 0; pin < 16; pin++) begin
      $display("pin %2d: lock from word %0d, %s, %0d records", pin, threshold_lock_word[pin],
               threshold_insert_word[pin] < 0 ? "no step" : $sformatf("insert at word %0d", threshold_insert_word[pin]),
               threshold_records[pin]);
    end
  endtask

  // records sent out one by one while out_ready is otherwise low
  task automatic release_records(int count);
    ready_budget = 8 * count;
    ready_mode = READY_COUNT;
    wait (ready_budget == 0);
    ready_mode = READY_LOW;
  endtask

  // fill the FIFO with out_ready low until every pin has discarded a record
  task automatic fill_until_overflow(string what, output logic [95:0] status);
    longint limit;
    ready_mode = READY_LOW;
    limit = cycle + 30000;
    do begin
      ring_poll(status);
    end while (status[31:0] != 32'hFFFF_FFFF && cycle < limit);
    if (status[31:0] != 32'hFFFF_FFFF) fail($sformatf("%s: overflow status %h with out_ready low", what, status[31:0]));
  endtask

  // out_ready held low at byte 0 of a record, so each record sent out later ends with the byte
  // that frees its FIFO slot
  task automatic stop_at_record_start();
    stop_byte = 0;
    ready_mode = READY_STOP;
    wait (ready_mode == READY_LOW);
  endtask

  task automatic arm_at_core_phase(output realtime at);
    logic [9:0] value;
    logic [95:0] status;
    value = control;
    value[ARM] = 1;
    value[TEST_START] = 0;
    at = core_phase_time($realtime + 97 * RING_PERIOD + 100.0, 0.5);
    ring_access_at(value, at, status);
  endtask

  // word that writes bit n of the pin's stream in the session, from the lane model
  function automatic longint model_bit_word(int pin, int session, longint n);
    logic [47:0] payload;
    int stamp;
    if (!model_record(pin, session, align[session], int'(n / RECORD_BITS), payload, stamp)) return -1;
    return longint'(model_word_of[pin][n]);
  endfunction

  // overflow between choice and take. with the FIFO held full and one pin carrying data, the pin
  // waits with a full record until a write overflows it. one record sent out frees one slot, and
  // the framer chooses the pin a fixed, unknown number of cycles after that record's last byte. the
  // offset is the core cycle of that byte less the overflowing word, both from the first ARMED
  // cycle, so the record must be kept below one offset and lost from it on
  localparam int EB_DEPTH = 60;
  localparam int OVERFLOW_REACH = 16;

  task automatic test_overflow();
    logic [95:0] status;
    realtime arm_a;
    realtime arm_b;
    int session_a;
    longint base;
    longint limit;
    int record;
    int edge_class;
    real best_phase;
    int trial_of [int];
    int trial_records [$];
    int first_lost;
    int last_kept;
    bit ordered;
    loss_allowed = 1;
    loss_forbidden_after = 0;
    wrap_direction_checked = 0;
    ready_mode = READY_HIGH;

    // every pin, until the FIFO is full and each buffer has discarded a record
    arm_at_core_phase(arm_a);
    session_a = sessions - 1;
    wait_records(2, ACQUISITION_CYCLES, "acquisition");
    if (align[session_a] < 0) begin
      fail("overflow: the first session gave no alignment of the lane model");
      return;
    end
    fill_until_overflow("overflow", status);
    stop_at_record_start();
    disarm_capture();

    // the records kept at the disarm take the slots of 32 records sent out
    release_records(32);
    wait_cycles(200);

    // only the chosen pin carries data from here. both arm loads stand at one core phase, so both
    // sessions start the same number of cycles after their loads
    for (int pin = 0; pin < pin_total; pin++) if (pin != overflow_pin) pin_silent_from[pin] = cycle;
    arm_at_core_phase(arm_b);
    overflow_session = sessions - 1;
    align[overflow_session] = align[session_a] + core_index(arm_b) - core_index(arm_a);
    $display("t=%0.1f ns: pin %0d alone in session %0d, lane model aligned at stream sample %0d",
             $realtime, overflow_pin, overflow_session, align[overflow_session]);

    // the pin fills the free slots, then discards. the status taken at the arm load still holds
    // the first session's flags
    limit = cycle + 60000;
    ring_status(status);
    while (!status[overflow_pin] && cycle < limit) begin
      ring_poll(status);
    end
    if (!status[overflow_pin]) begin
      fail($sformatf("overflow: pin %0d never discarded a record with the FIFO full", overflow_pin));
      return;
    end

    // out_clk edges of one phase against core_clk, which repeat every 11 core cycles
    edge_class = 0;
    best_phase = 1.0;
    for (int j = 0; j < 8; j++) begin
      real distance;
      distance = torus_distance((out_first_rise + j * out_period - core_first_rise) / (2.0 * core_half), 0.5);
      if (distance < best_phase) begin
        best_phase = distance;
        edge_class = j;
      end
    end

    // trials on every second record, so each starts with the FIFO full whatever the last one did
    base = align[overflow_session];
    record = 0;
    while (model_bit_word(overflow_pin, overflow_session, longint'(RECORD_BITS) * record + EB_DEPTH) + base
           < cycle + OVERFLOW_REACH + 400 && record < OVERFLOW_RECORDS - 4) begin
      record++;
    end
    while (trial_of.size() < 2 * OVERFLOW_REACH + 1 && trial_records.size() < 80 && record < OVERFLOW_RECORDS - 4) begin
      longint overflow_word;
      longint first_edge;
      realtime chosen;
      int chosen_offset;
      bit found;
      overflow_word = model_bit_word(overflow_pin, overflow_session, longint'(RECORD_BITS) * record + EB_DEPTH);
      if (overflow_word < 0) begin
        fail($sformatf("overflow: the lane model has no record %0d of pin %0d", record, overflow_pin));
        break;
      end
      found = 0;
      first_edge = longint'($floor((core_first_rise + (base + overflow_word - OVERFLOW_REACH - 2) * 2.0 * core_half
                                    - out_first_rise) / out_period));
      for (longint j = first_edge; j < first_edge + 40; j++) begin
        realtime t;
        int offset;
        if (((j - edge_class) % 8 + 8) % 8 != 0) continue;
        t = out_first_rise + j * out_period;
        offset = int'(core_index(t) - base - overflow_word);
        if (offset < -OVERFLOW_REACH || offset > OVERFLOW_REACH || trial_of.exists(offset)) continue;
        if (!found || (offset < 0 ? -offset : offset) < (chosen_offset < 0 ? -chosen_offset : chosen_offset)) begin
          found = 1;
          chosen = t;
          chosen_offset = offset;
        end
      end
      if (found) begin
        realtime start;
        start = chosen - 7.5 * out_period - 1.0;
        if (start <= $realtime) begin
          fail($sformatf("overflow: trial on record %0d planned %0.1f ns too late", record, $realtime - start));
          break;
        end
        #(start - $realtime);
        release_records(1);
        if (last_transfer < chosen - 0.01 || last_transfer > chosen + 0.01) begin
          fail($sformatf("overflow: the record sent for trial %0d left at %0.3f ns, planned %0.3f ns", record, last_transfer, chosen));
        end
        trial_of[chosen_offset] = record;
        trial_records.push_back(record);
        if (verbose) $display("t=%0.1f ns: trial on record %0d of pin %0d at offset %0d", $realtime, record, overflow_pin, chosen_offset);
      end
      record += 2;
    end
    wait_cycles(800);

    // deliver everything, then judge
    ready_mode = READY_HIGH;
    wait_cycles(1000);
    disarm_capture();
    wait_drain();
    check_session_end(overflow_session);
    foreach (trial_records[i]) begin
      int m;
      m = trial_records[i];
      if (overflow_delivered[m] == overflow_delivered[m + 1]) begin
        fail($sformatf("overflow: records %0d and %0d of pin %0d both %s, exactly one of them expected",
                       m, m + 1, overflow_pin, overflow_delivered[m] ? "delivered" : "missing"));
      end
    end
    first_lost = OVERFLOW_REACH + 1;
    last_kept = -OVERFLOW_REACH - 1;
    ordered = 1;
    for (int offset = -OVERFLOW_REACH; offset <= OVERFLOW_REACH; offset++) begin
      if (!trial_of.exists(offset)) begin
        fail($sformatf("overflow: offset %0d was never tried", offset));
        continue;
      end
      if (verbose) $display("offset %0d: record %0d %s", offset, trial_of[offset], overflow_delivered[trial_of[offset]] ? "kept" : "lost");
      if (overflow_delivered[trial_of[offset]]) begin
        last_kept = offset;
        if (first_lost <= OVERFLOW_REACH) ordered = 0;
      end else if (first_lost > OVERFLOW_REACH) begin
        first_lost = offset;
      end
    end
    if (!ordered) begin
      fail($sformatf("overflow: records kept at offsets above the first lost one (%0d, last kept %0d)", first_lost, last_kept));
    end else if (first_lost > OVERFLOW_REACH || first_lost == -OVERFLOW_REACH) begin
      fail($sformatf("overflow: offsets %0d to %0d do not cross from kept to lost", -OVERFLOW_REACH, OVERFLOW_REACH));
    end else begin
      $display("overflow window: offset %0d kept whole (overflowing write in the take cycle), offset %0d lost (overflow in the choice cycle), %0d trials",
               first_lost - 1, first_lost, trial_records.size());
    end
  endtask

  // disarm in the clear pass. the pass starts late only behind a record that waits for FIFO room,
  // so one record leaves before each disarm. the seed draws the pass cycle that the disarm cuts,
  // over the whole pass: the bench places the ring's load edge from the release's out_clk edges,
  // CLEAR_POINTER_EDGES after the record's last byte (the FIFO read that frees the slot), and
  // CLEAR_CUT_OFFSET core cycles from that edge's core cycle to the ring load's for a cut in the
  // pass's first cycle. both were read from the pass monitor below in RTL runs.
  localparam int CLEAR_PASS_CYCLES = 256;
  localparam int CLEAR_POINTER_EDGES = 3;
  localparam int CLEAR_CUT_OFFSET = 8;

  // the pass cycle of the cut: the top byte of the seed times 2654435761 (Fibonacci hashing),
  // so that neighbouring seeds spread over the pass
  function automatic int clear_cut_cycle(int unsigned s);
    int unsigned product;
    product = s * 32'd2654435761;
    return int'(product >> 24) % CLEAR_PASS_CYCLES;
  endfunction

  // time of the first rising or falling out_clk edge after t
  function automatic realtime out_rise_after(realtime t);
    return out_first_rise + ($floor((t - out_first_rise) / out_period + 1e-6) + 1.0) * out_period;
  endfunction

  function automatic realtime out_fall_after(realtime t);
    realtime high;
    high = $floor(out_period * 500.0 + 0.5) / 1000.0;
    return out_rise_after(t - high) + high;
  endfunction

  // middle of the high phase of core cycle index
  function automatic realtime core_mid(longint index);
    return core_first_rise + index * 2.0 * core_half + core_half / 2.0;
  endfunction

`ifdef NIIHAU_PASS_MONITOR
  // RTL builds of 'make arming-seeds' only: the arm controller's state and word counter, read by
  // name, give the pass cycle that a disarm cuts (256: the pass ended first). Netlists lack these
  // names, so the sign-off bench and the gate-level runs are built without it.
  int     monitor_cut = -1;
  longint monitor_pass_start = -1;
  longint monitor_cut_index = -1;
  realtime monitor_read_time;
  logic [8:0] monitor_gray;
  always @(negedge out_clk) begin
    if (dut.u_core.u_fifo_rd.read_gray !== monitor_gray) monitor_read_time = $realtime - out_period / 2.0;
    monitor_gray = dut.u_core.u_fifo_rd.read_gray;
  end
  always @(posedge dut.u_core.u_arm_ctrl.clk) begin
    if (dut.u_core.u_arm_ctrl.state != 3'd2 && dut.u_core.u_arm_ctrl.state_next == 3'd2)
      monitor_pass_start = core_index($realtime) + 1;
    if (dut.u_core.u_arm_ctrl.state == 3'd2 && dut.u_core.u_arm_ctrl.state_next == 3'd0) begin
      monitor_cut = int'(dut.u_core.u_arm_ctrl.word_count[7:0]);
      monitor_cut_index = core_index($realtime);
    end
    if (dut.u_core.u_arm_ctrl.state == 3'd2 && dut.u_core.u_arm_ctrl.state_next == 3'd3)
      monitor_cut = CLEAR_PASS_CYCLES;
  end
`endif

  task automatic test_clear_disarm();
    logic [95:0] status;
    bit landed;
    int attempts;
    int clear_cut;
    int cut_error;
    realtime release_at;
    realtime first_transfer;
    realtime pointer_edge;
    realtime disarm_at;
    loss_allowed = 1;
    ready_mode = READY_HIGH;
    clear_cut = clear_cut_cycle(seed);
    // a negative test of the pass monitor: the load edge this many core cycles off its place
    if (!$value$plusargs("clear_cut_error=%d", cut_error)) cut_error = 0;
    $display("clear pass cut aimed at cycle %0d of %0d (seed %0d)", clear_cut, CLEAR_PASS_CYCLES, seed);
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    wait_records(2, 1000, "acquisition");
    fill_until_overflow("clear pass", status);
    stop_at_record_start();
    disarm_capture();

    landed = 0;
    attempts = 0;
    while (!landed && attempts < 40) begin
      logic [9:0] value;
      attempts++;
      arm_capture();
      session_empty[sessions - 1] = 1;
      if (attempts == 1) begin
        ring_status(status);
        if (status[ST_PENDING] !== 1'b1 || status[ST_ARMED] !== 1'b0) begin
          fail($sformatf("arm with records waiting: status %h, arm_pending expected", status[79:64]));
          break;
        end
      end

      // out_ready rises on the first falling out_clk edge after release_at and the record's
      // eight bytes leave on the next eight rising edges; the load edge falls mid core cycle
      value = control;
      value[ARM] = 0;
      release_at = $realtime + 97 * RING_PERIOD;
      first_transfer = out_rise_after(out_fall_after(release_at));
      pointer_edge = first_transfer + (7 + CLEAR_POINTER_EDGES) * out_period;
      disarm_at = core_mid(core_index(pointer_edge) + CLEAR_CUT_OFFSET + clear_cut + cut_error);
`ifdef NIIHAU_PASS_MONITOR
      monitor_cut = -1;
      monitor_pass_start = -1;
      monitor_cut_index = -1;
`endif
      fork
        ring_access_at(value, disarm_at, status);
        begin
          #(release_at - $realtime);
          release_records(1);
          if (last_transfer != first_transfer + 7 * out_period)
            fail($sformatf("clear pass: the record's last byte left at %0.3f ns, not at %0.3f ns", last_transfer, first_transfer + 7 * out_period));
        end
      join
      ring_status(status);
      if (status[ST_ARMED] || status[ST_PENDING]) begin
        fail($sformatf("disarm %0d: status %h, capture still armed or pending", attempts, status[79:64]));
        break;
      end

      // a disarm in PENDING keeps every flag; the clear pass clears them as it starts
      if (status[31:0] == 0) begin
        landed = 1;
        $display("t=%0.1f ns: disarm load %0d core cycles after the slot's pointer edge, clear pass cut (attempt %0d)",
                 $realtime, core_index(disarm_at) - core_index(pointer_edge), attempts);
        if (status[63:32] != 0) fail($sformatf("lock status %h after a disarm in the clear pass", status[63:32]));
        if (status[ST_CORE_RESET] || status[ST_OUT_RESET]) fail($sformatf("status %h after a disarm in the clear pass", status[79:64]));
`ifdef NIIHAU_PASS_MONITOR
        $display("pass monitor: pass from core cycle %0d, cut at cycle %0d of the pass (core cycle %0d); pointer edge in core cycle %0d, load in %0d; FIFO read %0.3f ns after the last byte, core phase %0.3f",
                 monitor_pass_start, monitor_cut, monitor_cut_index, core_index(pointer_edge), core_index(disarm_at),
                 monitor_read_time - last_transfer, fraction((monitor_read_time - core_first_rise) / (2.0 * core_half)));
        if (monitor_cut != clear_cut) fail($sformatf("pass monitor: the disarm cut the clear pass at cycle %0d, aimed at %0d", monitor_cut, clear_cut));
`endif
      end
    end
    if (!landed) fail($sformatf("no disarm fell in the clear pass in %0d attempts", attempts));

    // the kept records are delivered, the cut session delivers nothing, and a new capture runs
    wait_drain();
    ring_status(status);
    if (status[ST_ARMED] || status[ST_PENDING] || !status[ST_FIFO_EMPTY]) fail($sformatf("status %h after the drain", status[79:64]));
    loss_allowed = 0;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "capture after the cut clear pass");
    wait_records(4, 2000, "capture after the cut clear pass");
    ring_status(status);
    check_locked(status);
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  // test_mode: the reset bypass at the ring and the scan-out multiplexer at out_data
  localparam int SCAN_FLUSH_CYCLES = 3000;

  // rst_n rises 22 ns before the ring edge that takes bit 0 of a 96-bit shift
  task automatic reset_into_shift(logic [95:0] pattern, output logic [95:0] returned);
    logic [95:0] old;
    realtime at;
    at = clear_of_core_edge($realtime);
    if (at > $realtime) #(at - $realtime);
    rst_n = 0;
    close_session(0, "rst_n");
    out_reset_begin();
    control = CONTROL_DEFAULT;
    #(1.0);
    chip_in_reset = 1;
    #(RESET_NS);
    @(posedge ring_clk);
    #(5.0);
    chip_in_reset = 0;
    ring_frame_in = pattern;
    ring_shift_request = 1;
    ring_load_request = 0;
    ring_busy = 1;
    @(negedge ring_clk);
    #(3.0);
    rst_n = 1;
    out_hold = 0;
    wait (!ring_busy);
    old = ring_frame_out;
    if (old !== 96'h0) fail($sformatf("ring shifted out %h after rst_n, zeros expected", old));
    ring_shift({$urandom, $urandom, $urandom}, returned);
    status_fresh = 0;
  endtask

  task automatic test_test_mode();
    logic [95:0] pattern;
    logic [95:0] returned;
    logic [95:0] status;
    logic [7:0]  held_byte;
    ready_mode = READY_HIGH;

    // synchronized release: the first two edges are ignored, the third may act
    pattern = {$urandom, $urandom, $urandom};
    pattern[2:0] = 3'b111;
    test_mode = 0;
    reset_into_shift(pattern, returned);
    if (returned !== {pattern[95:2], 2'b00} && returned !== {pattern[95:3], 3'b000}) begin
      fail($sformatf("test_mode 0: ring returned %h for %h, the first two or three bits lost expected", returned, pattern));
    end

    // bypassed release: the ring acts on the first edge
    pattern = {$urandom, $urandom, $urandom};
    pattern[2:0] = 3'b111;
    test_mode = 1;
    reset_into_shift(pattern, returned);
    if (returned !== pattern) fail($sformatf("test_mode 1: ring returned %h for %h, every bit expected", returned, pattern));
    $display("t=%0.1f ns: ring acts on the first edge after rst_n with test_mode 1", $realtime);

    // a record byte held on out_data
    test_mode = 0;
    chip_reset($realtime + 1.0);
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    wait_records(2, 1000, "acquisition");
    ready_mode = READY_HOLD_NONZERO;
    wait (ready_mode == READY_LOW);
    disarm_capture();
    @(negedge out_clk);
    held_byte = out_data;
    if (out_valid !== 1'b1 || held_byte === 8'h00) fail($sformatf("out_valid %b, out_data %h: a nonzero byte held expected", out_valid, held_byte));

    // zeros shifted in for longer than any chain (about 1,100 flops at most), so the scan outputs
    // read 0 whatever the serializer holds
    port_ignored = 1;
    held = 0;
    test_mode = 1;
    scan_in_low = 1;
    scan_en = 1;
    wait_cycles(SCAN_FLUSH_CYCLES);
    repeat (16) begin
      @(negedge out_clk);
      if (out_data !== 8'h00) fail($sformatf("out_data %h in scan shift after zeros on every chain, 00 expected (byte %h held)", out_data, held_byte));
    end
    $display("t=%0.1f ns: out_data reads the scan outputs with test_mode 1, byte %h held behind them", $realtime, held_byte);
    scan_en = 0;
    scan_in_low = 0;
    test_mode = 0;

    // shift leaves the flops of a netlist in any state, so a chip reset follows
    chip_reset($realtime + 1.0);
    port_ignored = 0;
    held = 0;
    ring_access(CONTROL_DEFAULT, status);
    ring_access(CONTROL_DEFAULT, status);
    if (status[ST_ARMED] || status[ST_PENDING] || status[ST_CORE_RESET] || status[ST_OUT_RESET] || !status[ST_FIFO_EMPTY]) begin
      fail($sformatf("status after rst_n %h", status[79:64]));
    end
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "capture after test_mode");
    wait_records(3, 1500, "capture after test_mode");
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  // core reset with records streaming, loaded before each byte of a record
  localparam int FETCH_ROUNDS = 8;
  int fetch_position;

  task automatic test_reset_fetch();
    logic [95:0] status;
    int released [4];
    first_loss_forbidden = 1;
    loss_allowed = 1;
    ready_mode = READY_HIGH;
    arm_capture();
    wait_records(1, ACQUISITION_CYCLES, "acquisition");
    foreach (released[i]) released[i] = 0;
    for (int round = 0; round < FETCH_ROUNDS; round++) begin
      logic [9:0] value;
      logic [95:0] frame;
      realtime at;
      int position;
      real part;
      longint step;
      position = round % 8;
      part = round % 2 == 0 ? 0.3 : 0.8;

      // a backlog, so records leave back to back through the reset
      ready_mode = READY_LOW;
      wait_cycles(900);
      ready_mode = READY_HIGH;
      wait_cycles(100);
      value = control;
      value[CORE_RESET] = 1;
      frame = {$urandom, $urandom, $urandom};
      frame[9:0] = value;
      ring_shift(frame, status);

      // a byte leaves at every out_clk edge, so the edge that moves byte `position` is known ahead
      step = longint'($ceil(($realtime + RING_PERIOD + 40.0 - last_transfer) / out_period));
      while (((byte_count + step - 1) % 8 + 8) % 8 != position) step++;
      at = last_transfer + step * out_period - part * out_period;
      fetch_position = position;
      ring_load_at(value, at);
      if (fetch_position != -1) fail($sformatf("core reset %0d: stream not at byte %0d when the reset was loaded", round, position));
      $display("t=%0.1f ns: core reset before byte %0d of a record (%s)", at, position, phase_text(at));

      // released: each old record whole, at most three, nothing after them until the new capture
      wait_cycles(400);
      value[CORE_RESET] = 0;
      ring_write(value);
      wait_more(1, 12000, $sformatf("stream after core reset %0d", round));
      $display("t=%0.1f ns: %0d records released after core reset %0d", $realtime, core_reset_records, round);
      if (core_reset_records < 1) fail($sformatf("core reset %0d: the record in the output register was not finished", round));
      released[core_reset_records > 3 ? 3 : core_reset_records]++;
    end
    $display("records released after a core reset: one %0d times, two %0d, three %0d", released[1], released[2], released[3]);
    if (released[3] == 0) fail("no core reset released three records");
    disarm_capture();
    wait_drain();
    check_session_end(sessions - 1);
    report_pins();
  endtask

  // coupling faults of the SRAM models that +memory_fault selects. the epoch stores fail only in
  // the final read element of March C-, the FIFO halves only in the first descending one
  localparam logic [7:0] FAULTY_MACROS = 8'b1110_0100;

  task automatic test_memory_fault();
    logic [95:0] status;
    int polls;
    if (!$test$plusargs("memory_fault")) fail("+test=memory_fault needs +memory_fault, which puts the faults into the SRAM models");
    records_barred = 1;
    barred_reason = "the memory test runs";
    for (int round = 0; round < 2; round++) begin
      request_test(control);
      polls = 0;
      do begin
        ring_poll(status);
        polls++;
        if (polls == 1 && (status[ST_DONE] || status[ST_REFUSED] || !status[ST_BUSY])) begin
          fail($sformatf("start %0d: status %h, test_busy alone expected", round, status[79:64]));
        end
      end while (!(status[ST_DONE] && !status[ST_BUSY]) && polls < 40);
      $display("t=%0.1f ns: memory test %0d status %h, fail bits %b", $realtime, round, status[79:64], status[ST_FAIL +: 8]);
      if (!status[ST_DONE]) fail("memory test did not finish");
      if (status[ST_FAIL +: 8] != FAULTY_MACROS) begin
        fail($sformatf("memory test fail bits %b, %b expected (H0, H1, F0 and F1 faulty)", status[ST_FAIL +: 8], FAULTY_MACROS));
      end
    end
    records_barred = 0;
  endtask

  // watchdog
  task automatic watchdog(realtime limit);
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    finish_bench();
  endtask

  initial begin
    errors = 0;
    started = 0;
    finished = 0;
    cycle = 0;
    sessions = 0;
    session_open = 0;
    records_total = 0;
    records_barred = 0;
    barred_reason = "";
    loss_allowed = 0;
    wrap_direction_checked = 1;
    loss_forbidden_after = 0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    stop_byte = 0;
    out_hold = 1;
    chip_in_reset = 0;
    byte_count = 0;
    assembling = 0;
    bytes_total = 0;
    fwd_rise = 0;
    byte_time = 0;
    fwd_pending = 0;
    quiet_cycles = 0;
    held = 0;
    held_data = 0;
    core_reset_time = 0;
    core_reset_session = -1;
    core_reset_records = 0;
    fetch_position = -2;
    ready_budget = 0;
    last_transfer = 0;
    port_ignored = 0;
    scan_in_low = 0;
    first_loss_forbidden = 0;
    overflow_pin = -1;
    overflow_session = -1;
    foreach (overflow_delivered[i]) overflow_delivered[i] = 0;
    pin_total = PINS;
    control = CONTROL_DEFAULT;
    candidate_session = -1;
    threshold_session = -1;
    status_fresh = 0;
    accesses = 0;
    ring_stretch = 0;
    core_stop = 0;
    ring_busy = 0;
    ring_shift_request = 0;
    ring_load_request = 0;
    ring_frame_in = 0;
    ring_frame_out = 0;
    ring_value = CONTROL_DEFAULT;
    ring_at = 0;
    for (int pin = 0; pin < pin_total; pin++) begin
      pin_session[pin] = -1;
      pin_next[pin] = 0;
      pin_count[pin] = 0;
      pin_stamp[pin] = 0;
      pin_gap_ok[pin] = 0;
      run_first[pin] = -1;
      run_last[pin] = -1;
      run_matched[pin] = 0;
      pin_records[pin] = 0;
      pin_losses[pin] = 0;
      pin_inserts[pin] = 0;
      pin_drops[pin] = 0;
      model_session[pin] = -1;
      model_align[pin] = -1;
      model_bits[pin] = 0;
      custom_pin[pin] = 0;
      custom_edge_count[pin] = 0;
      pin_silent_from[pin] = -1;
      threshold_lock_word[pin] = -1;
      threshold_insert_word[pin] = -1;
      threshold_records[pin] = 0;
      for (int session = 0; session < SESSIONS; session++) begin
        pin_session_first[pin][session] = -1;
        pin_session_next[pin][session] = -1;
        pin_session_loss[pin][session] = 0;
        model_base[pin][session] = 0;
      end
    end
    probe = 0;
    rst_n = 1;
    ring_in = 0;
    ring_load = 0;
    test_mode = 0;
    scan_en = 0;
    out_ready = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.2727;
    void'($urandom(seed));
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);

    // stimulus
    random_pins();
    if (test_name == "workload") workload_pins();
    if (test_name == "workload" && (pin_seed[1][30:0] != 31'h4A8BE922 || pin_phase[1] != 3 || pin_ppm[1] != -111)) begin
      fail("workload settings of pin 1 differ from the specification's");
    end
    if (test_name == "tracking") begin
      int base_low;
      int base_high;
      base_low = int'($urandom % 8);
      base_high = int'($urandom % 8);
      pin_phase[0] = base_low;
      pin_phase[15] = (base_low + 4) % 8;
      pin_phase[14] = base_low;
      pin_phase[16] = base_high;
      pin_phase[31] = (base_high + 4) % 8;
      pin_phase[30] = base_high;
      foreach (pin_ppm[pin]) if (pin == 0 || pin == 15 || pin == 16 || pin == 30 || pin == 31) pin_ppm[pin] = 0;
      pin_ppm[14] = 500;
    end
    if (test_name == "wrap") begin
      for (int pin = 0; pin < pin_total; pin++) begin
        pin_ppm[pin] = pin % 2 == 0 ? 750 : -750;
        pin_phase[pin] = ((pin / 2) - pin) & 7;
      end
    end
    if (test_name == "threshold") for (int pin = 0; pin < 16; pin++) custom_pin[pin] = 1;
    if (test_name == "overflow") overflow_pin = 5;
    generate_history();
    if (test_name == "workload") begin
      logic [31:0] first_bits;
      for (int n = 0; n < 32; n++) first_bits[31 - n] = history[0][n];
      if (first_bits != 32'b0001_1110_1101_0100_1010_0000_0011_0011) fail($sformatf("pin 0 data %b differs from the specification's", first_bits));
    end

    // clocks at random phases
    core_half = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_first_rise = core_half;

    // the overflow run keeps out_clk at 11 core periods to 8, so edges of one phase repeat exactly
    out_period = OUT_PERIOD;
    if (test_name == "overflow") out_period = $floor(11.0 * 2.0 * core_half / 8.0 * 1000.0 + 0.5) / 1000.0;
    out_first_rise = 5.0 + ($urandom % 9000) / 1000.0 + 0.3;
    fork
      run_core_clock();
      run_out_clock();
      run_ring_clock(($urandom % 45000) / 1000.0 + 0.7);
    join_none

    fork
      watchdog(test_name == "resets" ? 4500000.0 :
               test_name == "arming" ? 1500000.0 :
               test_name == "overflow" ? 1200000.0 :
               test_name == "ring" || test_name == "reset_fetch" ? 600000.0 :
               300000.0);
    join_none

    // power-on reset, a falling edge first, since two-state gate simulations start every
    // flop at a random value and only an edge on rst_n clears those behind a closed gate
    #(1.0);
    rst_n = 0;
    #(RESET_NS + 100.0 + ($urandom % 5000) / 1000.0);
    rst_n = 1;
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
    started = 1;
    out_hold = 0;
    begin
      logic [95:0] status;
      ring_access(CONTROL_DEFAULT, status);
      if (status !== 96'h0) fail($sformatf("first frame after reset is %h, zeros expected", status));
      ring_access(CONTROL_DEFAULT, status);
      if (status[ST_ARMED] || status[ST_PENDING] || status[ST_BUSY] || status[ST_DONE] || status[ST_REFUSED] || status[31:0] != 0) begin
        fail($sformatf("status after reset %h", status));
      end
    end

    case (test_name)
      "workload": test_workload();
      "tracking": test_tracking();
      "wrap": test_wrap();
      "ring": test_ring();
      "threshold": test_threshold();
      "memtest": test_memtest();
      "memory_fault": test_memory_fault();
      "test_mode": test_test_mode();
      "reset_fetch": test_reset_fetch();

      // the bench may hold twelve runs, so related tests share one
      "arming": begin
        test_disarm();
        test_rearm();
        test_clear_disarm();
      end
      "resets": begin
        test_resets("reset_core");
        test_resets("reset_out");
        test_resets("reset_all");
        test_reset_writes();
      end
      "overflow": begin
        test_backpressure();
        test_overflow();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d records, %0d ring accesses, %0d core cycles, %0.1f us", test_name, records_total, accesses, cycle, $realtime / 1000.0);
    finish_bench();
  end

endmodule
