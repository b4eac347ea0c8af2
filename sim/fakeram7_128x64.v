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

  // The model cannot see a pass end, so a pass stays open from its word 64
  // until the next write or word 64. A reset can cut a pass inside its
  // constants or a row pair. Only a write or word 64 may follow such a cut,
  // and no sooner than the 16 idle cycles of the shortest reset.
  //
  // The check is armed by four writes to successive words in successive
  // cycles, which only a table beat gives, so a netlist's pin activity before
  // its reset has acted is not judged.
  localparam [2:0] SCHEDULE_LOST = 3'd0;
  localparam [2:0] SCHEDULE_IDLE = 3'd1;
  localparam [2:0] SCHEDULE_GAMMA32 = 3'd2;
  localparam [2:0] SCHEDULE_ZINV = 3'd3;
  localparam [2:0] SCHEDULE_ROWS = 3'd4;
  localparam [2:0] SCHEDULE_ROW_HIGH = 3'd5;
  localparam [2:0] SCHEDULE_CUT = 3'd6;

  localparam [4:0] RESET_IDLE = 5'd16;
  localparam [2:0] FIRST_ROW_DELAY = 3'd5;

  reg       schedule_armed;
  reg [1:0] write_run;
  reg [6:0] write_addr;
  reg [2:0] schedule_state;
  reg [4:0] row_index;
  reg       first_row;
  reg [2:0] constants_age;
  reg [4:0] cut_age;
  reg [6:0] last_word;

  wire [6:0] row_word = {1'b0, row_index, 1'b0};
  reg        read_fault;

  initial begin
    schedule_armed = 1'b0;
    write_run = 2'd0;
    write_addr = 7'd0;
    schedule_state = SCHEDULE_LOST;
    row_index = 5'd0;
    first_row = 1'b0;
    constants_age = 3'd0;
    cut_age = 5'd0;
    last_word = 7'd0;
  end

  // arming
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
  end

  // schedule
  always @(posedge clk) begin
    read_fault = 1'b0;

    if (constants_age != FIRST_ROW_DELAY) begin
      constants_age <= constants_age + 3'd1;
    end

    if (ce_in !== 1'b1 && ce_in !== 1'b0) begin
      if (schedule_armed) begin
        $error("table enable unknown, expected 0 or 1");
      end
      schedule_state <= SCHEDULE_LOST;
    end else if (ce_in === 1'b0) begin
      if (schedule_state == SCHEDULE_GAMMA32 || schedule_state == SCHEDULE_ZINV ||
          schedule_state == SCHEDULE_ROW_HIGH) begin
        schedule_state <= SCHEDULE_CUT;
        cut_age <= 5'd1;
      end else if (schedule_state == SCHEDULE_CUT && cut_age != RESET_IDLE) begin
        cut_age <= cut_age + 5'd1;
      end
    end else if ((we_in !== 1'b1 && we_in !== 1'b0) || ^addr_in === 1'bx) begin
      if (schedule_armed) begin
        $error("table access with an unknown write enable or word, expected a known access");
      end
      schedule_state <= SCHEDULE_LOST;
    end else if (we_in === 1'b1) begin
      if (schedule_armed) begin
        case (schedule_state)
          SCHEDULE_GAMMA32:
            $error("table write of word %0d in the cycle after word 64, expected a read of word 65", addr_in);
          SCHEDULE_ZINV:
            $error("table write of word %0d in the cycle after word 65, expected a read of a word from 66 to 127",
                   addr_in);
          SCHEDULE_ROW_HIGH:
            $error("table write of word %0d in the cycle after word %0d, expected a read of word %0d",
                   addr_in, row_word, row_word + 7'd1);
          SCHEDULE_CUT:
            if (cut_age != RESET_IDLE) begin
              $error("table write of word %0d %0d cycles after a pass was cut at word %0d, expected at least %0d idle cycles",
                     addr_in, cut_age, last_word, RESET_IDLE);
            end
          default: ;
        endcase
      end
      schedule_state <= SCHEDULE_IDLE;
      last_word <= addr_in;
    end else begin
      case (schedule_state)
        SCHEDULE_LOST: ;
        SCHEDULE_IDLE: begin
          if (addr_in != 7'd64) begin
            read_fault = 1'b1;
            if (schedule_armed) begin
              $error("table read of word %0d outside a pass, expected word 64 or a write", addr_in);
            end
          end
        end
        SCHEDULE_GAMMA32: begin
          if (addr_in != 7'd65) begin
            read_fault = 1'b1;
            if (schedule_armed) begin
              $error("table read of word %0d in the cycle after word 64, expected word 65", addr_in);
            end
          end
        end
        SCHEDULE_ZINV: begin
          if (addr_in < 7'd66) begin
            read_fault = 1'b1;
            if (schedule_armed) begin
              $error("table read of word %0d in the cycle after word 65, expected a word from 66 to 127", addr_in);
            end
          end
        end
        SCHEDULE_ROWS: begin
          if (addr_in == row_word && first_row && constants_age != FIRST_ROW_DELAY) begin
            read_fault = 1'b1;
            if (schedule_armed) begin
              $error("table read of word %0d %0d cycles after the pass constants, expected at least %0d",
                     addr_in, constants_age, FIRST_ROW_DELAY);
            end
          end else if (addr_in != row_word && addr_in != 7'd64) begin
            read_fault = 1'b1;
            if (schedule_armed) begin
              $error("table read of word %0d in a pass, expected word %0d of the next row, word 64 or a write",
                     addr_in, row_word);
            end
          end
        end
        SCHEDULE_ROW_HIGH: begin
          if (addr_in != row_word + 7'd1) begin
            read_fault = 1'b1;
            if (schedule_armed) begin
              $error("table read of word %0d in the cycle after word %0d, expected word %0d",
                     addr_in, row_word, row_word + 7'd1);
            end
          end
        end
        SCHEDULE_CUT: begin
          if (addr_in != 7'd64) begin
            read_fault = 1'b1;
            if (schedule_armed) begin
              $error("table read of word %0d after a pass was cut at word %0d, expected word 64 or a write",
                     addr_in, last_word);
            end
          end else if (cut_age != RESET_IDLE) begin
            read_fault = 1'b1;
            if (schedule_armed) begin
              $error("table read of word 64 %0d cycles after a pass was cut at word %0d, expected at least %0d idle cycles",
                     cut_age, last_word, RESET_IDLE);
            end
          end
        end
        default: begin
          read_fault = 1'b1;
        end
      endcase

      // After a fault the state is lost, and only a write or word 64 resumes
      // the check, so a broken enable reports once a pass, not once a cycle.
      if (read_fault) begin
        schedule_state <= SCHEDULE_LOST;
      end else if (addr_in == 7'd64) begin
        schedule_state <= SCHEDULE_GAMMA32;
      end else if (schedule_state == SCHEDULE_GAMMA32) begin
        schedule_state <= SCHEDULE_ZINV;
      end else if (schedule_state == SCHEDULE_ZINV) begin
        schedule_state <= SCHEDULE_ROWS;
        row_index <= 5'd0;
        first_row <= 1'b1;
        constants_age <= 3'd1;
      end else if (schedule_state == SCHEDULE_ROWS) begin
        schedule_state <= SCHEDULE_ROW_HIGH;
      end else if (schedule_state == SCHEDULE_ROW_HIGH) begin
        schedule_state <= SCHEDULE_ROWS;
        row_index <= row_index + 5'd1;
        first_row <= 1'b0;
      end
      last_word <= addr_in;
    end
  end

endmodule
