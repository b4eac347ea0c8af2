module cqe_lane_accumulator
  import cqe_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  // add and clear
  input  logic [ACC_BANKS-1:0][MATRICES-1:0]       add_next,
  input  logic [ACC_BANKS-1:0][MATRICES-1:0]       add_select,
  input  logic [30:0]                              product,
  input  logic [ACC_BANKS-1:0]                     clear,

  // row read
  input  logic [TAG_BITS-1:0]                      read_bank,
  output logic [MATRICES-1:0][30:0]                row_y
);

  // A sum that has taken no add since its row was pushed is marked fresh and
  // reads as zero, so a push clears four flags instead of four sums.
  logic [30:0]                        sum [ACC_BANKS][MATRICES];
  logic [ACC_BANKS-1:0][MATRICES-1:0] fresh;
  logic [ACC_BANKS-1:0][MATRICES-1:0] fresh_next;

  always_comb begin
    for (int k = 0; k < ACC_BANKS; k++) begin
      for (int j = 0; j < MATRICES; j++) begin
        fresh_next[k][j] = reset | clear[k] | (fresh[k][j] & ~add_select[k][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    fresh <= fresh_next;
  end

  // The one-hot select of the sum that is read back is registered a cycle
  // ahead, to keep the fresh flags out of the one-cycle accumulate loop.
  logic [ACC_BANKS-1:0][MATRICES-1:0] add_to_sum;
  logic [30:0]                        selected;

  always_ff @(posedge clk) begin
    add_to_sum <= add_next & ~fresh_next;
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < ACC_BANKS; k++) begin
      for (int j = 0; j < MATRICES; j++) begin
        selected = selected | (add_to_sum[k][j] ? sum[k][j] : '0);
      end
    end
  end

  // Both carry cases are added at once and the carry out picks one, to keep
  // the end-around carry of the one-cycle accumulate off a second adder.
  logic [31:0] total_plain;
  logic [30:0] total_carry;
  logic [30:0] total;

  assign total_plain = {1'b0, selected} + {1'b0, product};
  assign total_carry = selected + product + 31'd1;
  assign total = total_plain[31] ? total_carry : total_plain[30:0];

  // gated sum registers
  for (genvar k = 0; k < ACC_BANKS; k++) begin : g_bank
    for (genvar j = 0; j < MATRICES; j++) begin : g_matrix
      logic        sum_clk;
      logic [30:0] value;

      cqe_clock_gate u_gate (
        .clk         (clk),
        .enable      (add_select[k][j] | reset),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        value <= total;
      end

      assign sum[k][j] = value;
    end
  end

  // row read
  always_comb begin
    for (int j = 0; j < MATRICES; j++) begin
      row_y[j] = fresh[read_bank][j] ? '0 : sum[read_bank][j];
    end
  end

endmodule
