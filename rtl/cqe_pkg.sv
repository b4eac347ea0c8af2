package cqe_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int WINDOW = 16;
  localparam int ACC_BANKS = 5;
  localparam int TAG_BITS = $clog2(ACC_BANKS);
  localparam int ROW_FIFO_DEPTH = 4;
  localparam int ROW_WINDOW = 16;

  // link
  localparam int IN_FIFO_DEPTH = 16;
  localparam int OUT_FIFO_DEPTH = 4;
  localparam int OUT_CREDITS = 4;

  // field arithmetic
  localparam int M31_BITS = 31;
  localparam logic [30:0] M31_P = 31'h7fff_ffff;

  // witness slice
  localparam int BANKS = 16;
  localparam int COLUMN_BITS = 12;
  localparam int MATRICES = 4;

  // nonzero packing {row_end, matrix, coef, col}
  localparam int NZ_BITS = 46;

  // packet types
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_TABLE = 4'd2;
  localparam logic [3:0] TYPE_WITNESS = 4'd3;
  localparam logic [3:0] TYPE_NONZERO = 4'd4;
  localparam logic [3:0] TYPE_POINT = 4'd5;

  // status codes
  localparam logic [3:0] STATUS_DISCARD_RESET = 4'd1;
  localparam logic [3:0] STATUS_STRAY = 4'd2;
  localparam logic [3:0] STATUS_BAD_HEADER = 4'd3;
  localparam logic [3:0] STATUS_TRUNCATED = 4'd4;
  localparam logic [3:0] STATUS_NO_PASS = 4'd5;

  // sum mod p with end-around carry; 2^31-1 stands for 0
  function automatic logic [30:0] m31_add(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[30:0] + {30'd0, sum[31]};
  endfunction

  // canonical form for values that leave the block
  function automatic logic [30:0] m31_canonical(input logic [30:0] a);
    return (a == M31_P) ? 31'd0 : a;
  endfunction

endpackage
