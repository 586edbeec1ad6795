module cal_correlator #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  epoch,

  input  logic [7:0]  pass_cycle,
  input  logic [2:0]  pass_index,
  input  logic        block_ready,
  input  logic        block_bank,
  input  logic [3:0]  block_tag,
  input  logic        capture_dropped,

  output logic        rd_en,
  output logic        rd_bank,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_even,
  input  logic [63:0] rd_odd,

  input  logic        sums_rd_en,
  input  logic [4:0]  sums_rd_addr,
  output logic [47:0] sums_rd_data,

  output logic        fin_start,
  output logic        fin_ok,
  output logic [3:0]  fin_tag,
  output logic        block_discarded
);

  localparam int SLOTS = (8 + TAPS - 1) / TAPS;
  localparam int LAG_WIDTH = 23;
  localparam int OFFSET_WIDTH = 21;
  localparam int COUNT_WIDTH = 10;
  localparam logic [2:0] LAST_PASS = 3'(TAPS - 1);

  logic        handover;
  logic        read_active;
  logic [3:0]  read_tag;
  logic [2:0]  read_delay;
  logic        accumulate;
  logic        first_pair;
  logic        last_pair;
  logic [2:0]  pair_pass;
  logic [3:0]  pair_tag;
  logic        pair_load;
  logic        hold_load;
  logic        fin_load;

  logic        ready_stale;
  logic        read_stale;
  logic        pair_stale;
  logic        hold_stale;
  logic        fin_stale;
  logic        ready_stale_now;
  logic        read_stale_now;
  logic        pair_stale_now;
  logic        hold_stale_now;
  logic        fin_stale_now;

  logic        pair_clock;
  logic        first_pass_clock;
  logic        hold_clock;
  logic        sums_clock;

  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [63:0] previous_word;
  logic [63:0] window [3];

  logic signed [13:0]             single [3][4];
  logic signed [13:0]             triple [3][4];
  logic signed [13:0]             lag_single [SLOTS][4][2];
  logic signed [13:0]             lag_triple [SLOTS][4][2];
  logic [3:0]                     lag_level [SLOTS][4][2];
  logic signed [LAG_WIDTH-1:0]    lag_sum [SLOTS][4];
  logic signed [LAG_WIDTH-1:0]    lag_next [SLOTS][4];
  logic signed [LAG_WIDTH-1:0]    lag_hold [SLOTS][4];
  logic signed [OFFSET_WIDTH-1:0] offset_sum [4];
  logic signed [LAG_WIDTH-1:0]    delayed_sum [4];
  logic [COUNT_WIDTH-1:0]         energy_count [4];

  logic        hold_valid;
  logic [2:0]  hold_pass;
  logic [3:0]  hold_tag;
  logic [3:0]  item;
  logic [3:0]  hold_lag [SLOTS];
  logic        sums_write;
  logic [4:0]  write_word;
  logic [47:0] write_data;
  logic        fill_half;
  logic        read_half;
  logic [7:0]  sums_address;
  logic [47:0] sums_data;
  logic        sums_read_last;
  logic        fin_pending;
  logic        fin_cycle;

  function automatic logic signed [11:0] sample_of(input logic [63:0] word, input int phase);
    return word[12*phase +: 12];
  endfunction

  function automatic logic [3:0] level_of(input logic [63:0] word, input int phase);
    return word[48 + 4*phase +: 4];
  endfunction

  // Level times sample in ones' complement, the sum adds level[3] to complete the negation. Every replica level is
  // odd, so a nibble with bit 0 clear can only be the masked word before the block. Bit 2 carries no information
  // for the four levels.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic signed [13:0] product(input logic signed [13:0] sample, input logic signed [13:0] sample3,
                                                 input logic [3:0] level);
    logic signed [13:0] magnitude;
    magnitude = (level[1] ^ level[3]) ? sample3 : sample;
    if (!level[0]) begin
      magnitude = '0;
    end
    return magnitude ^ {14{level[3]}};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // window index of the sample and of the replica for word i of a pair
  function automatic int sample_source(input int phase, input int lag, input int i);
    return (phase + 4 - lag >= 4) ? i : i + 1;
  endfunction

  function automatic int level_source(input int phase, input int lag, input int i);
    return (phase + 4 - lag >= 0) ? i + 1 : i;
  endfunction

  function automatic int level_phase(input int phase, input int lag);
    return (phase + 8 - lag) % 4;
  endfunction

  // block handover and reads
  // Address 0 of a pass is read in the last cycle of the pass before, so that the last pair of a pass is accumulated
  // in cycle 1 of the next one and its sums are held from cycle 2.
  assign handover = (pass_index == LAST_PASS) && (pass_cycle == 8'd254);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      rd_bank <= 1'b0;
      read_tag <= '0;
      read_delay <= '0;
    end else begin
      if (handover) begin
        read_active <= block_ready;
        rd_bank <= block_bank;
        read_tag <= block_tag;
      end
      read_delay <= {read_delay[1:0], read_active};
    end
  end

  assign rd_en = read_active;
  assign rd_addr = pass_cycle + 8'd1;

  // pair position
  assign accumulate = read_delay[2];
  assign first_pair = (pass_cycle == 8'd2);
  assign last_pair = (pass_cycle == 8'd1);

  always_comb begin
    pair_pass = pass_index;
    if (pass_cycle < 8'd2) begin
      pair_pass = (pass_index == 3'd0) ? LAST_PASS : pass_index - 3'd1;
    end
  end

  // clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_read_last <= 1'b0;
    end else begin
      sums_read_last <= sums_rd_en;
    end
  end

  cal_clock_gate u_pair_gate (
    .clk(clk),
    .enable(read_delay[1] || accumulate || sums_read_last),
    .test_enable(scan_en),
    .gclk(pair_clock)
  );

  cal_clock_gate u_first_pass_gate (
    .clk(clk),
    .enable(accumulate && (pair_pass == 3'd0)),
    .test_enable(scan_en),
    .gclk(first_pass_clock)
  );

  cal_clock_gate u_hold_gate (
    .clk(clk),
    .enable(accumulate && last_pair),
    .test_enable(scan_en),
    .gclk(hold_clock)
  );

  cal_clock_gate u_sums_gate (
    .clk(clk),
    .enable(sums_write || sums_rd_en),
    .test_enable(scan_en),
    .gclk(sums_clock)
  );

  // pair registers
  always_ff @(posedge pair_clock) begin
    even_word <= rd_even;
    odd_word <= rd_odd;
    previous_word <= odd_word;
    sums_rd_data <= sums_data;
  end

  assign window[0] = first_pair ? '0 : previous_word;
  assign window[1] = even_word;
  assign window[2] = odd_word;

  // single and triple samples
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      for (int p = 0; p < 4; p++) begin
        single[w][p] = 14'(sample_of(window[w], p));
        triple[w][p] = single[w][p] + (single[w][p] <<< 1);
      end
    end
  end

  // lag terms
  // Slot k forms lag j = pass + k * TAPS. Word i of the pair is paired with the replica one word later, the same word
  // or one word earlier, so a pair needs only the odd word of the pair before.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 2; i++) begin
          lag_single[k][p][i] = single[i + 1][p];
          lag_triple[k][p][i] = triple[i + 1][p];
          lag_level[k][p][i] = level_of(window[i + 1], p);
          for (int q = 0; q < TAPS; q++) begin
            if ((pair_pass == 3'(q)) && (q + k * TAPS < 8)) begin
              lag_single[k][p][i] = single[sample_source(p, q + k * TAPS, i)][p];
              lag_triple[k][p][i] = triple[sample_source(p, q + k * TAPS, i)][p];
              lag_level[k][p][i] = level_of(window[level_source(p, q + k * TAPS, i)], level_phase(p, q + k * TAPS));
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int p = 0; p < 4; p++) begin
        lag_next[k][p] = (first_pair ? '0 : lag_sum[k][p])
                       + LAG_WIDTH'(product(lag_single[k][p][0], lag_triple[k][p][0], lag_level[k][p][0]))
                       + LAG_WIDTH'(product(lag_single[k][p][1], lag_triple[k][p][1], lag_level[k][p][1]))
                       + LAG_WIDTH'(lag_level[k][p][0][3])
                       + LAG_WIDTH'(lag_level[k][p][1][3]);
      end
    end
  end

  always_ff @(posedge pair_clock) begin
    lag_sum <= lag_next;
  end

  always_ff @(posedge hold_clock) begin
    lag_hold <= lag_next;
  end

  // offset, energy and delayed sums of pass 0
  // E is counted rather than summed: a level squared is 1 or 9, so E / 8 is 64 plus the count of levels of size 3.
  always_ff @(posedge first_pass_clock) begin
    for (int p = 0; p < 4; p++) begin
      offset_sum[p] <= (first_pair ? '0 : offset_sum[p])
                     + OFFSET_WIDTH'(sample_of(window[1], p))
                     + OFFSET_WIDTH'(sample_of(window[2], p));
      delayed_sum[p] <= (first_pair ? '0 : delayed_sum[p])
                      + LAG_WIDTH'(product(single[1][p], triple[1][p], level_of(window[0], p)))
                      + LAG_WIDTH'(product(single[2][p], triple[2][p], level_of(window[1], p)))
                      + LAG_WIDTH'(level_of(window[0], p)[3])
                      + LAG_WIDTH'(level_of(window[1], p)[3]);
      energy_count[p] <= (first_pair ? COUNT_WIDTH'(64) : energy_count[p])
                       + COUNT_WIDTH'(level_of(window[1], p)[1] ^ level_of(window[1], p)[3])
                       + COUNT_WIDTH'(level_of(window[2], p)[1] ^ level_of(window[2], p)[3]);
    end
  end

  // held sums
  assign pair_load = accumulate && first_pair && (pair_pass == 3'd0);
  assign hold_load = accumulate && last_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_tag <= '0;
      hold_valid <= 1'b0;
      hold_pass <= '0;
      hold_tag <= '0;
    end else begin
      if (pair_load) begin
        pair_tag <= read_tag;
      end
      if (hold_load) begin
        hold_valid <= 1'b1;
        hold_pass <= pair_pass;
        hold_tag <= pair_tag;
      end else if (pass_cycle == 8'd13) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // stale flags
  // Each tag has a flag that is set in the first cycle in which the epoch differs from the tag and kept until the tag
  // is replaced, because 16 epoch events bring the 4-bit epoch back to the tag. ready_stale covers the finished block
  // still in the capture banks, from cycle 752 to the handover.
  assign ready_stale_now = ready_stale || (epoch != block_tag);
  assign read_stale_now = read_stale || (epoch != read_tag);
  assign pair_stale_now = pair_stale || (epoch != pair_tag);
  assign hold_stale_now = hold_stale || (epoch != hold_tag);
  assign fin_stale_now = fin_stale || (epoch != fin_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_stale <= 1'b0;
      read_stale <= 1'b0;
      pair_stale <= 1'b0;
      hold_stale <= 1'b0;
      fin_stale <= 1'b0;
    end else begin
      ready_stale <= block_ready && ready_stale_now;
      read_stale <= handover ? ready_stale_now : read_stale_now;
      pair_stale <= pair_load ? read_stale_now : pair_stale_now;
      hold_stale <= hold_load ? pair_stale_now : hold_stale_now;
      fin_stale <= fin_load ? hold_stale_now : fin_stale_now;
    end
  end

  // write slot, cycles 2 to 13
  assign item = pass_cycle[3:0] - 4'd2;

  for (genvar k = 0; k < SLOTS; k++) begin : g_hold_lag
    assign hold_lag[k] = 4'(hold_pass) + 4'(k * TAPS);
  end

  always_comb begin
    sums_write = 1'b0;
    write_word = '0;
    write_data = '0;

    for (int k = 0; k < SLOTS; k++) begin
      for (int h = 0; h < 2; h++) begin
        if (item == 4'(2 * k + h)) begin
          sums_write = hold_valid && (hold_lag[k] < 4'd8);
          write_word = {hold_lag[k], 1'(h)};
          write_data = {24'(lag_hold[k][2 * h + 1]), 24'(lag_hold[k][2 * h])};
        end
      end
    end

    for (int t = 0; t < 6; t++) begin
      if (item == 4'(2 * SLOTS + t)) begin
        sums_write = hold_valid && (hold_pass == 3'd0);
        write_word = 5'(16 + t);
        case (t / 2)
          0: write_data = {24'(offset_sum[2 * (t % 2) + 1]), 24'(offset_sum[2 * (t % 2)])};
          1: write_data = {24'({energy_count[2 * (t % 2) + 1], 3'd0}), 24'({energy_count[2 * (t % 2)], 3'd0})};
          default: write_data = {24'(delayed_sum[2 * (t % 2) + 1]), 24'(delayed_sum[2 * (t % 2)])};
        endcase
      end
    end
  end

  // sums memory
  assign sums_address = sums_write ? {fill_half, 2'b00, write_word} : {read_half, 2'b00, sums_rd_addr};

  cal_sram_1p_256x48 u_sums (
    .clk(sums_clock),
    .scan_en(scan_en),
    .en(sums_write || sums_rd_en),
    .wr_en(sums_write),
    .addr(sums_address),
    .wr_data(write_data),
    .rd_data(sums_data)
  );

  // half swap and finish
  assign fin_cycle = (pass_index == 3'd0) && (pass_cycle == 8'd15);
  assign fin_load = hold_valid && (hold_pass == LAST_PASS) && (pass_cycle == 8'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      read_half <= 1'b1;
      fin_pending <= 1'b0;
      fin_start <= 1'b0;
      fin_ok <= 1'b0;
      fin_tag <= '0;
      block_discarded <= 1'b0;
    end else begin
      if (fin_load) begin
        read_half <= fill_half;
        fill_half <= ~fill_half;
        fin_tag <= hold_tag;
        fin_pending <= 1'b1;
      end

      fin_start <= fin_cycle && fin_pending;
      block_discarded <= capture_dropped || (fin_cycle && fin_pending && fin_stale_now);
      if (fin_cycle && fin_pending) begin
        fin_ok <= !fin_stale_now;
        fin_pending <= 1'b0;
      end
    end
  end

endmodule
