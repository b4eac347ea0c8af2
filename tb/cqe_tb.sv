module cqe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cqe_tb_pkg::*;

  // grace after a reset falls before the outputs must read 0: the reset
  // reaches the link registers through a synchronizer, and a credit for a
  // beat popped just before a core reset still crosses to the fabric clock
  localparam int FAB_RESET_GRACE = 6;
  localparam int CORE_RESET_CREDIT_GRACE = 12;
  localparam int LINK_QUIET_IN = 64;
  localparam int LINK_QUIET_OUT = 8;
  localparam int RESET_CYCLES = 16;
  localparam real FAB_HIGH = 0.455;
  localparam real FAB_LOW = 0.454;

  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic in_valid;
  logic [255:0] in_data;
  logic in_credit;
  logic out_valid;
  logic [127:0] out_data;
  logic out_credit;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cqe dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  real core_period = 0.952;
  real fab_phase = 0.0;
  bench_random stimulus;
  bench_random timing;
  cqe_reference model;
  int misses = 0;
  int miss_limit = 20;
  bit checks_on = 0;
  bit run_ended = 0;

  // sender
  beat_t send_queue [$];
  int in_credits = IN_DEPTH;
  int link_quiet = LINK_QUIET_IN;
  int gap_percent = 0;
  bit send_pause = 0;
  bit reset_junk = 0;
  longint beats_sent = 0;
  bit measure_armed = 0;
  bit measure_at_point = 0;
  realtime measure_start = 0;
  realtime last_send_time = 0;
  int fab_reset_cycles = 0;
  int core_reset_cycles = 0;

  // sender's row window
  int window_lane_row [LANES];
  int window_payload_left = 0;
  bit [3:0] window_kind = 4'd0;
  bit window_pass = 0;
  int window_rows = 0;
  int window_max_lead = 0;
  int packer_held = 0;

  // receiver
  int out_outstanding = 0;
  int out_quiet = LINK_QUIET_OUT;
  bit credit_hold = 0;
  int credit_percent = 60;
  int out_credit_pulses = 0;
  longint beats_received = 0;
  int results_received = 0;
  int statuses_received = 0;
  realtime last_result_time = 0;
  realtime last_beat_time = 0;
  longint last_discard_count = -1;
  bit file_compare = 0;
  out_beat_t file_results [$];
  out_beat_t file_statuses [$];

  // values the bench has sent, for building passes
  bit [30:0] world_witness [MAX_COLUMNS];
  qm31_t world_gamma;
  bit [30:0] world_zinv [POINTS];

  // clocks

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    fab_phase = 0.001 * (run_hash() % 900);
    #(fab_phase);
    forever begin
      #(FAB_LOW) fab_clk = 1'b1;
      #(FAB_HIGH) fab_clk = 1'b0;
    end
  end

  // stimulus follows the run's name and +seed, never the simulator's seed
  function automatic bit [63:0] run_hash();
    string name;
    int run_seed;
    bit [63:0] hash;
    name = "";
    run_seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", run_seed));
    hash = 64'(run_seed) * 64'h9e37_79b9;
    foreach (name[i]) hash = hash * 64'd131 + 64'(name[i]);
    return hash;
  endfunction

  // misses and the end of a run

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void miss(string text);
    misses++;
    $display("MISS at %s: %s", now(), text);
    if (misses >= miss_limit) end_run();
  endfunction

  function automatic void end_run();
    if (run_ended) return;
    run_ended = 1;
    foreach (model.bench_messages[i]) begin
      misses++;
      $display("MISS in the bench's reference: %s", model.bench_messages[i]);
    end
    model.bench_messages.delete();
    $display("run %s: %0d beats in, %0d out (%0d results, %0d status), %0d misses, %s",
             test_name, beats_sent, beats_received, results_received, statuses_received, misses, now());
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses in run %s", misses, test_name);
    end
    $finish;
  endfunction

  // sender

  function automatic void window_check(beat_t beat);
    int lowest;
    int next_row [LANES];
    if (beat[255]) begin
      window_kind = beat[253:250];
      window_payload_left = int'(beat[249:240]);
      if (window_kind == TYPE_CONFIG && config_ok(beat)) window_rows = int'(beat[12:0]);
      if (window_kind == TYPE_POINT) begin
        window_pass = 1;
        for (int l = 0; l < LANES; l++) window_lane_row[l] = l;
      end
      return;
    end
    if (window_payload_left == 0) return;
    window_payload_left--;
    if (window_kind != TYPE_NONZERO || !window_pass) return;
    lowest = MAX_ROWS * 4;
    for (int l = 0; l < LANES; l++) if (window_lane_row[l] < lowest) lowest = window_lane_row[l];
    for (int l = 0; l < LANES; l++) begin
      next_row[l] = window_lane_row[l];
      if (beat[64*l + 46] && window_lane_row[l] < window_rows) begin
        if (window_lane_row[l] - lowest > ROW_WINDOW)
          miss($sformatf("sender broke the row window: row %0d on lane %0d while row %0d is open",
                         window_lane_row[l], l, lowest));
        if (window_lane_row[l] - lowest > window_max_lead) window_max_lead = window_lane_row[l] - lowest;
        if (beat[64*l + 45]) next_row[l] = window_lane_row[l] + LANES;
      end
    end
    for (int l = 0; l < LANES; l++) window_lane_row[l] = next_row[l];
  endfunction

  function automatic bit idle_draw();
    if (gap_percent == 0) return 0;
    return timing.chance(gap_percent);
  endfunction

  function automatic bit credit_draw();
    if (credit_percent >= 100) return 1;
    return timing.chance(credit_percent);
  endfunction

  function automatic beat_t junk_beat();
    beat_t beat;
    for (int i = 0; i < 4; i++) beat[64*i +: 64] = timing.next();
    return beat;
  endfunction

  always @(posedge fab_clk) begin : sender
    if (!fab_rst_n) begin
      fab_reset_cycles++;
      if (checks_on && fab_reset_cycles > FAB_RESET_GRACE && in_credit !== 1'b0)
        miss($sformatf("in_credit is %b during the link reset", in_credit));
      in_credits = IN_DEPTH;
      link_quiet = LINK_QUIET_IN;
      if (reset_junk && fab_reset_cycles > FAB_RESET_GRACE && fab_reset_cycles < RESET_CYCLES - 2) begin
        in_valid <= timing.chance(50);
        in_data <= junk_beat();
      end else begin
        in_valid <= 1'b0;
        in_data <= junk_beat();
      end
    end else begin
      fab_reset_cycles = 0;
      if (!core_rst_n) core_reset_cycles++;
      else core_reset_cycles = 0;

      if (checks_on) begin
        if ($isunknown(in_credit)) begin
          miss("in_credit is unknown");
        end else if (in_credit) begin
          if (core_reset_cycles > CORE_RESET_CREDIT_GRACE)
            miss("in_credit during the core reset");
          if (in_credits >= IN_DEPTH) miss("in_credit returned more credits than beats sent");
          else in_credits++;
        end
      end

      if (link_quiet > 0) link_quiet--;
      if (link_quiet == 0 && !send_pause && send_queue.size() > 0 && in_credits > 0 &&
          !idle_draw()) begin
        beat_t beat;
        beat = send_queue.pop_front();
        in_valid <= 1'b1;
        in_data <= beat;
        in_credits--;
        beats_sent++;
        last_send_time = $realtime;
        if (measure_armed && (!measure_at_point || (beat[255] && beat[253:250] == TYPE_POINT))) begin
          measure_armed = 0;
          measure_start = $realtime;
          // the POINT is transferred at the next edge
          if (measure_at_point) measure_start += FAB_HIGH + FAB_LOW;
        end
        window_check(beat);
        model.push(beat);
      end else begin
        in_valid <= 1'b0;
        in_data <= junk_beat();
      end
    end
  end

  // receiver and scoreboard

  function automatic string beat_text(out_beat_t beat);
    return $sformatf("%08h_%08h_%08h_%08h", beat[127:96], beat[95:64], beat[63:32], beat[31:0]);
  endfunction

  function automatic bit status_fits(expect_t item, out_beat_t beat);
    longint count;
    count = longint'(beat[62:32]);
    return beat[3:0] == item.code && beat[94:64] == item.header &&
           count >= item.count_low && count <= item.count_high;
  endfunction

  function automatic void match_result(out_beat_t beat);
    expect_t item;
    while (model.results.size() > 0) begin
      item = model.results[0];
      if (item.beat == beat) begin
        int overtaken;
        void'(model.results.pop_front());
        overtaken = 0;
        foreach (model.statuses[i]) begin
          if (!model.statuses[i].optional && model.statuses[i].behind <= item.id) overtaken++;
        end
        if (overtaken > 0)
          miss($sformatf("result of pass %0d overtook %0d status beats caused before it", item.pass_number,
                         overtaken));
        return;
      end
      if (item.optional) begin
        void'(model.results.pop_front());
        continue;
      end
      miss($sformatf("result of pass %0d is %s, expected %s", item.pass_number, beat_text(beat),
                     beat_text(item.beat)));
      void'(model.results.pop_front());
      return;
    end
    miss($sformatf("unexpected result %s", beat_text(beat)));
  endfunction

  // a status beat is matched to the expected beat of the same code and
  // header among the next two, so that one missing or extra beat is
  // reported once and not as a cascade
  function automatic bit same_cause(bit [3:0] code, bit [30:0] header, out_beat_t beat);
    return beat[3:0] == code && beat[94:64] == header;
  endfunction

  function automatic void match_status(out_beat_t beat);
    expect_t item;
    int found;
    found = -1;
    for (int j = 0; j < model.statuses.size() && j < 2 && found < 0; j++) begin
      if (same_cause(model.statuses[j].code, model.statuses[j].header, beat)) found = j;
    end
    if (found < 0) begin
      miss($sformatf("unexpected status beat %s", beat_text(beat)));
      return;
    end
    for (int j = 0; j < found; j++) begin
      item = model.statuses.pop_front();
      if (!item.optional)
        miss($sformatf("status beat code %0d count %0d..%0d header %08h never came", item.code, item.count_low,
                       item.count_high, item.header));
    end
    item = model.statuses.pop_front();
    if (!status_fits(item, beat))
      miss($sformatf("status beat %s has count %0d, expected %0d..%0d", beat_text(beat), beat[62:32],
                     item.count_low, item.count_high));
    while (model.results.size() > 0 && model.results[0].id < item.ahead) begin
      if (!model.results[0].optional)
        miss($sformatf("status beat code %0d overtook the result of pass %0d", item.code,
                       model.results[0].pass_number));
      void'(model.results.pop_front());
    end
  endfunction

  function automatic void match_file_status(out_beat_t beat);
    int found;
    found = -1;
    for (int j = 0; j < file_statuses.size() && j < 2 && found < 0; j++) begin
      if (same_cause(file_statuses[j][3:0], file_statuses[j][94:64], beat)) found = j;
    end
    if (found < 0) begin
      miss($sformatf("status beat %s is not in the case file", beat_text(beat)));
      return;
    end
    for (int j = 0; j < found; j++)
      miss($sformatf("status beat %s of the case file never came", beat_text(file_statuses.pop_front())));
    if (file_statuses[0] != beat)
      miss($sformatf("status beat %s, case file has %s", beat_text(beat), beat_text(file_statuses[0])));
    void'(file_statuses.pop_front());
  endfunction

  function automatic void score(out_beat_t beat);
    beats_received++;
    last_beat_time = $realtime;
    if (beat[31]) begin
      statuses_received++;
      if (beat[3:0] == DISCARD_RESET) last_discard_count = longint'(beat[62:32]);
      if (!beat[63] || !beat[95] || !beat[127] || beat[30:4] != 27'd0 || beat[126:96] != 31'd0)
        miss($sformatf("status beat %s breaks the format", beat_text(beat)));
      match_status(beat);
      if (file_compare) match_file_status(beat);
    end else begin
      results_received++;
      last_result_time = $realtime;
      for (int i = 0; i < 4; i++) begin
        if (beat[32*i + 31] || beat[32*i +: 31] == P)
          miss($sformatf("result %s has word %0d outside 0 to p-1", beat_text(beat), i));
      end
      match_result(beat);
      if (file_compare) begin
        if (file_results.size() == 0) miss($sformatf("result %s beyond the case file", beat_text(beat)));
        else if (file_results[0] != beat)
          miss($sformatf("result %s, case file has %s", beat_text(beat), beat_text(file_results[0])));
        if (file_results.size() > 0) void'(file_results.pop_front());
      end
    end
  endfunction

  always @(posedge fab_clk) begin : receiver
    if (!fab_rst_n) begin
      if (checks_on && fab_reset_cycles > FAB_RESET_GRACE && out_valid !== 1'b0)
        miss($sformatf("out_valid is %b during the link reset", out_valid));
      out_outstanding = 0;
      out_quiet = LINK_QUIET_OUT;
      if (reset_junk && fab_reset_cycles > FAB_RESET_GRACE && fab_reset_cycles < RESET_CYCLES - 2)
        out_credit <= timing.chance(50);
      else
        out_credit <= 1'b0;
    end else begin
      if (checks_on) begin
        if ($isunknown(out_valid)) begin
          miss("out_valid is unknown");
        end else if (out_valid) begin
          if (out_quiet > 0) miss("out_valid within 8 cycles of the link reset's release");
          if (out_outstanding >= OUT_DEPTH) miss("outbound beat sent without a credit");
          out_outstanding++;
          if ($isunknown(out_data)) miss("out_data is unknown in a beat");
          else score(out_data);
        end
      end
      if (out_quiet > 0) out_quiet--;
      if (out_outstanding > 0 && !credit_hold && credit_draw()) begin
        out_credit <= 1'b1;
        out_outstanding--;
        out_credit_pulses++;
      end else begin
        out_credit <= 1'b0;
      end
    end
  end

  // resets

  task automatic hold_reset(bit on_core, bit on_fab, realtime asserted);
    fork
      if (on_core) begin
        repeat (RESET_CYCLES) @(posedge core_clk);
      end
      if (on_fab) begin
        repeat (RESET_CYCLES) @(posedge fab_clk);
      end
    join
    if (on_core && $realtime - asserted < RESET_CYCLES * core_period)
      #(RESET_CYCLES * core_period - ($realtime - asserted));
    if (on_fab && $realtime - asserted < RESET_CYCLES * (FAB_HIGH + FAB_LOW))
      #(RESET_CYCLES * (FAB_HIGH + FAB_LOW) - ($realtime - asserted));
    #(0.01 + 0.001 * timing.below(400));
  endtask

  // settled: every result and status already caused is known to be in the
  // outbound FIFO, so none may be lost. exact: no inbound credit is on its
  // way back, so every beat that the sender holds uncredited is discarded.
  task automatic core_reset(bit settled = 0, bit exact = 0);
    realtime asserted;
    model.core_reset(IN_DEPTH - in_credits, settled, exact);
    asserted = $realtime;
    core_rst_n = 1'b0;
    hold_reset(1, 0, asserted);
    core_rst_n = 1'b1;
  endtask

  task automatic link_reset(bit with_core);
    realtime asserted;
    model.link_reset();
    send_queue.delete();
    asserted = $realtime;
    fab_rst_n = 1'b0;
    if (with_core) core_rst_n = 1'b0;
    hold_reset(1, 1, asserted);
    fab_rst_n = 1'b1;
    if (with_core) core_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    hold_reset(1, 1, 0);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    checks_on = 1;
  endtask

  // waits

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited;
    longint seen;
    waited = 0;
    seen = beats_sent;
    while (send_queue.size() > 0) begin
      @(posedge fab_clk);
      if (beats_sent != seen) begin
        seen = beats_sent;
        waited = 0;
      end
      if (++waited > limit) begin
        miss($sformatf("%0d beats unsent, none taken for %0d cycles", send_queue.size(), limit));
        end_run();
      end
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    int waited;
    wait_sent();
    waited = 0;
    while (in_credits != IN_DEPTH) begin
      @(posedge fab_clk);
      if (++waited > limit) begin
        miss($sformatf("the block holds %0d inbound beats after %0d cycles", IN_DEPTH - in_credits, limit));
        end_run();
      end
    end
  endtask

  task automatic wait_outputs(int limit = 30000);
    int waited;
    longint seen;
    waited = 0;
    seen = beats_received;
    while (model.mandatory_pending() > 0) begin
      @(posedge fab_clk);
      if (beats_received != seen) begin
        seen = beats_received;
        waited = 0;
      end
      if (++waited > limit) begin
        miss($sformatf("%0d results and %0d status beats still missing after %0d quiet cycles",
                       model.results.size(), model.statuses.size(), limit));
        end_run();
      end
    end
  endtask

  // returns once the block has taken no beat and returned no credit for `quiet` cycles
  task automatic wait_inbound_still(int quiet = 200, int limit = 20000);
    int still;
    int waited;
    longint sent_seen;
    int credits_seen;
    still = 0;
    waited = 0;
    sent_seen = beats_sent;
    credits_seen = in_credits;
    while (still < quiet) begin
      @(posedge fab_clk);
      if (beats_sent != sent_seen || in_credits != credits_seen) begin
        sent_seen = beats_sent;
        credits_seen = in_credits;
        still = 0;
      end else begin
        still++;
      end
      if (++waited > limit) begin
        miss($sformatf("the inbound link still moves after %0d cycles", limit));
        end_run();
      end
    end
  endtask

  task automatic wait_first_send(longint first);
    while (beats_sent == first) @(posedge fab_clk);
  endtask

  task automatic settle();
    wait_drained();
    wait_outputs();
    fab_cycles(50);
  endtask

  // stimulus

  task automatic send(beat_t beat);
    send_queue.push_back(beat);
  endtask

  task automatic send_all(beat_t beats [$]);
    foreach (beats[i]) send_queue.push_back(beats[i]);
  endtask

  function automatic void new_world(bit full_witness);
    world_gamma = stimulus.qm31();
    for (int k = 0; k < POINTS; k++) world_zinv[k] = stimulus.m31();
    if (full_witness) for (int c = 0; c < MAX_COLUMNS; c++) world_witness[c] = stimulus.m31();
  endfunction

  function automatic void table_words(ref bit [63:0] words [128]);
    qm31_t power;
    power = qm31_one();
    for (int j = 0; j < 32; j++) begin
      words[2*j] = qm31_word(power[0], power[1]);
      words[2*j + 1] = qm31_word(power[2], power[3]);
      power = qm31_mul(power, world_gamma);
    end
    words[64] = qm31_word(power[0], power[1]);
    words[65] = qm31_word(power[2], power[3]);
    for (int k = 0; k < POINTS; k += 2) words[66 + k/2] = qm31_word(world_zinv[k], world_zinv[k + 1]);
  endfunction

  task automatic send_table(int first, int count, bit start = 0);
    bit [63:0] words [128];
    beat_t beat;
    table_words(words);
    send(table_header(first, count, start));
    for (int j = 0; j < count; j++) begin
      for (int w = 0; w < 4; w++) beat[64*w +: 64] = words[first + 4*j + w];
      send(beat);
    end
  endtask

  task automatic send_witness(int first_group, int groups, bit start = 0);
    beat_t beat;
    send(witness_header(first_group, groups, start));
    for (int g = first_group; g < first_group + groups; g++) begin
      beat = '0;
      for (int i = 0; i < 8; i++) beat[32*i +: 32] = {1'b0, world_witness[8*g + i]};
      send(beat);
    end
  endtask

  task automatic send_rows(nz_t rows [$], int max_packet = 1023);
    nonzero_packer packer;
    beat_t beats [$];
    packer = new();
    packer.max_packet = max_packet;
    packer.pack(rows, beats);
    packer_held = packer.held_slots;
    send_all(beats);
  endtask

  function automatic config_t r1cs_config(int rows);
    config_t cfg;
    cfg.rows = rows;
    cfg.q = 2;
    cfg.multisets[0] = multiset(2, 0, 1, 0);
    cfg.multisets[1] = multiset(1, 2, 0, 0);
    cfg.multisets[2] = 8'd0;
    cfg.multisets[3] = 8'd0;
    cfg.constants[0] = 31'd1;
    cfg.constants[1] = P - 31'd1;
    cfg.constants[2] = 31'd0;
    cfg.constants[3] = 31'd0;
    return cfg;
  endfunction

  function automatic config_t random_config(int rows);
    config_t cfg;
    cfg.rows = rows;
    cfg.q = stimulus.range(1, 4);
    for (int i = 0; i < 4; i++) begin
      int degree;
      int idx [3];
      degree = stimulus.range(1, 3);
      for (int d = 0; d < 3; d++) idx[d] = stimulus.below(4);
      cfg.multisets[i] = multiset(degree, idx[0], idx[1], idx[2]);
      cfg.constants[i] = stimulus.m31();
    end
    return cfg;
  endfunction

  function automatic nz_t nonzero(int col, bit [30:0] coef, int matrix, bit row_end);
    nz_t nz;
    nz.col = col[11:0];
    nz.coef = coef;
    nz.matrix = matrix[1:0];
    nz.row_end = row_end;
    return nz;
  endfunction

  function automatic nz_t random_nonzero(int col, int matrix, bit row_end);
    return nonzero(col, stimulus.m31(), matrix, row_end);
  endfunction

  // rows shaped like R1CS: per_matrix nonzeros in each of `matrices` matrices
  function automatic void add_shaped_rows(ref nz_t rows [$], input int count, int per_matrix, int matrices,
                                          int columns);
    for (int r = 0; r < count; r++) begin
      for (int j = 0; j < matrices; j++) begin
        for (int x = 0; x < per_matrix; x++) begin
          rows.push_back(random_nonzero(stimulus.below(columns), j, j == matrices - 1 && x == per_matrix - 1));
        end
      end
    end
  endfunction

  // a row whose nonzeros all sit on one witness bank
  function automatic void add_bank_row(ref nz_t rows [$], input int length, int bank, int matrices);
    for (int x = 0; x < length; x++)
      rows.push_back(random_nonzero(bank + 16 * stimulus.below(MAX_COLUMNS / 16), x % matrices, x == length - 1));
  endfunction

  function automatic void add_random_row(ref nz_t rows [$], input int length, int columns, int matrices);
    for (int x = 0; x < length; x++) begin
      int col;
      col = stimulus.below(columns);
      rows.push_back(random_nonzero(col, stimulus.below(matrices), x == length - 1));
    end
  endfunction

  function automatic void add_empty_row(ref nz_t rows [$], input int columns);
    int col;
    col = stimulus.below(columns);
    rows.push_back(nonzero(col, 31'd0, stimulus.below(4), 1'b1));
  endfunction

  // a complete pass on a small witness range: configuration, the table words
  // it reads, the witness groups it names, the point and its rows
  task automatic send_small_pass(bit start, int rows = 6, int k = -1);
    config_t cfg;
    nz_t nz [$];
    int point;
    int zinv_word;
    point = k;
    if (k < 0) point = stimulus.below(POINTS);
    cfg = random_config(rows);
    send(config_beat(cfg, start));
    send_table(0, (2 * (rows < 32 ? rows : 32) + 3) / 4);
    if (rows > 32) send_table(64, 1);
    zinv_word = 66 + point / 2;
    send_table(zinv_word > 124 ? 124 : zinv_word, 1);
    send_witness(0, 4);
    send(point_beat(point, 0));
    for (int r = 0; r < rows; r++) add_random_row(nz, stimulus.range(1, 5), 32, 4);
    send_rows(nz, stimulus.range(1, 8));
  endtask

  // tests

  // consecutive passes of `cfg.rows` rows, each after a load of the whole
  // witness; from_point counts from the first POINT, else from the first beat
  task automatic measured_passes(config_t cfg, int passes, int per_matrix, int matrices, bit from_point,
                                 string figure, output real rate);
    nz_t nz [$];
    longint nonzeros;
    realtime elapsed;
    int results_before;
    gap_percent = 0;
    credit_percent = 100;
    nonzeros = 0;
    results_before = results_received;
    new_world(1);
    measure_at_point = from_point;
    measure_armed = 1;
    for (int p = 0; p < passes; p++) begin
      if (p == 0) begin
        send(config_beat(cfg, 1));
        send_table(0, 32);
      end else begin
        for (int c = 0; c < MAX_COLUMNS; c++) world_witness[c] = stimulus.m31();
      end
      send_witness(0, 512);
      send(point_beat(stimulus.below(POINTS), 0));
      nz.delete();
      add_shaped_rows(nz, cfg.rows, per_matrix, matrices, MAX_COLUMNS);
      nonzeros += nz.size();
      send_rows(nz);
    end
    settle();
    if (results_received - results_before != passes)
      miss($sformatf("%0d results for %0d passes", results_received - results_before, passes));
    elapsed = last_result_time - measure_start;
    rate = real'(nonzeros) / (real'(LANES) * elapsed / core_period);
    $display("%0d passes of %0d rows of %0d nonzeros, %0d nonzeros in %0.0f core cycles from the first %s", passes,
             cfg.rows, per_matrix * matrices, nonzeros, elapsed / core_period, from_point ? "POINT" : "beat");
    $display("FIGURE %s %0.4f", figure, rate);
  endtask

  // rows of 8 (four nonzeros of each matrix of one multiset of degree 2)
  // counted from the first POINT, then rows of 12 shaped like R1CS
  task automatic test_workload();
    config_t cfg;
    real rate;
    for (int shape = 0; shape < 2; shape++) begin
      if (shape == 0) begin
        cfg.rows = MAX_ROWS;
        cfg.q = 1;
        cfg.multisets[0] = multiset(2, 0, 1, 0);
        cfg.constants[0] = stimulus.m31();
        for (int i = 1; i < 4; i++) begin
          cfg.multisets[i] = 8'd0;
          cfg.constants[i] = 31'd0;
        end
      end else begin
        cfg = r1cs_config(MAX_ROWS);
      end
      measured_passes(cfg, 3, 4, 2 + shape, shape == 0, shape == 0 ? "nz_per_lane_cycle" : "nz_per_lane_cycle_rows12",
                      rate);
      if (shape == 0 && rate < 0.8)
        miss($sformatf("rows of 8 ran at %0.4f nonzeros per lane per cycle, below 0.8", rate));
    end
  endtask

  task automatic test_short_rows();
    real rate;
    measured_passes(r1cs_config(2048), 2, 1, 3, 0, "nz_per_lane_cycle_short", rate);
  endtask

  task automatic run_case(string name);
    int in_file;
    int out_file;
    int lanes;
    int count;
    int expected_count;
    string line;
    string in_path;
    string out_path;
    beat_t case_in [0:8191];
    out_beat_t case_out [0:1023];

    in_path = {"tests/cases/", name, "_in.hex"};
    out_path = {"tests/cases/", name, "_out.hex"};
    in_file = $fopen(in_path, "r");
    if (in_file == 0) begin
      $display("case %s: no file %s", name, in_path);
      return;
    end
    out_file = $fopen(out_path, "r");
    if (out_file == 0) begin
      $fclose(in_file);
      miss($sformatf("case %s has no %s", name, out_path));
      return;
    end

    lanes = -1;
    count = 0;
    while ($fgets(line, in_file)) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        for (int i = 0; i + 7 < line.len(); i++) begin
          if (line.substr(i, i + 7) == "LANES = ") lanes = line.substr(i + 8, line.len() - 1).atoi();
        end
      end else if (line.len() > 8) begin
        count++;
      end
    end
    $fclose(in_file);
    expected_count = 0;
    while ($fgets(line, out_file)) begin
      if (!(line.len() >= 2 && line.substr(0, 1) == "//") && line.len() > 8) expected_count++;
    end
    $fclose(out_file);
    if (lanes != LANES) begin
      miss($sformatf("case %s was written for LANES = %0d, the design has %0d", name, lanes, LANES));
      return;
    end
    if (count == 0 || count > 8192 || expected_count > 1024) begin
      miss($sformatf("case %s has %0d beats in and %0d out", name, count, expected_count));
      return;
    end
    $readmemh(in_path, case_in, 0, count - 1);
    if (expected_count > 0) $readmemh(out_path, case_out, 0, expected_count - 1);

    file_results.delete();
    file_statuses.delete();
    for (int i = 0; i < expected_count; i++) begin
      if (case_out[i][31]) file_statuses.push_back(case_out[i]);
      else file_results.push_back(case_out[i]);
    end
    $display("case %s: %0d beats in, %0d results and %0d status beats expected", name, count,
             file_results.size(), file_statuses.size());

    link_reset(1);
    for (int i = 0; i < count; i++) send(case_in[i]);
    file_compare = 1;
    settle();
    file_compare = 0;
    if (file_results.size() > 0 || file_statuses.size() > 0)
      miss($sformatf("case %s: %0d results and %0d status beats of the case file never came", name,
                     file_results.size(), file_statuses.size()));
  endtask

  task automatic test_model();
    string names [4];
    int ran;
    names = '{"sequence", "full_slice", "window", "malformed"};
    gap_percent = 10;
    credit_percent = 70;
    ran = 0;
    foreach (names[i]) begin
      run_case(names[i]);
      ran++;
    end
    if (results_received == 0 && statuses_received == 0) miss("no known-answer case ran");
  endtask

  // rows that complete out of order on a lane, and operands that
  // must come from the bank that was issued
  task automatic test_order();
    nz_t nz [$];
    config_t cfg;
    int pair;
    gap_percent = 5;
    new_world(1);

    // a long row on one bank, then a one-nonzero row on another, for every pair
    cfg = random_config(512);
    send(config_beat(cfg, 1));
    send_table(0, 32);
    send_witness(0, 512);
    send(point_beat(stimulus.below(POINTS), 0));
    for (int r = 0; r < 512; r++) begin
      pair = ((r / LANES) / 2) * LANES + r % LANES;
      if ((r / LANES) % 2 == 0) add_bank_row(nz, stimulus.range(4, 12), (pair / 16) % 16, 4);
      else add_bank_row(nz, 1, pair % 16, 4);
    end
    send_rows(nz);
    settle();

    // rows on one bank each, banks in turn, and rows that touch all sixteen
    nz.delete();
    cfg = random_config(300);
    send(config_beat(cfg, 0));
    send(point_beat(stimulus.below(POINTS), 0));
    for (int r = 0; r < 300; r++) begin
      if (r % 7 == 3) begin
        for (int b = 0; b < 16; b++)
          nz.push_back(random_nonzero(((b * 5) % 16) + 16 * stimulus.below(256), b % 4, b == 15));
      end else begin
        add_bank_row(nz, stimulus.range(1, 12), (r * 3) % 16, 4);
      end
    end
    send_rows(nz, 100);
    settle();

    // short rows on late banks behind long rows, with empty rows
    nz.delete();
    cfg = random_config(257);
    send(config_beat(cfg, 0));
    send(point_beat(stimulus.below(POINTS), 0));
    for (int r = 0; r < 257; r++) begin
      case (stimulus.below(4))
        0: begin
          int length;
          length = stimulus.range(10, 16);
          add_bank_row(nz, length, stimulus.below(16), 4);
        end
        1: add_bank_row(nz, 1, stimulus.below(16), 4);
        2: add_empty_row(nz, MAX_COLUMNS);
        default: add_random_row(nz, stimulus.range(1, 3), MAX_COLUMNS, 4);
      endcase
    end
    send_rows(nz, 37);
    settle();
  endtask

  // unequal rows at the row window
  task automatic unequal_rows_pass(int rows, int long_length, int short_length, bit [3:0] long_lanes);
    nz_t nz [$];
    config_t cfg;
    int reachable;
    cfg = random_config(rows);
    send(config_beat(cfg, 0));
    send(point_beat(stimulus.below(POINTS), 0));
    for (int r = 0; r < rows; r++) begin
      if (long_lanes[r % LANES]) add_random_row(nz, long_length, MAX_COLUMNS, 4);
      else add_random_row(nz, short_length, MAX_COLUMNS, 4);
    end
    window_max_lead = 0;
    send_rows(nz, 255);
    settle();

    // a lane never leads the open row by a multiple of LANES, so the
    // largest lead that the window admits is the last such value up to 16
    reachable = ROW_WINDOW;
    while (reachable % LANES == 0) reachable--;
    if (window_max_lead != reachable || packer_held == 0)
      miss($sformatf("the pass led by %0d rows with %0d held slots, not at the window (%0d)", window_max_lead,
                     packer_held, reachable));
  endtask

  task automatic test_window();
    gap_percent = 0;
    credit_percent = 80;
    new_world(1);
    send(config_beat(r1cs_config(1), 1));
    send_table(0, 32);
    send_witness(0, 512);
    unequal_rows_pass(256, 20, 3, 4'b0101);
    unequal_rows_pass(250, 20, 3, 4'b1010);
    unequal_rows_pass(201, 24, 1, 4'b0001);
    unequal_rows_pass(160, 30, 2, 4'b0110);
  endtask

  // core_rst_n alone

  task automatic partial_pass(int rows, int beats_to_send);
    nz_t nz [$];
    nonzero_packer packer;
    beat_t beats [$];
    send(config_beat(random_config(rows), 0));
    send(point_beat(stimulus.below(POINTS), 0));
    for (int r = 0; r < rows; r++) add_random_row(nz, stimulus.range(1, 6), 32, 4);
    packer = new();
    packer.pack(nz, beats);
    for (int i = 0; i < beats_to_send && i < beats.size(); i++) send(beats[i]);
  endtask

  function automatic beat_t junk_payload();
    beat_t beat;
    for (int i = 0; i < 4; i++) beat[64*i +: 64] = stimulus.next();
    beat[255] = 1'b0;
    return beat;
  endfunction

  task automatic test_core_reset();
    int planned;
    gap_percent = 10;
    new_world(1);
    send_small_pass(1, 40);
    settle();

    // mid-pass and mid-packet with the inbound FIFO drained, so the count of
    // discarded beats is exact
    planned = 0;
    for (int round = 0; round < 3; round++) begin
      partial_pass(64, 9);
      wait_drained();
      fab_cycles(stimulus.range(0, 40));
      #(0.001 * stimulus.below(900));
      send_pause = 1;
      case (round)
        0: begin
          send(junk_payload());
          send(junk_payload());
          core_reset();
        end
        1: begin
          // three beats on credits held from before the reset
          for (int i = 0; i < 3; i++) send(junk_payload());
          send(witness_header(7, 2, 0));
          send(junk_payload());
          send(junk_payload());
          fork
            core_reset();
            begin
              fab_cycles(3);
              send_pause = 0;
              while (send_queue.size() > 0) @(posedge fab_clk);
              send_pause = 1;
            end
          join
          send(junk_payload());
        end
        default: core_reset();
      endcase
      if (round != 2) planned++;

      // the first beat goes in the first fabric cycle after the release
      send_small_pass(1, stimulus.range(1, 40));
      send_pause = 0;
      settle();
    end
    if (model.status_counts[DISCARD_RESET] != planned)
      miss($sformatf("%0d DISCARD_RESET beats expected by the bench, %0d planned",
                     model.status_counts[DISCARD_RESET], planned));

    // the reset's start swept over the cycles of an inbound packet and its
    // crossing; the beats still in the FIFO make the count a range
    for (int offset = 0; offset < 28; offset++) begin
      longint first;
      gap_percent = 0;
      first = beats_sent;
      send_witness(100, 6);
      wait_first_send(first);
      fab_cycles(offset);
      #(0.001 * stimulus.below(900));
      send_pause = 1;
      send(junk_payload());
      core_reset();
      send_small_pass(1, stimulus.range(1, 12));
      send_pause = 0;
      settle();
    end

    waiting_header();
  endtask

  // a header that waits behind a running pass

  localparam int WAITING_BEATS = 7;
  localparam int LONG_ROW = 400;
  localparam int WAIT_SAMPLE = 300;
  localparam int RESULT_CREDIT_GRACE = 4;

  // one row of LONG_ROW nonzeros a lane, all on one witness column, so that
  // every lane waits for the same bank and runs long after the decoder has
  // passed the last beat; a CONFIG and six payload beats follow at once
  task automatic long_pass_with_waiting_header();
    nz_t nz [$];
    int column;
    column = stimulus.below(MAX_COLUMNS);
    send(config_beat(random_config(LANES), 0));
    send_table(0, 32);
    send_witness(column / 8, 1);
    send(point_beat(stimulus.below(POINTS), 0));
    for (int r = 0; r < LANES; r++) begin
      for (int x = 0; x < LONG_ROW; x++) nz.push_back(random_nonzero(column, stimulus.below(4), x == LONG_ROW - 1));
    end
    send_rows(nz);
    send(config_beat(random_config(LANES), 0));
    for (int i = 0; i < WAITING_BEATS - 1; i++) send(junk_payload());
  endtask

  // from the last nonzero beat on, every beat sent behind it keeps its
  // credit until the pass's result is out; with until_result at 0 the task
  // returns WAIT_SAMPLE cycles after the last beat, for a reset
  task automatic watch_waiting_credits(bit until_result);
    int results_before;
    int behind;
    int idle;
    int early;
    int early_cycles [$];
    results_before = results_received;
    while (send_queue.size() > WAITING_BEATS) @(negedge fab_clk);
    idle = 0;
    while (results_received == results_before) begin
      @(negedge fab_clk);
      behind = WAITING_BEATS - send_queue.size();
      early_cycles.push_back(behind - (IN_DEPTH - in_credits));
      if (send_queue.size() == 0) idle++;
      if (idle == WAIT_SAMPLE) begin
        $display("waiting header: %0d beats uncredited %0d cycles after the last beat, %0d expected",
                 IN_DEPTH - in_credits, WAIT_SAMPLE, WAITING_BEATS);
        if (IN_DEPTH - in_credits != WAITING_BEATS)
          miss($sformatf("%0d beats uncredited while the pass runs, expected the waiting header and the %0d behind it",
                         IN_DEPTH - in_credits, WAITING_BEATS - 1));
        if (!until_result) return;
      end
      if (idle > 20000) begin
        miss("no result of the long pass after 20000 cycles");
        return;
      end
    end
    if (idle < WAIT_SAMPLE)
      miss($sformatf("the long pass ended %0d cycles after the last beat, before the header's wait was seen", idle));

    // a credit may cross a few cycles ahead of the result beat
    early = 0;
    for (int i = 0; i + RESULT_CREDIT_GRACE < early_cycles.size(); i++)
      if (early_cycles[i] > early) early = early_cycles[i];
    if (early > 0)
      miss($sformatf("%0d credits of the waiting header and the beats behind it came back before the result", early));
    wait_drained();
    $display("waiting header: result %0d cycles after the last beat, every credit back after it", idle);
  endtask

  task automatic waiting_header();
    longint received;
    longint sent;
    int uncredited;
    int consumed;
    int expected;
    gap_percent = 0;
    credit_percent = 100;
    new_world(1);
    for (int round = 0; round < 3; round++) begin
      if (round < 2) begin
        // the credits come back once the result is out, or core_rst_n alone
        // acts while they wait
        long_pass_with_waiting_header();
        watch_waiting_credits(round == 0);
        uncredited = IN_DEPTH - in_credits;
        expected = WAITING_BEATS;
      end else begin
        // the decoder stopped by a full outbound FIFO with every inbound
        // credit used: BAD_HEADER beats fill the fabric's buffer and the FIFO
        credit_hold = 0;
        while (out_outstanding > 0) @(posedge fab_clk);
        credit_hold = 1;
        received = beats_received;
        sent = beats_sent;
        for (int i = 0; i < 2 * OUT_DEPTH + IN_DEPTH + 8; i++) send(header_beat(4'(stimulus.range(6, 15)), 0, 1'b0));
        wait_inbound_still();
        send_queue.delete();
        uncredited = IN_DEPTH - in_credits;
        consumed = int'(beats_sent - sent) - uncredited;
        expected = IN_DEPTH;
        if (beats_received - received != OUT_DEPTH || uncredited != IN_DEPTH || consumed < 2 * OUT_DEPTH)
          miss($sformatf("with outbound credits withheld: %0d beats out, %0d inbound beats taken and %0d uncredited",
                         beats_received - received, consumed, uncredited));

        // the four in the outbound FIFO stay, a status still in the decoder
        // is lost, and the beats not yet parsed are discarded
        if (consumed >= 2 * OUT_DEPTH) model.forget_statuses(uncredited + consumed - 2 * OUT_DEPTH);
      end
      if (round == 0) continue;

      // the count is the beats left uncredited and those sent before the
      // header with S, three of them after the long pass
      send_pause = 1;
      if (round == 1) begin
        send(junk_payload());
        send(witness_header(3, 2, 0));
        send(junk_payload());
        expected += 3;
      end
      send(config_beat(random_config(LANES), 1));
      core_reset(round == 2, 1);
      send_pause = 0;
      wait_inbound_still();
      if (round == 2 && (in_credits != IN_DEPTH || beats_received - received != OUT_DEPTH))
        miss($sformatf("after the reset: %0d inbound beats uncredited, %0d beats out, expected 0 and %0d",
                       IN_DEPTH - in_credits, beats_received - received, OUT_DEPTH));
      credit_hold = 0;
      settle();
      $display("waiting header: DISCARD_RESET count %0d after a reset with %0d beats uncredited, %0d expected",
               last_discard_count, uncredited, expected);
      if (last_discard_count != expected)
        miss($sformatf("DISCARD_RESET count %0d after a reset with %0d beats uncredited, expected %0d",
                       last_discard_count, uncredited, expected));
    end
  endtask

  // fab_rst_n alone

  task automatic tiny_pass(int k, bit start = 0);
    send(point_beat(k, start));
    send(header_beat(TYPE_NONZERO, 1, 1'b0));
    send({192'd0, slot_bits(random_nonzero(stimulus.below(32), 0, 1'b1))});
  endtask

  task automatic test_link_reset();
    int results_before;
    config_t cfg;
    gap_percent = 10;
    new_world(1);
    send_small_pass(1, 40);
    settle();

    // mid-pass and mid-packet, then sixteen beats back to back after the wait
    for (int round = 0; round < 3; round++) begin
      partial_pass(64, 12);
      fab_cycles(stimulus.range(5, 60));
      #(0.001 * stimulus.below(900));
      reset_junk = (round != 0);
      link_reset(0);
      reset_junk = 0;
      gap_percent = 0;
      send_small_pass(1, 3, 0);
      wait_drained();
      gap_percent = 10;
      settle();
    end

    // both FIFOs hold beats: results wait for credits, and the decoder has
    // stopped behind the full outbound FIFO
    credit_hold = 0;
    while (out_outstanding > 0) @(posedge fab_clk);
    credit_hold = 1;
    cfg = random_config(1);
    send(config_beat(cfg, 0));
    send_table(0, 1);
    send_table(68, 1);
    send_witness(0, 4);
    for (int i = 0; i < 12; i++) tiny_pass(5);
    for (int i = 0; i < 5; i++) send(junk_payload());
    send(point_beat(5, 0));
    fab_cycles(1500);
    if (results_received == 0 || out_outstanding != OUT_DEPTH || in_credits == IN_DEPTH)
      miss($sformatf("with credits withheld: %0d beats outstanding, %0d inbound credits", out_outstanding,
                     in_credits));
    reset_junk = 1;
    link_reset(0);
    reset_junk = 0;
    fab_cycles(1000);

    // four outbound credits and no more after the release
    results_before = results_received;
    send_small_pass(1, 3);
    for (int i = 0; i < 5; i++) send_small_pass(0, 2);
    wait_drained();
    fab_cycles(1500);
    if (results_received != results_before + OUT_DEPTH)
      miss($sformatf("%0d results on the credits of the release, expected %0d", results_received - results_before,
                     OUT_DEPTH));
    credit_hold = 0;
    settle();

    // the reset's start swept over the cycles of an inbound packet
    for (int offset = 0; offset < 20; offset++) begin
      longint first;
      gap_percent = 0;
      first = beats_sent;
      send_witness(100, 6);
      wait_first_send(first);
      fab_cycles(offset);
      #(0.001 * stimulus.below(900));
      link_reset(0);
      send_small_pass(1, stimulus.range(1, 12));
      settle();
    end
  endtask

  // both resets together

  task automatic test_both_resets();
    realtime started;
    int span;
    gap_percent = 0;
    credit_percent = 100;
    new_world(1);

    // from the start state of the power-on reset
    send_small_pass(1, 8);
    settle();

    // mid-pass and mid-packet
    for (int round = 0; round < 2; round++) begin
      partial_pass(64, 10);
      fab_cycles(stimulus.range(2, 30));
      #(0.001 * stimulus.below(900));
      link_reset(1);
      send_small_pass(1, stimulus.range(1, 40));
      settle();
    end

    // span of an inbound transfer, from its first beat to its last credit
    begin
      longint first;
      first = beats_sent;
      send_witness(100, 2);
      wait_first_send(first);
      started = $realtime;
      wait_drained();
      span = int'(($realtime - started) / (FAB_HIGH + FAB_LOW)) + 3;
      settle();
    end
    $display("inbound transfer: %0d fabric cycles swept", span);
    for (int offset = 0; offset < span; offset++) begin
      longint first;
      first = beats_sent;
      send_witness(100, 2);
      wait_first_send(first);
      fab_cycles(offset);
      #(0.001 * stimulus.below(900));
      link_reset(1);
      send_small_pass(1, stimulus.range(1, 6));
      settle();
    end

    // span of an outbound transfer, from the pass's last beat to its result
    begin
      int results_before;
      results_before = results_received;
      send_small_pass(0, 4);
      wait_sent();
      started = $realtime;
      while (results_received == results_before) @(posedge fab_clk);
      span = int'(($realtime - started) / (FAB_HIGH + FAB_LOW)) + 4;
      settle();
    end
    $display("outbound transfer: %0d fabric cycles swept", span);
    for (int offset = 0; offset < span; offset++) begin
      send_small_pass(0, 4);
      wait_sent();
      fab_cycles(offset);
      #(0.001 * stimulus.below(900));
      link_reset(1);
      send_small_pass(1, stimulus.range(1, 6));
      settle();
    end
  endtask

  // malformed and unexpected input

  function automatic beat_t with_junk(beat_t header, int first_unused);
    for (int b = first_unused; b < 240; b++) header[b] = stimulus.chance(50);
    return header;
  endfunction

  // fills the slots of lanes that have their quota of rows with valid junk,
  // and sets the ignored bits of every slot
  function automatic void spoil_slots(ref beat_t payload [$], input int rows);
    int quota [LANES];
    int done [LANES];
    for (int l = 0; l < LANES; l++) begin
      quota[l] = (rows > l) ? (rows - l + LANES - 1) / LANES : 0;
      done[l] = 0;
    end
    foreach (payload[i]) begin
      for (int l = 0; l < LANES; l++) begin
        bit [63:0] slot;
        slot = payload[i][64*l +: 64];
        if (slot[46]) begin
          if (slot[45]) done[l]++;
          slot[62:47] = 16'(stimulus.next());
        end else begin
          bit [63:0] junk;
          junk = stimulus.next();
          slot = {1'b0, junk[62:47], done[l] >= quota[l] && junk[63], junk[45:0]};
        end
        payload[i][64*l +: 64] = slot;
      end
    end
  endfunction

  task automatic send_bad(beat_t header);
    send(header);
    for (int j = 0; j < int'(header[249:240]); j++) send(junk_payload());
  endtask

  // A pass takes its last row while the decoder still holds a status beat that the
  // full outbound path cannot take, and payload beats of its packet are still to come.
  // The pass after it reads the table and witness again without a new write, so beats
  // that were not discarded show in its result.
  task automatic completion_behind_status(bit cut_packet);
    nz_t nz [$];
    nonzero_packer packer;
    beat_t payload [$];
    int count;
    int cut;
    int received;
    int no_pass_before;

    // every earlier beat out and every outbound credit back
    credit_hold = 0;
    settle();
    while (out_outstanding > 0) @(posedge fab_clk);
    credit_hold = 1;
    received = beats_received;
    no_pass_before = model.status_counts[NO_PASS];

    world_gamma = stimulus.qm31();
    for (int k = 0; k < POINTS; k++) world_zinv[k] = stimulus.m31();
    send_table(0, 32);
    send(config_beat(random_config(20), 0));

    // four status beats on the link's credits and four in the outbound FIFO
    for (int i = 0; i < 2 * OUT_DEPTH; i++) begin
      int unknown_type;
      int length;
      unknown_type = stimulus.range(6, 15);
      length = stimulus.below(3);
      case (i % 3)
        0: send_bad(header_beat(4'(unknown_type), length, 0));
        1: send_bad(point_beat(124 + stimulus.below(4), 0));
        default: send_bad(table_header(stimulus.range(1, 127), 32, 0));
      endcase
    end

    // the ninth stays with the decoder: a stray beat reported when the NONZERO
    // header arrives, or a NONZERO packet cut by the next one
    send(point_beat(stimulus.below(POINTS), 0));
    if (!cut_packet) send(junk_payload());
    for (int r = 0; r < 20; r++) add_random_row(nz, stimulus.range(1, 6), MAX_COLUMNS, 4);
    packer = new();
    packer.max_packet = 0;
    packer.pack(nz, payload);
    count = payload.size();
    cut = 0;
    if (cut_packet) begin
      cut = count / 2;
      send(header_beat(TYPE_NONZERO, count + 4, 0));
      for (int i = 0; i < cut; i++) send(payload[i]);
    end
    send(header_beat(TYPE_NONZERO, count - cut + 3, 0));
    for (int i = cut; i < count; i++) send(payload[i]);
    for (int i = 0; i < 3; i++) send(junk_payload());

    // the next pass on the same table and witness
    nz.delete();
    send(config_beat(random_config(40), 0));
    send(point_beat(stimulus.below(POINTS), 0));
    for (int r = 0; r < 40; r++) add_random_row(nz, stimulus.range(1, 6), MAX_COLUMNS, 4);
    send_rows(nz, stimulus.range(4, 40));

    // ten status beats and two results do not fit, so the decoder must have stopped
    wait_inbound_still();
    if (beats_received - received != OUT_DEPTH || in_credits == IN_DEPTH)
      miss($sformatf("with outbound credits withheld: %0d beats left, expected %0d, and %0d inbound beats held",
                     beats_received - received, OUT_DEPTH, IN_DEPTH - in_credits));
    credit_hold = 0;
    settle();
    if (model.status_counts[NO_PASS] != no_pass_before + 1)
      miss($sformatf("%0d NO_PASS beats expected by the bench after the last row, 1 planned",
                     model.status_counts[NO_PASS] - no_pass_before));
  endtask

  task automatic test_malformed();
    config_t good;
    config_t bad;
    nz_t nz [$];
    nonzero_packer packer;
    beat_t payload [$];
    beat_t beat;
    int point;
    int count;
    int cut;
    gap_percent = 10;
    new_world(1);
    good = random_config(20);
    point = 17;
    send(config_beat(good, 1));
    send_table(0, 32);
    send_witness(0, 512);
    send(point_beat(point, 0));
    for (int r = 0; r < 20; r++) add_random_row(nz, stimulus.range(1, 6), MAX_COLUMNS, 4);
    send_rows(nz);

    // stray beats after the pass, then malformed headers
    for (int i = 0; i < 3; i++) send(junk_payload());
    send_bad(header_beat(4'd0, 2, 0));
    send_bad(header_beat(4'd6, 0, 0));
    send_bad(header_beat(4'd15, 1, 1));
    send_bad(with_junk(header_beat(4'd9, 3, 0), 0));
    bad = random_config(20);
    send_bad(config_beat(bad, 0) | (256'd1 << 240));
    bad.rows = 0;
    send_bad(config_beat(bad, 0));
    bad.rows = 4097;
    send_bad(config_beat(bad, 0));
    bad.rows = 8191;
    send_bad(config_beat(bad, 0));
    bad.rows = 20;
    bad.q = 0;
    send_bad(config_beat(bad, 0));
    bad.q = 5;
    send_bad(config_beat(bad, 0));
    bad.q = 7;
    send_bad(config_beat(bad, 0));
    bad.q = 3;
    bad.multisets[2][7:6] = 2'd0;
    send_bad(config_beat(bad, 0));
    bad.q = 1;
    bad.multisets[0][7:6] = 2'd0;
    send_bad(config_beat(bad, 0));
    send_bad(table_header(126, 1, 0));
    send_bad(table_header(100, 8, 0));
    send_bad(table_header(0, 33, 0));
    send_bad(witness_header(511, 2, 0));
    send_bad(witness_header(505, 8, 0));
    send_bad(point_beat(3, 0) | (256'd2 << 240));
    send_bad(point_beat(124, 0));
    send_bad(point_beat(127, 0));

    // NONZERO packets outside a pass
    send_bad(header_beat(TYPE_NONZERO, 3, 0));
    send_bad(header_beat(TYPE_NONZERO, 0, 0));

    // a header inside a payload that is being discarded
    send(table_header(127, 2, 0));
    send(junk_payload());

    // the earlier pass again: nothing above may have changed its inputs
    send(point_beat(point, 0));
    send_rows(nz);
    settle();

    // cut TABLE and WITNESS writes, read by the next pass
    world_gamma = stimulus.qm31();
    for (int c = 0; c < 16; c++) world_witness[c] = stimulus.m31();
    begin
      bit [63:0] words [128];
      table_words(words);
      send(table_header(0, 8, 0));
      // bits 31 and 63 of table words are ignored, but bit 255 of a beat marks a header
      for (int w = 0; w < 12; w++) words[w] |= {w % 4 != 3, 31'd0, 1'b1, 31'd0};
      for (int j = 0; j < 3; j++) send({words[4*j + 3], words[4*j + 2], words[4*j + 1], words[4*j]});
      send(witness_header(0, 5, 0));
      for (int g = 0; g < 2; g++) begin
        beat = '0;
        for (int i = 0; i < 8; i++) begin
          bit ignored;
          ignored = stimulus.chance(50);
          beat[32*i +: 32] = {i < 7 && ignored, world_witness[8*g + i]};
        end
        send(beat);
      end
    end
    send_table(12, 13);
    send_table(64, 1);
    send_table(66, 15);

    // a pass whose packets are cut and interleaved with a stray beat and an
    // unknown header, with payload beats after the last row
    good = random_config(45);
    send(with_junk(config_beat(good, 1), 172));
    send(with_junk(point_beat(point + 1, 1), 7));
    nz.delete();
    for (int r = 0; r < 45; r++) add_random_row(nz, stimulus.range(1, 7), 16, 4);
    packer = new();
    packer.max_packet = 0;
    packer.pack(nz, payload);
    spoil_slots(payload, 45);
    count = payload.size();
    cut = count / 3;
    send(with_junk(header_beat(TYPE_NONZERO, count, 0), 0));
    for (int i = 0; i < cut; i++) send(payload[i]);
    send(header_beat(TYPE_NONZERO, count - cut + 5, 0));
    for (int i = cut; i < 2 * cut; i++) send(payload[i]);
    send(header_beat(4'd12, 0, 0));
    send({192'd0, 64'(stimulus.next()) & ~(64'd1 << 46) & ~(64'd1 << 63)});
    send(header_beat(TYPE_NONZERO, count - 2 * cut + 2, 0));
    for (int i = 2 * cut; i < count; i++) send(payload[i]);
    send(junk_payload());
    send(junk_payload());

    // a NONZERO header once the pass has all its rows
    send_bad(header_beat(TYPE_NONZERO, 2, 0));

    // the last row taken while the status path is full
    completion_behind_status(0);
    completion_behind_status(1);

    // beats after a reset up to the header with S
    wait_drained();
    wait_outputs();
    send_pause = 1;
    send(junk_payload());
    send(witness_header(3, 2, 0));
    send(junk_payload());
    send(junk_payload());
    send(config_beat(good, 0));
    core_reset();
    send_small_pass(1, 30);
    send_pause = 0;
    settle();

    if (model.status_counts[STRAY] < 2 || model.status_counts[BAD_HEADER] < 21 ||
        model.status_counts[TRUNCATED] < 4 || model.status_counts[NO_PASS] < 4 ||
        model.status_counts[DISCARD_RESET] != 1)
      miss($sformatf("status beats planned but not caused: STRAY %0d BAD_HEADER %0d TRUNCATED %0d NO_PASS %0d DISCARD_RESET %0d",
                     model.status_counts[STRAY], model.status_counts[BAD_HEADER], model.status_counts[TRUNCATED],
                     model.status_counts[NO_PASS], model.status_counts[DISCARD_RESET]));
  endtask

  // limits of the shape and of the field

  task automatic test_limits();
    config_t cfg;
    nz_t nz [$];
    int sizes [8];
    gap_percent = 5;
    new_world(1);

    // m = 1 and n = 1: lanes above 0 get no row
    world_witness[0] = P - 31'd1;
    world_zinv[0] = P - 31'd1;
    cfg.rows = 1;
    cfg.q = 1;
    cfg.multisets[0] = multiset(1, 0, 0, 0);
    cfg.constants[0] = P - 31'd1;
    for (int i = 1; i < 4; i++) begin
      cfg.multisets[i] = 8'd0;
      cfg.constants[i] = 31'd0;
    end
    send(config_beat(cfg, 1));
    send_table(0, 1);
    send_table(66, 1);
    send_witness(0, 1);
    send(point_beat(0, 0));
    nz.push_back(nonzero(0, P - 31'd1, 0, 1'b1));
    send_rows(nz);
    settle();

    // the full witness and table, with p - 1, 0 and 2^31 - 1 in them
    world_gamma = '{P - 31'd1, 31'd0, P - 31'd1, 31'd1};
    for (int c = 0; c < MAX_COLUMNS; c++) begin
      case (stimulus.below(8))
        0: world_witness[c] = P - 31'd1;
        1: world_witness[c] = 31'd0;
        2: world_witness[c] = P;
        default: world_witness[c] = stimulus.m31();
      endcase
    end
    world_witness[0] = P - 31'd1;
    world_witness[MAX_COLUMNS - 1] = P - 31'd1;
    world_zinv[123] = P - 31'd1;
    send_table(0, 32);
    send_witness(0, 512);

    // rows around the lane count and the group of 32
    sizes = '{2, 3, 5, 31, 32, 33, 64, 65};
    foreach (sizes[i]) begin
      nz.delete();
      cfg = random_config(sizes[i]);
      send(config_beat(cfg, 0));
      if (i == 0) send(point_beat(1, 0));
      else send(point_beat(stimulus.below(POINTS), 0));
      for (int r = 0; r < sizes[i]; r++) add_random_row(nz, stimulus.range(1, 5), MAX_COLUMNS, 4);
      send_rows(nz, stimulus.range(1, 20));
    end
    settle();

    // t = 4, q = 4 of degree 3 with repeated matrices, m = 4096, k = 123
    cfg.rows = MAX_ROWS;
    cfg.q = 4;
    cfg.multisets[0] = multiset(3, 0, 0, 0);
    cfg.multisets[1] = multiset(3, 1, 2, 2);
    cfg.multisets[2] = multiset(3, 3, 3, 1);
    cfg.multisets[3] = multiset(3, 2, 0, 3);
    cfg.constants[0] = P - 31'd1;
    cfg.constants[1] = P;
    cfg.constants[2] = 31'd1;
    cfg.constants[3] = stimulus.m31();
    send(config_beat(cfg, 0));
    send(point_beat(123, 0));
    nz.delete();
    for (int r = 0; r < MAX_ROWS; r++) begin
      int length;
      length = stimulus.range(1, 4);
      for (int x = 0; x < length; x++) begin
        int col;
        bit [30:0] coef;
        case (stimulus.below(6))
          0: col = 0;
          1: col = MAX_COLUMNS - 1;
          default: col = stimulus.below(MAX_COLUMNS);
        endcase
        case (stimulus.below(6))
          0: coef = P - 31'd1;
          1: coef = 31'd0;
          2: coef = P;
          default: coef = stimulus.m31();
        endcase
        nz.push_back(nonzero(col, coef, (r + x) % 4, x == length - 1));
      end
    end
    send_rows(nz);
    settle();
  endtask

  // the next pass's inputs straight behind the last nonzero beat
  task automatic test_next_pass();
    gap_percent = 0;
    credit_percent = 90;
    new_world(1);
    send(config_beat(random_config(8), 1));
    for (int p = 0; p < 5; p++) begin
      nz_t nz [$];
      int rows;
      rows = stimulus.range(150, 260);
      new_world(1);
      case (p % 3)
        0: begin
          send(config_beat(random_config(rows), 0));
          send_table(0, 32);
          send_witness(0, 512);
        end
        1: begin
          send_witness(0, 512);
          send(config_beat(random_config(rows), 0));
          send_table(0, 32);
        end
        default: begin
          send_table(0, 32);
          send_witness(0, 512);
          send(config_beat(random_config(rows), 0));
        end
      endcase
      send(point_beat(stimulus.below(POINTS), 0));
      for (int r = 0; r < rows; r++) add_random_row(nz, stimulus.range(1, 12), MAX_COLUMNS, 4);
      send_rows(nz, 97);
    end
    settle();
  endtask

  // results held in the outbound FIFO through a core reset, and
  // the four outbound credits of the release with no pulse at all
  task automatic test_held_results();
    gap_percent = 5;
    credit_hold = 1;
    new_world(1);
    send_small_pass(1, 10);
    for (int i = 0; i < 3; i++) send_small_pass(0, 10);
    wait_drained();
    wait_outputs();
    if (results_received != OUT_DEPTH || out_credit_pulses != 0)
      miss($sformatf("%0d results on the initial credits after %0d credit pulses", results_received,
                     out_credit_pulses));

    send_small_pass(0, 12);
    send_small_pass(0, 7);
    wait_drained();
    fab_cycles(3000);
    if (results_received != OUT_DEPTH || model.results.size() != 2)
      miss($sformatf("%0d results came out with no credit, %0d held", results_received - OUT_DEPTH,
                     model.results.size()));

    core_reset(1);
    send_small_pass(1, 9);
    wait_drained();
    fab_cycles(500);
    credit_hold = 0;
    settle();
    if (results_received != OUT_DEPTH + 3)
      miss($sformatf("%0d results after the credits came back, expected %0d", results_received, OUT_DEPTH + 3));
  endtask

  // main

  initial begin : watchdog
    #150000;
    miss("watchdog: the run did not end within 150 us");
    end_run();
  end

  initial begin : main
    bit [63:0] hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("miss_limit=%d", miss_limit));

    // a function call given straight to new arrives as 0 in Verilator 5.046
    hash = run_hash();
    stimulus = new(hash);
    hash = hash ^ 64'h5eed_5eed_5eed_5eed;
    timing = new(hash);
    model = new();
    for (int l = 0; l < LANES; l++) window_lane_row[l] = l;
    in_valid = 1'b0;
    in_data = '0;
    out_credit = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "short_rows": test_short_rows();
      "model": test_model();
      "order": test_order();
      "window": test_window();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "both_resets": test_both_resets();
      "malformed": test_malformed();
      "limits": test_limits();
      "next_pass": test_next_pass();
      "held_results": test_held_results();
      default: miss($sformatf("no run named '%s'", test_name));
    endcase
    credit_hold = 0;
    settle();
    fab_cycles(200);
    if (model.mandatory_pending() > 0) miss("expected beats never came");
    end_run();
  end

endmodule
