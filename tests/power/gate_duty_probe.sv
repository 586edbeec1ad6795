module gate_duty_probe (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  logic open = 1'b0;
  realtime opened = 0.0;
  longint cycles = 0;
  longint enabled = 0;
  longint unknown = 0;
  longint test = 0;

  // window from the first core clock edge with the core out of reset and the stream running, to the end of the run
  always @(posedge tiadc_cal_tb.core_clk) begin
    if (tiadc_cal_tb.core_rst_n === 1'b1 && tiadc_cal_tb.sample_valid === 1'b1) begin
      if (!open) begin
        opened = $realtime;
      end
      open <= 1'b1;
    end
  end

  // GATE at the gate's own rising clock edge is the value that its latch holds for that cycle
  always @(posedge CLK) begin
    if (open) begin
      cycles++;
      if (GATE === 1'b1) begin
        enabled++;
      end else if (GATE !== 1'b0) begin
        unknown++;
      end
      if (SCE !== 1'b0) begin
        test++;
      end
    end
  end

  final begin
    $display("DUTY %m %0d %0d %0d %0d %0.3f %0.3f", cycles, enabled, unknown, test, opened, $realtime);
  end

endmodule

// one probe in every clock gate
bind sg13g2_slgcp_1 gate_duty_probe u_duty (.CLK(CLK), .GATE(GATE), .SCE(SCE));
