module cal_correct (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_valid,
  input  logic [47:0] rx_word,
  input  logic [15:0] replica,
  input  logic        bc_strobe,
  input  logic [5:0]  bc_index,
  input  logic [13:0] bc_value,
  input  logic        bc_commit,
  output logic        corr_valid,
  output logic [51:0] corr_word,
  output logic [15:0] corr_replica
);

  logic [11:0] offset_shadow [4];
  logic [11:0] gain_shadow [4];
  logic [11:0] offset_active [4];
  logic [11:0] gain_active [4];

  // shadow load and commit
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int phase = 0; phase < 4; phase++) begin
        offset_shadow[phase] <= '0;
        gain_shadow[phase] <= '0;
        offset_active[phase] <= '0;
        gain_active[phase] <= '0;
      end
    end else begin
      if (bc_strobe && bc_index[5:3] == 3'd0) begin
        if (bc_index[2]) begin
          gain_shadow[bc_index[1:0]] <= bc_value[11:0];
        end else begin
          offset_shadow[bc_index[1:0]] <= bc_value[11:0];
        end
      end
      if (bc_commit) begin
        offset_active <= offset_shadow;
        gain_active <= gain_shadow;
      end
    end
  end

  // correction
  logic [51:0] corrected;

  always_comb begin
    logic [11:0] offset;
    logic [11:0] gain;
    logic [11:0] sample;
    logic [3:0] level;
    logic signed [19:0] dither;
    logic signed [19:0] sum;

    for (int phase = 0; phase < 4; phase++) begin
      offset = bc_commit ? offset_shadow[phase] : offset_active[phase];
      gain = bc_commit ? gain_shadow[phase] : gain_active[phase];
      sample = rx_word[12*phase +: 12];
      level = replica[4*phase +: 4];
      dither = $signed({1'b0, gain}) * $signed(level);
      sum = $signed({{2{sample[11]}}, sample, 6'd0}) - $signed({{4{offset[11]}}, offset, 4'd0}) - dither + 20'sd32;

      // |sum| stays below 2^18, so the 13-bit saturation can never act
      corrected[13*phase +: 13] = sum[18:6];
    end
  end

  always_ff @(posedge core_clk) begin
    corr_word <= rx_valid ? corrected : '0;
    corr_replica <= replica;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= rx_valid;
    end
  end

endmodule
