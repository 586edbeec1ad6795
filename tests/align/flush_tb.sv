`timescale 1ns/1ps

module flush_tb;

  localparam real RING_PERIOD = 40.0;
  localparam int FRAME_WORDS = 64;
  localparam int RESET_CYCLES = 16;
  localparam int SAMPLE_LATENCY = 8;
  // interface, "Alignment": sample_valid is high again within 84 core cycles after an error
  localparam int RETURN_LIMIT = 84;
  localparam int STREAM_CYCLES = 96;
  localparam int ERRORS = 32;
  localparam int FLIP_LEAD = 12;
  localparam int FIRST_POSITION = 4;
  localparam int DROP_LIMIT = FLIP_LEAD + FRAME_WORDS + 2 * SAMPLE_LATENCY;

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
      $fatal(1, "flush_tb FAIL");
    end
  endtask

  // lane capture edges as a fraction of a core cycle, every set within one cycle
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

  // sources, each with one word whose frame bit can be inverted
  longint lane_words [4];
  longint flip_word [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      longint word = 0;
      real rise;
      lane_clk[lane] = 1'b0;
      lane_data[lane] = 12'd0;
      lane_frame[lane] = 1'b0;
      flip_word[lane] = -1;
      forever begin
        rise = period_ns / 2.0 + (real'(word) + lane_phase(lane)) * period_ns;
        wait_until(rise - period_ns / 2.0);
        lane_clk[lane] = 1'b0;
        lane_data[lane] = 12'((word * 29 + lane * 301) % 1500 - 750);
        lane_frame[lane] = ((word % FRAME_WORDS) == 0) != (word == flip_word[lane]);
        wait_until(rise);
        lane_clk[lane] = 1'b1;
        word++;
        lane_words[lane] = word;
      end
    end
  end

  task automatic expect_return(real event_ns, string what);
    real rose_ns;
    int cycles = 0;
    while (sample_valid !== 1'b1 && cycles <= RETURN_LIMIT + 2 * FRAME_WORDS) begin
      @(negedge core_clk);
      cycles++;
    end
    rose_ns = $realtime - period_ns / 2.0;
    check("return", sample_valid === 1'b1 && rose_ns - event_ns <= real'(RETURN_LIMIT) * period_ns,
          $sformatf("%s: sample_valid high after %0.2f cycles, limit %0d", what,
                    (rose_ns - event_ns) / period_ns, RETURN_LIMIT));
    $display("%0.1f ns  %s: sample_valid high after %0.2f cycles", $realtime, what, (rose_ns - event_ns) / period_ns);
  endtask

  task automatic expect_stream(string what);
    int low = 0;
    repeat (STREAM_CYCLES) begin
      @(negedge core_clk);
      if (sample_valid !== 1'b1) low++;
    end
    check("stream", low == 0, $sformatf("%s: sample_valid low in %0d of %0d cycles", what, low, STREAM_CYCLES));
  endtask

  initial begin : main
    real error_ns;
    int lane;
    int position;
    longint flip;
    int cycles;
    string what;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phases=%d", phases));
`ifdef WRONG_EXPECT
    void'($value$plusargs("wrong=%s", wrong));
`endif
    watchdog_ns = period_ns * real'(RESET_CYCLES + (ERRORS + 1) * (RETURN_LIMIT + 3 * FRAME_WORDS + STREAM_CYCLES));
    $display("frame errors, core period %0.3f ns, lane phases %0d", period_ns, phases);
    fork
      begin
        #(watchdog_ns);
        $display("ERROR  watchdog expired after %0.0f ns", watchdog_ns);
        end_run(1'b0);
      end
    join_none

    #(period_ns * RESET_CYCLES + 0.37 * period_ns);
    ring_rst_n = 1'b1;
    #(0.21 * period_ns) lane_rst_n = 4'hF;
    #(0.33 * period_ns) core_rst_n = 1'b1;
    expect_return($realtime, "first release");
    expect_stream("first alignment");

    // The gap between successive flipped words takes every value modulo 16, so the write count at the error does too.
    // A wake that begins while the pointer synchronizers still carry the count from before the flush then meets a
    // stale zero in some lane.
    for (int event_index = 0; event_index < ERRORS; event_index++) begin
      lane = event_index % 4;
      position = FIRST_POSITION + (event_index * (event_index + 1) / 2 + phases) % 16;
      flip = lane_words[lane] + FLIP_LEAD;
      flip = flip + (position - flip % FRAME_WORDS + FRAME_WORDS) % FRAME_WORDS;
      flip_word[lane] = flip;
      what = $sformatf("error %0d, lane %0d, frame word %0d", event_index, lane, position);

      cycles = 0;
      while (sample_valid === 1'b1 && cycles < DROP_LIMIT) begin
        @(negedge core_clk);
        cycles++;
      end
      check("drop", sample_valid === 1'b0, $sformatf("%s: sample_valid still high %0d cycles later", what, cycles));

      // the error counts from the cycle that selects the word, SAMPLE_LATENCY cycles before sample_valid falls
      error_ns = $realtime - period_ns / 2.0 - real'(SAMPLE_LATENCY) * period_ns;
      expect_return(error_ns, what);
      expect_stream(what);
    end

    $display("%0d checks, %0d errors", checks, errors);
    end_run(errors == 0 && checks == 3 * ERRORS + 2);
  end

endmodule
