module cqe_gather
  import cqe_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_ports,
  input  logic                         scan_en,

  // lanes
  input  logic [LANES-1:0]             req_valid,
  input  logic [LANES-1:0][3:0]        req_bank,
  input  logic [LANES-1:0][7:0]        req_addr,
  input  logic [LANES-1:0][3:0]        ret_bank,
  output logic [LANES-1:0][30:0]       ret_data,

  // witness banks
  output logic [BANKS-1:0]             bank_read,
  output logic [BANKS-1:0][7:0]        bank_addr,
  input  logic [BANKS-1:0][31:0]       bank_data
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // The requests seen in cycle 1 were issued under the previous slot, so this
  // one-hot slot runs a cycle behind the lanes' counters. It leaves reset at
  // the last slot while the lanes leave it at slot 0, which holds only while
  // the lanes also register the reset exactly once.
  logic [LANES-1:0] issue_slot;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_slot <= LANES'(1) << (LANES - 1);
    end else begin
      issue_slot <= {issue_slot[LANES-2:0], issue_slot[LANES-1]};
    end
  end

  // address select, cycle 1
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_addr[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (issue_slot[(l - b % LANES + LANES) % LANES]) begin
          bank_read[b] = bank_read[b] | (req_valid[l] & (req_bank[l] == 4'(b)));
          bank_addr[b] = bank_addr[b] | req_addr[l];
        end
      end
    end
  end

  // Each request must reach its own bank in the cycle after issue. Together with the
  // fixed shift register to the operand register this holds the gather latency at 4.
  // The check waits while a reset port is asserted, because from a random start
  // state the synchronizers give no reset in the first cycles of the port's reset.
  for (genvar l = 0; l < LANES; l++) begin : g_latency
    assert property (@(posedge clk) disable iff (reset_q || reset_ports)
      req_valid[l] |-> bank_read[req_bank[l]] && (bank_addr[req_bank[l]] == req_addr[l]));
  end

  // bank output registers, cycle 2
  logic [BANKS-1:0]  bank_was_read;
  logic [30:0]       bank_value [BANKS];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bank_was_read <= '0;
    end else begin
      bank_was_read <= bank_read;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        bank_clk;
    logic [30:0] value;

    cqe_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_was_read[b] | reset_q),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      value <= bank_data[b][30:0];
    end

    assign bank_value[b] = value;
  end

  // return select by issued bank, cycle 3
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      ret_data[l] <= bank_value[ret_bank[l]];
    end
  end

endmodule
