module cal_dither (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  delay,
  input  logic        delay_written,
  input  logic [11:0] trim,
  output logic [7:0]  dither_code,
  output logic [15:0] replica,
  output logic        replica_ready
);

  localparam logic [22:0] SEED [4] = '{23'h7fffff, 23'h555555, 23'h3c3c3c, 23'h0f0f0f};

  // lfsrs, two steps per cycle
  logic [22:0] lfsr [4];
  logic [22:0] lfsr_next [4];
  logic [15:0] next_levels;

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      lfsr_next[phase] = {lfsr[phase][20:0], lfsr[phase][22] ^ lfsr[phase][17], lfsr[phase][21] ^ lfsr[phase][16]};
      next_levels[4*phase +: 4] = {{2{~lfsr_next[phase][1]}}, lfsr_next[phase][0], 1'b1};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lfsr <= SEED;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  // the low lfsr bits are the code register at the pins
  for (genvar phase = 0; phase < 4; phase++) begin : code
    assign dither_code[2*phase +: 2] = lfsr[phase][1:0];
  end

  // replica memory
  // the next cycle's code is written one cycle early at that cycle's address, so that
  // trim -2 at D = 4 still takes a registered read and not the macro output
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [15:0] read_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_address <= 8'd1;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  assign read_address = write_address + 8'd3 - delay;

  cal_sram_2p_256x16 u_replica (
    .clk(core_clk),
    .scan_en(scan_en),
    .wr_en(1'b1),
    .wr_addr(write_address),
    .wr_data(next_levels),
    .rd_en(1'b1),
    .rd_addr(read_address),
    .rd_data(read_data)
  );

  // trim line, stage s holds the code of cycle c - D + 2 - s
  logic [15:0] replica_line [5];

  always_ff @(posedge core_clk) begin
    replica_line[0] <= read_data;
    for (int stage = 1; stage < 5; stage++) begin
      replica_line[stage] <= replica_line[stage-1];
    end
  end

  // trims outside -2..+2 act as the nearest limit, and the replica stays zero until
  // ready, so that unwritten memory words never reach the correction
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      case (trim[3*phase +: 3])
        3'b111: replica[4*phase +: 4] = replica_line[1][4*phase +: 4];
        3'b000: replica[4*phase +: 4] = replica_line[2][4*phase +: 4];
        3'b001: replica[4*phase +: 4] = replica_line[3][4*phase +: 4];
        3'b010: replica[4*phase +: 4] = replica_line[4][4*phase +: 4];
        3'b011: replica[4*phase +: 4] = replica_line[4][4*phase +: 4];
        default: replica[4*phase +: 4] = replica_line[0][4*phase +: 4];
      endcase
      if (!replica_ready) begin
        replica[4*phase +: 4] = 4'd0;
      end
    end
  end

  // ready count
  logic [8:0] written_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written_count <= '0;
      replica_ready <= 1'b0;
    end else if (delay_written) begin
      written_count <= '0;
      replica_ready <= 1'b0;
    end else begin
      if (written_count != '1) begin
        written_count <= written_count + 9'd1;
      end
      replica_ready <= written_count >= {1'b0, delay} + 9'd2;
    end
  end

endmodule
