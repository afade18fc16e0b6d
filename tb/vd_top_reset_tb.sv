// Both resets at their minimum lengths while the ring has a CONFIG transfer standing.
module vd_top_reset_tb;

  // LIMITS
  localparam int RECORDS = 1024;
  localparam int SECTORS = 2;
  localparam int TABLE_WRITES = 40;
  localparam int STEPS = 256;
  localparam int WORDS = 16;
  localparam int PHASES = 20;
  localparam real PHASE_STEP_NS = 0.5;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.43;
  localparam int POWER_UP_CORE_CYCLES = 12;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_OBEYED_EDGE = 6;      // the fifth, or the sixth when the release meets the setup window
  localparam int SECTOR_EDGES = 2000;
  localparam real MOST_NS = 400000.0;

  localparam logic [63:0] CONFIG_RESET = 64'h010;

  // RUN SETTINGS
  real period_ns = 1.25;
  real release_ns = 2.5;            // rst_core_n rises this long after rst_ring_n falls
  bit started = 1'b0;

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

  // VERDICT
  task automatic finish_run(string why);
    if (why == "") $display("BENCH PASS");
    else $display("BENCH FAIL: %s", why);
    $finish;
    wait (1'b0);
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("release_ns=%f", release_ns));
    $display("run: rst_core_n rises %0.2f ns after rst_ring_n falls, period_ns=%0.4f", release_ns, period_ns);
    started = 1'b1;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // WATCHDOG
  initial begin
    wait (started);
    #(MOST_NS);
    finish_run($sformatf("watchdog: the run passed %0.0f ns", MOST_NS));
  end

  // CASE FILE
  // Table writes, a sector under the reset CONFIG, a CONFIG write, and the same sector under it.
  logic [79:0] records [0:RECORDS-1];
  logic [7:0] table_address [$];
  logic [63:0] table_data [$];
  logic [63:0] config_written = '0;
  logic [17:0] sector_pairs [SECTORS][STEPS];
  logic [40:0] sector_words [SECTORS][WORDS];
  int pair_count [SECTORS];
  int word_count [SECTORS];

  task automatic load_case();
    int sector = 0;
    int ended = -1;
    bit complete = 1'b0;
    for (int i = 0; i < RECORDS; i++) records[i] = {8'hff, 72'h0};
    for (int s = 0; s < SECTORS; s++) begin
      pair_count[s] = 0;
      word_count[s] = 0;
    end
    $readmemh("tests/cases/jointreset.hex", records);
    for (int i = 0; i < RECORDS; i++) begin
      logic [79:0] record = records[i];
      if (record[79:72] == 8'h00) begin
        complete = 1'b1;
        break;
      end
      case (record[79:72])
        8'h01: begin
          table_address.push_back(record[71:64]);
          table_data.push_back(record[63:0]);
        end
        8'h02: config_written = record[63:0];
        8'h03: begin
          if (sector < SECTORS && pair_count[sector] < STEPS) begin
            sector_pairs[sector][pair_count[sector]] = record[17:0];
            pair_count[sector]++;
            if (record[16]) begin
              ended = sector;
              sector++;
            end
          end
        end
        8'h04: begin
          if (ended >= 0 && word_count[ended] < WORDS) begin
            sector_words[ended][word_count[ended]] = record[40:0];
            word_count[ended]++;
          end
        end
        default: break;
      endcase
    end
    if (!complete || sector != SECTORS || table_address.size() != TABLE_WRITES || config_written == 0
        || word_count[0] == 0 || word_count[0] != word_count[1] || pair_count[0] != pair_count[1])
      finish_run("case file tests/cases/jointreset.hex is missing or not two sectors around a CONFIG write");
    $display("case: %0d table writes, CONFIG %h, sectors of %0d steps and %0d words", table_address.size(),
             config_written, pair_count[0], word_count[0]);
  endtask

  // OUTPUT MONITOR
  logic [40:0] seen_words [$];
  longint pairs_taken = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && smp_valid && smp_ready) pairs_taken <= pairs_taken + 1;
    if (rst_core_n && out_valid && out_ready) seen_words.push_back({out_count, out_last, out_offset, out_data});
  end

  // LINK DRIVER
  // Pairs change at falling edges and stay offered until taken.
  task automatic offer(logic [17:0] pair);
    longint target = pairs_taken + 1;
    smp_valid = 1'b1;
    smp_data = pair[15:0];
    smp_last = pair[16];
    smp_first = pair[17];
    for (int edges = 0; pairs_taken < target; edges++) begin
      if (edges == SECTOR_EDGES) finish_run("watchdog: smp_ready stayed low");
      @(negedge clk_core);
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
  endtask

  // Runs the sector of the case file and returns the index of the sector whose words came out, or -1.
  task automatic run_sector(int sector, output int matched, output string seen);
    seen_words.delete();
    @(negedge clk_core);
    for (int n = 0; n < pair_count[sector]; n++) offer(sector_pairs[sector][n]);
    for (int edges = 0; edges < SECTOR_EDGES && seen_words.size() < word_count[sector]; edges++)
      @(negedge clk_core);
    repeat (64) @(negedge clk_core);
    seen = "";
    foreach (seen_words[i]) seen = {seen, $sformatf(" %h", seen_words[i])};
    matched = -1;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      bit same;
      same = seen_words.size() == word_count[s];
      for (int i = 0; same && i < word_count[s]; i++) same = seen_words[i] === sector_words[s][i];
      if (same) matched = s;
    end
  endtask

  // RING DRIVER
  // A frame goes in bit 0 first while the device's previous frame comes out, then one update.
  // Bits are set while clk_ring is low.
  localparam logic [79:0] READ_CONFIG = {8'h02, 8'h00, 64'h0};
  localparam logic [79:0] NO_OP = '0;

  task automatic ring_access(logic [79:0] frame, output logic [79:0] previous);
    if (clk_ring) @(negedge clk_ring);
    for (int i = 0; i < 80; i++) begin
      previous[i] = ring_so;
      ring_shift = 1'b1;
      ring_si = frame[i];
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_upd = 1'b1;
    @(negedge clk_ring);
    ring_upd = 1'b0;
  endtask

  function automatic logic [63:0] read_result(logic [79:0] previous);
    return previous[79:64] == READ_CONFIG[79:64] ? previous[63:0] : 'x;
  endfunction

  // TRIALS
  // A CONFIG read started in one trial comes back in the first frame of the next.
  logic [63:0] config_before [PHASES];
  logic [63:0] config_after [PHASES];
  int decoded [PHASES];
  string words_seen [PHASES];

  // The ring's CONFIG transfer of 63/7 stands because a core reset makes the ring send its
  // CONFIG again. CONFIG is written while the core runs, because a write during the core reset
  // is ignored.
  task automatic trial(int k, real fall_ns);
    logic [79:0] previous;

    // CONFIG written while the core runs
    ring_access({8'h01, 8'h00, config_written}, previous);
    if (k > 0) config_after[k - 1] = read_result(previous);
    ring_access(READ_CONFIG, previous);

    // core reset, with the ring's transfer standing
    @(negedge clk_ring);
    rst_core_n = 1'b0;
    ring_access(NO_OP, previous);
    config_before[k] = read_result(previous);

    // ring reset at the phase, core released during it
    @(posedge clk_ring);
    #(fall_ns);
    rst_ring_n = 1'b0;
    #(release_ns);
    rst_core_n = 1'b1;
    #(RING_RESET_CYCLES * RING_PERIOD_NS - release_ns);
    rst_ring_n = 1'b1;
    repeat (RING_OBEYED_EDGE) @(posedge clk_ring);

    // CONFIG read and the sector
    fork
      ring_access(READ_CONFIG, previous);
      run_sector(0, decoded[k], words_seen[k]);
    join
  endtask

  function automatic string configuration_name(int sector);
    case (sector)
      0: return "the reset CONFIG";
      1: return "the CONFIG written before";
      default: return "neither CONFIG";
    endcase
  endfunction

  // MAIN SEQUENCE
  initial begin
    int matched;
    string seen;
    logic [79:0] previous;
    int wrong;
    string first_wrong;

    wait (started);
    load_case();

    // power-up reset of both domains
    #(0.2);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (POWER_UP_CORE_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (RING_OBEYED_EDGE) @(negedge clk_ring);
      end
    join

    // sets 0 and 7, and the sector under each CONFIG
    foreach (table_address[i]) ring_access({8'h03, table_address[i], table_data[i]}, previous);
    repeat (16) @(negedge clk_ring);
    run_sector(0, matched, seen);
    if (matched != 0) finish_run($sformatf("the sector under the reset CONFIG gave words%s", seen));
    ring_access({8'h01, 8'h00, config_written}, previous);
    repeat (16) @(negedge clk_ring);
    run_sector(1, matched, seen);
    if (matched != 1) finish_run($sformatf("the sector under CONFIG %h gave words%s", config_written, seen));
    $display("the sector's words tell the reset CONFIG from CONFIG %h", config_written);

    for (int k = 0; k < PHASES; k++) trial(k, k * PHASE_STEP_NS);
    ring_access(NO_OP, previous);
    config_after[PHASES - 1] = read_result(previous);

    // trial report
    wrong = 0;
    for (int k = 0; k < PHASES; k++) begin
      string line;
      line = $sformatf("trial %0d, rst_ring_n falls %0.1f ns after a clk_ring edge: CONFIG %h before the resets, %h after, words of %s",
                       k, k * PHASE_STEP_NS, config_before[k][11:0], config_after[k][11:0], configuration_name(decoded[k]));
      if (decoded[k] != 0) line = {line, ":", words_seen[k]};
      if (config_before[k] !== config_written || config_after[k] !== CONFIG_RESET || decoded[k] != 0) begin
        $display("ERROR %s", line);
        if (wrong == 0) first_wrong = line;
        wrong++;
      end else begin
        $display("%s", line);
      end
    end
    if (wrong == 0) finish_run("");
    finish_run($sformatf("%0d of %0d trials wrong, first: %s", wrong, PHASES, first_wrong));
  end

endmodule
