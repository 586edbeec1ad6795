module cal_lane_align #(
  parameter logic [3:0] START_LEVEL = 4'd2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  lane_ready,
  input  logic [3:0]  lane_running,
  input  logic [15:0] lane_level,
  input  logic [51:0] lane_head,
  input  logic        realign,
  output logic        lane_run,
  output logic [3:0]  lane_pop,
  output logic        rx_valid,
  output logic [47:0] rx_word,
  output logic        align_done,
  output logic [3:0]  err_drift,
  output logic        err_frame,
  output logic [3:0]  lane_reset_seen
);

  localparam logic [3:0] HOLD_LIMIT = START_LEVEL + 4'd1;
  localparam logic [3:0] DRIFT_LIMIT = 4'd5;

  logic       searching;
  logic       streaming;
  logic [3:0] held;
  logic [3:0] cleared;
  logic [3:0] frame;
  logic [3:0] empty;
  logic [3:0] head_ready;
  logic [3:0] found;
  logic [3:0] skip;
  logic [3:0] filled;
  logic [3:0] least;
  logic [3:0] overfull;
  logic [3:0] drift;
  logic       restart;
  logic       frame_error;
  logic       present;
  logic       backlog;
  logic       start;
  logic       stream_ok;
  logic [3:0] ready_sync;
  logic [3:0] ready_last;

  // per-lane decisions on the synchronized level
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      frame[n] = lane_head[13 * n + 12];
      empty[n] = lane_level[4 * n +: 4] == 4'd0;
      head_ready[n] = cleared[n] && !empty[n];
      found[n] = !held[n] && head_ready[n] && frame[n];
      skip[n] = !held[n] && head_ready[n] && !frame[n];
      filled[n] = lane_level[4 * n +: 4] >= START_LEVEL;
      least[n] = lane_level[4 * n +: 4] == START_LEVEL;
      overfull[n] = (held[n] || found[n]) && lane_level[4 * n +: 4] > HOLD_LIMIT;
      drift[n] = lane_level[4 * n +: 4] > DRIFT_LIMIT;
    end
  end

  assign restart = realign || !(&lane_ready);
  assign frame_error = !(&frame) && (|frame);
  assign stream_ok = streaming && !(|drift) && !frame_error && !restart;

  // start rule
  // The start comes in the cycle in which the last frame word reaches its head, with the least filled lane at the
  // start level and none more than a word fuller, so that every lane starts at a real occupancy of 3 or 4. A lane
  // that reaches its frame word with a backlog leaves every lane fuller than that, and such a search fails and
  // restarts at the flush. Each lane is searched from its first word, during the wake too, so that a writer that
  // starts a cycle late leaves no backlog in the others.
  assign present = &(held | found);
  assign backlog = present && (&filled) && !(|least);
  assign start = searching && present && (&filled) && (|least) && !(|overfull) && !restart;

  assign lane_pop = lane_run ? (skip | {4{start || streaming}}) : 4'd0;

  // flush, wake, search, stream
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_run <= 1'b0;
      searching <= 1'b0;
      streaming <= 1'b0;
      held <= '0;
    end else if (restart) begin
      lane_run <= 1'b0;
      searching <= 1'b0;
      streaming <= 1'b0;
      held <= '0;
    end else if (!lane_run) begin
      lane_run <= !(|lane_running);
      held <= '0;
    end else if (!searching && !streaming) begin
      searching <= &lane_running;
      held <= held | found;
    end else if (searching) begin
      held <= held | found;
      lane_run <= !(|overfull) && !backlog;
      searching <= !(|overfull) && !backlog && !start;
      streaming <= start;
    end else begin
      lane_run <= stream_ok;
      streaming <= stream_ok;
    end
  end

  // cleared counts seen in the wake
  // A lane's level is used only once it has read 0 since the flush ended. The count and the run flag cross in
  // separate synchronizers, so the first wake cycles can still show the count from before the flush.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cleared <= '0;
    end else if (restart || !lane_run) begin
      cleared <= '0;
    end else begin
      cleared <= cleared | empty;
    end
  end

  // read word and status pulses
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      rx_word[12 * n +: 12] <= lane_head[13 * n +: 12];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_valid <= 1'b0;
      align_done <= 1'b0;
      err_drift <= '0;
      err_frame <= 1'b0;
    end else begin
      rx_valid <= start || stream_ok;
      align_done <= start;
      err_drift <= (streaming && !restart) ? drift : 4'd0;
      err_frame <= streaming && !restart && frame_error;
    end
  end

  // lane reset seen
  cal_sync #(
    .WIDTH (4)
  ) u_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_ready),
    .q     (ready_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_last <= '0;
    end else begin
      ready_last <= ready_sync;
    end
  end

  assign lane_reset_seen = ready_last & ~ready_sync;

endmodule
