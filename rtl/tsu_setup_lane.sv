module tsu_setup_lane (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic [167:0] lane_vtx,
  input  logic [41:0]  lane_cfg,
  input  logic         lane_last,
  input  logic         lane_marker,
  input  logic         fifo_stall,
  input  logic         admit_stall,
  output logic         dec_valid,
  output logic         dec_survive,
  output logic         dec_close,
  output logic         dec_marker,
  output logic [15:0]  dec_box,
  output logic [27:0]  dec_pairs,
  output logic         rec_valid,
  output logic [355:0] rec_setup,
  output logic         busy
);

  // a triangle sits at position p in the cycle p after in_valid; front 1-5, back 6-21
  localparam int FRONT_DEPTH = 5;
  localparam int BACK_DEPTH = 16;
  localparam int LAST = FRONT_DEPTH + BACK_DEPTH;
  localparam int SLOTS = 7;
  localparam int RECORD_BITS = 276;
  localparam int RECORD_GROUP = 4;
  localparam int RECORD_COPIES = 89;
  localparam int BOX_COPIES = 4;
  localparam int PASS_COPIES = 8;

  // slot fields, edge 1 and the area are rebuilt on the way into the last slot
  localparam int CARRY_BITS = 207;
  localparam int A0 = 0;
  localparam int B0 = 17;
  localparam int A2 = 34;
  localparam int B2 = 51;
  localparam int C0 = 68;
  localparam int C1 = 101;
  localparam int C2 = 134;
  localparam int Z0 = 167;
  localparam int TILE = 191;

  localparam int GATE_FRONT = 0;
  localparam int GATE_BACK = 1;
  localparam int GATE_STAGE = 2;
  localparam int GATE_SLOT = 7;
  localparam int GATE_DIVIDE = 15;
  localparam int GATE_PRODUCT = 21;
  localparam int GATE_PAIR = 22;
  localparam int GATE_SLOPE = 23;
  localparam int GATE_NUMERATOR = 24;
  localparam int GATE_QUOTIENT = 25;
  localparam int GATE_PARTIAL = 26;
  localparam int GATE_SUM = 27;
  localparam int GATE_ALIGN = 28;
  localparam int GATE_GRADIENT_X = 29;
  localparam int GATE_GRADIENT_Y = 30;
  localparam int GATE_OPERAND = 31;
  localparam int GATE_FACTOR = 32;
  localparam int GATES = 33;

  logic               rst_local;
  logic               fifo_stall_q;
  logic               admit_stall_q;
  logic               advance_front;
  logic               advance_back;
  logic [5:1]         front_valid;
  logic [LAST:6]      back_valid;
  logic [5:1]         front_next;
  logic [LAST:6]      back_next;
  logic [LAST:1]      valid;
  logic [BOX_COPIES:0] dec_valid_q;
  logic [PASS_COPIES-1:0] dec_pass_q;
  logic [RECORD_COPIES-1:0] rec_valid_q;
  logic               busy_q;
  logic [GATES-1:0]   gate_enable;
  logic [GATES-1:0]   gate_clock;

  logic [2:0][15:0]   operand_x;
  logic [2:0][15:0]   operand_y;
  logic [2:0][11:0]   operand_high;
  logic [2:0][11:0]   operand_low;
  logic [2:0][15:0]   vertex_x;
  logic [2:0][15:0]   vertex_y;
  logic [2:0][23:0]   s1_z;
  logic [41:0]        s1_cfg;
  logic               s1_last;
  logic               s1_marker;
  logic               s1_columns_ok;
  logic               s1_rows_ok;

  logic [2:0][23:0]   product_high;
  logic [2:0][23:0]   product_low;
  logic [2:0][16:0]   low_x;
  logic [2:0][16:0]   high_x;
  logic [2:0][16:0]   low_y;
  logic [2:0][16:0]   high_y;
  logic [16:0]        min_x;
  logic [16:0]        max_x;
  logic [16:0]        min_y;
  logic [16:0]        max_y;

  logic [2:0][23:0]   s2_high;
  logic [2:0][23:0]   s2_low;
  logic [67:0]        s2_ab;
  logic [12:0]        s2_column_low;
  logic [12:0]        s2_column_high;
  logic [12:0]        s2_row_low;
  logic [12:0]        s2_row_high;

  logic [12:0]        clip_x0;
  logic [12:0]        clip_x1;
  logic [12:0]        clip_y0;
  logic [12:0]        clip_y1;
  logic               box_ok;

  logic [2:0][32:0]   s3_first;
  logic [2:0][23:0]   s3_high;
  logic [2:0][23:0]   s3_low;
  logic [15:0]        s3_tile;
  logic               s3_box_ok;
  logic               s3_cull_negative;
  logic               s3_cull_positive;
  logic               s3_last;
  logic               s3_marker;
  logic [2:0][23:0]   s3_z;

  logic [2:0][32:0]   edge_c;
  logic [4:0]         columns;
  logic [4:0]         rows;
  logic [27:0]        pairs;

  logic [2:0][32:0]   s4_c;
  logic [27:0]        s4_pairs;
  logic [67:0]        s4_ab;

  logic [34:0]        area;
  logic [34:0]        area_negated;
  logic               area_zero;
  logic [2:0][34:0]   area_terms;
  logic [34:0]        area_sum;
  logic [34:0]        area_carry;
  logic               culled;
  logic               survive;
  logic               survive_next;

  logic               s5_negative;
  logic [33:0]        s5_area;
  logic [33:0]        s5_area_negated;
  logic [33:0]        magnitude;
  logic               s5_survive;
  logic               s5_close;
  logic               s5_marker;
  logic [15:0]        s5_tile;
  logic [2:0][23:0]   s5_z;

  logic [32:0]        normal_divisor;
  logic [5:0]         normal_exponent;
  logic [24:0]        slope_1;
  logic [24:0]        slope_2;

  logic [CARRY_BITS-1:0] slot_record [SLOTS];
  logic [CARRY_BITS-1:0] slot_record_in [SLOTS];
  logic [32:0]        slot_divisor [5];
  logic [32:0]        slot_divisor_in [5];
  logic [5:0]         slot_exponent [5];
  logic [5:0]         slot_exponent_in [5];
  logic [49:0]        slot_slopes [3];
  logic [49:0]        slot_slopes_in [3];
  logic [1:0][40:0]   slope_digits;

  logic [16:0]        edge1_a;
  logic [16:0]        edge1_b;
  logic [34:0]        slot6_area;
  logic [34:0]        record_area;
  logic [RECORD_BITS-1:0] last_record;
  logic [RECORD_BITS-1:0] slot7_record;
  logic [22:0]        slot6_reciprocal;
  logic [22:0]        slot7_reciprocal;

  logic [37:0]        step_sum [0:5];
  logic [37:0]        step_carry [0:5];
  logic [18:0]        step_quotient [0:5];
  logic [18:0]        step_less [0:5];
  logic [37:0]        divide_sum [1:6];
  logic [37:0]        divide_carry [1:6];
  logic [18:0]        divide_quotient [1:6];
  logic [18:0]        divide_less [1:6];

  logic [16:0]        factor_1;
  logic [16:0]        factor_2;
  logic [4:0][63:0]   term_sum;
  logic [4:0][63:0]   term_carry;
  logic [4:0][22:0]   zr_sum;
  logic [4:0][22:1]   zr_carry;
  logic [4:0][22:0]   slope_pair;
  logic [27:0]        slope_high;
  logic [33:0]        slope_low;

  logic               round_raise;
  logic               round_lower;
  logic [2:0][18:0]   candidate;
  logic [2:0][16:0]   candidate_fraction;
  logic [2:0][5:0]    candidate_exponent;
  logic [2:0][26:0]   candidate_digits;
  logic [16:0]        nq_fraction;
  logic [5:0]         nq_exponent;
  logic [26:0]        nq_digits;

  logic [1:0][41:0]   numerator;
  logic [9:0][59:0]   gradient_row;
  logic [59:0]        low_sum;
  logic [59:0]        low_carry;
  logic [59:0]        high_sum;
  logic [59:0]        high_carry;
  logic [59:0]        gr1_low_sum;
  logic [59:1]        gr1_low_carry;
  logic [59:8]        gr1_high_sum;
  logic [59:8]        gr1_high_carry;
  logic [5:0]         gr1_guard;
  logic [59:0]        save_sum;
  logic [59:0]        save_carry;
  logic [59:0]        final_sum;
  logic [59:0]        final_carry;
  logic [29:0]        gr2_low;
  logic               gr2_carry;
  logic [29:0]        gr2_high;
  logic [29:0]        gr2_high_carry;
  logic [2:0][5:0]    gr2_guard;
  logic [59:0]        aligned;
  logic [59:0]        gr2_product;
  logic [59:0]        below_guard;
  logic [59:0]        gr3_aligned;
  logic               gr3_sticky;
  logic               gr3_negative;
  logic [27:0]        gradient;
  logic [27:0]        gradient_x;
  logic [27:0]        gradient_y;
  logic [355:0]       record_out;

  // radix-4 booth digits as {negative, two, one}, from windows of three bits
  function automatic logic [2:0] booth_digit(input logic [2:0] window);
    return {window[2] & ~(window[1] & window[0]), (window[2] ^ window[1]) & ~(window[1] ^ window[0]),
            window[1] ^ window[0]};
  endfunction

  // four digits of a 9-bit window and three of a 6-bit signed piece
  function automatic logic [11:0] booth_digits_4(input logic [8:0] bits);
    logic [11:0] digits;
    for (int k = 0; k < 4; k++) begin
      digits[3*k +: 3] = booth_digit(bits[2*k +: 3]);
    end
    return digits;
  endfunction

  function automatic logic [8:0] booth_digits_3(input logic [5:0] piece);
    logic [6:0] bits;
    logic [8:0] digits;
    bits = {piece, 1'b0};
    for (int k = 0; k < 3; k++) begin
      digits[3*k +: 3] = booth_digit(bits[2*k +: 3]);
    end
    return digits;
  endfunction

  // an unsigned piece never has a negative top digit, which is left out
  function automatic logic [7:0] booth_digits_unsigned(input logic [4:0] piece);
    logic [8:0] digits;
    digits = booth_digits_3({1'b0, piece});
    return digits[7:0];
  endfunction

  // booth rows of a sign-extended value; a negative row is inverted above its shift, and its
  // one goes into the empty low bits of the row above it
  function automatic logic [4:0][63:0] booth_rows(input logic [63:0] value, input logic [11:0] digits);
    logic [4:0][63:0] row;
    row = '0;
    for (int k = 0; k < 4; k++) begin
      if (digits[3*k+1]) begin
        row[k] = value << (2 * k + 1);
      end else if (digits[3*k]) begin
        row[k] = value << (2 * k);
      end
      if (digits[3*k+2]) begin
        row[k] = ~row[k] & ({64{1'b1}} << (2 * k));
      end
    end
    for (int k = 0; k < 4; k++) begin
      row[k+1][2*k] = digits[3*k+2];
    end
    return row;
  endfunction

  function automatic logic [63:0] booth_sum(input logic [63:0] value, input logic [11:0] digits);
    logic [4:0][63:0] row;
    row = booth_rows(value, digits);
    return row[0] + row[1] + row[2] + row[3] + row[4];
  endfunction

  // one level of full adders
  function automatic logic [1:0][63:0] compress(input logic [63:0] first, input logic [63:0] second,
                                                input logic [63:0] third);
    return {first ^ second ^ third, {(first[62:0] & second[62:0]) | (first[62:0] & third[62:0])
                                     | (second[62:0] & third[62:0]), 1'b0}};
  endfunction

  // carry-save sum of up to five rows, three levels of full adders
  function automatic logic [119:0] add_rows(input logic [59:0] first, input logic [59:0] second,
                                            input logic [59:0] third, input logic [59:0] fourth,
                                            input logic [59:0] fifth);
    logic [59:0] sum;
    logic [59:0] carry;
    sum = first ^ second ^ third;
    carry = {(first[58:0] & second[58:0]) | (first[58:0] & third[58:0]) | (second[58:0] & third[58:0]), 1'b0};
    {sum, carry} = {sum ^ carry ^ fourth,
                    (sum[58:0] & carry[58:0]) | (sum[58:0] & fourth[58:0]) | (carry[58:0] & fourth[58:0]), 1'b0};
    {sum, carry} = {sum ^ carry ^ fifth,
                    (sum[58:0] & carry[58:0]) | (sum[58:0] & fifth[58:0]) | (carry[58:0] & fifth[58:0]), 1'b0};
    return {sum, carry};
  endfunction

  // the three comparisons run side by side, then pick the offset value
  function automatic logic [16:0] lowest(input logic [2:0][15:0] value, input logic [2:0][16:0] offset);
    logic first_second;
    logic first_third;
    logic second_third;
    first_second = $signed(value[0]) <= $signed(value[1]);
    first_third = $signed(value[0]) <= $signed(value[2]);
    second_third = $signed(value[1]) <= $signed(value[2]);
    if (first_second && first_third) begin
      return offset[0];
    end else if (second_third) begin
      return offset[1];
    end
    return offset[2];
  endfunction

  function automatic logic [16:0] highest(input logic [2:0][15:0] value, input logic [2:0][16:0] offset);
    logic first_second;
    logic first_third;
    logic second_third;
    first_second = $signed(value[0]) <= $signed(value[1]);
    first_third = $signed(value[0]) <= $signed(value[2]);
    second_third = $signed(value[1]) <= $signed(value[2]);
    if (first_third && second_third) begin
      return offset[2];
    end else if (first_second) begin
      return offset[1];
    end
    return offset[0];
  endfunction

  assign advance_front = ~(fifo_stall_q | admit_stall_q);
  assign advance_back = ~fifo_stall_q;
  assign survive_next = gate_enable[GATE_STAGE+4] ? survive : s5_survive;

  // local copy of the core reset
  always_ff @(posedge clk) begin
    rst_local <= core_rst;
  end

  // clock gates, only the position valids need a clock in reset
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    tsu_clock_gate u_gate (
      .clk     (clk),
      .en      (gate_enable[g]),
      .test_en (test_en),
      .gclk    (gate_clock[g])
    );
  end

  // the position valids take a clock only while a valid bit is held or shifts in
  assign gate_enable[GATE_FRONT] = (advance_front & (in_valid | (|front_valid))) | rst_local;
  assign gate_enable[GATE_BACK] = (advance_back & ((|back_valid) | gate_enable[GATE_SLOT])) | rst_local;
  assign gate_enable[GATE_STAGE] = advance_front & in_valid;
  assign gate_enable[GATE_STAGE+1] = advance_front & valid[1];
  assign gate_enable[GATE_STAGE+2] = advance_front & valid[2];
  assign gate_enable[GATE_STAGE+3] = advance_front & valid[3];
  assign gate_enable[GATE_STAGE+4] = advance_front & valid[4];
  assign gate_enable[GATE_SLOT] = advance_front & valid[5] & s5_survive;
  for (genvar s = 1; s <= SLOTS; s++) begin : g_slot_enable
    assign gate_enable[GATE_SLOT+s] = advance_back & valid[5+2*s];
  end
  assign gate_enable[GATE_DIVIDE] = advance_back & valid[6];
  for (genvar u = 2; u < 5; u++) begin : g_divide_enable
    assign gate_enable[GATE_DIVIDE+u-1] = advance_back & (valid[3+2*u] | valid[4+2*u]);
  end
  assign gate_enable[GATE_DIVIDE+4] = advance_back & valid[13];
  assign gate_enable[GATE_DIVIDE+5] = advance_back & valid[14];
  assign gate_enable[GATE_PRODUCT] = advance_back & (valid[12] | valid[13]);
  assign gate_enable[GATE_PAIR] = advance_back & (valid[13] | valid[14]);
  assign gate_enable[GATE_SLOPE] = advance_back & (valid[14] | valid[15]);
  assign gate_enable[GATE_NUMERATOR] = advance_back & (valid[15] | valid[16]);
  assign gate_enable[GATE_QUOTIENT] = advance_back & valid[15];
  assign gate_enable[GATE_PARTIAL] = advance_back & (valid[16] | valid[17]);
  assign gate_enable[GATE_SUM] = advance_back & (valid[17] | valid[18]);
  assign gate_enable[GATE_ALIGN] = advance_back & (valid[18] | valid[19]);
  assign gate_enable[GATE_GRADIENT_X] = advance_back & valid[19];
  assign gate_enable[GATE_GRADIENT_Y] = advance_back & valid[20];
  assign gate_enable[GATE_OPERAND] = advance_front & (in_valid | valid[1]);
  assign gate_enable[GATE_FACTOR] = advance_back & (valid[11] | valid[12]);

  // position valids
  assign front_next = advance_front ? {front_valid[4:1], in_valid} : front_valid;
  assign back_next = advance_back ? {back_valid[LAST-1:6], valid[5] & s5_survive & advance_front} : back_valid;

  always_ff @(posedge gate_clock[GATE_FRONT]) begin
    if (rst_local) begin
      front_valid <= '0;
    end else begin
      front_valid <= front_next;
    end
  end

  always_ff @(posedge gate_clock[GATE_BACK]) begin
    if (rst_local) begin
      back_valid <= '0;
    end else begin
      back_valid <= back_next;
    end
  end

  assign valid = {back_valid, front_valid};

  // stall copies, and the output valids and busy a cycle ahead so that they leave from a flop
  always_ff @(posedge clk) begin
    if (rst_local) begin
      fifo_stall_q <= 1'b0;
      admit_stall_q <= 1'b0;
      dec_valid_q <= '0;
      dec_pass_q <= '0;
      rec_valid_q <= '0;
      busy_q <= 1'b0;
    end else begin
      fifo_stall_q <= fifo_stall;
      admit_stall_q <= admit_stall;
      // copies of the output valids share out the gating of the output bits
      dec_valid_q <= {(BOX_COPIES+1){front_next[5] & ~(fifo_stall | admit_stall)}};
      dec_pass_q <= {PASS_COPIES{front_next[5] & ~(fifo_stall | admit_stall) & survive_next}};
      rec_valid_q <= {RECORD_COPIES{back_next[LAST] & ~fifo_stall}};
      busy_q <= |{back_next, front_next};
    end
  end

  assign busy = busy_q;

  // the shared multipliers need a free position behind every triangle
  spacing : assert property (@(posedge clk) disable iff (rst_local) (in_valid && advance_front) |-> !valid[1]);

  // edge product operands, X_i and Y_j at position 1, rotated to X_j and Y_i for position 2
  // the multipliers take Y as booth digits, recoded on the way in
  always_ff @(posedge gate_clock[GATE_OPERAND]) begin
    if (valid[1]) begin
      operand_x <= {operand_x[0], operand_x[2], operand_x[1]};
      operand_high <= {operand_high[1], operand_high[0], operand_high[2]};
      operand_low <= {operand_low[1], operand_low[0], operand_low[2]};
    end else begin
      for (int k = 0; k < 3; k++) begin
        operand_x[k] <= lane_vtx[56*k +: 16];
        operand_high[k] <= booth_digits_4(lane_vtx[56*((k+1)%3)+23 +: 9]);
        operand_low[k] <= booth_digits_4({lane_vtx[56*((k+1)%3)+16 +: 8], 1'b0});
      end
    end
  end

  // stage 1: Y for the box, depths and bound settings
  always_ff @(posedge gate_clock[GATE_STAGE]) begin
    for (int k = 0; k < 3; k++) begin
      operand_y[k] <= lane_vtx[56*((k+1)%3)+16 +: 16];
      s1_z[k] <= lane_vtx[56*k+32 +: 24];
    end
    s1_cfg <= lane_cfg;
    s1_last <= lane_last;
    s1_marker <= lane_marker;
    s1_columns_ok <= lane_cfg[9:0] <= lane_cfg[19:10];
    s1_rows_ok <= lane_cfg[29:20] <= lane_cfg[39:30];
  end

  // edges and bounding box from the position 1 arrangement
  for (genvar i = 0; i < 3; i++) begin : g_edge
    assign vertex_x[i] = operand_x[i];
    assign vertex_y[i] = operand_y[(i+2)%3];
    assign product_high[i] = 24'(booth_sum(64'($signed(operand_x[i])), operand_high[i]));
    assign product_low[i] = 24'(booth_sum(64'($signed(operand_x[i])), operand_low[i]));

    // sample-centre offsets ahead of the min and max selection
    assign low_x[i] = {vertex_x[i][15], vertex_x[i]} + 17'd7;
    assign high_x[i] = {vertex_x[i][15], vertex_x[i]} - 17'd8;
    assign low_y[i] = {vertex_y[i][15], vertex_y[i]} + 17'd7;
    assign high_y[i] = {vertex_y[i][15], vertex_y[i]} - 17'd8;
  end

  assign min_x = lowest(vertex_x, low_x);
  assign max_x = highest(vertex_x, high_x);
  assign min_y = lowest(vertex_y, low_y);
  assign max_y = highest(vertex_y, high_y);

  // stage 2, edges 0 and 2 only: A_1 and B_1 follow from them at the end
  always_ff @(posedge gate_clock[GATE_STAGE+1]) begin
    s2_high <= product_high;
    s2_low <= product_low;
    s2_ab[B2 +: 17] <= {vertex_x[0][15], vertex_x[0]} - {vertex_x[2][15], vertex_x[2]};
    s2_ab[A2 +: 17] <= {vertex_y[2][15], vertex_y[2]} - {vertex_y[0][15], vertex_y[0]};
    s2_ab[B0 +: 17] <= {vertex_x[1][15], vertex_x[1]} - {vertex_x[0][15], vertex_x[0]};
    s2_ab[A0 +: 17] <= {vertex_y[0][15], vertex_y[0]} - {vertex_y[1][15], vertex_y[1]};
    s2_column_low <= min_x[16:4];
    s2_column_high <= max_x[16:4];
    s2_row_low <= min_y[16:4];
    s2_row_high <= max_y[16:4];
  end

  // scissor clip
  assign clip_x0 = ($signed(s2_column_low) > $signed({3'd0, s1_cfg[9:0]})) ? s2_column_low : {3'd0, s1_cfg[9:0]};
  assign clip_x1 = ($signed(s2_column_high) < $signed({3'd0, s1_cfg[19:10]})) ? s2_column_high : {3'd0, s1_cfg[19:10]};
  assign clip_y0 = ($signed(s2_row_low) > $signed({3'd0, s1_cfg[29:20]})) ? s2_row_low : {3'd0, s1_cfg[29:20]};
  assign clip_y1 = ($signed(s2_row_high) < $signed({3'd0, s1_cfg[39:30]})) ? s2_row_high : {3'd0, s1_cfg[39:30]};

  // the clipped box holds a tile when each lower bound is at most each upper bound, so the
  // compares run side by side instead of behind the clip selection, and the two between
  // scissor bounds are made a stage early
  assign box_ok = ($signed(s2_column_low) <= $signed(s2_column_high))
                & ($signed(s2_column_low) <= $signed({3'd0, s1_cfg[19:10]}))
                & ($signed({3'd0, s1_cfg[9:0]}) <= $signed(s2_column_high))
                & s1_columns_ok
                & ($signed(s2_row_low) <= $signed(s2_row_high))
                & ($signed(s2_row_low) <= $signed({3'd0, s1_cfg[39:30]}))
                & ($signed({3'd0, s1_cfg[29:20]}) <= $signed(s2_row_high))
                & s1_rows_ok;

  // stage 3, with the first product of each edge joined
  always_ff @(posedge gate_clock[GATE_STAGE+2]) begin
    for (int i = 0; i < 3; i++) begin
      s3_first[i] <= 33'($signed({s2_high[i], 8'd0})) + 33'($signed(s2_low[i]));
    end
    s3_high <= product_high;
    s3_low <= product_low;
    s3_tile <= {clip_y1[9:6], clip_y0[9:6], clip_x1[9:6], clip_x0[9:6]};
    s3_box_ok <= box_ok;
    s3_cull_negative <= s1_cfg[40];
    s3_cull_positive <= s1_cfg[41];
    s3_last <= s1_last;
    s3_marker <= s1_marker;

    // the depths pass this stage as their complement, so neither transfer needs an inverter
    s3_z <= ~s1_z;
  end

  // edge constants from the product halves
  for (genvar i = 0; i < 3; i++) begin : g_constant
    assign edge_c[i] = s3_first[i] - 33'($signed({s3_high[i], 8'd0})) - 33'($signed(s3_low[i]));
  end

  // tile pairs per bank
  assign columns = {1'b0, s3_tile[7:4]} - {1'b0, s3_tile[3:0]} + 5'd1;
  assign rows = {1'b0, s3_tile[15:12]} - {1'b0, s3_tile[11:8]} + 5'd1;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] offset;
    logic [2:0] bank_columns;

    assign offset = 2'(b) - s3_tile[1:0];
    assign bank_columns = columns[4:2] + {2'd0, offset < columns[1:0]};
    assign pairs[7*b +: 7] = bank_columns * rows;
  end

  // stage 4
  always_ff @(posedge gate_clock[GATE_STAGE+3]) begin
    s4_c <= edge_c;
    s4_pairs <= pairs;
    s4_ab <= s2_ab;
  end

  // area and reject decision
  for (genvar i = 0; i < 3; i++) begin : g_area
    assign area_terms[i] = {{2{s4_c[i][32]}}, s4_c[i]};
  end

  assign area = area_terms[0] + area_terms[1] + area_terms[2];
  assign area_negated = -area_terms[0] - area_terms[1] - area_terms[2];

  // zero test on the carry-save form of the area, since a + b = 0 exactly when a ^ b = (a | b) << 1
  assign area_sum = area_terms[0] ^ area_terms[1] ^ area_terms[2];
  assign area_carry = {(area_terms[0][33:0] & area_terms[1][33:0]) | (area_terms[0][33:0] & area_terms[2][33:0])
                       | (area_terms[1][33:0] & area_terms[2][33:0]), 1'b0};
  assign area_zero = ((area_sum ^ area_carry) == {(area_sum[33:0] | area_carry[33:0]), 1'b0});
  assign culled = area[34] ? s3_cull_negative : s3_cull_positive;
  assign survive = ~s3_marker & s3_box_ok & ~area_zero & ~culled;

  // stage 5
  always_ff @(posedge gate_clock[GATE_STAGE+4]) begin
    s5_negative <= area[34];
    s5_area <= area[33:0];
    s5_area_negated <= area_negated[33:0];
    s5_survive <= survive;
    s5_close <= s3_last | s3_marker;
    s5_marker <= s3_marker;
    s5_tile <= survive ? s3_tile : 16'd0;
    s5_z <= ~s3_z;
  end

  // decision leaves as the front advances
  assign dec_valid = dec_valid_q[0];
  assign dec_survive = dec_pass_q[0];
  assign dec_close = dec_valid_q[0] & s5_close;
  assign dec_marker = dec_valid_q[0] & s5_marker;

  for (genvar c = 0; c < BOX_COPIES; c++) begin : g_box
    assign dec_box[4*c +: 4] = dec_valid_q[c+1] ? s5_tile[4*c +: 4] : 4'd0;
  end

  for (genvar c = 0; c < PASS_COPIES - 1; c++) begin : g_pairs
    assign dec_pairs[4*c +: 4] = dec_pass_q[c+1] ? s4_pairs[4*c +: 4] : 4'd0;
  end

  // divisor and depth slopes, slopes already negated for negative area
  assign magnitude = s5_negative ? s5_area_negated : s5_area;

  tsu_lane_normalize u_normalize (
    .magnitude (magnitude),
    .mantissa  (normal_divisor),
    .exponent  (normal_exponent)
  );

  assign slope_1 = s5_negative ? {1'b0, s5_z[0]} - {1'b0, s5_z[1]} : {1'b0, s5_z[1]} - {1'b0, s5_z[0]};
  assign slope_2 = s5_negative ? {1'b0, s5_z[0]} - {1'b0, s5_z[2]} : {1'b0, s5_z[2]} - {1'b0, s5_z[0]};

  // back slots, each holding a survivor for two positions; odd slots of these chains store the
  // complement, so that each slot loads straight from the inverting outputs of the one before
  assign slot_record_in[0] = {s5_tile, s5_z[0], s4_c[2], s4_c[1], s4_c[0], s4_ab};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (s > 0) begin : g_next
      assign slot_record_in[s] = slot_record[s-1];
    end

    localparam logic [CARRY_BITS-1:0] FLIP = (s % 2 == 1) ? '1 : '0;

    logic [CARRY_BITS-1:0] record;

    always_ff @(posedge gate_clock[GATE_SLOT+s]) begin
      record <= slot_record_in[s] ^ FLIP;
    end

    assign slot_record[s] = record ^ FLIP;
  end

  // last slot with edge 1 and the area rebuilt, the area over two slots
  assign edge1_a = -(slot_record[SLOTS-1][A0 +: 17] + slot_record[SLOTS-1][A2 +: 17]);
  assign edge1_b = -(slot_record[SLOTS-1][B0 +: 17] + slot_record[SLOTS-1][B2 +: 17]);

  always_ff @(posedge gate_clock[GATE_SLOT+SLOTS-1]) begin
    slot6_area <= {{2{slot_record[SLOTS-2][C0+32]}}, slot_record[SLOTS-2][C0 +: 33]}
                + {{2{slot_record[SLOTS-2][C1+32]}}, slot_record[SLOTS-2][C1 +: 33]};
  end

  assign record_area = slot6_area + {{2{slot_record[SLOTS-1][C2+32]}}, slot_record[SLOTS-1][C2 +: 33]};

  assign last_record = {slot_record[SLOTS-1][TILE +: 16], slot_record[SLOTS-1][Z0 +: 24], record_area,
                        slot_record[SLOTS-1][C2 +: 33], slot_record[SLOTS-1][B2 +: 17],
                        slot_record[SLOTS-1][A2 +: 17], slot_record[SLOTS-1][C1 +: 33], edge1_b, edge1_a,
                        slot_record[SLOTS-1][C0 +: 33], slot_record[SLOTS-1][B0 +: 17],
                        slot_record[SLOTS-1][A0 +: 17]};

  always_ff @(posedge gate_clock[GATE_SLOT+SLOTS]) begin
    slot7_record <= last_record;
  end

  // divisor and exponent up to the last division step
  assign slot_divisor_in[0] = normal_divisor;
  assign slot_exponent_in[0] = normal_exponent;
  assign slot_slopes_in[0] = {slope_2, slope_1};

  for (genvar s = 0; s < 5; s++) begin : g_divisor
    if (s > 0) begin : g_next
      assign slot_divisor_in[s] = slot_divisor[s-1];
      assign slot_exponent_in[s] = slot_exponent[s-1];
    end

    localparam logic [38:0] FLIP = (s % 2 == 1) ? '1 : '0;

    logic [32:0] divisor;
    logic [5:0]  exponent;

    always_ff @(posedge gate_clock[GATE_SLOT+s]) begin
      {exponent, divisor} <= {slot_exponent_in[s], slot_divisor_in[s]} ^ FLIP;
    end

    assign {slot_exponent[s], slot_divisor[s]} = {exponent, divisor} ^ FLIP;
  end

  // depth slopes up to the slope products
  for (genvar s = 0; s < 3; s++) begin : g_slopes
    if (s > 0) begin : g_next
      assign slot_slopes_in[s] = slot_slopes[s-1];
    end

    localparam logic [49:0] FLIP = (s % 2 == 1) ? '1 : '0;

    logic [49:0] slopes;

    always_ff @(posedge gate_clock[GATE_SLOT+s]) begin
      slopes <= slot_slopes_in[s] ^ FLIP;
    end

    assign slot_slopes[s] = slopes ^ FLIP;
  end

  // division, two srt steps a position from 6 to 14; the first starts from constants
  tsu_lane_divide_first u_divide_first (
    .divisor            ({1'b1, slot_divisor[0]}),
    .next_sum           (step_sum[0]),
    .next_carry         (step_carry[0]),
    .next_quotient      (step_quotient[0][2:0]),
    .next_quotient_less (step_less[0][2:0])
  );

  assign step_quotient[0][18:3] = '0;
  assign step_less[0][18:3] = '0;

  // units 2 to 4 take two positions each, with the select at the register input so that
  // the steps start straight from a register; quotient bits that can no longer reach the
  // result are dropped
  for (genvar u = 1; u <= 5; u++) begin : g_divide
    localparam int WIDTH = (u == 1) ? 3 : (u == 5) ? 17 : 4 * u - 1;

    logic [WIDTH+1:0] quotient;
    logic [WIDTH+1:0] quotient_less;

    tsu_lane_divide_step #(
      .WIDTH (WIDTH)
    ) u_step (
      .sum                (divide_sum[u]),
      .carry              (divide_carry[u]),
      .divisor            ({1'b1, slot_divisor[(u == 1) ? 0 : u - 1]}),
      .quotient           (divide_quotient[u][WIDTH-1:0]),
      .quotient_less      (divide_less[u][WIDTH-1:0]),
      .next_sum           (step_sum[u]),
      .next_carry         (step_carry[u]),
      .next_quotient      (quotient),
      .next_quotient_less (quotient_less)
    );

    assign step_quotient[u] = 19'(quotient);
    assign step_less[u] = 19'(quotient_less);
  end

  for (genvar u = 1; u <= 6; u++) begin : g_remainder
    localparam int WIDTH = (u == 1) ? 3 : (u == 5) ? 17 : (u == 6) ? 19 : 4 * u - 1;

    logic [36:0]      sum;
    logic [36:0]      carry;
    logic [WIDTH-1:0] quotient;
    logic [WIDTH-1:0] quotient_less;
    logic [37:0]      sum_in;
    logic [37:0]      carry_in;
    logic [18:0]      quotient_in;
    logic [18:0]      quotient_less_in;

    if (u >= 2 && u <= 4) begin : g_shared
      assign sum_in = valid[4+2*u] ? step_sum[u] : step_sum[u-1];
      assign carry_in = valid[4+2*u] ? step_carry[u] : step_carry[u-1];
      assign quotient_in = valid[4+2*u] ? step_quotient[u] : step_quotient[u-1];
      assign quotient_less_in = valid[4+2*u] ? step_less[u] : step_less[u-1];
    end else begin : g_single
      assign sum_in = step_sum[u-1];
      assign carry_in = step_carry[u-1];
      assign quotient_in = step_quotient[u-1];
      assign quotient_less_in = step_less[u-1];
    end

    // the top bit of the remainder is doubled away before anything reads it
    always_ff @(posedge gate_clock[GATE_DIVIDE+u-1]) begin
      sum <= sum_in[36:0];
      carry <= carry_in[36:0];
      quotient <= quotient_in[WIDTH-1:0];
      quotient_less <= quotient_less_in[WIDTH-1:0];
    end

    assign divide_sum[u] = {1'b0, sum};
    assign divide_carry[u] = {1'b0, carry};
    assign divide_quotient[u] = 19'(quotient);
    assign divide_less[u] = 19'(quotient_less);
  end

  // rounded reciprocal at position 15; the three candidates are prepared while the remainder decides
  tsu_lane_divide_last u_divide_last (
    .sum     (divide_sum[6]),
    .carry   (divide_carry[6]),
    .divisor ({1'b1, slot_divisor[4]}),
    .raise   (round_raise),
    .lower   (round_lower)
  );

  assign candidate[0] = divide_quotient[6] + 19'd1;
  assign candidate[1] = divide_quotient[6];
  assign candidate[2] = divide_less[6];

  for (genvar c = 0; c < 3; c++) begin : g_candidate
    logic [17:0] mantissa;
    logic [18:0] window;

    assign mantissa = candidate[c][18] ? 18'h20000 : {1'b1, candidate[c][16:0]};
    assign candidate_fraction[c] = mantissa[16:0];
    assign candidate_exponent[c] = candidate[c][18] ? slot_exponent[4] : slot_exponent[4] + 6'd1;
    for (genvar k = 0; k < 9; k++) begin : g_digit
      assign candidate_digits[c][3*k +: 3] = booth_digit(window[2*k +: 3]);
    end

    assign window = {mantissa, 1'b0};
  end

  // the mantissa also goes on as booth digits; the tenth digit is always +1 from the leading one
  always_ff @(posedge gate_clock[GATE_QUOTIENT]) begin
    if (round_raise) begin
      nq_fraction <= candidate_fraction[0];
      nq_exponent <= candidate_exponent[0];
      nq_digits <= candidate_digits[0];
    end else if (round_lower) begin
      nq_fraction <= candidate_fraction[2];
      nq_exponent <= candidate_exponent[2];
      nq_digits <= candidate_digits[2];
    end else begin
      nq_fraction <= candidate_fraction[1];
      nq_exponent <= candidate_exponent[1];
      nq_digits <= candidate_digits[1];
    end
  end

  always_ff @(posedge gate_clock[GATE_SLOT+6]) begin
    slot6_reciprocal <= {nq_exponent, nq_fraction};
  end

  always_ff @(posedge gate_clock[GATE_SLOT+7]) begin
    slot7_reciprocal <= slot6_reciprocal;
  end

  // depth slope factors, A_2 and A_0 for position 12, B_2 and B_0 for 13
  always_ff @(posedge gate_clock[GATE_FACTOR]) begin
    if (valid[12]) begin
      factor_1 <= slot_record[3][B2 +: 17];
      factor_2 <= slot_record[3][B0 +: 17];
    end else begin
      factor_1 <= slot_record[2][A2 +: 17];
      factor_2 <= slot_record[2][A0 +: 17];
    end
  end

  // slope products in 5-bit pieces of the depth slope, the top piece signed; the pieces are
  // recoded to booth digits on the way into slot 3
  always_ff @(posedge gate_clock[GATE_SLOT+3]) begin
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 4; k++) begin
        slope_digits[t][8*k +: 8] <= booth_digits_unsigned(slot_slopes[2][25*t+5*k +: 5]);
      end
      slope_digits[t][32 +: 9] <= booth_digits_3({slot_slopes[2][25*t+24], slot_slopes[2][25*t+20 +: 5]});
    end
  end

  // rows of equal weight from both terms meet in carry-save form
  for (genvar k = 0; k < 5; k++) begin : g_term
    logic [4:0][63:0] rows_1;
    logic [4:0][63:0] rows_2;
    logic [1:0][63:0] level_1;
    logic [1:0][63:0] level_2;
    logic [1:0][63:0] level_3;

    if (k < 4) begin : g_unsigned
      assign rows_1 = booth_rows(64'($signed(factor_1)), {4'd0, slope_digits[0][8*k +: 8]});
      assign rows_2 = booth_rows(64'($signed(factor_2)), {4'd0, slope_digits[1][8*k +: 8]});
      assign level_1 = compress(rows_1[0], rows_1[1], rows_1[2]);
      assign level_2 = compress(rows_2[0], rows_2[1], rows_2[2]);
      assign level_3 = compress(level_1[1], level_1[0], level_2[1]);
      assign {term_sum[k], term_carry[k]} = compress(level_3[1], level_3[0], level_2[0]);
    end else begin : g_signed
      logic [63:0]      top_negate;
      logic [1:0][63:0] level_4;

      assign rows_1 = booth_rows(64'($signed(factor_1)), {3'd0, slope_digits[0][32 +: 9]});
      assign rows_2 = booth_rows(64'($signed(factor_2)), {3'd0, slope_digits[1][32 +: 9]});
      assign top_negate = {rows_1[3][63:6], rows_1[3][4] & rows_2[3][4], rows_1[3][4] ^ rows_2[3][4], rows_1[3][3:0]};
      assign level_1 = compress(rows_1[0], rows_1[1], rows_1[2]);
      assign level_2 = compress(rows_2[0], rows_2[1], rows_2[2]);
      assign level_3 = compress(level_1[1], level_1[0], level_2[1]);
      assign level_4 = compress(level_2[0], top_negate, level_3[1]);
      assign {term_sum[k], term_carry[k]} = compress(level_4[1], level_4[0], level_3[0]);
    end
  end

  always_ff @(posedge gate_clock[GATE_PRODUCT]) begin
    for (int k = 0; k < 5; k++) begin
      zr_sum[k] <= term_sum[k][22:0];
      zr_carry[k] <= term_carry[k][22:1];
    end
  end

  // slope sums, x at position 13 and y at 14: pieces of equal weight first, then two halves,
  // then the numerator
  always_ff @(posedge gate_clock[GATE_PAIR]) begin
    for (int k = 0; k < 5; k++) begin
      slope_pair[k] <= zr_sum[k] + {zr_carry[k], 1'b0};
    end
  end

  always_ff @(posedge gate_clock[GATE_SLOPE]) begin
    slope_high <= 28'($signed({slope_pair[4], 5'd0})) + 28'($signed(slope_pair[3]));
    slope_low <= 34'($signed({slope_pair[2], 10'd0})) + 34'($signed({slope_pair[1], 5'd0}))
               + 34'($signed(slope_pair[0]));
  end

  // two copies of the numerator share out the loads of the gradient products
  always_ff @(posedge gate_clock[GATE_NUMERATOR]) begin
    numerator <= {2{{slope_high[26:0], 15'd0} + 42'($signed(slope_low))}};
  end

  // gradient products, x at position 16 and y at 17: the ten booth rows meet in two carry-save
  // halves, then in one carry-save pair, and the final add is split at bit 30 with both upper
  // sums kept, so that the carry only selects in the next position
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if (nq_digits[3*k+1]) begin
        gradient_row[k] = 60'($signed(numerator[k / 5])) << (2 * k + 1);
      end else if (nq_digits[3*k]) begin
        gradient_row[k] = 60'($signed(numerator[k / 5])) << (2 * k);
      end else begin
        gradient_row[k] = '0;
      end
      if (nq_digits[3*k+2]) begin
        gradient_row[k] = ~gradient_row[k] & ({60{1'b1}} << (2 * k));
      end
    end
    gradient_row[9] = 60'($signed({numerator[1], 18'd0}));
    for (int k = 0; k < 9; k++) begin
      gradient_row[k+1][2*k] = nq_digits[3*k+2];
    end
  end

  assign {low_sum, low_carry} = add_rows(gradient_row[0], gradient_row[1], gradient_row[2], gradient_row[3],
                                         gradient_row[4]);
  assign {high_sum, high_carry} = add_rows(gradient_row[5], gradient_row[6], gradient_row[7], gradient_row[8],
                                           gradient_row[9]);

  always_ff @(posedge gate_clock[GATE_PARTIAL]) begin
    gr1_low_sum <= low_sum;
    gr1_low_carry <= low_carry[59:1];
    gr1_high_sum <= high_sum[59:8];
    gr1_high_carry <= high_carry[59:8];
    gr1_guard <= nq_exponent + 6'd4;
  end

  assign save_sum = gr1_low_sum ^ {gr1_low_carry, 1'b0} ^ {gr1_high_sum, 8'd0};
  assign save_carry = {(gr1_low_sum[58:0] & {gr1_low_carry[58:1], 1'b0}) | (gr1_low_sum[58:0] & {gr1_high_sum[58:8], 8'd0})
                       | ({gr1_low_carry[58:1], 1'b0} & {gr1_high_sum[58:8], 8'd0}), 1'b0};
  assign final_sum = save_sum ^ save_carry ^ {gr1_high_carry, 8'd0};
  assign final_carry = {(save_sum[58:0] & save_carry[58:0]) | (save_sum[58:0] & {gr1_high_carry[58:8], 8'd0})
                        | (save_carry[58:0] & {gr1_high_carry[58:8], 8'd0}), 1'b0};

  always_ff @(posedge gate_clock[GATE_SUM]) begin
    {gr2_carry, gr2_low} <= {1'b0, final_sum[29:0]} + {1'b0, final_carry[29:0]};
    gr2_high <= final_sum[59:30] + final_carry[59:30];
    gr2_high_carry <= final_sum[59:30] + final_carry[59:30] + 30'd1;
    gr2_guard <= {3{gr1_guard}};
  end

  // arithmetic shift to the guard bit
  assign gr2_product = {gr2_carry ? gr2_high_carry : gr2_high, gr2_low};
  // each third of the shifter and of the sticky mask has its own copy of the shift
  for (genvar c = 0; c < 3; c++) begin : g_align
    logic [59:0] shifted;
    logic [59:0] mask;

    assign shifted = $signed(gr2_product) >>> gr2_guard[c];
    assign mask = ~({60{1'b1}} << gr2_guard[c]);
    assign aligned[20*c +: 20] = shifted[20*c +: 20];
    assign below_guard[20*c +: 20] = mask[20*c +: 20];
  end

  always_ff @(posedge gate_clock[GATE_ALIGN]) begin
    gr3_aligned <= aligned;
    gr3_sticky <= |(gr2_product & below_guard);
    gr3_negative <= gr2_product[59];
  end

  tsu_lane_round u_round (
    .aligned  (gr3_aligned),
    .sticky   (gr3_sticky),
    .negative (gr3_negative),
    .gradient (gradient)
  );

  always_ff @(posedge gate_clock[GATE_GRADIENT_X]) begin
    gradient_x <= gradient;
  end

  always_ff @(posedge gate_clock[GATE_GRADIENT_Y]) begin
    gradient_y <= gradient;
  end

  // record leaves as the back advances
  assign record_out = {slot7_record[275:260], gradient_y, gradient_x, slot7_record[259:236], slot7_reciprocal[22:17],
                       1'b1, slot7_reciprocal[16:0], slot7_record[235:0]};

  for (genvar g = 0; g < RECORD_COPIES; g++) begin : g_record
    localparam int LOW = RECORD_GROUP * g;
    localparam int BITS = (g == RECORD_COPIES - 1) ? 356 - LOW : RECORD_GROUP;

    assign rec_setup[LOW +: BITS] = rec_valid_q[g] ? record_out[LOW +: BITS] : '0;
  end

  assign rec_valid = rec_valid_q[0];

endmodule
