module cqe_gate_edge_check (
  input wire gated_clock
);

  realtime core_rise = -1.0;
  realtime fab_rise = -1.0;

  always @(posedge $root.cqe_tb.core_clk) core_rise = $realtime;
  always @(posedge $root.cqe_tb.fab_clk) fab_rise = $realtime;

  // A gated clock may rise only in the time step of a rise of its source
  // clock. The wait lets the source edges of the same step be seen first.
  always @(posedge gated_clock) begin
    #0;
    if ($root.cqe_tb.core_rst_n === 1'b1 && $realtime != core_rise && $realtime != fab_rise) begin
      $error("gated clock of %m rose at %0t without a source clock edge", $realtime);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R cqe_gate_edge_check u_edge_check (.gated_clock(GCLK));
