module cal_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        scan_en,
  input  logic [12:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        run,
  input  logic        read_pop,
  output logic        running,
  output logic [12:0] read_word,
  output logic [3:0]  read_level
);

  logic [12:0] memory [8];
  logic [7:0]  entry_clk;
  logic        write_run;
  logic [3:0]  write_count;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  write_count_sync;
  logic [3:0]  read_count;

  // run request into the write domain
  cal_sync u_run_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (run),
    .q     (write_run)
  );

  // write every lane cycle while running, pointers at zero otherwise
  assign write_next = write_count + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_run) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end else begin
      write_count <= '0;
      write_gray <= '0;
    end
  end

  // one clock gate per entry in place of a load mux on every bit
  for (genvar i = 0; i < 8; i++) begin : g_entry
    cal_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_run && write_count[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [12:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_data;
    end

    assign memory[i] = entry;
  end

  // write pointer and run state back into the read domain
  cal_sync #(
    .WIDTH (4)
  ) u_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  cal_sync u_running_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_run),
    .q     (running)
  );

  assign write_count_sync[3] = write_gray_sync[3];
  assign write_count_sync[2] = write_count_sync[3] ^ write_gray_sync[2];
  assign write_count_sync[1] = write_count_sync[2] ^ write_gray_sync[1];
  assign write_count_sync[0] = write_count_sync[1] ^ write_gray_sync[0];

  // read side
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
    end else if (!run) begin
      read_count <= '0;
    end else if (read_pop) begin
      read_count <= read_count + 4'd1;
    end
  end

  assign read_word = memory[read_count[2:0]];

  // modulo 16, so an empty lane that is still read shows as 15
  assign read_level = write_count_sync - read_count;

endmodule
