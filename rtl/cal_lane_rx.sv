module cal_lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [11:0] lane_data,
  input  logic        lane_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        run,
  input  logic        pop,
  output logic        ready,
  output logic        running,
  output logic [12:0] head,
  output logic [3:0]  level
);

  logic [12:0] capture_word;
  logic        write_rst_in_n;
  logic        write_rst_n;

  // capture flops, nothing in front of them
  always_ff @(posedge lane_clk) begin
    capture_word <= {lane_frame, lane_data};
  end

  // write side held by its own lane reset and by the core reset
  assign write_rst_in_n = lane_rst_n & core_rst_n;

  cal_reset_sync u_write_reset (
    .clk       (lane_clk),
    .rst_n_in  (write_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  // The aligner samples this reset as data. It falls at the pin without waiting for core_clk, so no word
  // read after the writes stop is marked valid.
  cal_reset_sync u_ready_reset (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ready)
  );

  cal_async_fifo u_fifo (
    .write_clk   (lane_clk),
    .write_rst_n (write_rst_n),
    .scan_en     (scan_en),
    .write_data  (capture_word),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .run         (run),
    .read_pop    (pop),
    .running     (running),
    .read_word   (head),
    .read_level  (level)
  );

endmodule
