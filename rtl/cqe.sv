module cqe
  import cqe_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  // inbound link
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_credit,

  // outbound link
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_credit,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                                 core_reset;
  logic                                 fab_reset;
  logic                                 link_reset;
  logic                                 reset;

  logic                                 in_beat_valid;
  logic                                 in_beat_ready;
  logic [255:0]                         in_beat_data;
  logic                                 in_beat_consumed;
  logic                                 out_beat_valid;
  logic                                 out_beat_ready;
  logic [127:0]                         out_beat_data;

  logic [12:0]                          cfg_rows;
  logic [2:0]                           cfg_q;
  logic [31:0]                          cfg_multisets;
  logic [30:0]                          decoder_constants [4];
  logic [3:0][30:0]                     cfg_constants;

  logic                                 tbl_write;
  logic [6:0]                           tbl_addr;
  logic [63:0]                          tbl_data;

  logic                                 wit_write;
  logic [8:0]                           wit_group;
  logic [30:0]                          decoder_wit_data [8];
  logic [7:0][30:0]                     wit_data;

  logic [LANES-1:0]                     slot_valid;
  logic [LANES-1:0]                     slot_ready;
  logic [NZ_BITS-1:0]                   slot_data [LANES];

  logic                                 pass_start;
  logic [6:0]                           pass_point;
  logic                                 pass_done;

  logic                                 stat_valid;
  logic                                 stat_ready;
  logic [127:0]                         stat_data;
  logic                                 res_valid;
  logic                                 res_ready;
  logic [127:0]                         res_data;

  logic [LANES-1:0]                     nz_valid;
  logic [LANES-1:0]                     nz_ready;
  logic [LANES-1:0][NZ_BITS-1:0]        nz_data;

  logic [LANES-1:0]                     req_valid;
  logic [LANES-1:0][3:0]                req_bank;
  logic [LANES-1:0][7:0]                req_addr;
  logic [LANES-1:0][3:0]                ret_bank;
  logic [LANES-1:0][30:0]               ret_data;

  logic [BANKS-1:0]                     bank_read;
  logic [BANKS-1:0][7:0]                bank_addr;
  logic [BANKS-1:0][31:0]               bank_data;

  logic [LANES-1:0]                     row_valid;
  logic [LANES-1:0]                     row_ready;
  logic [LANES-1:0][MATRICES-1:0][30:0] row_y;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  cqe_reset u_reset (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .scan_mode  (scan_mode),
    .core_reset (core_reset),
    .fab_reset  (fab_reset)
  );

  assign reset = core_reset | link_reset;

  // link side
  cqe_fabric_port u_fabric_port (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_reset     (core_reset),
    .fab_reset      (fab_reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_credit     (out_credit),
    .in_beat_valid  (in_beat_valid),
    .in_beat_ready  (in_beat_ready),
    .in_beat_data   (in_beat_data),
    .in_beat_consumed (in_beat_consumed),
    .out_beat_valid (out_beat_valid),
    .out_beat_ready (out_beat_ready),
    .out_beat_data  (out_beat_data),
    .link_reset     (link_reset)
  );

  // packets
  cqe_decoder u_decoder (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_beat_valid (in_beat_valid),
    .in_beat_ready (in_beat_ready),
    .in_beat_data  (in_beat_data),
    .in_beat_consumed (in_beat_consumed),
    .cfg_rows      (cfg_rows),
    .cfg_q         (cfg_q),
    .cfg_multisets (cfg_multisets),
    .cfg_constants (decoder_constants),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .wit_write     (wit_write),
    .wit_group     (wit_group),
    .wit_data      (decoder_wit_data),
    .slot_valid    (slot_valid),
    .slot_ready    (slot_ready),
    .slot_data     (slot_data),
    .pass_start    (pass_start),
    .pass_point    (pass_point),
    .pass_done     (pass_done),
    .stat_valid    (stat_valid),
    .stat_ready    (stat_ready),
    .stat_data     (stat_data)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cfg_constants[i] = decoder_constants[i];
    end
    for (int i = 0; i < 8; i++) begin
      wit_data[i] = decoder_wit_data[i];
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cqe_streamer u_streamer (
      .clk        (core_clk),
      .reset      (reset),
      .slot_valid (slot_valid[lane]),
      .slot_ready (slot_ready[lane]),
      .slot_data  (slot_data[lane]),
      .nz_valid   (nz_valid[lane]),
      .nz_ready   (nz_ready[lane]),
      .nz_data    (nz_data[lane])
    );

    cqe_lane #(
      .LANE (lane)
    ) u_lane (
      .clk       (core_clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .nz_valid  (nz_valid[lane]),
      .nz_ready  (nz_ready[lane]),
      .nz_data   (nz_data[lane]),
      .req_valid (req_valid[lane]),
      .req_bank  (req_bank[lane]),
      .req_addr  (req_addr[lane]),
      .ret_bank  (ret_bank[lane]),
      .ret_data  (ret_data[lane]),
      .row_valid (row_valid[lane]),
      .row_ready (row_ready[lane]),
      .row_y     (row_y[lane])
    );
  end

  // gather and witness
  cqe_gather u_gather (
    .clk         (core_clk),
    .reset       (reset),
    .reset_ports (~core_rst_n | ~fab_rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .req_addr    (req_addr),
    .ret_bank    (ret_bank),
    .ret_data    (ret_data),
    .bank_read   (bank_read),
    .bank_addr   (bank_addr),
    .bank_data   (bank_data)
  );

  cqe_witness u_witness (
    .clk       (core_clk),
    .bank_read (bank_read),
    .bank_addr (bank_addr),
    .bank_data (bank_data),
    .wit_write (wit_write),
    .wit_group (wit_group),
    .wit_data  (wit_data)
  );

  // combine and quotient
  cqe_combine u_combine (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_y         (row_y),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .cfg_rows      (cfg_rows),
    .cfg_q         (cfg_q),
    .cfg_multisets (cfg_multisets),
    .cfg_constants (cfg_constants),
    .pass_start    (pass_start),
    .pass_point    (pass_point),
    .pass_done     (pass_done),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  // outbound beats
  cqe_out_arbiter u_out_arbiter (
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .stat_valid     (stat_valid),
    .stat_ready     (stat_ready),
    .stat_data      (stat_data),
    .out_beat_valid (out_beat_valid),
    .out_beat_ready (out_beat_ready),
    .out_beat_data  (out_beat_data)
  );

endmodule
