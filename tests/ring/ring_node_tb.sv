`timescale 1ns/1ps

module ring_node_tb;

  localparam real RING_PERIOD = 40.0;
  localparam real RING_FIRST_EDGE = 13.37;
  localparam int FRAME_WORDS = 64;
  localparam int CHECKS = 6;

  localparam int CHECK_FULL_RATE = 1;
  localparam int CHECK_REGISTERS = 2;
  localparam int CHECK_BUFFER = 3;
  localparam int CHECK_CORE_RESET = 4;
  localparam int CHECK_CORE_WINDOW = 5;
  localparam int CHECK_RING_RESET = 6;

  string check_name [CHECKS + 1] = '{"", "packets at full rate", "registers after full rate", "buffer freed",
                                     "core reset", "core reset window", "skewed ring reset"};

  // +period_ns sets the core and lane period, and in a WRONG_EXPECT build +wrong=N inverts check N, which must fail
  real period_ns = 7.5;
  int wrong = 0;
  int errors [CHECKS + 1];
  int passes [CHECKS + 1];

  function automatic void check(int id, bit ok, string what);
    if (ok == (wrong == id)) begin
      errors[id]++;
      if (errors[id] <= 10)
        $display("%0.1f ns  ERROR check %0d (%s): %s", $realtime, id, check_name[id], what);
    end else begin
      passes[id]++;
    end
  endfunction

  task automatic wait_until(real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // device
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_clk [4];
  logic [3:0]  lane_rst_n = 4'h0;
  logic [11:0] lane_data [4];
  logic        lane_frame [4];
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  dither_code;
  logic [47:0] sample_data;
  logic        sample_valid;
  logic [143:0] bus_out;
  logic [7:0]  scan_out;

  tiadc_cal #(.TAPS(3)) dut (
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
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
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

  // clocks
  initial begin : core_clock
    longint count = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      wait_until((real'(count) + 0.5) * period_ns);
      core_clk = 1'b1;
      wait_until(real'(count + 1) * period_ns);
      core_clk = 1'b0;
      count++;
    end
  end

  initial begin : ring_clock
    #(RING_FIRST_EDGE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // lane sources at the core frequency, capture edges spread over one core cycle
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      longint word = 0;
      real rise;
      lane_clk[lane] = 1'b0;
      lane_data[lane] = 12'd0;
      lane_frame[lane] = 1'b0;
      #0.01;
      forever begin
        rise = period_ns / 2.0 + (real'(word) + real'(lane) / 4.0 + 1.0 / 32.0) * period_ns;
        wait_until(rise - period_ns / 2.0);
        lane_clk[lane] = 1'b0;
        lane_data[lane] = 12'((word * 37 + lane * 211) % 1400 - 700);
        lane_frame[lane] = (word % FRAME_WORDS) == 0;
        wait_until(rise);
        lane_clk[lane] = 1'b1;
        word++;
      end
    end
  end

  // ring cycle c ends at the rising edge ring_edge(c), and bytes are driven and read at the falling edge
  longint ring_cycle = 0;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  function automatic real ring_edge(longint cycle);
    return RING_FIRST_EDGE + real'(cycle) * RING_PERIOD;
  endfunction

  // output monitor, byte 0 in bits 31:24
  typedef struct {
    logic [31:0] bytes;
    int          length;
    longint      first;
  } packet_t;

  packet_t     received [$];
  int          out_count = 0;
  logic [31:0] out_bytes = '0;
  longint      out_first = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (out_count == 0)
        out_first = ring_cycle;
      out_bytes = {out_bytes[23:0], ring_out_data};
      out_count++;
    end else if (out_count != 0) begin
      received.push_back('{out_bytes, out_count, out_first});
      out_count = 0;
    end
  end

  function automatic string packet_list();
    string text = "";
    foreach (received[i])
      text = {text, $sformatf(" %08h/%0d@%0d", received[i].bytes, received[i].length, received[i].first)};
    return text;
  endfunction

  // register writes in the core domain and requests raised on the ring side
  logic [23:0] writes [$];
  int          request_rises = 0;

  always @(posedge core_clk)
    if (dut.u_ring.u_regs.write_now)
      writes.push_back({dut.u_ring.u_regs.access_addr, dut.u_ring.u_regs.access_data});

  always @(posedge dut.u_ring.request)
    request_rises++;

  // ring master: a packet whose last byte is in the given cycle, then one idle cycle
  task automatic send_packet(logic [31:0] content, longint last);
    while (ring_cycle < last - 3)
      @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = content[31 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic wait_cycle(longint cycle);
    while (ring_cycle < cycle)
      @(negedge ring_clk);
  endtask

  task automatic ring_access(logic [31:0] content, output logic [31:0] response, output bit got);
    got = 1'b0;
    response = '0;
    @(negedge ring_clk);
    received.delete();
    send_packet(content, ring_cycle + 3);
    for (int i = 0; i < 40 && !got; i++) begin
      @(negedge ring_clk);
      if (received.size() != 0) begin
        response = received[0].bytes;
        got = 1'b1;
      end
    end
    wait_cycle(ring_cycle + 4);
    received.delete();
  endtask

  task automatic expect_register(int id, logic [7:0] addr, logic [15:0] expected, string what);
    logic [31:0] response;
    bit got;
    ring_access({8'h00, addr, 16'h0000}, response, got);
    check(id, got && response == {8'h80, addr, expected},
          $sformatf("%s: read of %02h gives %s%08h, expected %04h", what, addr, got ? "" : "no response, ",
                    response, expected));
  endtask

  task automatic write_register(logic [7:0] addr, logic [15:0] data);
    logic [31:0] response;
    bit got;
    ring_access({8'h40, addr, data}, response, got);
    if (!got || response != {8'hc0, addr, data})
      $display("%0.1f ns  note: write of %02h answered %08h", $realtime, addr, response);
  endtask

  // packets at full rate, which a busy service register and a full buffer must never mix
  task automatic full_rate();
    longint start;
    int      mapped = 0;
    bit      ok;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    start = ring_cycle;
    received.delete();
    writes.delete();
    fork
      send_packet(32'h403f1111, start + 17);
      send_packet(32'h0521a102, start + 22);
      send_packet(32'hc741b203, start + 27);
      send_packet(32'h89614001, start + 32);
      send_packet(32'h00000000, start + 37);
    join
    wait_cycle(start + 80);
    foreach (received[i])
      received[i].first -= start;
    $display("full rate, output packets (bytes/length@cycle):%s", packet_list());
    ok = received.size() == 4;
    if (ok) begin
      ok = received[0].bytes == 32'hc03f1111 && received[0].first inside {[24:25]} &&
           received[1].bytes == 32'h0421a102 && received[1].first == received[0].first + 7 &&
           received[2].bytes == 32'h89614001 && received[2].first == received[1].first + 7 &&
           received[3].bytes == 32'h8000ca13 && received[3].first inside {[received[2].first + 10 :
                                                                          received[2].first + 11]};
    end
    check(CHECK_FULL_RATE, ok, $sformatf("output packets%s", packet_list()));
    foreach (writes[i])
      if (writes[i][23:16] != 8'h3f)
        mapped++;
    check(CHECK_REGISTERS, mapped == 0, $sformatf("%0d writes to mapped registers", mapped));
    received.delete();
    expect_register(CHECK_REGISTERS, 8'h01, 16'h0007, "CTRL after full rate");
    expect_register(CHECK_REGISTERS, 8'h03, 16'h0010, "DELAY after full rate");
    expect_register(CHECK_REGISTERS, 8'h04, 16'h0544, "STEP after full rate");
  endtask

  // a read for this node with a forwarded packet behind it in the buffer, then a third packet whose last byte
  // arrives the given number of cycles after the response's last byte, kept from one cycle on
  task automatic buffer_freed(int after);
    longint start;
    longint first;
    bit      ok;
    bit      kept;
    @(negedge ring_clk);
    start = ring_cycle + 2;
    received.delete();
    send_packet(32'h00000000, start + 3);
    send_packet(32'h03050b0d, start + 8);
    do
      @(negedge ring_clk);
    while (ring_out_valid !== 1'b1);
    first = ring_cycle;
    send_packet(32'h0a0600dd, first + 3 + after);
    wait_cycle(first + 40);
    kept = received.size() == 3 && received[2].bytes == 32'h090600dd;
    ok = received.size() >= 2 && received[0].bytes == 32'h8000ca13 && received[1].bytes == 32'h02050b0d &&
         received.size() == ((after >= 1) ? 3 : 2) && (kept || after < 1);
    $display("buffer freed, last byte %0d cycles after the response's last byte: %s,%s", after,
             kept ? "kept" : "dropped", packet_list());
    check(CHECK_BUFFER, ok, $sformatf("last byte %0d cycles after: output%s", after, packet_list()));
    received.delete();
  endtask

  // core reset alone, with a read for this node and three responses for other nodes behind it
  task automatic core_reset_alone();
    longint last;
    longint release_cycle;
    logic [31:0] responses [3] = '{32'h89401230, 32'h8a411231, 32'h8b421232};
    bit      ok;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (10)
      @(negedge core_clk);
    @(negedge ring_clk);
    release_cycle = ring_cycle + 80;
    received.delete();
    last = ring_cycle + 3;
    send_packet(32'h00000000, last);
    for (int i = 0; i < 3; i++) begin
      last += 16;
      send_packet(responses[i], last);
      wait_cycle(last + 10);
      ok = received.size() == 1 && received[0].bytes == responses[i] && received[0].first == last + 4;
      check(CHECK_CORE_RESET, ok, $sformatf("response %08h with its last byte in cycle %0d: output%s", responses[i],
                                            last, packet_list()));
      received.delete();
    end
    wait_cycle(release_cycle);
    core_rst_n = 1'b1;
    wait_cycle(release_cycle + 40);
    check(CHECK_CORE_RESET, received.size() == 0,
          $sformatf("output after the core reset to a read sent during it:%s", packet_list()));
    received.delete();
  endtask

  // core reset released at the given offset into a ring cycle, and a read for this node whose last byte is sampled
  // by the given ring edge after the release (0 for the last edge before it)
  int window_trials [4];
  int window_taken [4];

  task automatic core_window(real offset, int edge_index);
    longint base;
    real     rise_ns;
    real     first_edge_ns;
    real     core_ready_ns;
    bit      expected;
    bit      taken;
    bit      stray;
    @(negedge ring_clk);
    base = ring_cycle + 4;
    received.delete();
    wait_until(ring_edge(base) + 5.0);
    core_rst_n = 1'b0;
    rise_ns = ring_edge(base + 8) + offset;
    first_edge_ns = ring_edge(base + 9);
    fork
      send_packet(32'h00000000, base + 8 + edge_index);
      begin
        wait_until(rise_ns);
        core_rst_n = 1'b1;
        repeat (2)
          @(posedge core_clk);
        core_ready_ns = $realtime;
      end
    join
    wait_cycle(base + edge_index + 40);
    taken = 1'b0;
    stray = 1'b0;
    foreach (received[i])
      if (received[i].bytes == 32'h8000ca13 && received[i].length == 4)
        taken = 1'b1;
      else
        stray = 1'b1;
    // the core domain leaves reset at its second edge, and the ring side sees it two ring edges later
    expected = (edge_index >= 3) || (edge_index == 2 && core_ready_ns < first_edge_ns);
    window_trials[edge_index]++;
    window_taken[edge_index] += int'(taken);
    check(CHECK_CORE_WINDOW, taken == expected && !stray,
          $sformatf("release %0.2f ns into the ring cycle, last byte at edge %0d: %s, expected %s, output%s",
                    offset, edge_index, taken ? "answered" : "dropped", expected ? "answered" : "dropped",
                    packet_list()));
    received.delete();
  endtask

  // ring reset while a packet is being sent on, reaching the forced registers 0.3 ns before the rest
  task automatic skewed_reset(int variant, logic [31:0] first, logic [31:0] second, int edge_after,
                              logic [15:0] allowed_delay);
    longint start;
    real     edge_ns;
    int      rises;
    logic [23:0] seen [$];
    bit      ok;
    @(negedge ring_clk);
    start = ring_cycle + 2;
    received.delete();
    writes.delete();
    rises = request_rises;
    send_packet(first, start + 3);
    if (second != '0)
      send_packet(second, start + 8);
    edge_ns = ring_edge(start + 3 + edge_after);
    wait_until(edge_ns - 0.1);
    case (variant)
      1: force dut.u_ring.state = type(dut.u_ring.state)'(0);
      2: begin
        force dut.u_ring.state = type(dut.u_ring.state)'(0);
        force dut.u_ring.packet = '0;
      end
      default: begin
        force dut.u_ring.state = type(dut.u_ring.state)'(0);
        force dut.u_ring.packet_full = 1'b0;
        force dut.u_ring.packet = '0;
      end
    endcase
    #0.3;
    ring_rst_n = 1'b0;
    #0.5;
    release dut.u_ring.state;
    release dut.u_ring.packet;
    release dut.u_ring.packet_full;
    wait_cycle(ring_cycle + 3);
    ring_rst_n = 1'b1;
    wait_cycle(ring_cycle + 12);
    seen = writes;
    rises = request_rises - rises;
    if (allowed_delay == 16'h0010)
      ok = rises == 0 && seen.size() == 0;
    else
      ok = rises <= 1 && seen.size() <= 1 && (seen.size() == 0 || seen[0] == {8'h03, allowed_delay});
    check(CHECK_RING_RESET, ok, $sformatf("variant %0d: %0d requests raised, %0d register writes%s", variant, rises,
                                          seen.size(), seen.size() != 0 ? $sformatf(", the first %06h", seen[0]) : ""));
    $display("skewed ring reset, variant %0d: %0d requests raised, %0d register writes", variant, rises, seen.size());
    received.delete();
    begin
      logic [31:0] response;
      bit got;
      ring_access(32'h00030000, response, got);
      check(CHECK_RING_RESET, got && (response == 32'h80030010 || response == {16'h8003, allowed_delay}),
            $sformatf("variant %0d: DELAY read gives %08h", variant, response));
      if (response[15:0] != 16'h0010)
        write_register(8'h03, 16'h0010);
    end
    expect_register(CHECK_RING_RESET, 8'h01, 16'h0007, $sformatf("CTRL after variant %0d", variant));
  endtask

  initial begin : main
    real watchdog_ns = 800000.0;
`ifdef WRONG_EXPECT
    void'($value$plusargs("wrong=%d", wrong));
