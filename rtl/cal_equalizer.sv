module cal_equalizer #(
  parameter int TAPS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        corr_valid,
  input  logic [51:0] corr_word,
  input  logic [15:0] corr_replica,
  input  logic        bc_strobe,
  input  logic [5:0]  bc_index,
  input  logic [13:0] bc_value,
  input  logic        bc_commit,
  output logic        eq_valid,
  output logic [47:0] eq_word,
  output logic [15:0] eq_replica
);

  localparam int CENTRE = (TAPS - 1) >> 1;
  localparam int SUM_WIDTH = 29;
  localparam int ROWS = 2 * TAPS + 1;
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(2048);

  // the broadcast reaches the tap shadows as late as the first all-new window reaches the
  // multipliers, so a set sent right after a commit cannot overwrite shadows not yet copied.
  localparam int BUS_DELAY = (CENTRE >= 2) ? 2 : 1;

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

  localparam int LEVELS = level_count();

  function automatic logic [11:0] saturate(logic [16:0] value);
    if (value[16:11] == {6{value[16]}}) begin
      return value[11:0];
    end
    return value[16] ? 12'h800 : 12'h7ff;
  endfunction

  // broadcast delay
  logic             strobe_line [BUS_DELAY];
  logic             commit_line [BUS_DELAY];
  logic [5:0]       index_line [BUS_DELAY];
  logic [13:0]      value_line [BUS_DELAY];
  logic             tap_strobe;
  logic             tap_commit;
  logic [5:0]       tap_index;
  logic [13:0]      tap_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < BUS_DELAY; stage++) begin
        strobe_line[stage] <= 1'b0;
        commit_line[stage] <= 1'b0;
      end
    end else begin
      strobe_line[0] <= bc_strobe;
      commit_line[0] <= bc_commit;
      for (int stage = 1; stage < BUS_DELAY; stage++) begin
        strobe_line[stage] <= strobe_line[stage-1];
        commit_line[stage] <= commit_line[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    index_line[0] <= bc_index;
    value_line[0] <= bc_value;
    for (int stage = 1; stage < BUS_DELAY; stage++) begin
      index_line[stage] <= index_line[stage-1];
      value_line[stage] <= value_line[stage-1];
    end
  end

  assign tap_strobe = strobe_line[BUS_DELAY-1];
  assign tap_commit = commit_line[BUS_DELAY-1];
  assign tap_index = index_line[BUS_DELAY-1];
  assign tap_value = value_line[BUS_DELAY-1];

  // tap shadows and active taps
  logic [13:0] tap_shadow [3][TAPS];
  logic [13:0] tap_active [3][TAPS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int phase = 0; phase < 3; phase++) begin
        for (int k = 0; k < TAPS; k++) begin
          tap_shadow[phase][k] <= (k == CENTRE) ? 14'd4096 : 14'd0;
          tap_active[phase][k] <= (k == CENTRE) ? 14'd4096 : 14'd0;
        end
      end
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        for (int k = 0; k < TAPS; k++) begin
          if (tap_strobe && tap_index == 6'(8 + 6 * phase + k)) begin
            tap_shadow[phase][k] <= tap_value;
          end
          if (tap_commit) begin
            tap_active[phase][k] <= tap_shadow[phase][k];
          end
        end
      end
    end
  end

  // window words m-1, m, m+1
  logic [51:0] word_current;
  logic [51:0] word_previous;
  logic        valid_current;
  logic [15:0] replica_current;
  logic [12:0] window [12];

  always_ff @(posedge core_clk) begin
    word_current <= corr_word;
    word_previous <= word_current;
    replica_current <= corr_replica;
  end

  for (genvar phase = 0; phase < 4; phase++) begin : window_map
    assign window[phase] = word_previous[13*phase +: 13];
    assign window[4+phase] = word_current[13*phase +: 13];
    assign window[8+phase] = corr_word[13*phase +: 13];
  end

  // products as carry-save pairs
  logic [SUM_WIDTH-1:0] product_sum [3][TAPS];
  logic [SUM_WIDTH-1:0] product_carry [3][TAPS];
  logic                 valid_product;
  logic [11:0]          phase0_product;
  logic [15:0]          replica_product;

  for (genvar phase = 1; phase < 4; phase++) begin : multiply
    for (genvar k = 0; k < TAPS; k++) begin : tap
      logic [SUM_WIDTH-1:0] sum;
      logic [SUM_WIDTH-1:0] carry;

      cal_tap_mult #(
        .WIDTH(SUM_WIDTH)
      ) u_mult (
        .sample(window[4 + phase + k - CENTRE]),
        .tap(tap_active[phase-1][k]),
        .sum(sum),
        .carry(carry)
      );

      always_ff @(posedge core_clk) begin
        product_sum[phase-1][k] <= sum;
        product_carry[phase-1][k] <= carry;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    phase0_product <= saturate({{4{word_current[12]}}, word_current[12:0]});
    replica_product <= replica_current;
  end

  // tap sums as carry-save pairs, rounding constant included
  // the twelve bits below the rounding point are added here already, and only their
  // carry goes on, so that the final adder at edge 6 is 17 bits long
  logic [SUM_WIDTH-13:0] phase_sum [3];
  logic [SUM_WIDTH-13:0] phase_carry [3];
  logic                  phase_carry_in [3];
  logic                  valid_sum;
  logic [11:0]           phase0_sum;
  logic [15:0]           replica_sum;

  for (genvar phase = 0; phase < 3; phase++) begin : accumulate
    logic [SUM_WIDTH-1:0] rows [ROWS];
    logic [12:0] low_sum;

    for (genvar k = 0; k < TAPS; k++) begin : load
      assign rows[2*k] = product_sum[phase][k];
      assign rows[2*k+1] = product_carry[phase][k];
    end
    assign rows[ROWS-1] = ROUNDING;

    for (genvar level = 0; level <= LEVELS; level++) begin : reduce
      localparam int COUNT = rows_after(level);
      logic [SUM_WIDTH-1:0] tree [COUNT];

      if (level == 0) begin : first
        assign tree = rows;
      end else begin : compress
        localparam int INPUTS = rows_after(level - 1);
        localparam int GROUPS = INPUTS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : adder
          logic [SUM_WIDTH-1:0] a;
          logic [SUM_WIDTH-1:0] b;
          logic [SUM_WIDTH-1:0] c;
          logic [SUM_WIDTH-2:0] majority;

          assign a = reduce[level-1].tree[3*group];
          assign b = reduce[level-1].tree[3*group+1];
          assign c = reduce[level-1].tree[3*group+2];
          assign majority = (SUM_WIDTH-1)'((a & b) | (a & c) | (b & c));
          assign tree[2*group] = a ^ b ^ c;
          assign tree[2*group+1] = {majority, 1'b0};
        end

        for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : pass
          assign tree[2*GROUPS+rest] = reduce[level-1].tree[3*GROUPS+rest];
        end
      end
    end

    assign low_sum = {1'b0, reduce[LEVELS].tree[0][11:0]} + {1'b0, reduce[LEVELS].tree[1][11:0]};

    always_ff @(posedge core_clk) begin
      phase_sum[phase] <= reduce[LEVELS].tree[0][SUM_WIDTH-1:12];
      phase_carry[phase] <= reduce[LEVELS].tree[1][SUM_WIDTH-1:12];
      phase_carry_in[phase] <= low_sum[12];
    end
  end

  always_ff @(posedge core_clk) begin
    phase0_sum <= phase0_product;
    replica_sum <= replica_product;
  end

  // final add, round and saturate
  logic [47:0] filtered;

  always_comb begin
    filtered[11:0] = phase0_sum;
    for (int phase = 0; phase < 3; phase++) begin
      filtered[12*(phase+1) +: 12] = saturate(phase_sum[phase] + phase_carry[phase] + 17'(phase_carry_in[phase]));
    end
  end

  always_ff @(posedge core_clk) begin
    eq_word <= filtered;
    eq_replica <= replica_sum;
  end

  // valid
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_current <= 1'b0;
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
      eq_valid <= 1'b0;
    end else begin
      valid_current <= corr_valid;
      valid_product <= valid_current;
      valid_sum <= valid_product;
      eq_valid <= valid_sum;
    end
  end

endmodule
