module cqe_decoder
  import cqe_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               in_beat_valid,
  output logic               in_beat_ready,
  input  logic [255:0]       in_beat_data,
  output logic               in_beat_consumed,

  output logic [12:0]        cfg_rows,
  output logic [2:0]         cfg_q,
  output logic [31:0]        cfg_multisets,
  output logic [30:0]        cfg_constants [4],

  output logic               tbl_write,
  output logic [6:0]         tbl_addr,
  output logic [63:0]        tbl_data,

  output logic               wit_write,
  output logic [8:0]         wit_group,
  output logic [30:0]        wit_data [8],

  output logic [LANES-1:0]   slot_valid,
  input  logic [LANES-1:0]   slot_ready,
  output logic [NZ_BITS-1:0] slot_data [LANES],

  output logic               pass_start,
  output logic [6:0]         pass_point,
  input  logic               pass_done,

  output logic               stat_valid,
  input  logic               stat_ready,
  output logic [127:0]       stat_data
);

  typedef enum logic [1:0] {
    STATE_RESYNC,
    STATE_HEADER,
    STATE_STRAY,
    STATE_PAYLOAD
  } state_t;

  typedef enum logic [1:0] {
    MODE_DISCARD,
    MODE_TABLE,
    MODE_WITNESS,
    MODE_NONZERO
  } mode_t;

  localparam int LANE_ROW_BITS = $clog2(4096 / LANES + 2);


  // beat pipeline: skid, class stage, action stage
  logic         skid_valid;
  logic [255:0] skid_beat;
  logic         a_valid;
  logic [255:0] a_beat;
  logic         b_valid;
  logic [255:0] b_beat;
  logic         in_fire;
  logic         a_advance;
  logic         b_advance;
  logic         b_pop;

  // header class of the beat in the class stage
  logic [3:0]  a_type;
  logic [9:0]  a_length;
  logic        a_header;
  logic        a_config;
  logic        a_table;
  logic        a_witness;
  logic        a_nonzero;
  logic        a_point;
  logic [12:0] a_table_end;
  logic [10:0] a_witness_end;
  logic [12:0] a_rows;
  logic [2:0]  a_q;
  logic        a_rows_bad;
  logic        a_q_bad;
  logic        a_degree_bad;
  logic        a_type_bad;
  logic        a_length_bad;
  logic        a_field_bad;

  // class registers of the beat in the action stage
  logic       b_config;
  logic       b_table;
  logic       b_witness;
  logic       b_nonzero;
  logic       b_point;
  logic       b_waits;
  logic       b_bad;
  logic       b_empty;
  logic       b_header;
  logic       b_start_flag;

  // parser state
  state_t      state;
  state_t      next_state;
  mode_t       mode;
  mode_t       next_mode;
  logic [9:0]  remaining;
  logic [30:0] packet_header;
  logic [30:0] discard_count;

  // actions of the action stage
  logic emit;
  logic [2:0]  emit_code;
  logic [30:0] emit_count;
  logic [30:0] emit_header;
  logic packet_take;
  logic payload_step;
  logic discard_step;
  logic discard_clear;
  logic table_step;
  logic witness_step;
  logic nonzero_take;
  logic point_take;
  logic config_write;

  // table and witness write counters
  logic [6:0] table_word;
  logic [1:0] word_index;
  logic [8:0] witness_group;

  // pass and lanes
  logic              pass_active;
  logic              pass_open;
  logic [LANES-1:0]  lane_open;
  logic [LANES-1:0]  lane_open_after;
  logic [LANE_ROW_BITS-1:0] lane_rows [LANES];
  logic [LANES-1:0]  accept;
  logic [LANES-1:0]  stage_valid;
  logic [NZ_BITS-1:0] stage_data [LANES];
  logic              release_beat;

  // status register
  logic [2:0]  stat_code;
  logic [30:0] stat_count;
  logic [30:0] stat_header;

  // configuration clock
  logic config_clk;
  logic config_reset;

  // input skid
  assign in_beat_ready = !skid_valid && !reset;
  assign in_fire = in_beat_valid && in_beat_ready;
  assign b_advance = !b_valid || b_pop;
  assign a_advance = !a_valid || b_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (a_advance) begin
        a_valid <= skid_valid || in_fire;
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
      if (b_advance) begin
        b_valid <= a_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!a_advance && in_fire) begin
      skid_beat <= in_beat_data;
    end
    if (a_advance && skid_valid) begin
      a_beat <= skid_beat;
    end else if (a_advance && in_fire) begin
      a_beat <= in_beat_data;
    end
  end

  // header class
  assign a_header = a_beat[255];
  assign a_type = a_beat[253:250];
  assign a_length = a_beat[249:240];
  assign a_config = a_header && a_type == TYPE_CONFIG;
  assign a_table = a_header && a_type == TYPE_TABLE;
  assign a_witness = a_header && a_type == TYPE_WITNESS;
  assign a_nonzero = a_header && a_type == TYPE_NONZERO;
  assign a_point = a_header && a_type == TYPE_POINT;

  assign a_table_end = {6'd0, a_beat[6:0]} + {1'b0, a_length, 2'b00};
  assign a_witness_end = {2'd0, a_beat[8:0]} + {1'b0, a_length};

  assign a_rows = a_beat[12:0];
  assign a_q = a_beat[15:13];
  assign a_rows_bad = a_rows == 13'd0 || a_rows > 13'd4096;
  assign a_q_bad = a_q == 3'd0 || a_q > 3'd4;

  always_comb begin
    a_degree_bad = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (a_q > 3'(i) && a_beat[16 + 8 * i + 6 +: 2] == 2'd0) begin
        a_degree_bad = 1'b1;
      end
    end
  end

  assign a_type_bad = !(a_config || a_table || a_witness || a_nonzero || a_point);
  assign a_length_bad = ((a_config || a_point) && a_length != 10'd0)
                     || (a_table && a_table_end > 13'd128)
                     || (a_witness && a_witness_end > 11'd512);
  assign a_field_bad = (a_config && (a_rows_bad || a_q_bad || a_degree_bad))
                    || (a_point && a_beat[6:0] > 7'd123);

  always_ff @(posedge clk) begin
    if (b_advance && a_valid) begin
      b_beat <= a_beat;
      b_config <= a_config;
      b_table <= a_table;
      b_witness <= a_witness;
      b_nonzero <= a_nonzero;
      b_point <= a_point;
      b_waits <= a_config || a_table || a_witness || a_point;
      b_bad <= a_type_bad || a_length_bad || a_field_bad;
      b_empty <= a_length == 10'd0;
    end
  end

  assign b_header = b_beat[255];
  assign b_start_flag = b_beat[254];

  // pass state
  assign pass_open = pass_active && (lane_open != '0);
  assign release_beat = (~stage_valid | slot_ready) == '1;

  // action stage
  always_comb begin
    next_state = state;
    next_mode = mode;
    b_pop = 1'b0;
    emit = 1'b0;
    emit_code = STATUS_STRAY[2:0];
    emit_count = discard_count;
    emit_header = '0;
    packet_take = 1'b0;
    payload_step = 1'b0;
    discard_step = 1'b0;
    discard_clear = 1'b0;
    table_step = 1'b0;
    witness_step = 1'b0;
    nonzero_take = 1'b0;
    point_take = 1'b0;

    if (b_valid) begin
      unique case (state)
        STATE_RESYNC: begin
          if (b_header && b_start_flag) begin
            if (discard_count == '0) begin
              next_state = STATE_HEADER;
            end else if (!stat_valid) begin
              emit = 1'b1;
              emit_code = STATUS_DISCARD_RESET[2:0];
              discard_clear = 1'b1;
              next_state = STATE_HEADER;
            end
          end else begin
            b_pop = 1'b1;
            discard_step = 1'b1;
          end
        end

        STATE_STRAY: begin
          if (b_header) begin
            if (!stat_valid) begin
              emit = 1'b1;
              emit_code = STATUS_STRAY[2:0];
              discard_clear = 1'b1;
              next_state = STATE_HEADER;
            end
          end else begin
            b_pop = 1'b1;
            discard_step = 1'b1;
          end
        end

        STATE_PAYLOAD: begin
          if (b_header && mode == MODE_DISCARD) begin
            next_state = STATE_HEADER;
          end else if (b_header) begin
            if (!stat_valid) begin
              emit = 1'b1;
              emit_code = STATUS_TRUNCATED[2:0];
              emit_count = {21'd0, remaining};
              emit_header = packet_header;
              next_state = STATE_HEADER;
            end
          end else begin
            unique case (mode)
              MODE_DISCARD: begin
                b_pop = 1'b1;
              end
              MODE_TABLE: begin
                table_step = 1'b1;
                b_pop = word_index == 2'd3;
              end
              MODE_WITNESS: begin
                b_pop = 1'b1;
                witness_step = 1'b1;
              end
              MODE_NONZERO: begin
                if (!pass_open) begin
                  if (!stat_valid) begin
                    emit = 1'b1;
                    emit_code = STATUS_NO_PASS[2:0];
                    emit_count = {21'd0, remaining};
                    emit_header = packet_header;
                    next_mode = MODE_DISCARD;
                  end
                end else if (release_beat) begin
                  b_pop = 1'b1;
                  nonzero_take = 1'b1;
                end
              end
            endcase
            payload_step = b_pop;
            if (b_pop && remaining == 10'd1) begin
              next_state = STATE_HEADER;
            end
          end
        end

        STATE_HEADER: begin
          if (!b_header) begin
            b_pop = 1'b1;
            discard_step = 1'b1;
            next_state = STATE_STRAY;
          end else if (!(b_waits && pass_active)) begin
            if (b_bad || (b_nonzero && !pass_open)) begin
              if (!stat_valid) begin
                emit = 1'b1;
                emit_code = b_bad ? STATUS_BAD_HEADER[2:0] : STATUS_NO_PASS[2:0];
                emit_count = {21'd0, b_beat[249:240]};
                emit_header = b_beat[254:224];
                b_pop = 1'b1;
                packet_take = 1'b1;
                next_mode = MODE_DISCARD;
              end
            end else begin
              b_pop = 1'b1;
              packet_take = 1'b1;
              point_take = b_point;
              if (b_table) begin
                next_mode = MODE_TABLE;
              end else if (b_witness) begin
                next_mode = MODE_WITNESS;
              end else begin
                next_mode = MODE_NONZERO;
              end
            end
          end
          if (packet_take && !b_empty) begin
            next_state = STATE_PAYLOAD;
          end
        end
      endcase
    end
  end

  // a beat is consumed when the action stage takes it, used or discarded
  assign in_beat_consumed = b_pop;

  // the clock gate enable must come from registers, so it repeats the header branch above
  assign config_write = b_valid && state == STATE_HEADER && b_config && !b_bad && !pass_active;

  // parser registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_RESYNC;
      mode <= MODE_DISCARD;
      discard_count <= '0;
    end else begin
      state <= next_state;
      mode <= next_mode;
      if (discard_clear) begin
        discard_count <= '0;
      end else if (discard_step && discard_count != '1) begin
        discard_count <= discard_count + 31'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_take) begin
      remaining <= b_beat[249:240];
      packet_header <= b_beat[254:224];
    end else if (payload_step) begin
      remaining <= remaining - 10'd1;
    end
  end

  // table words, one a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_write <= 1'b0;
    end else begin
      tbl_write <= table_step;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_take) begin
      table_word <= b_beat[6:0];
      word_index <= '0;
    end else if (table_step) begin
      table_word <= table_word + 7'd1;
      word_index <= word_index + 2'd1;
    end
    if (table_step) begin
      tbl_addr <= table_word;
      tbl_data <= b_beat[{word_index, 6'd0} +: 64];
    end
  end

  // witness groups, one a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      wit_write <= 1'b0;
    end else begin
      wit_write <= witness_step;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_take) begin
      witness_group <= b_beat[8:0];
    end else if (witness_step) begin
      witness_group <= witness_group + 9'd1;
    end
    if (witness_step) begin
      wit_group <= witness_group;
      for (int i = 0; i < 8; i++) begin
        wit_data[i] <= b_beat[32 * i +: 31];
      end
    end
  end

  // configuration registers, reset from a local copy so that the gate enable comes from registers
  always_ff @(posedge clk) begin
    config_reset <= reset;
  end

  cqe_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write || config_reset),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (config_reset) begin
      cfg_rows <= '0;
      cfg_q <= '0;
      cfg_multisets <= '0;
      for (int i = 0; i < 4; i++) begin
        cfg_constants[i] <= '0;
      end
    end else begin
      cfg_rows <= b_beat[12:0];
      cfg_q <= b_beat[15:13];
      cfg_multisets <= b_beat[47:16];
      for (int i = 0; i < 4; i++) begin
        cfg_constants[i] <= b_beat[48 + 31 * i +: 31];
      end
    end
  end

  // pass control
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= point_take;
      if (point_take) begin
        pass_active <= 1'b1;
      end else if (pass_done) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (point_take) begin
      pass_point <= b_beat[6:0];
    end
  end

  // lane l takes rows l, l + LANES and so on, and lane_rows counts them up to its current one
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [NZ_BITS:0] slot;
    logic             row_end_taken;

    assign slot = b_beat[64 * l +: NZ_BITS + 1];
    assign accept[l] = slot[NZ_BITS] && lane_open[l];
    assign row_end_taken = nonzero_take && accept[l] && slot[NZ_BITS-1];
    assign lane_open_after[l] = 13'(l) + 13'(LANES) * 13'(lane_rows[l]) < cfg_rows;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_open[l] <= 1'b0;
      end else if (point_take) begin
        lane_open[l] <= cfg_rows > 13'(l);
      end else if (row_end_taken) begin
        lane_open[l] <= lane_open_after[l];
      end
    end

    always_ff @(posedge clk) begin
      if (point_take) begin
        lane_rows[l] <= LANE_ROW_BITS'(1);
      end else if (row_end_taken) begin
        lane_rows[l] <= lane_rows[l] + LANE_ROW_BITS'(1);
      end
    end

    // staging register, released when every lane with a valid slot takes it
    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[l] <= 1'b0;
      end else if (nonzero_take) begin
        stage_valid[l] <= accept[l];
      end else if (release_beat) begin
        stage_valid[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (nonzero_take) begin
        stage_data[l] <= slot[NZ_BITS-1:0];
      end
    end

    assign slot_valid[l] = stage_valid[l] && release_beat;
    assign slot_data[l] = stage_data[l];
  end

  // status register
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_valid <= 1'b0;
    end else if (emit) begin
      stat_valid <= 1'b1;
    end else if (stat_ready) begin
      stat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      stat_code <= emit_code;
      stat_count <= emit_count;
      stat_header <= emit_header;
    end
  end

  assign stat_data = {1'b1, 31'd0,
                      1'b1, stat_header,
                      1'b1, stat_count,
                      1'b1, 28'd0, stat_code};

endmodule