`endif
    fork
      begin
        #(watchdog_ns);
        $display("ERROR watchdog expired after %0.0f ns", watchdog_ns);
        $fatal(1, "ring_node_tb FAIL (watchdog)");
      end
    join_none

    // core and lanes first, the ring once the sample stream runs
    #(20.0 * period_ns + 0.37);
    lane_rst_n = 4'hf;
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    wait (sample_valid === 1'b1);
    repeat (20)
      @(posedge core_clk);
    $display("core period %0.3f ns, sample stream running at %0.1f ns", period_ns, $realtime);

    full_rate();

    for (int after = 0; after < 4; after++)
      buffer_freed(after);

    core_reset_alone();

    for (int step = 0; step < 16; step++)
      for (int edge_index = 0; edge_index < 4; edge_index++)
        core_window(0.31 + 2.5 * real'(step), edge_index);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      $display("core reset window, last byte at ring edge %0d after the release: answered in %0d of %0d", edge_index,
               window_taken[edge_index], window_trials[edge_index]);

    // variants: a hop-1 write of DELAY = 85 passing through, reset after its second byte left, the same with the
    // service register cleared first, the same with a write of DELAY = 77 for this node waiting in the buffer, and
    // that write alone, reset at the edge that raises its request so that it may complete
    skewed_reset(1, 32'h41030055, 32'h0, 6, 16'h0010);
    skewed_reset(2, 32'h41030055, 32'h0, 6, 16'h0010);
    skewed_reset(3, 32'h41030055, 32'h4003004d, 7, 16'h0010);
    skewed_reset(4, 32'h4003004d, 32'h0, 2, 16'h004d);

    begin
      int failed = 0;
      for (int id = 1; id <= CHECKS; id++) begin
        $display("%-28s %5d passed %4d failed", check_name[id], passes[id], errors[id]);
        if (errors[id] != 0 || passes[id] == 0)
          failed++;
      end
      if (failed != 0)
        $fatal(1, "ring_node_tb FAIL (%0d checks)", failed);
    end
    $display("ring_node_tb PASS");
    $finish;
  end

endmodule
