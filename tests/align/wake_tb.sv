`timescale 1fs / 1fs

module wake_tb;

  localparam int FRAME = 64;
  localparam int WORDS = 4096;
  localparam int RESET_CYCLES = 12;
  localparam int LEAD_CYCLES = 100;
  localparam int WATCH_CYCLES = 5000;
  localparam int LEAD_STEPS = 64;
  localparam int DELAY_STEPS = 16;

  // sample_valid rises seven cycles after edge 1, so the interface's 84 cycles leave 77 to edge 1
  localparam int START_BOUND = 77;

  // A crossing is bounded at one period from the launch clock, less the core clock's setup uncertainty and the
  // synchronizer's setup time.
  localparam longint SETUP_MARGIN = 64'd300_000;

  localparam longint PS = 64'd1000;

  real    period_ns = 7.5;
  string  path = "pointer";
  string  set = "full";
  string  wrong = "";
  int     report_limit = 8;
  longint period = 0;

  // lane 3's rising edge lead before a core edge, lanes 90 degrees apart
  longint lead = 0;
  longint pointer_delay = 0;
  longint run_delay = 0;

  logic        core_clk = 1'b0;
  logic        core_pin_rst_n = 1'b0;
  logic        core_rst_n;
  logic [3:0]  lane_rst_n = 4'h0;
  logic        realign = 1'b0;

  logic [3:0]  lane_ready;
  logic [3:0]  lane_running;
  logic [15:0] lane_level;
  logic [51:0] lane_head;
  logic [3:0]  lane_pop;
  logic        lane_run;
  logic        rx_valid;
  logic [47:0] rx_word;
  logic        align_done;
  logic [3:0]  err_drift;
  logic        err_frame;
  logic [3:0]  lane_reset_seen;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("path=%s", path));
    void'($value$plusargs("set=%s", set));
    void'($value$plusargs("report=%d", report_limit));
    period = longint'(period_ns * 1.0e6);
  end

  initial begin : core_clock
    wait (period != 0);
    #(period);
    forever begin
      core_clk = 1'b1;
      #(period / 2);
      core_clk = 1'b0;
      #(period / 2);
    end
  end

  cal_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_pin_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  function automatic longint lane_phase(int n);
    return ((period - lead - (3 - n) * period / 4) % period + period) % period;
  endfunction

  // lanes and their sources, word k of every lane captured at k periods plus the lane phase
  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        clk = 1'b0;
    logic [11:0] data = '0;
    logic        frame = 1'b0;

    cal_lane_rx u_lane (
      .lane_clk   (clk),
      .lane_rst_n (lane_rst_n[n]),
      .lane_data  (data),
      .lane_frame (frame),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .run        (lane_run),
      .pop        (lane_pop[n]),
      .ready      (lane_ready[n]),
      .running    (lane_running[n]),
      .head       (lane_head[13 * n +: 13]),
      .level      (lane_level[4 * n +: 4])
    );

    initial begin : source
      longint word;
      longint rise;
      wait (period != 0);
      forever begin
        word = (longint'($time) + period / 2 - lane_phase(n) + period - 1) / period;
        rise = word * period + lane_phase(n);
        #(rise - period / 2 - longint'($time));
        data = 12'(word);
        frame = word % FRAME == 0;
        #(period / 2);
        clk = 1'b1;
        #(period / 2);
        clk = 1'b0;
      end
    end
  end

  cal_lane_align u_align (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_ready      (lane_ready),
    .lane_running    (lane_running),
    .lane_level      (lane_level),
    .lane_head       (lane_head),
    .realign         (realign),
    .lane_run        (lane_run),
    .lane_pop        (lane_pop),
    .rx_valid        (rx_valid),
    .rx_word         (rx_word),
    .align_done      (align_done),
    .err_drift       (err_drift),
    .err_frame       (err_frame),
    .lane_reset_seen (lane_reset_seen)
  );

  // Lane 3's wire into one of its synchronizers is lengthened. The delayed copies are taken from the writer's
  // registers, which are not forced, and carry every change after the wire's delay.
  logic [3:0] write_count;
  logic       write_run;
  logic [3:0] late_gray = '0;
  logic       late_run = 1'b0;

  assign write_count = g_lane[3].u_lane.u_fifo.write_count;
  assign write_run = g_lane[3].u_lane.u_fifo.u_run_sync.q;

  always @(write_count) begin
    late_gray <= #(pointer_delay) write_count ^ (write_count >> 1);
  end

  always @(write_run) begin
    late_run <= #(run_delay) write_run;
  end

  initial begin
    wait (period != 0);
    if (path == "pointer") begin
      force g_lane[3].u_lane.u_fifo.u_pointer_sync.d = late_gray;
    end else if (path == "run") begin
      force g_lane[3].u_lane.u_fifo.u_running_sync.d = late_run;
    end else begin
      $fatal(1, "wake_tb: no path %s (pointer or run)", path);
    end
  end

  // checks
  int     configurations = 0;
  int     failed_configurations = 0;
  int     checks = 0;
  int     errors = 0;
  int     config_errors = 0;
  string  label = "";

  function automatic string cycles_text(longint duration);
    return $sformatf("%.3f", real'(duration) / real'(period));
  endfunction

  function automatic void check(string name, bit ok, string what);
    checks++;
    if (ok == (wrong == name)) begin
      errors++;
      config_errors++;
      if (errors <= report_limit) begin
        $display("ERROR  %s: %.2f ns, %s: %s", name, period_ns, label, what);
      end
    end
  endfunction

  // alignment watched after the realign
  logic   watching = 1'b0;
  longint realign_edge = 0;
  logic   started = 1'b0;
  logic   dropped = 1'b0;
  longint start_edge = 0;
  longint last_word = 0;
  int     wakes = 0;
  int     streamed = 0;
  logic   run_before = 1'b0;
  logic   first_wake_seen = 1'b0;
  int     first_wake_level = 0;
  int     first_wake_count = 0;

  // edge 1 of each word and the first cycle of each wake, read at the falling edge
  always @(negedge core_clk) begin
    longint edge_time;
    longint word;
    edge_time = longint'($time) - period / 2;
    if (watching && edge_time > realign_edge) begin
      if (lane_run && !run_before) begin
        wakes++;
        if (!first_wake_seen) begin
          first_wake_seen = 1'b1;
          first_wake_level = int'(lane_level[15:12]);
          first_wake_count = int'(write_count);
        end
      end

      if (rx_valid) begin
        word = longint'(rx_word[11:0]);
        for (int p = 1; p < 4; p++) begin
          check("stream", rx_word[12 * p +: 12] == 12'(word),
                $sformatf("lane %0d carries word %0d beside word %0d", p, rx_word[12 * p +: 12], word));
        end
        if (!started) begin
          started = 1'b1;
          start_edge = edge_time;
          check("return", edge_time - realign_edge <= START_BOUND * period,
                $sformatf("edge 1 %s cycles after the realign (bound %0d), %0d wakes",
                          cycles_text(edge_time - realign_edge), START_BOUND, wakes));
          check("first", word % FRAME == 0, $sformatf("first valid word is word %0d of its frame", word % FRAME));
        end else begin
          check("stream", !dropped && word == (last_word + 1) % WORDS,
                $sformatf("word %0d follows word %0d%s", word, last_word, dropped ? " after a gap" : ""));
        end
        last_word = word;
        streamed++;
      end else if (started) begin
        dropped = 1'b1;
      end
    end
    run_before = lane_run;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One configuration: every reset in while the lanes and the wire move, the first alignment from the release,
  // then one realign and WATCH_CYCLES cycles.
  task automatic configure(input longint lane_lead, input longint pointer_late, input longint run_late,
                           input bit show);
    configurations++;
    config_errors = 0;
    label = $sformatf("lane 3 %.3f ns before a core edge, %s delay %.3f ns", real'(lane_lead) / 1.0e6,
                      path == "pointer" ? "write pointer" : "run flag",
                      real'(path == "pointer" ? pointer_late : run_late) / 1.0e6);

    @(posedge core_clk);
    #(period / 3);
    core_pin_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    lead = lane_lead;
    pointer_delay = pointer_late;
    run_delay = run_late;
    cycles(RESET_CYCLES);

    // a change still in flight on the old delay can land after one on the new
    late_gray = write_count ^ (write_count >> 1);
    late_run = write_run;
    #(period / 5);
    core_pin_rst_n = 1'b1;
    lane_rst_n = 4'hf;

    // first alignment, after which the realign walks through the frame from one configuration to the next
    cycles(LEAD_CYCLES + configurations * 41 % FRAME);
    check("return", rx_valid === 1'b1, "no stream before the realign");

    @(posedge core_clk);
    realign <= 1'b1;
    realign_edge = longint'($time);
    started = 1'b0;
    dropped = 1'b0;
    wakes = 0;
    streamed = 0;
    first_wake_seen = 1'b0;
    watching = 1'b1;
    @(posedge core_clk);
    realign <= 1'b0;
    cycles(WATCH_CYCLES);
    @(negedge core_clk);
    watching = 1'b0;

    check("return", started, $sformatf("no start in %0d cycles, %0d wakes", WATCH_CYCLES, wakes));
    check("stream", started && !dropped, $sformatf("rx_valid falls after %0d words", streamed));
    if (config_errors != 0) begin
      failed_configurations++;
    end
    if (show || config_errors != 0 && failed_configurations <= report_limit) begin
      $display("%.2f ns, %s: %0d wakes, %s, first wake cycle lane 3 level %0d, writer count %0d", period_ns, label,
               wakes, started ? $sformatf("edge 1 %s cycles after the realign", cycles_text(start_edge - realign_edge))
                              : "no start", first_wake_level, first_wake_count);
    end
  endtask

  initial begin : sweep
    longint bound;
    longint late;
    wait (period != 0);
`ifdef WRONG_EXPECT
    if (!$value$plusargs("wrong=%s", wrong)) begin
      $fatal(1, "wake_tb: the skewed build needs +wrong= and the name of a check");
    end
    $display("skewed expectation: %s", wrong);
