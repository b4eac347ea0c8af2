package cqe_tb_pkg;

  localparam int LANES = cqe_pkg::LANES;
  localparam bit [30:0] P = 31'h7fff_ffff;
  localparam int ROW_WINDOW = 16;
  localparam int IN_DEPTH = 16;
  localparam int OUT_DEPTH = 4;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_COLUMNS = 4096;
  localparam int POINTS = 124;

  // packet types
  localparam bit [3:0] TYPE_CONFIG = 4'd1;
  localparam bit [3:0] TYPE_TABLE = 4'd2;
  localparam bit [3:0] TYPE_WITNESS = 4'd3;
  localparam bit [3:0] TYPE_NONZERO = 4'd4;
  localparam bit [3:0] TYPE_POINT = 4'd5;

  // status codes
  localparam bit [3:0] DISCARD_RESET = 4'd1;
  localparam bit [3:0] STRAY = 4'd2;
  localparam bit [3:0] BAD_HEADER = 4'd3;
  localparam bit [3:0] TRUNCATED = 4'd4;
  localparam bit [3:0] NO_PASS = 4'd5;

  typedef bit [255:0] beat_t;
  typedef bit [127:0] out_beat_t;
  typedef bit [3:0][30:0] qm31_t;

  typedef struct packed {
    bit row_end;
    bit [1:0] matrix;
    bit [30:0] coef;
    bit [11:0] col;
  } nz_t;

  typedef struct {
    bit [6:0] k;
    int rows;
    int q;
    bit [7:0] multisets [4];
    bit [30:0] constants [4];
  } config_t;

  typedef struct {
    out_beat_t beat;
    bit is_status;
    int id;
    bit [3:0] code;
    longint count_low;
    longint count_high;
    bit [30:0] header;
    int ahead;
    int behind;
    bit optional;
    int pass_number;
  } expect_t;

  // field arithmetic

  function automatic bit [30:0] m31_reduce(longint unsigned x);
    longint unsigned folded;
    folded = (x & 64'h7fff_ffff) + (x >> 31);
    folded = (folded & 64'h7fff_ffff) + (folded >> 31);
    if (folded >= 64'h7fff_ffff) folded = folded - 64'h7fff_ffff;
    return folded[30:0];
  endfunction

  function automatic bit [30:0] m31_add(bit [30:0] a, bit [30:0] b);
    return m31_reduce(longint'(a) + longint'(b));
  endfunction

  function automatic bit [30:0] m31_sub(bit [30:0] a, bit [30:0] b);
    return m31_reduce(longint'(a) + longint'(P) - longint'(m31_reduce(longint'(b))));
  endfunction

  function automatic bit [30:0] m31_mul(bit [30:0] a, bit [30:0] b);
    longint unsigned product;
    product = longint'(a) * longint'(b);
    return m31_reduce(product);
  endfunction

  function automatic qm31_t qm31_add(qm31_t a, qm31_t b);
    qm31_t sum;
    for (int i = 0; i < 4; i++) sum[i] = m31_add(a[i], b[i]);
    return sum;
  endfunction

  function automatic qm31_t qm31_scale(bit [30:0] s, qm31_t a);
    qm31_t product;
    for (int i = 0; i < 4; i++) product[i] = m31_mul(s, a[i]);
    return product;
  endfunction

  // (a + b i)(c + d i) with i^2 = -1
  function automatic bit [61:0] cm31_mul(bit [30:0] a, bit [30:0] b, bit [30:0] c, bit [30:0] d);
    bit [30:0] real_part;
    bit [30:0] imag_part;
    real_part = m31_sub(m31_mul(a, c), m31_mul(b, d));
    imag_part = m31_add(m31_mul(a, d), m31_mul(b, c));
    return {imag_part, real_part};
  endfunction

  // (x + y u)(z + w u) = (x z + (2 + i) y w) + (x w + y z) u
  function automatic qm31_t qm31_mul(qm31_t a, qm31_t b);
    bit [61:0] xz;
    bit [61:0] yw;
    bit [61:0] xw;
    bit [61:0] yz;
    bit [30:0] twisted_real;
    bit [30:0] twisted_imag;
    qm31_t product;
    xz = cm31_mul(a[0], a[1], b[0], b[1]);
    yw = cm31_mul(a[2], a[3], b[2], b[3]);
    xw = cm31_mul(a[0], a[1], b[2], b[3]);
    yz = cm31_mul(a[2], a[3], b[0], b[1]);
    twisted_real = m31_sub(m31_add(yw[30:0], yw[30:0]), yw[61:31]);
    twisted_imag = m31_add(yw[30:0], m31_add(yw[61:31], yw[61:31]));
    product[0] = m31_add(xz[30:0], twisted_real);
    product[1] = m31_add(xz[61:31], twisted_imag);
    product[2] = m31_add(xw[30:0], yz[30:0]);
    product[3] = m31_add(xw[61:31], yz[61:31]);
    return product;
  endfunction

  function automatic qm31_t qm31_one();
    qm31_t one;
    one = '0;
    one[0] = 31'd1;
    return one;
  endfunction

  function automatic out_beat_t result_beat(qm31_t q);
    out_beat_t beat;
    for (int i = 0; i < 4; i++) beat[32*i +: 32] = {1'b0, m31_reduce(longint'(q[i]))};
    return beat;
  endfunction

  function automatic out_beat_t status_beat(bit [3:0] code, longint count, bit [30:0] header);
    out_beat_t beat;
    bit [30:0] held;
    held = (count > longint'(P)) ? P : count[30:0];
    beat[31:0] = {1'b1, 27'd0, code};
    beat[63:32] = {1'b1, held};
    beat[95:64] = {1'b1, header};
    beat[127:96] = {1'b1, 31'd0};
    return beat;
  endfunction

  // packet builders

  function automatic beat_t header_beat(bit [3:0] kind, int length, bit start);
    beat_t beat;
    beat = '0;
    beat[255] = 1'b1;
    beat[254] = start;
    beat[253:250] = kind;
    beat[249:240] = length[9:0];
    return beat;
  endfunction

  function automatic beat_t config_beat(config_t cfg, bit start);
    beat_t beat;
    beat = header_beat(TYPE_CONFIG, 0, start);
    beat[12:0] = cfg.rows[12:0];
    beat[15:13] = cfg.q[2:0];
    for (int i = 0; i < 4; i++) beat[16 + 8*i +: 8] = cfg.multisets[i];
    for (int i = 0; i < 4; i++) beat[48 + 31*i +: 31] = cfg.constants[i];
    return beat;
  endfunction

  function automatic beat_t point_beat(int k, bit start);
    beat_t beat;
    beat = header_beat(TYPE_POINT, 0, start);
    beat[6:0] = k[6:0];
    return beat;
  endfunction

  function automatic beat_t table_header(int start_word, int length, bit start);
    beat_t beat;
    beat = header_beat(TYPE_TABLE, length, start);
    beat[6:0] = start_word[6:0];
    return beat;
  endfunction

  function automatic beat_t witness_header(int group, int length, bit start);
    beat_t beat;
    beat = header_beat(TYPE_WITNESS, length, start);
    beat[8:0] = group[8:0];
    return beat;
  endfunction

  function automatic bit [63:0] slot_bits(nz_t nz);
    return {17'd0, 1'b1, nz.row_end, nz.matrix, nz.coef, nz.col};
  endfunction

  function automatic bit [7:0] multiset(int degree, int idx0, int idx1, int idx2);
    return {degree[1:0], idx2[1:0], idx1[1:0], idx0[1:0]};
  endfunction

  function automatic bit [63:0] qm31_word(bit [30:0] low, bit [30:0] high);
    return {1'b0, high, 1'b0, low};
  endfunction

  function automatic bit config_ok(beat_t beat);
    int rows;
    int q;
    bit valid;
    rows = int'(beat[12:0]);
    q = int'(beat[15:13]);
    valid = beat[249:240] == 10'd0 && rows >= 1 && rows <= MAX_ROWS && q >= 1 && q <= 4;
    for (int i = 0; i < 4; i++) begin
      if (i < q && beat[16 + 8*i + 6 +: 2] == 2'd0) valid = 0;
    end
    return valid;
  endfunction

  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    // splitmix64, so that both simulators draw the same stimulus
    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    function int below(int n);
      bit [63:0] draw;
      draw = next();
      return int'(draw % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [30:0] m31();
      bit [63:0] draw;
      draw = next();
      return 31'(draw % 64'(P));
    endfunction

    function qm31_t qm31();
      qm31_t value;
      for (int i = 0; i < 4; i++) value[i] = m31();
      return value;
    endfunction
  endclass

  // nonzero packing under the row window

  class nonzero_packer;
    int max_packet;
    int nonzeros;
    int packets;
    int held_slots;

    function new();
      max_packet = 1023;
      nonzeros = 0;
      packets = 0;
      held_slots = 0;
    endfunction

    // rows come in row order, the last nonzero of each row marked with row_end
    function void pack(nz_t rows [$], ref beat_t beats [$], input int lanes = LANES);
      nz_t lane_queue [LANES][$];
      int lane_row [LANES];
      int lane_next_row [LANES];
      int row;
      int lowest_open;
      beat_t payload [$];

      row = 0;
      foreach (rows[i]) begin
        lane_queue[row % lanes].push_back(rows[i]);
        if (rows[i].row_end) row++;
      end
      for (int l = 0; l < LANES; l++) lane_row[l] = l;

      while (1) begin
        beat_t beat;
        beat = '0;
        lowest_open = MAX_ROWS * 2;
        for (int l = 0; l < lanes; l++) begin
          if (lane_queue[l].size() > 0 && lane_row[l] < lowest_open) lowest_open = lane_row[l];
        end
        if (lowest_open == MAX_ROWS * 2) break;
        for (int l = 0; l < lanes; l++) begin
          lane_next_row[l] = lane_row[l];
          if (lane_queue[l].size() > 0 && lane_row[l] - ROW_WINDOW <= lowest_open) begin
            nz_t nz;
            nz = lane_queue[l].pop_front();
            beat[64*l +: 64] = slot_bits(nz);
            nonzeros++;
            if (nz.row_end) lane_next_row[l] = lane_row[l] + lanes;
          end else if (lane_queue[l].size() > 0) begin
            held_slots++;
          end
        end
        for (int l = 0; l < lanes; l++) lane_row[l] = lane_next_row[l];
        payload.push_back(beat);
      end

      if (max_packet == 0) begin
        foreach (payload[i]) beats.push_back(payload[i]);
        return;
      end
      while (payload.size() > 0) begin
        int length;
        length = (payload.size() < max_packet) ? payload.size() : max_packet;
        beats.push_back(header_beat(TYPE_NONZERO, length, 1'b0));
        packets++;
        for (int j = 0; j < length; j++) beats.push_back(payload.pop_front());
      end
    endfunction
  endclass

  // reference of the decoder and the pass arithmetic, fed with the inbound
  // beats in the order in which they are sent

  class cqe_reference;
    // table, witness and configuration as written since the last reset
    bit [63:0] table_words [128];
    bit table_known [128];
    bit [30:0] witness [MAX_COLUMNS];
    bit witness_known [MAX_COLUMNS];
    config_t cfg;
    bit cfg_known;

    // decoder state
    bit resync;
    longint discard_low;
    longint discard_high;
    int stray_count;
    bit in_payload;
    bit discarding;
    bit [255:0] payload_header;
    int payload_left;
    int payload_index;
    bit [3:0] payload_kind;

    // pass state
    bit pass_running;
    bit pass_has_rows;
    bit pass_may_run;
    int pass_result_id;
    int pass_point;
    int lane_quota [LANES];
    int lane_rows [LANES];
    bit [30:0] lane_y [LANES][4];
    bit [30:0] row_e [MAX_ROWS];
    bit pass_unknown;
    string pass_unknown_reason;
    int passes_started;

    // expectations
    expect_t results [$];
    expect_t statuses [$];
    int results_issued;
    int statuses_issued;
    int status_counts [8];
    int bench_errors;
    string bench_messages [$];

    function new();
      results_issued = 0;
      statuses_issued = 0;
      bench_errors = 0;
      passes_started = 0;
      foreach (status_counts[i]) status_counts[i] = 0;
      forget_all();
      resync = 1;
      discard_low = 0;
      discard_high = 0;
    endfunction

    function void bench_error(string text);
      bench_errors++;
      bench_messages.push_back(text);
    endfunction

    function void forget_all();
      foreach (table_known[i]) table_known[i] = 0;
      foreach (witness_known[i]) witness_known[i] = 0;
      cfg_known = 0;
      in_payload = 0;
      discarding = 0;
      stray_count = 0;
      pass_running = 0;
      pass_has_rows = 0;
      pass_may_run = 0;
    endfunction

    // core reset alone: beats still in the inbound FIFO are discarded by the
    // resynchronization, and up to `unconsumed` of them were sent before it.
    // With no credit on its way back the count is exactly `unconsumed`.
    function void core_reset(int unconsumed, bit settled, bit exact = 0);
      if (!settled) begin
        foreach (results[i]) results[i].optional = 1;
        foreach (statuses[i]) statuses[i].optional = 1;
      end
      forget_all();
      resync = 1;
      discard_low = exact ? unconsumed : 0;
      discard_high = unconsumed;
    endfunction

    // the last `count` statuses expected will never come: their beats were
    // not parsed before a reset, or their status was still in the decoder
    function void forget_statuses(int count);
      for (int i = 0; i < count; i++) begin
        if (statuses.size() == 0) begin
          bench_error($sformatf("%0d statuses to forget, %0d expected", count, i));
          return;
        end
        status_counts[statuses[statuses.size() - 1].code]--;
        void'(statuses.pop_back());
      end
    endfunction

    // link reset, alone or with the core reset: both FIFOs are emptied
    function void link_reset();
      results.delete();
      statuses.delete();
      forget_all();
      resync = 1;
      discard_low = 0;
      discard_high = 0;
    endfunction

    function void expect_status(bit [3:0] code, longint count_low, longint count_high, bit [30:0] header,
                                bit optional);
      expect_t item;
      item.is_status = 1;
      item.id = statuses_issued++;
      item.code = code;
      item.count_low = count_low;
      item.count_high = count_high;
      item.header = header;
      item.beat = status_beat(code, count_low, header);
      item.optional = optional;
      item.pass_number = passes_started;
      // a status may pass the result of a pass that is still running
      if (pass_may_run) begin
        item.ahead = pass_result_id;
        item.behind = pass_result_id + 1;
      end else begin
        item.ahead = results_issued;
        item.behind = results_issued;
      end
      status_counts[code]++;
      statuses.push_back(item);
    endfunction

    function void push(beat_t beat);
      bit header;
      header = beat[255];

      if (resync) begin
        if (header && beat[254]) begin
          resync = 0;
          if (discard_high > 0) expect_status(DISCARD_RESET, discard_low, discard_high, 31'd0, discard_low == 0);
        end else begin
          discard_low++;
          discard_high++;
          return;
        end
      end else if (!header) begin
        if (in_payload) begin
          take_payload(beat);
        end else begin
          stray_count++;
        end
        return;
      end

      // a header
      if (stray_count > 0) begin
        expect_status(STRAY, stray_count, stray_count, 31'd0, 0);
        stray_count = 0;
      end
      if (in_payload) begin
        if (!discarding) expect_status(TRUNCATED, payload_left, payload_left, payload_header[254:224], 0);
        in_payload = 0;
        discarding = 0;
      end
      take_header(beat);
    endfunction

    function void begin_payload(beat_t beat, bit discard);
      payload_header = beat;
      payload_kind = beat[253:250];
      payload_left = int'(beat[249:240]);
      payload_index = 0;
      discarding = discard;
      in_payload = payload_left > 0;
      if (!in_payload) discarding = 0;
    endfunction

    function void take_header(beat_t beat);
      bit [3:0] kind;
      int length;
      bit valid;
      kind = beat[253:250];
      length = int'(beat[249:240]);

      // headers of these types wait until a running pass has ended
      if (kind inside {TYPE_CONFIG, TYPE_TABLE, TYPE_WITNESS, TYPE_POINT}) begin
        if (pass_running && !pass_has_rows)
          bench_error("sender rule 4 broken: a waiting header was sent while the pass lacks rows");
        pass_may_run = 0;
        pass_running = 0;
      end

      case (kind)
        TYPE_CONFIG: begin
          valid = config_ok(beat);
          if (valid) begin
            cfg.rows = int'(beat[12:0]);
            cfg.q = int'(beat[15:13]);
            for (int i = 0; i < 4; i++) begin
              cfg.multisets[i] = beat[16 + 8*i +: 8];
              cfg.constants[i] = beat[48 + 31*i +: 31];
            end
            cfg_known = 1;
          end
        end
        TYPE_TABLE: begin
          valid = int'(beat[6:0]) + 4 * length <= 128;
        end
        TYPE_WITNESS: begin
          valid = int'(beat[8:0]) + length <= 512;
        end
        TYPE_POINT: begin
          valid = (length == 0) && beat[6:0] <= 7'd123;
          if (valid) start_pass(int'(beat[6:0]));
        end
        TYPE_NONZERO: begin
          valid = 1;
          if (!pass_running || pass_has_rows) begin
            expect_status(NO_PASS, length, length, beat[254:224], 0);
            begin_payload(beat, 1);
            return;
          end
        end
        default: valid = 0;
      endcase

      if (!valid) begin
        expect_status(BAD_HEADER, length, length, beat[254:224], 0);
        begin_payload(beat, 1);
        return;
      end
      begin_payload(beat, 0);
    endfunction

    function void take_payload(beat_t beat);
      int index;
      index = payload_index;
      payload_index++;
      payload_left--;
      if (payload_left == 0) in_payload = 0;
      if (discarding) begin
        if (!in_payload) discarding = 0;
        return;
      end
      case (payload_kind)
        TYPE_TABLE: begin
          int start;
          start = int'(payload_header[6:0]) + 4 * index;
          for (int w = 0; w < 4; w++) begin
            table_words[start + w] = beat[64*w +: 64];
            table_known[start + w] = 1;
          end
        end
        TYPE_WITNESS: begin
          int group;
          group = int'(payload_header[8:0]) + index;
          for (int i = 0; i < 8; i++) begin
            witness[8*group + i] = beat[32*i +: 31];
            witness_known[8*group + i] = 1;
          end
        end
        TYPE_NONZERO: take_slots(beat);
        default: ;
      endcase
    endfunction

    function void start_pass(int k);
      passes_started++;
      pass_running = 1;
      pass_has_rows = 0;
      pass_may_run = 1;
      pass_result_id = results_issued;
      pass_point = k;
      pass_unknown = 0;
      pass_unknown_reason = "";
      if (!cfg_known) begin
        pass_unknown = 1;
        pass_unknown_reason = "no configuration since the last reset";
        cfg.rows = 1;
        cfg.q = 1;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_quota[l] = (cfg.rows > l) ? (cfg.rows - l + LANES - 1) / LANES : 0;
        lane_rows[l] = 0;
        for (int j = 0; j < 4; j++) lane_y[l][j] = 31'd0;
      end
    endfunction

    function void take_slots(beat_t beat);
      bit complete;
      for (int l = 0; l < LANES; l++) begin
        bit [63:0] slot;
        nz_t nz;
        slot = beat[64*l +: 64];
        if (!slot[46]) continue;
        if (lane_rows[l] >= lane_quota[l]) continue;
        nz = slot[45:0];
        if (!witness_known[nz.col]) begin
          pass_unknown = 1;
          pass_unknown_reason = $sformatf("column %0d not written since the last reset", nz.col);
        end
        lane_y[l][nz.matrix] = m31_add(lane_y[l][nz.matrix], m31_mul(m31_reduce(longint'(nz.coef)), witness[nz.col]));
        if (nz.row_end) begin
          row_e[lane_rows[l] * LANES + l] = row_value(lane_y[l]);
          for (int j = 0; j < 4; j++) lane_y[l][j] = 31'd0;
          lane_rows[l]++;
        end
      end
      complete = 1;
      for (int l = 0; l < LANES; l++) if (lane_rows[l] < lane_quota[l]) complete = 0;
      if (complete) finish_pass();
    endfunction

    function bit [30:0] row_value(bit [30:0] y [4]);
      bit [30:0] e;
      e = 31'd0;
      for (int i = 0; i < cfg.q; i++) begin
        bit [7:0] set;
        bit [30:0] product;
        set = cfg.multisets[i];
        product = m31_reduce(longint'(cfg.constants[i]));
        for (int d = 0; d < int'(set[7:6]); d++) product = m31_mul(product, y[set[2*d +: 2]]);
        e = m31_add(e, product);
      end
      return e;
    endfunction

    function qm31_t table_qm31(int word);
      qm31_t value;
      if (!table_known[word] || !table_known[word + 1]) begin
        pass_unknown = 1;
        pass_unknown_reason = $sformatf("table word %0d not written since the last reset", word);
      end
      value[0] = table_words[word][30:0];
      value[1] = table_words[word][62:32];
      value[2] = table_words[word + 1][30:0];
      value[3] = table_words[word + 1][62:32];
      for (int i = 0; i < 4; i++) value[i] = m31_reduce(longint'(value[i]));
      return value;
    endfunction

    function void finish_pass();
      qm31_t group_sum;
      qm31_t weight;
      qm31_t step;
      qm31_t point_sum;
      qm31_t q;
      bit [30:0] zinv;
      int word;
      expect_t item;

      point_sum = '0;
      weight = qm31_one();
      step = qm31_one();
      if (cfg.rows > 32) step = table_qm31(64);
      for (int g = 0; g * 32 < cfg.rows; g++) begin
        group_sum = '0;
        for (int r = 32 * g; r < cfg.rows && r < 32 * g + 32; r++)
          group_sum = qm31_add(group_sum, qm31_scale(row_e[r], table_qm31(2 * (r % 32))));
        point_sum = qm31_add(point_sum, qm31_mul(weight, group_sum));
        weight = qm31_mul(weight, step);
      end
      word = 66 + pass_point / 2;
      if (!table_known[word]) begin
        pass_unknown = 1;
        pass_unknown_reason = $sformatf("Zinv word %0d not written since the last reset", word);
      end
      zinv = (pass_point % 2 == 0) ? table_words[word][30:0] : table_words[word][62:32];
      q = qm31_scale(m31_reduce(longint'(zinv)), point_sum);
      if (pass_unknown) bench_error($sformatf("pass %0d has no defined result: %s", passes_started, pass_unknown_reason));

      item.is_status = 0;
      item.id = results_issued++;
      item.beat = result_beat(q);
      item.optional = 0;
      item.pass_number = passes_started;
      item.code = 0;
      item.count_low = 0;
      item.count_high = 0;
      item.header = 0;
      item.ahead = 0;
      item.behind = 0;
      results.push_back(item);
      pass_has_rows = 1;

      // payload beats still to come in this packet are discarded
      if (payload_left > 0) begin
        expect_status(NO_PASS, payload_left, payload_left, payload_header[254:224], 0);
        discarding = 1;
      end
    endfunction

    function int mandatory_pending();
      int count;
      count = 0;
      foreach (results[i]) if (!results[i].optional) count++;
      foreach (statuses[i]) if (!statuses[i].optional) count++;
      return count;
    endfunction
  endclass

endpackage
