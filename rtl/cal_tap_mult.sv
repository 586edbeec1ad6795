module cal_tap_mult #(
  parameter int WIDTH = 29
) (
  input  logic [12:0]      sample,
  input  logic [13:0]      tap,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int DIGITS = 7;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // each partial product row carries 2^14 too many, removed by one constant row
  function automatic logic [WIDTH-1:0] row_bias();
    logic [WIDTH-1:0] bias = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bias = bias + (WIDTH'(1) << (14 + 2 * digit));
    end
    return bias;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] BIAS_CORRECTION = -row_bias();

  logic [14:0] single;
  logic [14:0] double;
  logic [14:0] tap_padded;
  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0] rows [ROWS];

  assign single = {{2{sample[12]}}, sample};
  assign double = {sample[12], sample, 1'b0};
  assign tap_padded = {tap, 1'b0};

  // radix-4 booth rows
  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [2:0] bits;
    logic one;
    logic two;
    logic [14:0] magnitude;
    logic [14:0] partial;
    logic [WIDTH-1:0] row;

    assign bits = tap_padded[2*digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negative[digit] = bits[2];
    assign magnitude = ({15{one}} & single) | ({15{two}} & double);
    assign partial = magnitude ^ {15{negative[digit]}};
    assign row = WIDTH'({~partial[14], partial[13:0]}) << (2 * digit);

    // the +1 of the previous row's negation sits below this row
    if (digit == 0) begin : first
      assign rows[digit] = row;
    end else begin : later
      assign rows[digit] = row | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = BIAS_CORRECTION | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // 3:2 compression to a carry-save pair
  for (genvar level = 0; level <= LEVELS; level++) begin : reduce
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] tree [COUNT];

    if (level == 0) begin : load
      assign tree = rows;
    end else begin : compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = reduce[level-1].tree[3*group];
        assign b = reduce[level-1].tree[3*group+1];
        assign c = reduce[level-1].tree[3*group+2];
        assign majority = (WIDTH-1)'((a & b) | (a & c) | (b & c));
        assign tree[2*group] = a ^ b ^ c;
        assign tree[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : pass
        assign tree[2*GROUPS+rest] = reduce[level-1].tree[3*GROUPS+rest];
      end
    end
  end

  assign sum = reduce[LEVELS].tree[0];
  assign carry = reduce[LEVELS].tree[1];

endmodule
