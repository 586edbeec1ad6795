module cal_capture #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cap_valid,
  input  logic [47:0] cap_word,
  input  logic [15:0] cap_replica,
  input  logic        replica_ready,
  input  logic        capture_en,
  input  logic [3:0]  epoch,
  input  logic        bc_commit,

  output logic [7:0]  pass_cycle,
  output logic [2:0]  pass_index,
  output logic        block_ready,
  output logic        block_bank,
  output logic [3:0]  block_tag,
  output logic        capture_dropped,

  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_even,
  output logic [63:0] rd_odd
);

  localparam logic [2:0] LAST_PASS = 3'(TAPS - 1);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    FILLING,
    READY
  } capture_state_t;

  capture_state_t state;

  logic        period_end;
  logic        arm_cycle;
  logic        start_cycle;
  logic        arm_allowed;
  logic        spoiled;
  logic [8:0]  word_count;
  logic        write_pending;
  logic        write_clock;
  logic [63:0] write_data;

  logic [1:0]  bank_write;
  logic [3:0]  ram_write;
  logic [3:0]  ram_enable;
  logic [7:0]  bank_address [2];
  logic [1:0]  bank_read;
  logic [1:0]  bank_read_last;
  logic [1:0]  read_select;
  logic [3:0]  ram_clock;
  logic [3:0]  data_clock;
  logic [63:0] ram_data [4];
  logic [63:0] read_data [4];

  // period counter
  assign period_end = (pass_index == LAST_PASS) && (pass_cycle == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle <= '0;
      pass_index <= '0;
    end else begin
      pass_cycle <= pass_cycle + 8'd1;
      if (pass_cycle == 8'd255) begin
        pass_index <= (pass_index == LAST_PASS) ? 3'd0 : pass_index + 3'd1;
      end
    end
  end

  // block start and discard
  // The block is armed 16 cycles ahead of its first word because the words then in flight between correction and the
  // transport register were formed with the replicas, trims and coefficients of those earlier cycles.
  assign arm_cycle = (pass_index == 3'd0) && (pass_cycle == 8'd224);
  assign start_cycle = (pass_index == 3'd0) && (pass_cycle == 8'd239);
  assign arm_allowed = capture_en && replica_ready && cap_valid;
  assign spoiled = !cap_valid || (epoch != block_tag) || bc_commit;

  // word_count names the word held in the write register, so it starts at all ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      block_bank <= 1'b0;
      block_tag <= '0;
      word_count <= '1;
      write_pending <= 1'b0;
      capture_dropped <= 1'b0;
    end else begin
      capture_dropped <= 1'b0;
      write_pending <= 1'b0;

      if (period_end) begin
        block_bank <= ~block_bank;
      end

      case (state)
        IDLE: begin
          if (arm_cycle && arm_allowed) begin
            if (bc_commit) begin
              capture_dropped <= 1'b1;
            end else begin
              state <= ARMED;
              block_tag <= epoch;
            end
          end
        end

        ARMED: begin
          if (spoiled) begin
            state <= IDLE;
            capture_dropped <= 1'b1;
          end else if (start_cycle) begin
            state <= FILLING;
            word_count <= '1;
          end
        end

        FILLING: begin
          if (spoiled) begin
            state <= IDLE;
            capture_dropped <= 1'b1;
          end else begin
            write_pending <= 1'b1;
            word_count <= word_count + 9'd1;
            if (word_count == 9'd510) begin
              state <= READY;
            end
          end
        end

        READY: begin
          if (period_end) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign block_ready = (state == READY);

  // write register
  cal_clock_gate u_write_gate (
    .clk(clk),
    .enable(state == FILLING),
    .test_enable(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= {cap_replica, cap_word};
  end

  // memory access
  // The bank read in the last cycle of a period is the one just filled, whose last write was at least 15 cycles
  // earlier, so a bank never sees a read and a write in one cycle.
  assign bank_write[0] = write_pending && !block_bank;
  assign bank_write[1] = write_pending && block_bank;
  assign bank_read[0] = rd_en && !rd_bank;
  assign bank_read[1] = rd_en && rd_bank;

  assign ram_write[0] = bank_write[0] && !word_count[0];
  assign ram_write[1] = bank_write[0] && word_count[0];
  assign ram_write[2] = bank_write[1] && !word_count[0];
  assign ram_write[3] = bank_write[1] && word_count[0];

  assign ram_enable[0] = ram_write[0] || bank_read[0];
  assign ram_enable[1] = ram_write[1] || bank_read[0];
  assign ram_enable[2] = ram_write[2] || bank_read[1];
  assign ram_enable[3] = ram_write[3] || bank_read[1];

  assign bank_address[0] = bank_write[0] ? word_count[8:1] : rd_addr;
  assign bank_address[1] = bank_write[1] ? word_count[8:1] : rd_addr;

  // bank 0
  cal_clock_gate u_bank0_ram0_gate (
    .clk(clk),
    .enable(ram_enable[0]),
    .test_enable(scan_en),
    .gclk(ram_clock[0])
  );

  cal_sram_1p_256x64 u_bank0_ram0 (
    .clk(ram_clock[0]),
    .scan_en(scan_en),
    .en(ram_enable[0]),
    .wr_en(ram_write[0]),
    .addr(bank_address[0]),
    .wr_data(write_data),
    .rd_data(ram_data[0])
  );

  cal_clock_gate u_bank0_ram1_gate (
    .clk(clk),
    .enable(ram_enable[1]),
    .test_enable(scan_en),
    .gclk(ram_clock[1])
  );

  cal_sram_1p_256x64 u_bank0_ram1 (
    .clk(ram_clock[1]),
    .scan_en(scan_en),
    .en(ram_enable[1]),
    .wr_en(ram_write[1]),
    .addr(bank_address[0]),
    .wr_data(write_data),
    .rd_data(ram_data[1])
  );

  // bank 1
  cal_clock_gate u_bank1_ram0_gate (
    .clk(clk),
    .enable(ram_enable[2]),
    .test_enable(scan_en),
    .gclk(ram_clock[2])
  );

  cal_sram_1p_256x64 u_bank1_ram0 (
    .clk(ram_clock[2]),
    .scan_en(scan_en),
    .en(ram_enable[2]),
    .wr_en(ram_write[2]),
    .addr(bank_address[1]),
    .wr_data(write_data),
    .rd_data(ram_data[2])
  );

  cal_clock_gate u_bank1_ram1_gate (
    .clk(clk),
    .enable(ram_enable[3]),
    .test_enable(scan_en),
    .gclk(ram_clock[3])
  );

  cal_sram_1p_256x64 u_bank1_ram1 (
    .clk(ram_clock[3]),
    .scan_en(scan_en),
    .en(ram_enable[3]),
    .wr_en(ram_write[3]),
    .addr(bank_address[1]),
    .wr_data(write_data),
    .rd_data(ram_data[3])
  );

  // read data registers
  // Each memory has its own gate for its data register, placed beside it like the memory gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_last <= '0;
      read_select <= '0;
    end else begin
      bank_read_last <= bank_read;
      read_select <= {read_select[0], rd_bank};
    end
  end

  for (genvar ram = 0; ram < 4; ram++) begin : g_read
    cal_clock_gate u_data_gate (
      .clk(clk),
      .enable(bank_read_last[ram / 2]),
      .test_enable(scan_en),
      .gclk(data_clock[ram])
    );

    logic [63:0] data;

    always_ff @(posedge data_clock[ram]) begin
      data <= ram_data[ram];
    end

    assign read_data[ram] = data;
  end

  assign rd_even = read_select[1] ? read_data[2] : read_data[0];
  assign rd_odd = read_select[1] ? read_data[3] : read_data[1];

endmodule
