`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real RING_PERIOD = 40.0;
  localparam int FRAME_WORDS = 64;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 4096;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_n;
  logic [11:0] lane_data [4];
  logic [3:0] lane_frame;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] dither_code;
  logic [47:0] sample_data;
  logic sample_valid;
  logic [143:0] bus_in;
  logic [143:0] bus_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  event released;
  logic [7:0] read_status [4] = '{8'h00, 8'h02, 8'h00, 8'h00};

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
    .dither_code(dither_code),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int word = 0;

    initial begin
      lane_data[lane] = '0;
      lane_frame[lane] = 1'b0;
      #(CORE_PERIOD * lane / 4);
      forever begin
        #(CORE_PERIOD / 2) lane_clk[lane] = 1'b1;
        #(CORE_PERIOD / 2) lane_clk[lane] = 1'b0;
        // data changes on the falling edge, centred on the rising one
        lane_data[lane] = 12'((word * 29 + lane * 301) % 1500 - 750);
        lane_frame[lane] = (word % FRAME_WORDS) == 0;
        word++;
      end
    end
  end

  // resets
  // +no_reset=NAME leaves one reset released from the start, so its registers never see a reset edge
  string no_reset = "";
  logic [5:0] skip;

  initial begin
    void'($value$plusargs("no_reset=%s", no_reset));
    skip = {no_reset == "ring", no_reset == "lane3", no_reset == "lane2", no_reset == "lane1",
            no_reset == "lane0", no_reset == "core"};
    if (no_reset != "" && skip == '0) begin
      $display("XCHECK FAIL unknown reset name %s", no_reset);
      $finish;
    end
    if (no_reset != "") $display("note: %s_rst_n is never asserted", no_reset);

    core_rst_n = 1'bx;
    lane_rst_n = 'x;
    ring_rst_n = 1'bx;
    bus_in = {9{16'h5a3c}};
    #1;
    core_rst_n = skip[0];
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = skip[lane + 1];
    ring_rst_n = skip[5];

    // released in an uneven order and off every clock edge
    #(CORE_PERIOD * RESET_CYCLES);
    ring_rst_n = 1'b1;
    #1.3 lane_rst_n[2] = 1'b1;
    #2.9 lane_rst_n[0] = 1'b1;
    #1.1 lane_rst_n[3] = 1'b1;
    #2.3 lane_rst_n[1] = 1'b1;
    #4.1 core_rst_n = 1'b1;
    -> released;
  end

  // one register read over the ring (STATUS, hop 0)
  initial begin
    @(released);
    repeat (40) @(negedge ring_clk);
    foreach (read_status[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = read_status[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  end

  // checks
  string names [4] = '{"sample_valid", "ring_out_valid", "dither_code", "scan_out"};
  int unknown_count [4] = '{default: 0};
  realtime first_unknown [4];
  logic [7:0] first_value [4];
  int data_unknown = 0;
  int valid_cycles = 0;
  int ring_responses = 0;
  int total = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    @(released);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      foreach (names[index]) begin
        if ($isunknown(control_value(index))) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
            first_value[index] = control_value(index);
          end
          unknown_count[index]++;
        end
      end
      if ($isunknown({sample_data, ring_out_data, bus_out})) data_unknown++;
      if (sample_valid === 1'b1) valid_cycles++;
    end
    foreach (names[index]) begin
      if (unknown_count[index] != 0) begin
        $display("unknown %s in %0d cycles, first at %t as %b", names[index], unknown_count[index],
                 first_unknown[index], first_value[index]);
        total += unknown_count[index];
      end
    end
    $display("checked %0d core cycles from %0d after the last reset release", CHECK_CYCLES, SETTLE_CYCLES);
    $display("sample_valid high in %0d cycles, %0d ring response cycles", valid_cycles, ring_responses);
    $display("data outputs partly unknown in %0d cycles (not judged)", data_unknown);
    if (total == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown control outputs", total);
    $finish;
  end

  // single bits come back in bit 0, with the upper bits known
  function automatic logic [7:0] control_value(int index);
    case (index)
      0: return {7'd0, sample_valid};
      1: return {7'd0, ring_out_valid};
      2: return dither_code;
      default: return scan_out;
    endcase
  endfunction

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_responses++;
  end

endmodule
