module cal_ring_regs #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_en,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_data,
  output logic        access_done,
  output logic [15:0] access_rdata,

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

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DELAY = 8'h03;
  localparam logic [7:0] ADDR_STEP = 8'h04;
  localparam logic [7:0] ADDR_TRIM = 8'h05;
  localparam logic [7:0] ADDR_UPDATES = 8'h06;
  localparam logic [7:0] ADDR_ALIGNS = 8'h07;

  // coefficient address decode
  logic       coef_hit;
  logic [5:0] coef_index;

  always_comb begin
    coef_hit = 1'b0;
    coef_index = '0;
    if (access_addr[7:3] == 5'b00010) begin
      coef_hit = 1'b1;
      coef_index = {3'b000, access_addr[2:0]};
    end else if (access_addr[7:5] == 3'b001 && access_addr[4:3] != 2'b11 && access_addr[2:0] < 3'(TAPS)) begin
      coef_hit = 1'b1;
      coef_index = 6'(8 + TAPS * int'(access_addr[4:3]) + int'(access_addr[2:0]));
    end
  end

  logic [9:0]  sticky;
  logic [15:0] update_count;
  logic [15:0] align_count;
  logic        reading_coef;
  logic        write_now;
  logic        read_now;
  logic [9:0]  sticky_set;
  logic [15:0] local_value;

  assign write_now = access_en & access_write;
  assign read_now = access_en & ~access_write;
  assign sticky_set = {block_discarded, lane_reset_seen, err_frame, err_drift};

  always_comb begin
    case (access_addr)
      ADDR_ID: local_value = {8'hca, 4'h1, 4'(TAPS)};
      ADDR_CTRL: local_value = {13'd0, capture_en, track_en, update_en};
      ADDR_STATUS: local_value = {sample_valid, 5'd0, sticky};
      ADDR_DELAY: local_value = {8'd0, delay};
      ADDR_STEP: local_value = {4'd0, step_size};
      ADDR_TRIM: local_value = {1'b0, trim[11:9], 1'b0, trim[8:6], 1'b0, trim[5:3], 1'b0, trim[2:0]};
      ADDR_UPDATES: local_value = update_count;
      ADDR_ALIGNS: local_value = align_count;
      default: local_value = 16'h0000;
    endcase
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_en <= 1'b1;
      track_en <= 1'b1;
      capture_en <= 1'b1;
      realign <= 1'b0;
      delay <= 8'd16;
      delay_written <= 1'b0;
      step_size <= 12'h544;
      trim_wr_en <= 1'b0;
      trim_wr_data <= '0;
    end else begin
      realign <= 1'b0;
      delay_written <= 1'b0;
      trim_wr_en <= 1'b0;
      if (write_now) begin
        case (access_addr)
          ADDR_CTRL: begin
            update_en <= access_data[0];
            track_en <= access_data[1];
            capture_en <= access_data[2];
            realign <= access_data[4];
          end
          ADDR_DELAY: begin
            delay_written <= 1'b1;
            if (access_data > 16'd255)
              delay <= 8'd255;
            else if (access_data < 16'd4)
              delay <= 8'd4;
            else
              delay <= access_data[7:0];
          end
          ADDR_STEP: step_size <= access_data[11:0];
          ADDR_TRIM: begin
            trim_wr_en <= 1'b1;
            trim_wr_data <= {access_data[14:12], access_data[10:8], access_data[6:4], access_data[2:0]};
          end
          default: ;
        endcase
      end
    end
  end

  // status and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      update_count <= '0;
      align_count <= '0;
    end else begin
      if (write_now && access_addr == ADDR_STATUS)
        sticky <= (sticky & ~access_data[9:0]) | sticky_set;
      else
        sticky <= sticky | sticky_set;
      if (update_done)
        update_count <= update_count + 16'd1;
      if (align_done)
        align_count <= align_count + 16'd1;
    end
  end

  // coefficients live in the update unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_en <= 1'b0;
      coef_wr_index <= '0;
      coef_wr_data <= '0;
      coef_rd_req <= 1'b0;
      coef_rd_index <= '0;
      reading_coef <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      coef_wr_en <= write_now & coef_hit;
      coef_rd_req <= read_now & coef_hit;
      access_done <= 1'b0;
      if (access_en && coef_hit) begin
        coef_wr_index <= coef_index;
        coef_rd_index <= coef_index;
        coef_wr_data <= access_data;
      end
      if (read_now && coef_hit) begin
        reading_coef <= 1'b1;
      end else if (access_en) begin
        access_done <= 1'b1;
        access_rdata <= write_now ? access_data : local_value;
      end
      if (reading_coef && coef_rd_ack) begin
        reading_coef <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= coef_rd_data;
      end
    end
  end

endmodule
