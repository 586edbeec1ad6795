module cal_lms_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [25:0] x,
  input  logic signed [13:0] y,
  output logic signed [39:0] product
);

  logic signed [25:0] x_q;
  logic signed [13:0] y_q;
  logic signed [33:0] low_q;
  logic signed [32:0] high_q;

  // the 26x14 array is cut into two 26x7 halves to fit one stage each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
      low_q <= '0;
      high_q <= '0;
      product <= '0;
    end else begin
      x_q <= x;
      y_q <= y;
      low_q <= x_q * $signed({1'b0, y_q[6:0]});
      high_q <= x_q * $signed(y_q[13:7]);
      product <= 40'(low_q) + (40'(high_q) <<< 7);
    end
  end

endmodule
