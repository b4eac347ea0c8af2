module cqe_inbound_fifo #(
  parameter int WIDTH = 256,
  parameter int ADDRESS_BITS = 4
) (
  input  logic                  fab_clk,
  input  logic                  core_clk,
  input  logic                  scan_en,

  // write side, fab_clk
  input  logic                  fab_clear,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  output logic [ADDRESS_BITS:0] read_seen,

  // read side, core_clk
  input  logic                  core_clear,
  input  logic                  core_rewind,
  input  logic                  read_enable,
  input  logic                  pop,
  input  logic                  commit,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_seen;
  logic [ADDRESS_BITS:0] fetch_binary;
  logic [ADDRESS_BITS:0] fetch_next;
  logic [ADDRESS_BITS:0] fetch_gray;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_seen;
  logic [DEPTH-1:0]      rewind_select;
  logic [DEPTH-1:0]      fetch_select;
  logic [WIDTH-1:0]      head_next;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic                  empty;
  logic                  load;
  logic                  head_clk;

  // write pointer
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign entry_write = write & (write_binary[ADDRESS_BITS-1:0] == i);

    cqe_clock_gate u_gate (
      .clk         (fab_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  // pointer crossings
  cqe_sync #(
    .WIDTH  (ADDRESS_BITS + 1),
    .STAGES (2)
  ) u_sync_write (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  cqe_sync #(
    .WIDTH  (ADDRESS_BITS + 1),
    .STAGES (2)
  ) u_sync_read (
    .clk (fab_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  always_comb begin
    for (int i = 0; i <= ADDRESS_BITS; i++) begin
      read_seen[i] = ^(read_gray_seen >> i);
    end
  end

  // Read pointer: the beats that the reader has consumed (commit). Only it
  // crosses to the write side, so an entry stays in place, and uncredited,
  // until its beat is consumed.
  assign read_next = read_binary + {{ADDRESS_BITS{1'b0}}, commit};

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (commit) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Fetch pointer and head register. The fetch pointer runs ahead of the read
  // pointer by the beats that the reader holds, and a rewind takes it back to
  // the first beat not consumed, so those beats are fetched again.
  assign empty = fetch_gray == write_gray_seen;
  assign load = read_enable & ~empty & (~head_valid | pop);
  assign fetch_next = fetch_binary + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      fetch_binary <= '0;
      fetch_gray <= '0;
    end else if (core_rewind) begin
      fetch_binary <= read_next;
      fetch_gray <= read_next ^ (read_next >> 1);
    end else if (load) begin
      fetch_binary <= fetch_next;
      fetch_gray <= fetch_next ^ (fetch_next >> 1);
    end
  end

  // One-hot copy of the fetch address, so the 256-bit word select starts from flops.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      rewind_select[i] = read_next[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      fetch_select <= DEPTH'(1);
    end else if (core_rewind) begin
      fetch_select <= rewind_select;
    end else if (load) begin
      fetch_select <= {fetch_select[DEPTH-2:0], fetch_select[DEPTH-1]};
    end
  end

  always_comb begin
    head_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_next = head_next | (entry[i] & {WIDTH{fetch_select[i]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear | core_rewind) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // The head is read again after a rewind, so its gate opens on a load only.
  cqe_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

endmodule
