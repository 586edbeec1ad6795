module cal_lms #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fin_start,
  input  logic        fin_ok,
  input  logic [3:0]  fin_tag,
  output logic        sums_rd_en,
  output logic [4:0]  sums_rd_addr,
  input  logic [47:0] sums_rd_data,

  input  logic        update_en,
  input  logic        track_en,
  input  logic [11:0] step_size,
  input  logic        align_done,
  input  logic        delay_written,
  input  logic        trim_wr_en,
  input  logic [11:0] trim_wr_data,
  output logic [11:0] trim,
  output logic [3:0]  epoch,
  output logic        update_done,

  input  logic        coef_wr_en,
  input  logic [5:0]  coef_wr_index,
  input  logic [15:0] coef_wr_data,
  input  logic        coef_rd_req,
  input  logic [5:0]  coef_rd_index,
  output logic        coef_rd_ack,
  output logic [15:0] coef_rd_data,

  output logic        bc_strobe,
  output logic [5:0]  bc_index,
  output logic [13:0] bc_value,
  output logic        bc_commit
);

  localparam int TAP_COUNT = 3 * TAPS;
  localparam int COUNT = 8 + TAP_COUNT;
  localparam int CENTRE = (TAPS - 1) >> 1;
  localparam int TAP_START = 8;
  localparam int DECIDE = TAP_START + 10;
  localparam int LAST_SLOT = TAP_COUNT + 2;
  localparam int FINISH = TAP_START + 3 * LAST_SLOT + 3;
  localparam int OTHER_START = TAP_START + 8;
  localparam int WINDOW_END = 62;
  localparam int HOLD_END = TAP_START + 7;
  localparam int TAP_BITS = $clog2(TAP_COUNT);
  localparam int COUNT_BITS = $clog2(COUNT);

  // arithmetic helpers
  function automatic logic signed [23:0] saturate(input logic signed [39:0] value);
    if (value > 40'sd8388607)
      return 24'sh7fffff;
    else if (value < -40'sd8388608)
      return 24'sh800000;
    else
      return value[23:0];
  endfunction

  function automatic logic [11:0] gain_value(input logic signed [23:0] value);
    logic signed [12:0] coarse;
    coarse = 13'(($signed({value[23], value}) + 25'sd2048) >>> 12);
    return coarse[12] ? 12'h000 : coarse[11:0];
  endfunction

  function automatic logic [13:0] tap_value(input logic signed [23:0] value);
    logic signed [14:0] coarse;
    coarse = 15'(($signed({value[23], value}) + 25'sd512) >>> 10);
    if (coarse > 15'sd8191)
      return 14'h1fff;
    else if (coarse < -15'sd8192)
      return 14'h2000;
    else
      return coarse[13:0];
  endfunction

  // one rounding adder serves all three kinds
  function automatic logic [15:0] coef_value(input logic [5:0] index, input logic signed [23:0] value);
    logic signed [14:0] coarse;
    if (index < 6'd8)
      coarse = 15'(($signed({value[23], value}) + 25'sd2048) >>> 12);
    else
      coarse = 15'(($signed({value[23], value}) + 25'sd512) >>> 10);
    if (index >= 6'd4 && index < 6'd8)
      return coarse[14] ? 16'h0000 : {4'h0, coarse[11:0]};
    else if (index < 6'd4 && coarse > 15'sd2047)
      return 16'h07ff;
    else if (index < 6'd4 && coarse < -15'sd2048)
      return 16'hf800;
    else if (coarse > 15'sd8191)
      return 16'h1fff;
    else if (coarse < -15'sd8192)
      return 16'he000;
    else
      return {{2{coarse[13]}}, coarse[13:0]};
  endfunction

  // ring writes load the state exactly, gains above 2047 saturate
  function automatic logic signed [23:0] load_value(input logic [5:0] index, input logic [13:0] data);
    if (index < 6'd4)
      return {data[11:0], 12'h000};
    else if (index < 6'd8)
      return data[11] ? 24'sh7fffff : {data[11:0], 12'h000};
    else
      return {data[13:0], 10'h000};
  endfunction

  // tap order and lag bookkeeping
  function automatic logic [4:0] tap_offset(input logic [1:0] phase, input logic [2:0] k);
    case (phase)
      2'd1: return 5'(k);
      2'd2: return 5'(TAPS + int'(k));
      default: return 5'(2 * TAPS + int'(k));
    endcase
  endfunction

  function automatic logic [2:0] lag_word(input logic [2:0] k);
    return 3'(4 + CENTRE - int'(k));
  endfunction

  function automatic logic [1:0] gain_phase(input logic [1:0] phase, input logic [2:0] k);
    return 2'(int'(phase) + int'(k) - CENTRE);
  endfunction

  function automatic logic [1:0] energy_phase(input logic [2:0] k);
    return 2'(int'(k) - CENTRE);
  endfunction

  logic signed [23:0] other_state [8];
  logic signed [23:0] tap_state [TAP_COUNT];

  logic [3:0]  mu_offset;
  logic [3:0]  mu_gain;
  logic [3:0]  mu_tap;
  assign mu_offset = step_size[3:0];
  assign mu_gain = step_size[7:4];
  assign mu_tap = step_size[11:8];

  logic signed [23:0] low_half;
  logic signed [23:0] high_half;
  assign low_half = sums_rd_data[23:0];
  assign high_half = sums_rd_data[47:24];

  // block sequence control
  logic       active;
  logic [6:0] step;
  logic       live;
  logic       acquire;
  logic       go;
  logic       acquire_pending;
  logic [COUNT-1:0] locked;
  logic       external_bump;
  logic       start;
  logic       decide;
  logic       finish;

  assign external_bump = align_done | delay_written | trim_wr_en;
  assign start = fin_start & ~active & fin_ok & (fin_tag == epoch) & ~external_bump;
  assign decide = active & (step == 7'(DECIDE)) & live & ~external_bump;
  assign finish = active & (step == 7'(FINISH));

  // tap pipeline position
  logic       in_taps;
  logic [4:0] slot;
  logic [1:0] sub;
  logic [1:0] cur_phase;
  logic [2:0] cur_k;
  logic [1:0] prev_phase;
  logic [2:0] prev_k;
  logic [4:0] write_tap [3];

  logic b_issue;
  logic pair_issue;
  logic tap_write;
  logic read_own;
  logic read_ref;

  assign b_issue = in_taps & (sub == 2'd0) & (slot < 5'(TAP_COUNT));
  assign pair_issue = in_taps & (sub != 2'd0) & (slot >= 5'd1) & (slot <= 5'(TAP_COUNT));
  assign tap_write = in_taps & (sub == 2'd2) & (slot >= 5'd3);
  assign read_own = in_taps & (sub == 2'd2) & (slot < 5'(TAP_COUNT));
  assign read_ref = in_taps & (sub == 2'd0) & (slot >= 5'd1) & (slot <= 5'(TAP_COUNT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      live <= 1'b0;
      acquire <= 1'b0;
      locked <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        step <= '0;
        live <= 1'b1;
        acquire <= acquire_pending;
        locked <= '0;
      end else if (active) begin
        step <= step + 7'd1;
        if (finish)
          active <= 1'b0;
        if (external_bump)
          live <= 1'b0;
        if (coef_wr_en && coef_wr_index < 6'(COUNT))
          locked[COUNT_BITS'(coef_wr_index)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_taps <= 1'b0;
      slot <= '0;
      sub <= '0;
      cur_phase <= 2'd1;
      cur_k <= 3'(CENTRE);
      prev_phase <= 2'd1;
      prev_k <= '0;
      write_tap <= '{default: '0};
    end else if (active && step == 7'(TAP_START - 1)) begin
      in_taps <= 1'b1;
      slot <= '0;
      sub <= '0;
      cur_phase <= 2'd1;
      cur_k <= 3'(CENTRE);
    end else if (in_taps) begin
      sub <= (sub == 2'd2) ? 2'd0 : sub + 2'd1;
      if (sub == 2'd2) begin
        slot <= slot + 5'd1;
        if (slot == 5'(LAST_SLOT))
          in_taps <= 1'b0;
        prev_phase <= cur_phase;
        prev_k <= cur_k;
        write_tap[0] <= tap_offset(cur_phase, cur_k);
        write_tap[1] <= write_tap[0];
        write_tap[2] <= write_tap[1];
        if (cur_phase == 2'd3) begin
          cur_phase <= 2'd1;
          cur_k <= (cur_k == 3'(TAPS - 1)) ? 3'd0 : cur_k + 3'd1;
        end else begin
          cur_phase <= cur_phase + 2'd1;
        end
      end
    end
  end

  // offsets and gains take the free read cycles
  logic [3:0]  other_item;
  logic        other_read;
  logic        other_valid_1;
  logic        other_valid_2;
  logic [2:0]  other_item_1;
  logic [2:0]  other_item_2;
  logic        other_write;
  logic [2:0]  other_write_item;
  logic signed [29:0] other_delta;

  assign other_read = active & (step >= 7'(OTHER_START)) & (step <= 7'(WINDOW_END)) & ~other_item[3] & ~read_own & ~read_ref;

  // sums requests
  always_comb begin
    sums_rd_en = 1'b0;
    sums_rd_addr = '0;
    if (active && step < 7'd8) begin
      sums_rd_en = 1'b1;
      case (step[2:0])
        3'd0: sums_rd_addr = 5'd18;
        3'd1: sums_rd_addr = 5'd19;
        3'd2: sums_rd_addr = 5'd20;
        3'd3: sums_rd_addr = 5'd0;
        3'd4: sums_rd_addr = 5'd8;
        3'd5: sums_rd_addr = 5'd21;
        3'd6: sums_rd_addr = 5'd1;
        default: sums_rd_addr = 5'd9;
      endcase
    end else if (read_own) begin
      sums_rd_en = 1'b1;
      sums_rd_addr = {1'b0, lag_word(cur_k), cur_phase[1]};
    end else if (read_ref) begin
      sums_rd_en = 1'b1;
      sums_rd_addr = {1'b0, lag_word(prev_k), 1'b0};
    end else if (other_read) begin
      sums_rd_en = 1'b1;
      sums_rd_addr = other_item[2] ? {4'd4, other_item[1]} : {4'd8, other_item[1]};
    end
  end

  // energies, trim margins
  logic signed [39:0] product;
  logic [12:0] energy [4];
  logic [24:0] gain_energy [4];
  logic signed [25:0] margin [4];
  logic [3:0]  tie;
  logic [3:0]  plus;
  logic [3:0]  win;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '{default: '0};
      gain_energy <= '{default: '0};
      margin <= '{default: '0};
      tie <= '0;
      plus <= '0;
    end else if (active) begin
      if (step == 7'd2) begin
        energy[0] <= sums_rd_data[12:0];
        energy[1] <= sums_rd_data[36:24];
      end
      if (step == 7'd3) begin
        energy[2] <= sums_rd_data[12:0];
        energy[3] <= sums_rd_data[36:24];
      end
      if (step >= 7'd6 && step <= 7'd9)
        gain_energy[2'(step - 7'd6)] <= product[24:0];

      // margin is max(M, C[0]) minus C[4]
      for (int phase = 0; phase < 4; phase++) begin
        automatic logic [6:0] first = (phase < 2) ? 7'd4 : 7'd7;
        automatic logic signed [25:0] value = phase[0] ? 26'(high_half) : 26'(low_half);
        automatic logic signed [25:0] difference = margin[phase] - value;
        if (step == first) begin
          margin[phase] <= value;
        end else if (step == first + 7'd1) begin
          plus[phase] <= difference > 26'sd0;
          tie[phase] <= difference == 26'sd0;
          if (difference < 26'sd0)
            margin[phase] <= value;
        end else if (step == first + 7'd2) begin
          margin[phase] <= difference;
        end
      end
    end
  end

  // shared multiplier
  logic signed [25:0] mult_x;
  logic signed [13:0] mult_y;
  logic signed [21:0] b_hold;
  logic signed [39:0] product_hold;
  logic signed [28:0] tap_error;
  logic signed [34:0] tap_delta;
  logic signed [23:0] tap_read_state;
  logic [TAP_BITS-1:0] tap_select;
  logic signed [23:0] other_read_state;
  logic [2:0]  other_select;
  logic [1:0]  gain_index;
  logic [11:0] gain_now;
  logic [13:0] tap_now;

  // one read port each for taps and for offsets and gains
  logic        gain_read;
  logic        tap_busy;
  logic        other_busy;
  logic [5:0]  read_index;

  // the broadcast and register reads use whichever port the sequence leaves free
  assign gain_read = active & (step >= 7'd3) & (step <= 7'd6);
  assign tap_busy = b_issue | tap_write;
  assign other_busy = other_write | gain_read;
  assign tap_select = b_issue ? TAP_BITS'(tap_offset(cur_phase, cur_k)) :
                      tap_write ? TAP_BITS'(write_tap[2]) : TAP_BITS'(read_index - 6'd8);
  assign tap_read_state = tap_state[tap_select];
  assign gain_index = 2'(step - 7'd3);
  assign other_select = other_write ? other_write_item : gain_read ? {1'b1, gain_index} : read_index[2:0];
  assign other_read_state = other_state[other_select];
  assign gain_now = gain_value(other_read_state);
  assign tap_now = tap_value(tap_read_state);

  always_comb begin
    mult_x = '0;
    mult_y = '0;
    if (gain_read) begin
      mult_x = 26'(energy[gain_index]);
      mult_y = 14'(gain_now);
    end else if (b_issue) begin
      mult_x = 26'(gain_energy[gain_phase(cur_phase, cur_k)]);
      mult_y = 14'(tap_now);
    end else if (pair_issue && sub == 2'd1) begin
      mult_x = (prev_phase[0] ? 26'(high_half) : 26'(low_half)) + 26'(b_hold);
      mult_y = 14'(energy[energy_phase(prev_k)]);
    end else if (pair_issue) begin
      mult_x = 26'(low_half);
      if (prev_k == 3'(CENTRE))
        mult_x = mult_x + 26'(gain_energy[0][24:6]);
      mult_y = 14'(energy[gain_phase(prev_phase, prev_k)]);
    end
  end

  cal_lms_mult u_mult (
    .clk(clk),
    .rst_n(rst_n),
    .x(mult_x),
    .y(mult_y),
    .product(product)
  );

  // trim decisions
  logic        compare;
  logic [1:0]  compare_phase;
  logic signed [26:0] compare_base;

  always_comb begin
    compare = 1'b0;
    compare_phase = '0;
    compare_base = 27'($signed(product[39:18]));
    if (active && step == 7'd10) begin
      compare = 1'b1;
      compare_base = 27'(gain_energy[0][24:6]);
    end else if (in_taps && sub == 2'd0 && slot >= 5'd1 && slot <= 5'd3) begin
      compare = 1'b1;
      compare_phase = slot[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      win <= '0;
    else if (compare)
      win[compare_phase] <= ~tie[compare_phase] & (compare_base < 27'(margin[compare_phase]));
  end

  logic [1:0]  run_count [4];
  logic [3:0]  run_plus;
  logic [1:0]  count_next [4];
  logic [11:0] trim_next;
  logic        trim_change;
  logic [11:0] trim_written;

  always_comb begin
    trim_change = 1'b0;
    for (int phase = 0; phase < 4; phase++) begin
      automatic logic signed [2:0] current = trim[3 * phase +: 3];
      automatic logic signed [2:0] moved = current;
      automatic logic [2:0] run = 3'd0;
      automatic logic move = 1'b0;
      count_next[phase] = 2'd0;
      if (acquire) begin
        move = track_en & win[phase];
      end else if (track_en) begin
        if (win[phase])
          run = (run_count[phase] != 2'd0 && run_plus[phase] == plus[phase]) ? 3'(run_count[phase]) + 3'd1 : 3'd1;
        move = (run == 3'd4);
        count_next[phase] = move ? 2'd0 : run[1:0];
      end
      if (move && plus[phase] && current != 3'sd2)
        moved = current + 3'sd1;
      else if (move && !plus[phase] && current != -3'sd2)
        moved = current - 3'sd1;
      trim_next[3 * phase +: 3] = moved;
      if (moved != current)
        trim_change = 1'b1;
    end
  end

  // trims written over the ring are clamped to -2..+2
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      automatic logic signed [2:0] value = trim_wr_data[3 * phase +: 3];
      if (value > 3'sd2)
        trim_written[3 * phase +: 3] = 3'sd2;
      else if (value < -3'sd2)
        trim_written[3 * phase +: 3] = -3'sd2;
      else
        trim_written[3 * phase +: 3] = value;
    end
  end

  logic bump;
  assign bump = external_bump | (decide & trim_change);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim <= '0;
      epoch <= '0;
      acquire_pending <= 1'b1;
      run_count <= '{default: '0};
      run_plus <= '0;
      go <= 1'b0;
      update_done <= 1'b0;
    end else begin
      update_done <= finish & go;
      if (trim_wr_en)
        trim <= trim_written;
      else if (decide && trim_change)
        trim <= trim_next;
      if (bump)
        epoch <= epoch + 4'd1;

      if (bump) begin
        acquire_pending <= 1'b1;
        run_count <= '{default: '0};
      end else if (decide) begin
        acquire_pending <= 1'b0;
        run_count <= count_next;
        run_plus <= plus;
      end

      if (start || finish)
        go <= 1'b0;
      else if (decide)
        // A neighbour that wins means a phase's replica may be a cycle off, and an update from that block would
        // pull its gain and taps away, so the block only counts towards tracking.
        go <= ~acquire & ~trim_change & ~(track_en & |win) & update_en;
    end
  end

  // tap error pipeline
  logic signed [40:0] difference;
  logic signed [34:0] scaled_error;
  assign difference = 41'(product_hold) - 41'(product);
  assign scaled_error = {tap_error, 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_hold <= '0;
      product_hold <= '0;
      tap_error <= '0;
      tap_delta <= '0;
    end else if (in_taps) begin
      case (sub)
        2'd0: begin
          b_hold <= product[39:18];
          tap_delta <= scaled_error >>> mu_tap;
        end
        2'd1: product_hold <= product;
        default: tap_error <= 29'(difference >>> 12);
      endcase
    end
  end

  // offset and gain pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_item <= '0;
      other_valid_1 <= 1'b0;
      other_valid_2 <= 1'b0;
      other_item_1 <= '0;
      other_item_2 <= '0;
      other_write <= 1'b0;
      other_write_item <= '0;
      other_delta <= '0;
    end else begin
      if (start)
        other_item <= '0;
      else if (other_read)
        other_item <= other_item + 4'd1;
      other_valid_1 <= other_read;
      other_item_1 <= other_item[2:0];
      other_valid_2 <= other_valid_1;
      other_item_2 <= other_item_1;
      other_write <= other_valid_2;
      other_write_item <= other_item_2;
      if (other_valid_2) begin
        automatic logic signed [23:0] value = other_item_2[0] ? high_half : low_half;
        automatic logic signed [29:0] scaled = other_item_2[2] ? {value, 6'd0} : {value[23], value, 5'd0};
        other_delta <= scaled >>> (other_item_2[2] ? mu_gain : mu_offset);
      end
    end
  end

  // a ring write that arrives before the last read of another coefficient (gains, centre taps)
  // is held until HOLD_END, because the update must see the state of fin_start
  logic        defer;
  logic        held_valid;
  logic [5:0]  held_index;
  logic [13:0] held_data;
  logic        write_direct;
  logic        write_release;
  logic        ring_write;
  logic [5:0]  ring_index;
  logic [13:0] ring_data;

  // they also give way to update writes, which share the write value
  assign defer = active & ((step < 7'(HOLD_END)) | tap_write | other_write);
  assign write_release = held_valid & ~defer;
  assign write_direct = coef_wr_en & ~defer & ~held_valid;
  assign ring_write = write_release | write_direct;
  assign ring_index = write_release ? held_index : coef_wr_index;
  assign ring_data = write_release ? held_data : coef_wr_data[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_index <= '0;
      held_data <= '0;
    end else if (coef_wr_en && (defer || held_valid)) begin
      held_valid <= 1'b1;
      held_index <= coef_wr_index;
      held_data <= coef_wr_data[13:0];
    end else if (write_release) begin
      held_valid <= 1'b0;
    end
  end

  // coefficient state, one write value per array
  logic write_allowed;
  logic signed [23:0] other_value;
  logic signed [23:0] tap_value_next;
  assign write_allowed = go & live;
  assign other_value = ring_write ? load_value(ring_index, ring_data) : saturate(40'(other_read_state) + 40'(other_delta));
  assign tap_value_next = ring_write ? load_value(ring_index, ring_data) : saturate(40'(tap_read_state) - 40'(tap_delta));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_state <= '{default: '0};
    end else begin
      for (int index = 0; index < 8; index++) begin
        if ((ring_write && ring_index == 6'(index)) ||
            (other_write && other_write_item == 3'(index) && write_allowed && !locked[index]))
          other_state[index] <= other_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < TAP_COUNT; index++)
        tap_state[index] <= (index % TAPS == CENTRE) ? 24'sh400000 : 24'sh000000;
    end else begin
      for (int index = 0; index < TAP_COUNT; index++) begin
        if ((ring_write && ring_index == 6'(8 + index)) ||
            (tap_write && write_tap[2] == 5'(index) && write_allowed && !locked[8 + index]))
          tap_state[index] <= tap_value_next;
      end
    end
  end

  // taps keep their place on the bus whatever TAPS is
  function automatic logic [5:0] broadcast_index(input logic [5:0] index);
    int offset;
    if (index < 6'd8)
      return index;
    offset = int'(index) - 8;
    return 6'(8 + 6 * (offset / TAPS) + offset % TAPS);
  endfunction

  // broadcast and register reads
  logic [COUNT-1:0] dirty;
  logic [COUNT-1:0] dirty_set;
  logic             any_dirty;
  logic [5:0]       next_index;
  logic             read_free;
  logic             pick;
  logic signed [23:0] read_state;
  logic [15:0]      read_value;
  logic             sent;
  logic             read_pending;

  always_comb begin
    any_dirty = 1'b0;
    next_index = '0;
    for (int index = COUNT - 1; index >= 0; index--) begin
      if (dirty[index]) begin
        any_dirty = 1'b1;
        next_index = 6'(index);
      end
    end
  end

  always_comb begin
    dirty_set = '0;
    if (finish && go)
      dirty_set = '1;
    if (ring_write && ring_index < 6'(COUNT))
      dirty_set[COUNT_BITS'(ring_index)] = 1'b1;
  end

  assign read_index = any_dirty ? next_index : coef_rd_index;
  assign read_free = (read_index < 6'd8) ? ~other_busy : ~tap_busy;
  assign pick = any_dirty & read_free;
  assign read_state = (read_index < 6'd8) ? other_read_state : tap_read_state;
  assign read_value = coef_value(read_index, read_state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= '0;
      sent <= 1'b0;
      bc_strobe <= 1'b0;
      bc_index <= '0;
      bc_value <= '0;
      bc_commit <= 1'b0;
      read_pending <= 1'b0;
      coef_rd_ack <= 1'b0;
      coef_rd_data <= '0;
    end else begin
      bc_strobe <= pick;
      bc_commit <= ~any_dirty & sent;
      if (pick) begin
        bc_index <= broadcast_index(next_index);
        bc_value <= read_value[13:0];
        sent <= 1'b1;
      end else if (!any_dirty) begin
        sent <= 1'b0;
      end
      for (int index = 0; index < COUNT; index++) begin
        if (dirty_set[index])
          dirty[index] <= 1'b1;
        else if (pick && next_index == 6'(index))
          dirty[index] <= 1'b0;
      end

      coef_rd_ack <= 1'b0;
      if (coef_rd_req)
        read_pending <= 1'b1;
      else if (read_pending && !any_dirty && read_free) begin
        read_pending <= 1'b0;
        coef_rd_ack <= 1'b1;
        coef_rd_data <= (coef_rd_index < 6'(COUNT)) ? read_value : 16'h0000;
      end
    end
  end

endmodule
