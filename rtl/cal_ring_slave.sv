module cal_ring_slave #(
  parameter int TAPS = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        sample_valid,
  input  logic        align_done,
  input  logic [3:0]  err_drift,
  input  logic        err_frame,
  input  logic [3:0]  lane_reset_seen,
  input  logic        block_discarded,
  input  logic        update_done,
  input  logic [11:0] trim,

  output logic        update_en,
  output logic        track_en,
  output logic        capture_en,
  output logic        realign,
  output logic [7:0]  delay,
  output logic        delay_written,
  output logic [11:0] step_size,
  output logic        trim_wr_en,
  output logic [11:0] trim_wr_data,

  output logic        coef_wr_en,
  output logic [5:0]  coef_wr_index,
  output logic [15:0] coef_wr_data,
  output logic        coef_rd_req,
  output logic [5:0]  coef_rd_index,
  input  logic        coef_rd_ack,
  input  logic [15:0] coef_rd_data
);

  // ring domain resets
  logic ring_reset_n;
  logic core_alive_n;

  cal_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // core reset as seen from the ring clock, for the request and hold registers
  cal_reset_sync u_core_alive (
    .clk(ring_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_alive_n)
  );

  // packet receive
  logic [23:0] rx_shift;
  logic [31:0] rx_buffer;
  logic [2:0]  rx_count;
  logic        rx_waiting;
  logic        rx_done;

  assign rx_done = ~ring_in_valid & (rx_count == 3'd4) & ~rx_waiting;

  // packet under way
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    SEND
  } ring_state_t;

  ring_state_t state;
  logic [31:0] packet;
  logic        packet_full;
  logic [2:0]  send_count;

  logic        request;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [15:0] hold_data;
  logic        ack_seen;
  logic        acknowledge;
  logic [15:0] core_rdata;
  logic        start_transfer;
  logic        packet_is_request;
  logic        packet_here;
  logic        buffer_here;
  logic        capture;
  logic        load_hold;

  assign packet_is_request = ~packet[31];
  assign packet_here = packet_is_request & (packet[29:24] == 6'd0);
  assign buffer_here = ~rx_buffer[31] & (rx_buffer[29:24] == 6'd0);

  // the hold loads at capture, so no packet is taken while an earlier request is still returning
  assign capture = (state == IDLE) & ~packet_full & (rx_waiting | rx_done) & ~request & ~ack_seen;
  assign load_hold = capture & buffer_here & ~start_transfer;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      rx_shift <= '0;
      rx_buffer <= '0;
      rx_count <= '0;
      rx_waiting <= 1'b0;
    end else begin
      if (ring_in_valid) begin
        rx_shift <= {rx_shift[15:0], ring_in_data};
        if (rx_count != 3'd5)
          rx_count <= rx_count + 3'd1;
      end else begin
        rx_count <= '0;
      end

      // the fourth byte completes the packet in the buffer unless a packet still waits there after this edge,
      // and the copy of a longer packet is ignored because it never sets rx_waiting
      if (ring_in_valid && rx_count == 3'd3 && (!rx_waiting || capture))
        rx_buffer <= {rx_shift, ring_in_data};

      // a second complete packet waits in the buffer while the first is served
      if (capture)
        rx_waiting <= 1'b0;
      else if (rx_done)
        rx_waiting <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      state <= IDLE;
      packet <= '0;
      packet_full <= 1'b0;
      start_transfer <= 1'b0;
      send_count <= '0;
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      // the request rises only from this flop, an edge after the hold loads, so a ring reset that reaches the other
      // ring registers first can change the hold but never start an access
      start_transfer <= load_hold & core_alive_n;
      case (state)
        IDLE: begin
          if (capture) begin
            packet <= rx_buffer;
            packet_full <= 1'b1;
          end else if (packet_full && !packet_here) begin
            if (packet_is_request)
              packet[29:24] <= packet[29:24] - 6'd1;
            state <= SEND;
            send_count <= '0;
          end else if (start_transfer) begin
            state <= EXECUTE;
          end else begin
            // a request captured while the core is seen in reset is dropped without a response
            packet_full <= 1'b0;
          end
        end
        EXECUTE: begin
          if (!core_alive_n) begin
            packet_full <= 1'b0;
            state <= IDLE;
          end else if (ack_seen) begin
            packet[31] <= 1'b1;
            if (!packet[30])
              packet[15:0] <= core_rdata;
            state <= SEND;
            send_count <= '0;
          end
        end
        default: begin
          send_count <= send_count + 3'd1;
          if (send_count < 3'd4) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= packet[31 - 8 * send_count[1:0] -: 8];
          end else begin
            packet_full <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request and hold are cleared only by the returning acknowledge and never by the ring reset,
  // because a write whose request was raised must complete with the held address and data
  always_ff @(posedge ring_clk or negedge core_alive_n) begin
    if (!core_alive_n) begin
      request <= 1'b0;
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_data <= '0;
    end else begin
      if (load_hold) begin
        hold_write <= rx_buffer[30];
        hold_addr <= rx_buffer[23:16];
        hold_data <= rx_buffer[15:0];
      end
      if (start_transfer)
        request <= 1'b1;
      else if (ack_seen)
        request <= 1'b0;
    end
  end

  cal_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(acknowledge),
    .q(ack_seen)
  );

  // core side of the handshake
  logic request_seen;
  logic access_en;
  logic access_done;
  logic [15:0] access_rdata;
  logic busy;

  cal_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign access_en = request_seen & ~acknowledge & ~busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      core_rdata <= '0;
    end else begin
      if (access_en)
        busy <= 1'b1;
      if (access_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
        core_rdata <= access_rdata;
      end else if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  cal_ring_regs #(.TAPS(TAPS)) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .access_en(access_en),
    .access_write(hold_write),
    .access_addr(hold_addr),
    .access_data(hold_data),
    .access_done(access_done),
    .access_rdata(access_rdata),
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

endmodule
