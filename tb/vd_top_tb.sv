module vd_top_tb;

  // LIMITS
  localparam int RECORDS = 131072;
  localparam int WORDS = 65536;
  localparam int STEP_RING = 65536;
  localparam int MOST_ERRORS = 12;
  localparam longint IDLE_EDGES = 40000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.43;

  localparam logic [63:0] CONFIG_RESET = 64'h010;

  // After a sector's last step the link stays closed for the flush and a load of 40 cycles. Once the sector
  // is flushed, its words wait only in the three block buffers and the output buffer, which
  // holds a word or two while out_ready stays high and up to 16 under stalls.
  localparam int LOAD_CYCLES = 40;
  localparam int DECODED_WORDS = 3 * 4 + 2;
  localparam int DECODED_WORDS_STALLED = 3 * 4 + 16 + 2;

  // From the smp_last pair of a sector to its final word, for a sector started while idle with out_ready high
  // throughout, so that no pair waits in the FIFO. The last step's decisions are written in cycle 13 and the
  // flush reads at most 256 steps. Its reads of block m - 1 wait until the regular engine of block m - 2 has
  // left that bank, so they end by cycle 270 whatever the step of L - 1 within its block. A few cycles to the
  // block buffer and eight words to the port follow.
  localparam int FLUSH_CYCLES = 300;

  // With +holds out_ready takes one word in every 29 to 60 cycles, close to the rate at which the core makes
  // them from a stream with bubbles. The stall then starts again at many blocks while the tiles hold bubbles
  // between steps. A long hold after HOLD_FIRST pairs and then every HOLD_PAIRS pairs outlasts the output
  // buffer and the block buffers, so that only the stall keeps the core from overrunning them.
  localparam int THROTTLE_SHORTEST = 28;
  localparam int HOLD_FIRST = 600;
  localparam int HOLD_PAIRS = 2500;
  localparam int HOLD_SHORTEST = 2000;

  // RUN SETTINGS
  real period_ns = 1.25;
  string test = "workload";
  int unsigned seed = 1;
  bit stalls = 1'b0;
  bit dense = 1'b0;
  bit bubbles = 1'b0;
  bit holds = 1'b0;
  bit with_case = 1'b0;
  bit started = 1'b0;
  longint most_edges = 3000000;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [15:0] smp_data = '0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  wire smp_ready;
  logic ring_si = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_upd = 1'b0;
  wire ring_so;
  wire out_valid;
  wire [31:0] out_data;
  wire [2:0] out_offset;
  wire out_last;
  wire [4:0] out_count;
  logic out_ready = 1'b1;
  logic [255:0] sbw_in_data = '0;
  logic [7:0] sbw_in_ctrl = '0;
  wire [255:0] sbw_out_data;
  wire [7:0] sbw_out_ctrl;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [37:0] scan_in = '0;
  wire [37:0] scan_out;

  vd_top dut (
    .clk_core     (clk_core),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_ring_n   (rst_ring_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .smp_ready    (smp_ready),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .ring_upd     (ring_upd),
    .ring_so      (ring_so),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_offset   (out_offset),
    .out_last     (out_last),
    .out_count    (out_count),
    .out_ready    (out_ready),
    .sbw_in_data  (sbw_in_data),
    .sbw_in_ctrl  (sbw_in_ctrl),
    .sbw_out_data (sbw_out_data),
    .sbw_out_ctrl (sbw_out_ctrl),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RING STATE
  logic [79:0] ring_frame_expected = '0;
  logic [79:0] ring_frame_mask = '1;
  longint ring_update_edge = -100;

  // ERRORS AND VERDICT
  int errors = 0;
  longint core_edge = 0;
  longint ring_edge = 0;

  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_ring) ring_edge <= ring_edge + 1;

  string abort_reason = "";

  task automatic fail(string what);
    errors++;
    $display("ERROR [%s] core edge %0d (%0.3f ns): %s", test, core_edge, $realtime, what);
    if (errors >= MOST_ERRORS) abort_reason = "too many errors";
  endtask

  initial begin
    wait (abort_reason != "");
    finish_run(abort_reason);
  end

  // RANDOM STREAMS
  function automatic int unsigned step_random(int unsigned state);
    int unsigned next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // CASE FILE
  logic [79:0] records [0:RECORDS-1];
  logic [40:0] expected_words [0:WORDS-1];
  int words_before [0:RECORDS-1];
  int expected_total = 0;
  int received = 0;

  task automatic load_case();
    string path;
    int last;
    for (int i = 0; i < RECORDS; i++) records[i] = {8'hff, 72'h0};
    path = $sformatf("tests/cases/%s.hex", test);
    $readmemh(path, records);
    last = -1;
    for (int i = 0; i < RECORDS; i++) begin
      words_before[i] = expected_total;
      if (records[i][79:72] == 8'h00) begin
        last = i;
        break;
      end
      if (records[i][79:72] == 8'hff) break;
      if (records[i][79:72] == 8'h04) begin
        expected_words[expected_total] = records[i][40:0];
        expected_total++;
      end
    end
    if (last < 0) begin
      fail($sformatf("case file %s is missing or has no end record", path));
      abort_reason = "no case";
      wait (0);
    end
    $display("case %s: %0d records, %0d words to compare", path, last + 1, expected_total);
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("most_edges=%d", most_edges));
    stalls = $test$plusargs("stalls");
    dense = $test$plusargs("dense");
    bubbles = $test$plusargs("bubbles");
    holds = $test$plusargs("holds");
    if (seed == 0) seed = 1;
    $display("run: test=%s seed=%0d stalls=%0d dense=%0d bubbles=%0d holds=%0d period_ns=%0.4f",
             test, seed, stalls, dense, bubbles, holds, period_ns);
    started = 1'b1;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // PASS-THROUGH DRIVER AND CHECK
  int unsigned sbw_random = 32'h2545f491;
  logic [263:0] sbw_one_back = '0;
  logic [263:0] sbw_two_back = '0;
  longint sbw_edges = 0;
  longint sbw_checked = 0;

  always @(posedge clk_core) begin
    if (sbw_edges >= 2) begin
      sbw_checked <= sbw_checked + 1;
      if ({sbw_out_ctrl, sbw_out_data} !== sbw_two_back)
        fail($sformatf("pass-through: sbw_out ctrl %h data %h, expected ctrl %h data %h (sbw_in two edges earlier)",
                       sbw_out_ctrl, sbw_out_data, sbw_two_back[263:256], sbw_two_back[255:0]));
    end
    sbw_edges <= sbw_edges + 1;
    sbw_two_back <= sbw_one_back;
    sbw_one_back <= {sbw_in_ctrl, sbw_in_data};
  end

  always @(negedge clk_core) begin
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      sbw_random = step_random(sbw_random + seed);
      word[32*i +: 32] = sbw_random;
    end
    {sbw_in_ctrl, sbw_in_data} = word[263:0];
  end

  // CORE MONITOR
  longint step_edge [0:STEP_RING-1];
  int sector_lengths [$];
  bit in_sector = 1'b0;
  int steps = 0;
  longint steps_total = 0;
  longint bits_out_total = 0;
  int bits_out_sector = 0;
  longint pairs_taken = 0;
  longint pairs_dropped = 0;
  longint words_taken = 0;
  longint first_pair_edge = -1;
  longint first_sector_end_edge = -1;
  longint latency_most = 0;
  bit first_sector_open = 1'b1;
  bit flush_wait = 1'b0;
  longint last_step_edge = 0;
  int core_low_edges = 0;
  longint release_edge = -1;
  bit reset_seen = 1'b0;
  longint known_edges = 0;
  longint progress_edge = 0;
  bit held = 1'b0;
  logic [40:0] held_word = '0;
  longint end_edges [$];              // smp_last edge of each sector held to FLUSH_CYCLES, else -1
  longint ready_low_edge = -1;
  longint sector_first_edge = 0;
  bit sector_from_idle = 1'b0;
  longint flush_most = 0;
  int flush_sectors = 0;

  function automatic longint bits_outstanding();
    longint total = 0;
    foreach (sector_lengths[i]) total += sector_lengths[i];
    if (in_sector) total += steps;
    return total - bits_out_sector;
  endfunction

  task automatic check_flush_time(longint end_edge);
    longint cycles = core_edge - end_edge;
    if (end_edge < 0 || ready_low_edge >= end_edge) return;
    flush_sectors++;
    if (cycles > flush_most) flush_most = cycles;
    if (cycles > FLUSH_CYCLES)
      fail($sformatf("final word of a sector taken %0d cycles after its smp_last pair, with out_ready high throughout (at most %0d)",
                     cycles, FLUSH_CYCLES));
  endtask

  always @(posedge clk_core) begin
    logic [40:0] word;
    longint latency;

    // core reset
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges >= 2) begin
        reset_seen = 1'b1;
        if (smp_ready) fail($sformatf("smp_ready is high at clk_core edge %0d after rst_core_n fell", core_low_edges));
        if (out_valid) fail($sformatf("out_valid is high at clk_core edge %0d after rst_core_n fell", core_low_edges));
        if (smp_valid && smp_ready) fail($sformatf("a pair was taken at clk_core edge %0d after rst_core_n fell", core_low_edges));
      end
      in_sector = 1'b0;
      steps = 0;
      sector_lengths.delete();
      end_edges.delete();
      bits_out_sector = 0;
      bits_out_total = steps_total;
      flush_wait = 1'b0;
      held = 1'b0;
    end else begin
      if (core_low_edges > 0) release_edge = core_edge;
      core_low_edges = 0;
    end

    // X-freedom once reset has acted
    if (reset_seen) begin
      known_edges++;
      if ($isunknown(smp_ready) || $isunknown(out_valid)) fail("smp_ready or out_valid is unknown after reset");
    end

    if (rst_core_n) begin
      // reload after a core reset
      if (release_edge >= 0 && core_edge - release_edge < LOAD_CYCLES && smp_ready)
        fail($sformatf("smp_ready high %0d edges after the core reset was released, before a load can have ended",
                       core_edge - release_edge + 1));

      // link stays closed after a sector's last step
      if (flush_wait && smp_ready)
        fail($sformatf("smp_ready is high after a taken smp_last while %0d bits of the ended sectors are still to be decoded",
                       bits_outstanding()));

      // output held while stalled
      if (held) begin
        word = {out_count, out_last, out_offset, out_data};
        if (!out_valid || word !== held_word)
          fail($sformatf("out_* changed while out_valid and not out_ready: was %h, now valid %b word %h", held_word, out_valid, word));
      end
    end

    // pair taken
    if (smp_valid && smp_ready && rst_core_n) begin
      pairs_taken++;
      progress_edge = core_edge;
      if (smp_first) begin
        if (in_sector) begin
          sector_lengths.push_back(steps);
          end_edges.push_back(-1);
        end
        sector_from_idle = !in_sector;
        sector_first_edge = core_edge;
        in_sector = 1'b1;
        steps = 0;
        if (first_pair_edge < 0) first_pair_edge = core_edge;
      end
      if (in_sector) begin
        step_edge[steps_total % STEP_RING] = core_edge;
        steps_total++;
        steps++;
        if (smp_last) begin
          sector_lengths.push_back(steps);
          end_edges.push_back(sector_from_idle && ready_low_edge < sector_first_edge ? core_edge : -1);
          in_sector = 1'b0;
          flush_wait = 1'b1;
          last_step_edge = core_edge;
        end
      end else begin
        pairs_dropped++;
      end
    end

    // word taken
    if (out_valid && out_ready && rst_core_n) begin
      word = {out_count, out_last, out_offset, out_data};
      words_taken++;
      progress_edge = core_edge;
      if (out_count != 5'd31 && (out_data >> (out_count + 1)) != 0)
        fail($sformatf("out_data %h has bits set above out_count %0d", out_data, out_count));
      for (int i = 0; i <= out_count; i++) begin
        latency = core_edge - step_edge[(bits_out_total + i) % STEP_RING];
        if (first_sector_open && latency > latency_most) latency_most = latency;
      end
      bits_out_total += out_count + 1;
      bits_out_sector += out_count + 1;
      if (sector_lengths.size() == 0 && !in_sector) begin
        fail($sformatf("word %h came out with no sector to decode", word));
      end else if (out_last) begin
        if (sector_lengths.size() == 0) begin
          fail($sformatf("out_last on word %h before the sector ended (%0d bits out)", word, bits_out_sector));
        end else begin
          if (bits_out_sector != sector_lengths[0])
            fail($sformatf("sector of %0d steps gave %0d bits up to out_last", sector_lengths[0], bits_out_sector));
          void'(sector_lengths.pop_front());
          bits_out_sector = 0;
          check_flush_time(end_edges.pop_front());
          if (first_sector_open) begin
            first_sector_end_edge = core_edge;
            first_sector_open = 1'b0;
          end
        end
      end else begin
        if (out_count != 5'd31) fail($sformatf("partial word %h without out_last", word));
        if (sector_lengths.size() != 0 && bits_out_sector >= sector_lengths[0])
          fail($sformatf("sector of %0d steps gave %0d bits without out_last", sector_lengths[0], bits_out_sector));
      end
      if (with_case) begin
        if (received >= expected_total)
          fail($sformatf("word %0d (count %0d last %0d offset %0d data %h) is beyond the %0d expected words",
                         received, out_count, out_last, out_offset, out_data, expected_total));
        else if (word !== expected_words[received])
          fail($sformatf("word %0d: expected count %0d last %0d offset %0d data %h, seen count %0d last %0d offset %0d data %h",
                         received, expected_words[received][40:36], expected_words[received][35], expected_words[received][34:32],
                         expected_words[received][31:0], out_count, out_last, out_offset, out_data));
      end
      received++;
    end

    // link reopens only once the ended sectors are decoded
    if (flush_wait && core_edge - last_step_edge >= LOAD_CYCLES
        && bits_outstanding() <= (stalls || holds ? DECODED_WORDS_STALLED : DECODED_WORDS) * 32) flush_wait = 1'b0;

    if (!out_ready) ready_low_edge = core_edge;
    held = rst_core_n && out_valid && !out_ready;
    held_word = {out_count, out_last, out_offset, out_data};
  end

  // OUTPUT READY DRIVER
  // Drivers change inputs at falling edges and read the monitor's counters there, clear of the sampling edge.
  // A case can hold back a number of words, which sets the word at which the next stall starts.
  int unsigned ready_random = 32'h1b873593;
  longint hold_after = HOLD_FIRST;
  int holds_done = 0;
  bit output_held = 1'b0;
  int take_limit = 0;

  initial begin
    wait (started);
    ready_random = ready_random ^ (seed * 32'h9e3779b9);
    out_ready = 1'b1;
    forever begin
      int length;
      if (holds) begin
        if (pairs_taken >= hold_after) begin
          ready_random = step_random(ready_random);
          length = HOLD_SHORTEST + ready_random % 3000;
          hold_after = pairs_taken + HOLD_PAIRS;
          holds_done++;
          out_ready = 1'b0;
          repeat (length) @(negedge clk_core);
        end
        ready_random = step_random(ready_random);
        out_ready = 1'b1;
        @(negedge clk_core);
        out_ready = 1'b0;
        repeat (THROTTLE_SHORTEST + ready_random % 32) @(negedge clk_core);
      end else if (!stalls) begin
        out_ready = !output_held || received < take_limit;
        @(negedge clk_core);
      end else begin
        ready_random = step_random(ready_random);
        length = dense ? 1 + ready_random % 3 : 1 + ready_random % 48;
        out_ready = 1'b1;
        repeat (length) @(negedge clk_core);
        ready_random = step_random(ready_random);
        if (ready_random % 16 == 0)
          length = 100 + ready_random % 400;
        else
          length = dense ? 2 + ready_random % 30 : 1 + ready_random % 48;
        out_ready = 1'b0;
        repeat (length) @(negedge clk_core);
      end
    end
  end

  // WATCHDOG
  initial begin
    wait (started);
    forever begin
      repeat (1000) @(negedge clk_core);
      if (core_edge - progress_edge > IDLE_EDGES) begin
        fail($sformatf("watchdog: no pair or word and no driver activity for %0d clk_core edges (%0d pairs taken, %0d of %0d words out)",
                       core_edge - progress_edge, pairs_taken, received, expected_total));
        abort_reason = "watchdog";
      end
      if (core_edge > most_edges) begin
        fail($sformatf("watchdog: run exceeded %0d clk_core edges", most_edges));
        abort_reason = "watchdog";
      end
    end
  end

  // LINK DRIVER
  // Called between clk_core edges. The pair stays offered until the monitor has seen it taken.
  int unsigned bubble_random = 32'h6b43a9b5;

  task automatic offer(logic [17:0] pair);
    longint target = pairs_taken + 1;
    smp_valid = 1'b1;
    smp_data = pair[15:0];
    smp_last = pair[16];
    smp_first = pair[17];
    do @(negedge clk_core); while (pairs_taken < target);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
    if (bubbles) begin
      bubble_random = step_random(bubble_random);
      if (bubble_random % 6 == 0) begin
        int length = 1 + (bubble_random >> 8) % 7;
        smp_data = bubble_random[31:16];
        repeat (length) @(negedge clk_core);
      end
    end
  endtask

  task automatic gap(int cycles);
    smp_valid = 1'b0;
    if (clk_core) @(negedge clk_core);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_core);
      progress_edge = core_edge;
    end
  endtask

  task automatic wait_words(int count);
    while (received < count) @(negedge clk_core);
  endtask

  task automatic wait_sectors_out();
    while (sector_lengths.size() != 0 || in_sector) @(negedge clk_core);
  endtask

  // RESET PULSES
  // Asserted and released at falling edges, so the low time is exactly the given number of cycles.
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    progress_edge = core_edge;
  endtask

  // The ring obeys from the fifth edge after the release, so the next access starts there.
  task automatic ring_reset(int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_frame_expected = '0;
    repeat (4) @(negedge clk_ring);
    progress_edge = core_edge;
  endtask

  // RING DRIVER
  // One process shifts every frame, so that the callers stay small. A frame goes in and the device's previous
  // frame comes out, then one update. Each bit is set while clk_ring is low, so a request made while it is high
  // first waits for the falling edge.
  bit ring_request = 1'b0;
  logic [79:0] ring_request_frame = '0;
  logic [79:0] ring_request_previous = '0;

  task automatic ring_access(logic [79:0] frame, output logic [79:0] previous);
    ring_request_frame = frame;
    ring_request = 1'b1;
    wait (!ring_request);
    previous = ring_request_previous;
  endtask

  initial begin
    forever begin
      wait (ring_request);
      ring_shift_frame(ring_request_frame, ring_request_previous);
      ring_request = 1'b0;
    end
  end

  task automatic ring_shift_frame(logic [79:0] frame, output logic [79:0] previous);
    if (clk_ring) @(negedge clk_ring);
    for (int i = 0; i < 80; i++) begin
      previous[i] = ring_so;
      ring_shift = 1'b1;
      ring_si = frame[i];
      @(negedge clk_ring);
      progress_edge = core_edge;
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_upd = 1'b1;
    @(negedge clk_ring);
    ring_upd = 1'b0;
    ring_update_edge = ring_edge;
    if (((previous ^ ring_frame_expected) & ring_frame_mask) != 0)
      fail($sformatf("ring frame shifted out %h, expected %h (mask %h)", previous, ring_frame_expected, ring_frame_mask));
    ring_frame_expected = frame;
    ring_frame_mask = '1;
  endtask

  task automatic ring_write(logic [7:0] op, logic [7:0] address, logic [63:0] data);
    logic [79:0] previous;
    ring_access({op, address, data}, previous);
  endtask

  // The read frame keeps op and address and takes the register's value as data.
  task automatic ring_read(logic [7:0] address, output logic [63:0] data);
    logic [79:0] previous;
    ring_access({8'h02, address, 64'h0}, previous);
    ring_frame_mask = {16'hffff, 64'h0};
    ring_access({8'h00, 8'h00, 64'h0}, previous);
    data = previous[63:0];
  endtask

  task automatic ring_check(logic [7:0] address, logic [63:0] expected, string what);
    logic [63:0] data;
    ring_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: ring read of address %h gave %h, expected %h", what, address, data, expected));
    else
      $display("ring read %h = %h (%s)", address, data, what);
  endtask

  // Writes end within 12 clk_ring cycles, so the link waits 16 after an update.
  task automatic ring_settle();
    while (ring_edge - ring_update_edge < 16) @(negedge clk_ring);
  endtask

  task automatic second_update();
    ring_upd = 1'b1;
    @(negedge clk_ring);
    ring_upd = 1'b0;
    ring_update_edge = ring_edge;
  endtask

  // CASE DRIVER
  task automatic run_case();
    for (int i = 0; i < RECORDS; i++) begin
      logic [79:0] record = records[i];
      case (record[79:72])
        8'h00: break;
        8'h01: ring_write(8'h03, record[71:64], record[63:0]);
        8'h02: ring_write(8'h01, 8'h00, record[63:0]);
        8'h03: begin
          ring_settle();
          offer(record[17:0]);
        end
        8'h04: ;
        8'h05: begin
          ring_settle();
          core_reset(record[15:0] == 0 ? 8 : int'(record[15:0]));
        end
        8'h06: begin
          ring_settle();
          ring_reset(record[15:0] == 0 ? 8 : int'(record[15:0]));
        end
        8'h07: begin
          ring_settle();
          gap(int'(record[31:0]));
        end
        8'h08: wait_words(words_before[i]);
        8'h09: begin
          output_held = 1'b1;
          take_limit = words_before[i] - int'(record[15:0]);
        end
        default: fail($sformatf("record %0d has unknown type %h", i, record[79:72]));
      endcase
    end
    ring_settle();
    output_held = 1'b0;
    wait_words(expected_total);
    gap(2000);
  endtask

  // FRAMING STATUS
  task automatic check_framing_status();
    ring_check(8'h01, 64'h3, "STATUS after smp_first inside a sector and pairs dropped while idle");
    ring_write(8'h01, 8'h01, 64'h1);
    ring_check(8'h01, 64'h2, "STATUS after W1C of bit 0");
    ring_write(8'h01, 8'h01, 64'h2);
    ring_check(8'h01, 64'h0, "STATUS after W1C of bit 1");
  endtask

  // RING TEST
  int unsigned ring_random = 32'h3c6ef372;

  task automatic offer_sector(int length, bit with_last);
    for (int step = 0; step < length; step++) begin
      ring_random = step_random(ring_random);
      offer({step == 0, with_last && step == length - 1, ring_random[15:0]});
    end
  endtask

  // The ring test runs in three processes one after another, which keeps each one short for the compiler.
  int ring_part = 0;

  initial begin
    wait (ring_part == 1);
    ring_test_registers();
    ring_part = 2;
  end

  initial begin
    wait (ring_part == 2);
    ring_test_resets();
    ring_part = 3;
  end

  initial begin
    wait (ring_part == 3);
    ring_test_transfers();
    ring_part = 4;
  end

  task automatic ring_test_registers();
    logic [79:0] previous;

    // reset values, first access at the fifth edge
    ring_check(8'h00, CONFIG_RESET, "CONFIG reset value, read from the first obeyed edge");
    ring_check(8'h01, 64'h0, "STATUS reset value");

    // frames that do nothing pass unchanged
    ring_access({8'h00, 8'h5a, 64'hdeadbeef_01234567}, previous);
    ring_access({8'h47, 8'h00, 64'h0123_4567_89ab_cdef}, previous);
    ring_access({8'hff, 8'h01, 64'hffff_ffff_ffff_ffff}, previous);
    ring_check(8'h07, 64'h0, "unmapped address");
    ring_check(8'hff, 64'h0, "unmapped address");

    // CONFIG write and read-back
    ring_write(8'h01, 8'h00, 64'h52a);
    ring_check(8'h00, 64'h52a, "CONFIG read-back");
    ring_write(8'h01, 8'h00, 64'hb3f);
    ring_check(8'h00, 64'hb3f, "CONFIG read-back");
    ring_write(8'h01, 8'h05, 64'hffff);
    ring_check(8'h05, 64'h0, "write to an unmapped address");
    ring_check(8'h00, 64'hb3f, "CONFIG after a write to an unmapped address");

    // pairs without smp_first while idle
    ring_settle();
    offer({1'b0, 1'b0, 16'h1234});
    offer({1'b0, 1'b1, 16'h4321});
    gap(200);
    if (pairs_dropped != 2) fail($sformatf("%0d pairs dropped while idle, expected 2", pairs_dropped));
    ring_check(8'h01, 64'h2, "STATUS after pairs without smp_first while idle");

    // sector ended by smp_first, then a whole sector
    offer_sector(40, 1'b0);
    offer_sector(33, 1'b1);
    wait_sectors_out();
    if (words_taken != 4) fail($sformatf("%0d words for sectors of 40 and 33 steps, expected 4", words_taken));
    ring_check(8'h01, 64'h3, "STATUS after smp_first inside a sector");
    ring_write(8'h01, 8'h01, 64'h1);
    ring_check(8'h01, 64'h2, "STATUS after W1C of bit 0");
    ring_write(8'h01, 8'h01, 64'h2);
    ring_check(8'h01, 64'h0, "STATUS after W1C of bit 1");

    // update during a transfer: CONFIG write
    ring_write(8'h01, 8'h00, 64'h21c);
    second_update();
    ring_settle();
    ring_check(8'h01, 64'h4, "STATUS after a second update during a CONFIG transfer");
    ring_check(8'h00, 64'h21c, "CONFIG after an ignored second update");
    ring_write(8'h01, 8'h01, 64'h4);
    ring_check(8'h01, 64'h0, "STATUS after W1C of bit 2");

    // update during a transfer: table write to a word that is never read
    ring_write(8'h03, 8'hf5, 64'h1111_2222_3333_4444);
    second_update();
    ring_settle();
    ring_check(8'h01, 64'h4, "STATUS after a second update during a table transfer");

    // ring reset clears the CONFIG copy and bit 2
    ring_reset(8);
    ring_check(8'h00, CONFIG_RESET, "CONFIG after a ring reset");
    ring_check(8'h01, 64'h0, "STATUS after a ring reset");
  endtask

  task automatic ring_test_resets();
    logic [79:0] previous;
    logic [63:0] data;
    int obeyed;

    // an access that starts at edge k after the release
    obeyed = 0;
    for (int k = 1; k <= 6; k++) begin
      logic [63:0] written = {52'h0, 4'(k + 4), 2'b00, 6'h3f};
      logic [63:0] expected = written & ~((64'h1 << (k <= 4 ? 5 - k : 0)) - 1);
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      repeat (8) @(negedge clk_ring);
      rst_ring_n = 1'b1;
      repeat (k - 1) @(negedge clk_ring);
      ring_frame_expected = '0;
      ring_access({8'h01, 8'h00, written}, previous);
      ring_frame_expected = {8'h01, 8'h00, expected};
      ring_read(8'h00, data);
      if (data !== expected)
        fail($sformatf("ring access from edge %0d after rst_ring_n rose: CONFIG %h, expected %h (edges 1 to 4 ignored, 5 obeyed)",
                       k, data, expected));
      else
        $display("ring access from edge %0d after release: CONFIG %h as specified", k, data);
      if (data === written && obeyed == 0) obeyed = k;
    end
    $display("ring obeys from edge %0d after rst_ring_n rises", obeyed);

    // core reset: a pair offered from inside the reset, a ring read from its end
    ring_settle();
    offer({1'b0, 1'b0, 16'h0f0f});
    ring_check(8'h01, 64'h2, "STATUS before a core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    smp_valid = 1'b1;
    smp_first = 1'b1;
    smp_last = 1'b1;
    smp_data = 16'h7f80;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    fork
      begin
        longint target = pairs_taken + 1;
        while (pairs_taken < target) @(negedge clk_core);
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_last = 1'b0;
      end
      ring_check(8'h01, 64'h0, "STATUS read from the first clk_ring edge after a core reset");
    join
    wait_sectors_out();

    // both resets together, then a sector
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    ring_frame_expected = '0;
    repeat (4) @(negedge clk_ring);
    ring_check(8'h00, CONFIG_RESET, "CONFIG after both resets");
    ring_check(8'h01, 64'h0, "STATUS after both resets");
    offer_sector(70, 1'b1);
    wait_sectors_out();
  endtask

  task automatic ring_test_transfers();
    logic [63:0] data;

    // a reset of either side in each cycle of a transfer
    for (int j = 0; j <= 12; j++) begin
      for (int side = 0; side < 2; side++) begin
        logic [63:0] first_value = {52'h0, 4'(j % 12), 2'b00, 6'(j + 1)};
        logic [63:0] second_value = {52'h0, 4'((j + 5) % 12), 2'b00, 6'(40 - j)};
        ring_write(8'h01, 8'h00, first_value);
        repeat (j) @(negedge clk_ring);
        if (side == 0) begin
          rst_ring_n = 1'b0;
          repeat (8) @(negedge clk_ring);
          rst_ring_n = 1'b1;
          ring_frame_expected = '0;
          repeat (4) @(negedge clk_ring);
        end else begin
          @(negedge clk_core);
          rst_core_n = 1'b0;
          repeat (8) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
        ring_write(8'h01, 8'h00, second_value);
        ring_read(8'h00, data);
        if (data !== second_value)
          fail($sformatf("%s reset %0d clk_ring cycles after a CONFIG update: the next write reads back %h, expected %h",
                         side == 0 ? "ring" : "core", j, data, second_value));
      end
    end
    ring_check(8'h01, 64'h0, "STATUS after resets in each cycle of a transfer");
    ring_settle();
    offer_sector(65, 1'b1);
    wait_sectors_out();
    $display("ring test: %0d words, %0d pairs", words_taken, pairs_taken);
  endtask

  // MAIN SEQUENCE
  initial begin
    wait (started);
    with_case = test != "ring";
    if (with_case) load_case();

    // initial reset of both domains, asserted and released between edges
    #(0.2);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (12) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (4) @(negedge clk_ring);
      end
    join

    if (with_case) begin
      run_case();
    end else begin
      ring_part = 1;
      wait (ring_part == 4);
    end
    if (test == "framing") check_framing_status();
    finish_run("");
  end

  task automatic finish_run(string why);
    $display("pairs taken %0d (dropped while idle %0d), words out %0d of %0d listed, pass-through checked on %0d edges",
             pairs_taken, pairs_dropped, received, expected_total, sbw_checked);
    $display("flush: at most %0d cycles from smp_last to the final word, over %0d sectors with out_ready high",
             flush_most, flush_sectors);
    if (holds) $display("holds: %0d long holds of out_ready", holds_done);
    $display("X-check: smp_ready and out_valid known on all %0d clk_core edges after reset", known_edges);
    if (test == "workload" && first_sector_end_edge >= 0) begin
      $display("FIGURE sector_cycles %0d", first_sector_end_edge - first_pair_edge);
      $display("FIGURE latency_cycles %0d", latency_most);
    end
    if (with_case && received != expected_total && why == "")
      fail($sformatf("%0d words received, %0d expected", received, expected_total));
    if (errors == 0 && why == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors%s", errors, why == "" ? "" : {" (", why, ")"});
    end
    $finish;
  endtask

endmodule
