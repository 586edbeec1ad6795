  real period_ns = 7.5;
  int phases = 0;
  string wrong = "";
  real watchdog_ns;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_clk [4];
  logic [3:0] lane_rst_n = 4'h0;
  logic [11:0] lane_data [4];
  logic lane_frame [4];
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] dither_code;
  logic [47:0] sample_data;
  logic sample_valid;
  logic [143:0] bus_out;
  logic [7:0] scan_out;

  tiadc_cal dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_data(lane_data[0]),
    .lane0_frame(lane_frame[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_data(lane_data[1]),
    .lane1_frame(lane_frame[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_data(lane_data[2]),
    .lane2_frame(lane_frame[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_data(lane_data[3]),
    .lane3_frame(lane_frame[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .dither_code(dither_code),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .bus_in({9{16'h5a3c}}),
    .bus_out(bus_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int checks = 0;
  int errors = 0;

  function automatic void check(string name, bit ok, string what);
    checks++;
    if (ok == (wrong == name)) begin
      errors++;
      if (errors <= 40) $display("%0.1f ns  ERROR  %s: %s", $realtime, name, what);
    end
  endfunction

  task automatic end_run(bit passed);
    if (passed) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%m FAIL");
    end
  endtask

  // capture edges of each lane as a fraction of a core cycle after the core edge; the sets spread the lanes over
  // less than one core cycle, as the start rule allows
  function automatic real lane_phase(int p);
    case (phases)
      1: return 0.55 + 0.1 * real'(p);
      2: return 0.9 - 0.3 * real'(p);
      3: return 0.05 + 0.3 * real'(p ^ 1);
      default: return real'(p) / 4.0 + 1.0 / 32.0;
    endcase
  endfunction

  task automatic wait_until(real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  initial begin : core_clock
    longint count = 0;
    forever begin
      wait_until(real'(count) * period_ns + period_ns / 2.0);
      core_clk = 1'b1;
      wait_until(real'(count + 1) * period_ns);
      core_clk = 1'b0;
      count++;
    end
  end

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
