module cqe_lane
  import cqe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // streamer
  input  logic                      nz_valid,
  output logic                      nz_ready,
  input  logic [NZ_BITS-1:0]        nz_data,

  // gather
  output logic                      req_valid,
  output logic [3:0]                req_bank,
  output logic [7:0]                req_addr,
  output logic [3:0]                ret_bank,
  input  logic [30:0]               ret_data,

  // combine
  output logic                      row_valid,
  input  logic                      row_ready,
  output logic [MATRICES-1:0][30:0] row_y
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Bank b belongs to this lane in slot s when (b + s) mod LANES is LANE, so
  // the slot counter is kept as the owned residue LANE - s, which steps down.
  logic [1:0] owned_residue;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      owned_residue <= 2'(LANE % LANES);
    end else if (owned_residue == 2'd0) begin
      owned_residue <= 2'(LANES - 1);
    end else begin
      owned_residue <= owned_residue - 2'd1;
    end
  end

  // nonzero fields
  logic [11:0] nz_column;
  logic [30:0] nz_coef;
  logic [1:0]  nz_matrix;
  logic        nz_row_end;

  assign nz_column = nz_data[11:0];
  assign nz_coef = nz_data[42:12];
  assign nz_matrix = nz_data[44:43];
  assign nz_row_end = nz_data[45];

  // admission
  logic                 window_full;
  logic                 admit;
  logic [TAG_BITS-1:0]  admit_tag;
  logic                 row_open;
  logic [ACC_BANKS-1:0] bank_busy;

  assign nz_ready = ~reset_q & ~window_full & (row_open | ~bank_busy[admit_tag]);
  assign admit = nz_valid & nz_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      admit_tag <= '0;
      row_open <= 1'b0;
    end else if (admit) begin
      if (nz_row_end) begin
        admit_tag <= (admit_tag == TAG_BITS'(ACC_BANKS - 1)) ? '0 : admit_tag + 1'b1;
      end
      row_open <= ~nz_row_end;
    end
  end

  // window
  logic        issue_valid;
  logic [3:0]  issue_bank;
  logic [7:0]  issue_addr;
  logic [30:0] issue_coef;
  logic [1:0]  issue_matrix;
  logic [TAG_BITS-1:0]  issue_tag;

  cqe_lane_window u_window (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .owned_residue (owned_residue),
    .admit         (admit),
    .admit_bank    (nz_column[3:0]),
    .admit_addr    (nz_column[11:4]),
    .admit_coef    (nz_coef),
    .admit_matrix  (nz_matrix),
    .admit_tag     (admit_tag),
    .full          (window_full),
    .issue_valid   (issue_valid),
    .issue_bank    (issue_bank),
    .issue_addr    (issue_addr),
    .issue_coef    (issue_coef),
    .issue_matrix  (issue_matrix),
    .issue_tag     (issue_tag)
  );

  // request register, cycle 0
  logic [30:0] req_coef;
  logic [1:0]  req_matrix;
  logic [TAG_BITS-1:0]  req_tag;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_bank <= issue_bank;
    req_addr <= issue_addr;
    req_coef <= issue_coef;
    req_matrix <= issue_matrix;
    req_tag <= issue_tag;
  end

  // tag shift register, indexed by the cycle that reads it
  logic        stage_valid [2:7];
  logic [1:0]  stage_matrix [2:7];
  logic [TAG_BITS-1:0]  stage_tag [2:7];
  logic [30:0] stage_coef [2:4];
  logic [3:0]  stage_bank [2:3];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int c = 2; c <= 7; c++) begin
        stage_valid[c] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= req_valid;
      for (int c = 3; c <= 7; c++) begin
        stage_valid[c] <= stage_valid[c-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_matrix[2] <= req_matrix;
    stage_tag[2] <= req_tag;
    stage_coef[2] <= req_coef;
    stage_bank[2] <= req_bank;
    for (int c = 3; c <= 7; c++) begin
      stage_matrix[c] <= stage_matrix[c-1];
      stage_tag[c] <= stage_tag[c-1];
    end
    stage_coef[3] <= stage_coef[2];
    stage_coef[4] <= stage_coef[3];
    stage_bank[3] <= stage_bank[2];
  end

  assign ret_bank = stage_bank[3];

  // operand register, cycle 4
  logic [30:0] operand_coef;
  logic [30:0] operand_witness;

  always_ff @(posedge clk) begin
    operand_coef <= stage_coef[4];
    operand_witness <= ret_data;
  end

  // multiply, cycles 5 to 7
  logic [30:0] product;

  cqe_m31_mul u_multiplier (
    .clk     (clk),
    .a       (operand_coef),
    .b       (operand_witness),
    .product (product)
  );

  // accumulate select, decoded a cycle ahead
  logic [ACC_BANKS-1:0][MATRICES-1:0] add_next;
  logic [ACC_BANKS-1:0][MATRICES-1:0] add_select;

  always_comb begin
    for (int k = 0; k < ACC_BANKS; k++) begin
      for (int j = 0; j < MATRICES; j++) begin
        add_next[k][j] = ~reset_q & stage_valid[7] & (stage_tag[7] == TAG_BITS'(k)) & (stage_matrix[7] == 2'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    add_select <= add_next;
  end

  // Row completion. A pending count holds the nonzeros of a bank's row that
  // were admitted and not yet added, at most the window and the eight stages
  // behind it. Done is registered from the next state, so a row is offered the
  // cycle after its last add.
  logic [ACC_BANKS-1:0] bank_closed;
  logic [ACC_BANKS-1:0] bank_done;
  logic [4:0]           pending [ACC_BANKS];
  logic [TAG_BITS-1:0]  push_tag;
  logic                 push;
  logic [ACC_BANKS-1:0] push_here;

  assign row_valid = bank_done[push_tag];
  assign push = row_valid & row_ready;

  always_comb begin
    for (int k = 0; k < ACC_BANKS; k++) begin
      push_here[k] = push & (push_tag == TAG_BITS'(k));
    end
  end

  // The pending count and the closed flag take each admission a cycle late, to
  // keep the admit fan-out off the count's adder. A product is added at least
  // eight cycles after its admission, so the count never runs below its adds.
  logic                 counted_admit;
  logic [TAG_BITS-1:0]  counted_tag;
  logic                 counted_row_end;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      counted_admit <= 1'b0;
    end else begin
      counted_admit <= admit;
    end
  end

  always_ff @(posedge clk) begin
    counted_tag <= admit_tag;
    counted_row_end <= nz_row_end;
  end

  logic [ACC_BANKS-1:0] busy_next;
  logic [ACC_BANKS-1:0] closed_next;
  logic [ACC_BANKS-1:0] done_next;
  logic [4:0]           pending_next [ACC_BANKS];

  always_comb begin
    for (int k = 0; k < ACC_BANKS; k++) begin
      logic admit_here;
      logic count_here;
      logic add_here;
      admit_here = admit & (admit_tag == TAG_BITS'(k));
      count_here = counted_admit & (counted_tag == TAG_BITS'(k));
      add_here = |add_select[k];
      busy_next[k] = ~push_here[k] & (bank_busy[k] | admit_here);
      closed_next[k] = ~push_here[k] & (bank_closed[k] | (count_here & counted_row_end));
      pending_next[k] = pending[k] + 5'(count_here) - 5'(add_here);
      done_next[k] = busy_next[k] & closed_next[k] & (pending_next[k] == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bank_busy <= '0;
      bank_closed <= '0;
      bank_done <= '0;
      for (int k = 0; k < ACC_BANKS; k++) begin
        pending[k] <= '0;
      end
    end else begin
      bank_busy <= busy_next;
      bank_closed <= closed_next;
      bank_done <= done_next;
      for (int k = 0; k < ACC_BANKS; k++) begin
        pending[k] <= pending_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      push_tag <= '0;
    end else if (push) begin
      push_tag <= (push_tag == TAG_BITS'(ACC_BANKS - 1)) ? '0 : push_tag + 1'b1;
    end
  end

  // accumulator banks
  cqe_lane_accumulator u_accumulator (
    .clk        (clk),
    .reset      (reset_q),
    .scan_en    (scan_en),
    .add_next   (add_next),
    .add_select (add_select),
    .product    (product),
    .clear      (push_here),
    .read_bank  (push_tag),
    .row_y      (row_y)
  );

endmodule
