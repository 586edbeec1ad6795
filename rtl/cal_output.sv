module cal_output (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        eq_valid,
  input  logic [47:0] eq_word,
  input  logic [15:0] eq_replica,
  output logic        cap_valid,
  output logic [47:0] cap_word,
  output logic [15:0] cap_replica,
  output logic        sample_valid,
  output logic [47:0] sample_data
);

  // transport register
  always_ff @(posedge core_clk) begin
    cap_word <= eq_word;
    cap_replica <= eq_replica;
  end

  // sample_data is reset as well, so it reads zero while the core is held in reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_valid <= 1'b0;
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      cap_valid <= eq_valid;
      sample_valid <= cap_valid;
      sample_data <= cap_valid ? cap_word : '0;
    end
  end

endmodule
