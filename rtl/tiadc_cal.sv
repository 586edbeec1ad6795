module tiadc_cal #(
  parameter int TAPS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [11:0]  lane0_data,
  input  logic         lane0_frame,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [11:0]  lane1_data,
  input  logic         lane1_frame,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [11:0]  lane2_data,
  input  logic         lane2_frame,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [11:0]  lane3_data,
  input  logic         lane3_frame,

  output logic [7:0]   dither_code,

  output logic [47:0]  sample_data,
  output logic         sample_valid,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic [143:0] bus_in,
  output logic [143:0] bus_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // core reset
  logic core_reset_n;

  cal_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // lane receivers
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [47:0] lane_data;
  logic [3:0]  lane_frame;
  logic [3:0]  lane_ready;
  logic [3:0]  lane_running;
  logic [15:0] lane_level;
  logic [51:0] lane_head;
  logic [3:0]  lane_pop;
  logic        lane_run;

  assign lane_clk = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_frame = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cal_lane_rx u_lane (
      .lane_clk(lane_clk[lane]),
      .lane_rst_n(lane_rst_n[lane]),
      .lane_data(lane_data[12*lane +: 12]),
      .lane_frame(lane_frame[lane]),
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .run(lane_run),
      .pop(lane_pop[lane]),
      .ready(lane_ready[lane]),
      .running(lane_running[lane]),
      .head(lane_head[13*lane +: 13]),
      .level(lane_level[4*lane +: 4])
    );
  end

  // lane aligner
  logic        rx_valid;
  logic [47:0] rx_word;
  logic        align_done;
  logic [3:0]  err_drift;
  logic        err_frame;
  logic [3:0]  lane_reset_seen;
  logic        realign;

  cal_lane_align u_align (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .lane_ready(lane_ready),
    .lane_running(lane_running),
    .lane_level(lane_level),
    .lane_head(lane_head),
    .realign(realign),
    .lane_run(lane_run),
    .lane_pop(lane_pop),
    .rx_valid(rx_valid),
    .rx_word(rx_word),
    .align_done(align_done),
    .err_drift(err_drift),
    .err_frame(err_frame),
    .lane_reset_seen(lane_reset_seen)
  );

  // dither source
  logic [7:0]  delay;
  logic        delay_written;
  logic [11:0] trim;
  logic [15:0] replica;
  logic        replica_ready;

  cal_dither u_dither (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .delay(delay),
    .delay_written(delay_written),
    .trim(trim),
    .dither_code(dither_code),
    .replica(replica),
    .replica_ready(replica_ready)
  );

  // coefficient broadcast
  logic        bc_strobe;
  logic [5:0]  bc_index;
  logic [13:0] bc_value;
  logic        bc_commit;

  // correction
  logic        corr_valid;
  logic [51:0] corr_word;
  logic [15:0] corr_replica;

  cal_correct u_correct (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_valid(rx_valid),
    .rx_word(rx_word),
    .replica(replica),
    .bc_strobe(bc_strobe),
    .bc_index(bc_index),
    .bc_value(bc_value),
    .bc_commit(bc_commit),
    .corr_valid(corr_valid),
    .corr_word(corr_word),
    .corr_replica(corr_replica)
  );

  // polyphase equalizer
  logic        eq_valid;
  logic [47:0] eq_word;
  logic [15:0] eq_replica;

  cal_equalizer #(
    .TAPS(TAPS)
  ) u_equalizer (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .corr_valid(corr_valid),
    .corr_word(corr_word),
    .corr_replica(corr_replica),
    .bc_strobe(bc_strobe),
    .bc_index(bc_index),
    .bc_value(bc_value),
    .bc_commit(bc_commit),
    .eq_valid(eq_valid),
    .eq_word(eq_word),
    .eq_replica(eq_replica)
  );

  // transport and output registers
  logic        cap_valid;
  logic [47:0] cap_word;
  logic [15:0] cap_replica;

  cal_output u_output (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .eq_valid(eq_valid),
    .eq_word(eq_word),
    .eq_replica(eq_replica),
    .cap_valid(cap_valid),
    .cap_word(cap_word),
    .cap_replica(cap_replica),
    .sample_valid(sample_valid),
    .sample_data(sample_data)
  );

  // capture banks
  logic [3:0]  epoch;
  logic        capture_en;
  logic [7:0]  pass_cycle;
  logic [2:0]  pass_index;
  logic        block_ready;
  logic        block_bank;
  logic [3:0]  block_tag;
  logic        capture_dropped;
  logic        bank_rd_en;
  logic        bank_rd_bank;
  logic [7:0]  bank_rd_addr;
  logic [63:0] bank_rd_even;
  logic [63:0] bank_rd_odd;

  cal_capture #(
    .TAPS(TAPS)
  ) u_capture (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cap_valid(cap_valid),
    .cap_word(cap_word),
    .cap_replica(cap_replica),
    .replica_ready(replica_ready),
    .capture_en(capture_en),
    .epoch(epoch),
    .bc_commit(bc_commit),
    .pass_cycle(pass_cycle),
    .pass_index(pass_index),
    .block_ready(block_ready),
    .block_bank(block_bank),
    .block_tag(block_tag),
    .capture_dropped(capture_dropped),
    .rd_en(bank_rd_en),
    .rd_bank(bank_rd_bank),
    .rd_addr(bank_rd_addr),
    .rd_even(bank_rd_even),
    .rd_odd(bank_rd_odd)
  );

  // correlator
  logic        sums_rd_en;
  logic [4:0]  sums_rd_addr;
  logic [47:0] sums_rd_data;
  logic        fin_start;
  logic        fin_ok;
  logic [3:0]  fin_tag;
  logic        block_discarded;

  cal_correlator #(
    .TAPS(TAPS)
  ) u_correlator (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .epoch(epoch),
    .pass_cycle(pass_cycle),
    .pass_index(pass_index),
    .block_ready(block_ready),
    .block_bank(block_bank),
    .block_tag(block_tag),
    .capture_dropped(capture_dropped),
    .rd_en(bank_rd_en),
    .rd_bank(bank_rd_bank),
    .rd_addr(bank_rd_addr),
    .rd_even(bank_rd_even),
    .rd_odd(bank_rd_odd),
    .sums_rd_en(sums_rd_en),
    .sums_rd_addr(sums_rd_addr),
    .sums_rd_data(sums_rd_data),
    .fin_start(fin_start),
    .fin_ok(fin_ok),
    .fin_tag(fin_tag),
    .block_discarded(block_discarded)
  );

  // LMS update
  logic        update_en;
  logic        track_en;
  logic [11:0] step_size;
  logic        trim_wr_en;
  logic [11:0] trim_wr_data;
  logic        update_done;
  logic        coef_wr_en;
  logic [5:0]  coef_wr_index;
  logic [15:0] coef_wr_data;
  logic        coef_rd_req;
  logic [5:0]  coef_rd_index;
  logic        coef_rd_ack;
  logic [15:0] coef_rd_data;

  cal_lms #(
    .TAPS(TAPS)
  ) u_lms (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fin_start(fin_start),
    .fin_ok(fin_ok),
    .fin_tag(fin_tag),
    .sums_rd_en(sums_rd_en),
    .sums_rd_addr(sums_rd_addr),
    .sums_rd_data(sums_rd_data),
    .update_en(update_en),
    .track_en(track_en),
    .step_size(step_size),
    .align_done(align_done),
    .delay_written(delay_written),
    .trim_wr_en(trim_wr_en),
    .trim_wr_data(trim_wr_data),
    .trim(trim),
    .epoch(epoch),
    .update_done(update_done),
    .coef_wr_en(coef_wr_en),
    .coef_wr_index(coef_wr_index),
    .coef_wr_data(coef_wr_data),
    .coef_rd_req(coef_rd_req),
    .coef_rd_index(coef_rd_index),
    .coef_rd_ack(coef_rd_ack),
    .coef_rd_data(coef_rd_data),
    .bc_strobe(bc_strobe),
    .bc_index(bc_index),
    .bc_value(bc_value),
    .bc_commit(bc_commit)
  );

  // ring slave and register file
  cal_ring_slave #(
    .TAPS(TAPS)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .sample_valid(sample_valid),
    .align_done(align_done),
    .err_drift(err_drift),
    .err_frame(err_frame),
    .lane_reset_seen(lane_reset_seen),
    .block_discarded(block_discarded),
    .update_done(update_done),
    .trim(trim),
    .update_en(update_en),
    .track_en(track_en),
    .capture_en(capture_en),
    .realign(realign),
    .delay(delay),
    .delay_written(delay_written),
    .step_size(step_size),
    .trim_wr_en(trim_wr_en),
    .trim_wr_data(trim_wr_data),
    .coef_wr_en(coef_wr_en),
    .coef_wr_index(coef_wr_index),
    .coef_wr_data(coef_wr_data),
    .coef_rd_req(coef_rd_req),
    .coef_rd_index(coef_rd_index),
    .coef_rd_ack(coef_rd_ack),
    .coef_rd_data(coef_rd_data)
  );

  // passing bus
  cal_bus_pipe u_bus (
    .core_clk(core_clk),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