`endif
    if (set != "full" && set != "reported") begin
      $fatal(1, "wake_tb: no set %s (full or reported)", set);
    end
    cycles(4);
    bound = period - SETUP_MARGIN;

    // the reported cases
    if (path == "pointer" && period == 64'd7_500_000) begin
      configure(200 * PS, 300 * PS, 0, 1'b1);
      configure(75 * PS, 100 * PS, 0, 1'b1);
      configure(200 * PS, 0, 0, 1'b1);
      configure(375 * PS, 300 * PS, 0, 1'b1);
    end

    // lane 3 at every 64th of a cycle, the wire from none to the bound
    for (int step = 0; step < LEAD_STEPS && set == "full"; step++) begin
      for (int delay = path == "pointer" ? 0 : 1; delay <= DELAY_STEPS; delay++) begin
        late = delay == DELAY_STEPS ? bound : period * delay / DELAY_STEPS;
        configure(period * step / LEAD_STEPS, path == "pointer" ? late : 0, path == "run" ? late : 0, 1'b0);
      end
    end

    $display("%.2f ns, %s path: %0d configurations, %0d failed, %0d checks, %0d errors", period_ns, path,
             configurations, failed_configurations, checks, errors);
    if (errors != 0) begin
      $display("wake_tb FAILED");
      $fatal(1);
    end
    $display("wake_tb PASSED");
    $finish;
  end

endmodule
