module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

  // Two reads in consecutive cycles must be successive words of the pass
  // constants or of the gamma walk. The check is armed by four writes to
  // successive words in successive cycles, which only a table beat gives,
  // so a netlist's pin activity before its reset has acted is not judged.
  reg       schedule_armed;
  reg [1:0] write_run;
  reg [6:0] write_addr;
  reg       read_last;
  reg [6:0] read_addr;

  initial begin
    schedule_armed = 1'b0;
    write_run = 2'd0;
    write_addr = 7'd0;
    read_last = 1'b0;
    read_addr = 7'd0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (write_run != 2'd0 && addr_in === write_addr + 7'd1) begin
        if (write_run == 2'd3) begin
          schedule_armed <= 1'b1;
        end else begin
          write_run <= write_run + 2'd1;
        end
      end else begin
        write_run <= 2'd1;
      end
      write_addr <= addr_in;
    end else begin
      write_run <= 2'd0;
    end

    if (schedule_armed && read_last && ce_in === 1'b1 && we_in === 1'b0) begin
      if (!((read_addr < 7'd63 && addr_in === read_addr + 7'd1) ||
            (read_addr == 7'd63 && addr_in === 7'd0) ||
            (read_addr == 7'd64 && addr_in === 7'd65) ||
            (read_addr == 7'd65 && addr_in >= 7'd66))) begin
        $error("word %0d read in the cycle after word %0d, outside the table schedule",
               addr_in, read_addr);
      end
    end
    read_last <= (ce_in === 1'b1 && we_in === 1'b0);
    read_addr <= addr_in;
  end

endmodule
