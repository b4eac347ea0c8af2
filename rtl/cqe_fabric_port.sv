module cqe_fabric_port
  import cqe_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_reset,
  input  logic         fab_reset,
  input  logic         scan_en,

  // inbound link
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_credit,

  // outbound link
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_credit,

  // core side
  output logic         in_beat_valid,
  input  logic         in_beat_ready,
  output logic [255:0] in_beat_data,
  input  logic         in_beat_consumed,
  input  logic         out_beat_valid,
  output logic         out_beat_ready,
  input  logic [127:0] out_beat_data,
  output logic         link_reset
);

  logic         request;
  logic         request_seen;
  logic         acknowledge_seen;
  logic         settled;
  logic         link_ready;
  logic         fab_enable;
  logic         core_reset_held;
  logic         core_read;
  logic         core_enable;
  logic         in_valid_pin;
  logic [255:0] in_data_pin;
  logic         out_credit_pin;
  logic [4:0]   read_seen;
  logic [4:0]   credited;
  logic         credit_due;
  logic [2:0]   out_credits;
  logic         out_read;
  logic         out_full;
  logic         head_valid;
  logic         consumed;

  // link reset request, fab side
  // The pointers clear at the first edge that sees the acknowledge and the request drops
  // one edge later, so the cleared pointers reach the core a cycle before its release.
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      request <= 1'b1;
    end else if (settled) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    settled <= acknowledge_seen;
  end

  always_ff @(posedge fab_clk) begin
    link_ready <= ~fab_reset & ~request & ~acknowledge_seen;
  end

  assign fab_enable = link_ready & ~fab_reset;

  cqe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_request (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // link reset, core side
  always_ff @(posedge core_clk) begin
    link_reset <= request_seen;
  end

  cqe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_acknowledge (
    .clk (fab_clk),
    .d   (link_reset),
    .q   (acknowledge_seen)
  );

  // Transfers stay blocked for one cycle after core_reset falls, for units that register
  // their reset. The fifo head may load in that cycle, so a waiting beat is offered at once.
  always_ff @(posedge core_clk) begin
    core_reset_held <= core_reset;
  end

  assign core_read = ~core_reset & ~link_reset;
  assign core_enable = core_read & ~core_reset_held;

  // pin registers
  always_ff @(posedge fab_clk) begin
    in_valid_pin <= in_valid & fab_enable;
    in_data_pin <= in_data;
    out_credit_pin <= out_credit & fab_enable;
  end

  // A beat's entry is released, and its credit returned, once the decoder has
  // consumed it. A beat that the decoder holds unconsumed at core_reset is
  // fetched again after it. The pulse is registered off the decoder's late
  // consume decision, and one that was taken before the reset still counts.
  always_ff @(posedge core_clk) begin
    consumed <= in_beat_consumed & ~core_reset & ~link_reset;
  end

  // inbound
  cqe_inbound_fifo #(
    .WIDTH        (256),
    .ADDRESS_BITS (4)
  ) u_inbound (
    .fab_clk     (fab_clk),
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .fab_clear   (acknowledge_seen),
    .write       (in_valid_pin),
    .write_data  (in_data_pin),
    .read_seen   (read_seen),
    .core_clear  (link_reset),
    .core_rewind (core_reset),
    .read_enable (core_read),
    .pop         (in_beat_valid & in_beat_ready),
    .commit      (consumed),
    .head_valid  (head_valid),
    .head_data   (in_beat_data)
  );

  assign in_beat_valid = head_valid & core_enable;

  // inbound credits
  assign credit_due = read_seen != credited;

  always_ff @(posedge fab_clk) begin
    if (acknowledge_seen) begin
      credited <= '0;
    end else if (fab_enable & credit_due) begin
      credited <= credited + 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    in_credit <= fab_enable & credit_due;
  end

  // outbound
  cqe_outbound_fifo #(
    .WIDTH        (128),
    .ADDRESS_BITS (2)
  ) u_outbound (
    .core_clk    (core_clk),
    .fab_clk     (fab_clk),
    .scan_en     (scan_en),
    .core_clear  (link_reset),
    .write       (out_beat_valid & out_beat_ready),
    .write_data  (out_beat_data),
    .full        (out_full),
    .fab_clear   (acknowledge_seen),
    .read_enable (fab_enable & (out_credits != '0)),
    .read        (out_read),
    .read_valid  (out_valid),
    .read_data   (out_data)
  );

  assign out_beat_ready = core_enable & ~out_full;

  // outbound credits
  always_ff @(posedge fab_clk) begin
    if (~fab_enable) begin
      out_credits <= 3'(OUT_CREDITS);
    end else begin
      out_credits <= out_credits - {2'b00, out_read} + {2'b00, out_credit_pin};
    end
  end

endmodule
