module cal_bus_pipe (
  input  logic         core_clk,
  input  logic [143:0] bus_in,
  output logic [143:0] bus_out
);

  logic [143:0] bus_north;

  // no reset, so the bus keeps passing while the core is held in reset
  always_ff @(posedge core_clk) begin
    bus_north <= bus_in;
    bus_out <= bus_north;
  end

endmodule
