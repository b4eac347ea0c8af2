module cqe_lane_window
  import cqe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  owned_residue,

  // admission
  input  logic        admit,
  input  logic [3:0]  admit_bank,
  input  logic [7:0]  admit_addr,
  input  logic [30:0] admit_coef,
  input  logic [1:0]  admit_matrix,
  input  logic [TAG_BITS-1:0] admit_tag,
  output logic        full,

  // issue
  output logic        issue_valid,
  output logic [3:0]  issue_bank,
  output logic [7:0]  issue_addr,
  output logic [30:0] issue_coef,
  output logic [1:0]  issue_matrix,
  output logic [TAG_BITS-1:0] issue_tag
);

  typedef struct packed {
    logic [3:0]  bank;
    logic [7:0]  addr;
    logic [30:0] coef;
    logic [1:0]  matrix;
    logic [TAG_BITS-1:0] tag;
  } entry_t;

  // Entries stay in the place they were loaded into. Their order is kept in a
  // triangular age matrix, one bit a pair of places i < j, set when entry i
  // was loaded before entry j.
  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * WINDOW - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic   [WINDOW-1:0] entry_valid;
  entry_t              entry [WINDOW];
  logic   [PAIRS-1:0]  first;

  // first free place for the next admission
  logic [WINDOW-1:0] load;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int n = 0; n < WINDOW; n++) begin
      load[n] = admit & ~entry_valid[n] & ~taken;
      taken = taken | ~entry_valid[n];
    end
  end

  assign full = &entry_valid;

  // oldest entry whose bank the lane owns
  logic [WINDOW-1:0] owned;
  logic [WINDOW-1:0] issue_select;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      owned[i] = entry_valid[i] & (2'(entry[i].bank % 4'(LANES)) == owned_residue);
    end
    for (int i = 0; i < WINDOW; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        if (j < i) begin
          blocked = blocked | (owned[j] & first[pair(j, i)]);
        end else if (j > i) begin
          blocked = blocked | (owned[j] & ~first[pair(i, j)]);
        end
      end
      issue_select[i] = owned[i] & ~blocked;
    end
  end

  entry_t issued;

  always_comb begin
    issued = '0;
    for (int i = 0; i < WINDOW; i++) begin
      issued = issued | (issue_select[i] ? entry[i] : '0);
    end
  end

  assign issue_valid = |owned;
  assign issue_bank = issued.bank;
  assign issue_addr = issued.addr;
  assign issue_coef = issued.coef;
  assign issue_matrix = issued.matrix;
  assign issue_tag = issued.tag;

  // valid bits and age order
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~issue_select) | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      for (int j = i + 1; j < WINDOW; j++) begin
        first[pair(i, j)] <= load[j] | (first[pair(i, j)] & ~load[i]);
      end
    end
  end

  // entry payload, written only on admission
  entry_t incoming;

  assign incoming = '{bank: admit_bank, addr: admit_addr, coef: admit_coef, matrix: admit_matrix, tag: admit_tag};

  for (genvar n = 0; n < WINDOW; n++) begin : g_entry
    logic   entry_clk;
    entry_t value;

    cqe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[n] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign entry[n] = value;
  end

endmodule
