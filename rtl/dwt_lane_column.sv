module dwt_lane_column (
  input  logic [28:1] stage_clock,
  input  logic        tile_filter97,
  input  logic [1:0]  restore_select,
  input  logic        column_bank,
  input  dwt_level1_pkg::slot_t slot,
  input  dwt_level1_pkg::slot_t p01_slot,
  input  dwt_level1_pkg::slot_t p02_slot,
  input  dwt_level1_pkg::slot_t p03_slot,
  input  dwt_level1_pkg::slot_t p04_slot,
  input  dwt_level1_pkg::slot_t p05_slot,
  input  dwt_level1_pkg::slot_t p06_slot,
  input  dwt_level1_pkg::slot_t p07_slot,
  input  dwt_level1_pkg::slot_t p08_slot,
  input  dwt_level1_pkg::slot_t p09_slot,
  input  dwt_level1_pkg::slot_t p10_slot,
  input  dwt_level1_pkg::slot_t p12_slot,

  input  logic [15:0] even_sample,
  input  logic [15:0] odd_sample,
  input  dwt_level1_pkg::column_word_t [1:0] previous_word,

  output dwt_level1_pkg::column_word_t p09_state,
  output logic [23:0] low,
  output logic [23:0] high
);

  localparam int WIDTH = dwt_level1_pkg::PRODUCT;

  logic [15:0] p01_even;
  logic [15:0] p01_odd;
  logic [15:0] p01_last_even;
  logic [15:0] p01_last_odd;
  logic [15:0] p01_previous_even;
  logic [1:0][WIDTH-1:0] p01_partial;
  logic [23:0] p01_word_d1;
  logic [23:0] p01_word_s1;
  logic [23:0] p01_word_d2;

  dwt_level1_pkg::partial_t p02_step1;
  logic [15:0] p02_previous_even;
  logic [15:0] p02_even;
  logic [15:0] p02_odd;
  logic [23:0] p02_word_d1;
  logic [23:0] p02_word_s1;
  logic [23:0] p02_word_d2;

  logic [23:0] p03_d1;
  logic [23:0] p03_previous_d1;
  logic [dwt_level1_pkg::RESOLVED:0] p03_step2_low;
  logic [15:0] p03_previous_even;
  logic [15:0] p03_even;
  logic [15:0] p03_odd;
  logic [23:0] p03_word_s1;
  logic [23:0] p03_word_d2;

  logic [24:0] p04_step2_sum;
  logic [23:0] p04_step3_x;
  logic [23:0] p04_d1;
  logic [23:0] p04_last_d1;
  logic [15:0] p04_previous_even;
  logic [15:0] p04_even;
  logic [15:0] p04_odd;
  logic [23:0] p04_word_s1;
  logic [23:0] p04_word_d2;

  dwt_level1_pkg::partial_t p05_step2;
  logic [23:0] p05_step3_x;
  logic [23:0] p05_d1;
  logic [15:0] p05_even;
  logic [15:0] p05_odd;
  logic [23:0] p05_word_s1;
  logic [23:0] p05_word_d2;

  logic [23:0] p06_s1;
  logic [23:0] p06_previous_s1;
  logic [dwt_level1_pkg::RESOLVED:0] p06_step3_low;
  logic [23:0] p06_step3_x;
  logic [23:0] p06_d1;
  logic [15:0] p06_even;
  logic [15:0] p06_odd;
  logic [23:0] p06_word_d2;

  logic [24:0] p07_step3_sum;
  logic [23:0] p07_step3_x;
  logic [23:0] p07_step4_x;
  logic [23:0] p07_s1;
  logic [23:0] p07_last_s1;
  logic [23:0] p07_d1;
  logic [15:0] p07_even;
  logic [15:0] p07_odd;
  logic [23:0] p07_word_d2;

  dwt_level1_pkg::partial_t p08_step3;
  logic [2:0]  p08_d2_pick;
  logic [23:0] p08_step4_x;
  logic [23:0] p08_s1;
  logic [23:0] p08_d1;
  logic [15:0] p08_even;
  logic [15:0] p08_odd;
  logic [23:0] p08_word_d2;

  logic [23:0] p09_d2;
  logic [23:0] p09_previous_d2;
  logic [dwt_level1_pkg::RESOLVED:0] p09_step4_low;
  logic [23:0] p09_step4_x;
  logic [23:0] p09_s1;
  logic [23:0] p09_d1;
  logic [15:0] p09_even;
  logic [15:0] p09_odd;

  logic [24:0] p10_step4_sum;
  logic [23:0] p10_step4_x;
  logic [23:0] p10_d2;
  logic [23:0] p10_last_d2;

  dwt_level1_pkg::partial_t p11_step4;
  logic [23:0] p11_d2;

  logic [23:0] p12_s2;
  logic [23:0] p12_d2;

  dwt_level1_pkg::partial_t p13_low;
  dwt_level1_pkg::partial_t p13_high;

  logic [15:0] previous_even;
  logic [15:0] previous_odd;
  logic [24:0] step1_previous;
  logic [1:0][WIDTH-1:0] step1_partial;
  logic [23:0] step1_even;
  dwt_level1_pkg::partial_t step1_own;
  logic [23:0] step1_result;
  logic [23:0] previous_d1;
  logic [23:0] step2_a;

  dwt_level1_pkg::partial_t step2_partial;
  logic [23:0] step2_result;
  logic [23:0] previous_s1;
  logic [23:0] step3_b;

  dwt_level1_pkg::partial_t step3_partial;
  logic [23:0] step3_result;
  logic [23:0] previous_d2;
  logic [23:0] step4_a;

  dwt_level1_pkg::partial_t step4_partial;
  logic [23:0] step4_result;

  dwt_level1_pkg::partial_t scaled_low;
  dwt_level1_pkg::partial_t scaled_high;

  // 9/7 words carry four fraction bits
  function automatic logic [23:0] widen(input logic [15:0] sample, input logic filter97);
    return filter97 ? {{4{sample[15]}}, sample, 4'd0} : {{8{sample[15]}}, sample};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] fraction_aligned(input logic [23:0] x);
    return {WIDTH'(0), WIDTH'(x) << dwt_pkg::CONST_FRACTION};
  endfunction

  // samples of the pair before, from the column word of either bank or from the last updating pair
  assign previous_even = restore_select[0] ? previous_word[0].even
                       : restore_select[1] ? previous_word[1].even : p01_last_even;
  assign previous_odd = restore_select[0] ? previous_word[0].odd
                      : restore_select[1] ? previous_word[1].odd : p01_last_odd;

  // Step 1 terms of the previous pair are summed while the new samples are
  // registered, with the filter of the open tile. The first beat of a tile has
  // no previous pair, so its step 1 result is never used. A tail pair mirrors
  // the next even sample, so the previous one counts twice here and its own
  // is zeroed as it is registered.
  assign step1_previous = 25'($signed(widen(previous_even, tile_filter97))) << slot.column_tail1;

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::ALPHA_97),
    .CONSTANT_53(dwt_pkg::ALPHA_53)
  ) u_step1_previous (
    .filter97(tile_filter97),
    .value(step1_previous),
    .addend(fraction_aligned(widen(previous_odd, tile_filter97))),
    .vector(step1_partial),
    .result()
  );

  always_ff @(posedge stage_clock[1]) begin
    p01_even <= slot.column_tail1 ? 16'd0 : even_sample;
    p01_odd <= odd_sample;
    if (slot.column_update) begin
      p01_last_even <= even_sample;
      p01_last_odd <= odd_sample;
    end
    p01_previous_even <= previous_even;
    p01_partial <= step1_partial;
    p01_word_d1 <= previous_word[column_bank].d1;
    p01_word_s1 <= previous_word[column_bank].s1;
    p01_word_d2 <= previous_word[column_bank].d2;
  end

  // Step 1, d1 = odd + alpha (even + next even). The tile's filter bit stands
  // in for the stage's own copy, which it equals whenever a pair is in the
  // stage, because it loads the port bit at the edge that starts a tile.
  assign step1_even = widen(p01_even, tile_filter97);

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::ALPHA_97),
    .CONSTANT_53(dwt_pkg::ALPHA_53),
    .HALF(1'b0)
  ) u_step1_own (
    .filter97(tile_filter97),
    .value(25'($signed(step1_even))),
    .addend(p01_partial),
    .vector(),
    .result(step1_own)
  );

  always_ff @(posedge stage_clock[2]) begin
    p02_step1 <= step1_own;
    p02_previous_even <= p01_previous_even;
    p02_even <= p01_even;
    p02_odd <= p01_odd;
    p02_word_d1 <= p01_word_d1;
    p02_word_s1 <= p01_word_s1;
    p02_word_d2 <= p01_word_d2;
  end

  dwt_lift_back u_step1_back (
    .partial(p02_step1),
    .result(step1_result)
  );

  // The later previous values are chosen as the pair enters the stage of the
  // step, and the pair just ahead, not yet in the history register, is
  // forwarded. A head pair takes its own d1 as the previous one. The register
  // is also the 9/7 x of step 3, whose result is never used at a head pair.
  assign previous_d1 = p02_slot.column_restore ? p02_word_d1 : p03_slot.column_update ? p03_d1 : p04_last_d1;
  assign step2_a = p02_slot.column_head1 ? step1_result : previous_d1;

  always_ff @(posedge stage_clock[3]) begin
    p03_d1 <= step1_result;
    p03_previous_d1 <= step2_a;
    p03_step2_low <= dwt_level1_pkg::low_add(step2_a, step1_result);
    p03_previous_even <= p02_previous_even;
    p03_even <= p02_even;
    p03_odd <= p02_odd;
    p03_word_s1 <= p02_word_s1;
    p03_word_d2 <= p02_word_d2;
  end

  // step 2, s1 = even + beta (previous d1 + d1), with step 3's x, d1 itself in 5/3
  always_ff @(posedge stage_clock[4]) begin
    p04_step2_sum <= dwt_level1_pkg::pre_add(p03_previous_d1, p03_d1, p03_step2_low);
    p04_step3_x <= p03_slot.filter97 ? p03_previous_d1 : p03_d1;
    p04_d1 <= p03_d1;
    p04_previous_even <= p03_previous_even;
    p04_even <= p03_even;
    p04_odd <= p03_odd;
    p04_word_s1 <= p03_word_s1;
    p04_word_d2 <= p03_word_d2;
    if (p03_slot.column_update)
      p04_last_d1 <= p03_d1;
  end

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::BETA_97),
    .CONSTANT_53(dwt_pkg::BETA_53)
  ) u_step2_front (
    .filter97(p04_slot.filter97),
    .value(p04_step2_sum),
    .addend(fraction_aligned(widen(p04_previous_even, p04_slot.filter97))),
    .vector(),
    .result(step2_partial)
  );

  always_ff @(posedge stage_clock[5]) begin
    p05_step2 <= step2_partial;
    p05_step3_x <= p04_step3_x;
    p05_d1 <= p04_d1;
    p05_even <= p04_even;
    p05_odd <= p04_odd;
    p05_word_s1 <= p04_word_s1;
    p05_word_d2 <= p04_word_d2;
  end

  dwt_lift_back u_step2_back (
    .partial(p05_step2),
    .result(step2_result)
  );

  // a tail pair mirrors s1, and its own s1 is never used
  assign previous_s1 = p05_slot.column_restore ? p05_word_s1 : p06_slot.column_update ? p06_s1 : p07_last_s1;

  assign step3_b = p05_slot.column_tail2 ? previous_s1 : step2_result;

  always_ff @(posedge stage_clock[6]) begin
    p06_s1 <= step3_b;
    p06_previous_s1 <= previous_s1;
    p06_step3_low <= dwt_level1_pkg::low_add(previous_s1, step3_b);
    p06_step3_x <= p05_step3_x;
    p06_d1 <= p05_d1;
    p06_even <= p05_even;
    p06_odd <= p05_odd;
    p06_word_d2 <= p05_word_d2;
  end

  // step 3, d2 = previous d1 + gamma (previous s1 + s1), with step 4's x, s1 itself in 5/3
  always_ff @(posedge stage_clock[7]) begin
    p07_step3_sum <= dwt_level1_pkg::pre_add(p06_previous_s1, p06_s1, p06_step3_low);
    p07_step3_x <= p06_step3_x;
    p07_step4_x <= p06_slot.filter97 ? p06_previous_s1 : p06_s1;
    p07_s1 <= p06_s1;
    p07_d1 <= p06_d1;
    p07_even <= p06_even;
    p07_odd <= p06_odd;
    p07_word_d2 <= p06_word_d2;
    if (p06_slot.column_update)
      p07_last_s1 <= p06_s1;
  end

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::GAMMA_97),
    .CONSTANT_53(dwt_pkg::GAMMA_53)
  ) u_step3_front (
    .filter97(p07_slot.filter97),
    .value(p07_step3_sum),
    .addend(fraction_aligned(p07_step3_x)),
    .vector(),
    .result(step3_partial)
  );

  // The step 4 operand is decoded against the pair ahead as the pair enters
  // stage 8, where that pair still stands: restore, forward, then history.
  always_ff @(posedge stage_clock[8]) begin
    p08_step3 <= step3_partial;
    p08_d2_pick[2] <= p07_slot.column_restore;
    p08_d2_pick[1] <= !p07_slot.column_restore && p08_slot.column_update;
    p08_d2_pick[0] <= !p07_slot.column_restore && !p08_slot.column_update;
    p08_step4_x <= p07_step4_x;
    p08_s1 <= p07_s1;
    p08_d1 <= p07_d1;
    p08_even <= p07_even;
    p08_odd <= p07_odd;
    p08_word_d2 <= p07_word_d2;
  end

  dwt_lift_back u_step3_back (
    .partial(p08_step3),
    .result(step3_result)
  );

  assign previous_d2 = ({24{p08_d2_pick[2]}} & p08_word_d2) | ({24{p08_d2_pick[1]}} & p09_d2)
                     | ({24{p08_d2_pick[0]}} & p10_last_d2);

  assign step4_a = p08_slot.column_head2 ? step3_result : previous_d2;

  always_ff @(posedge stage_clock[9]) begin
    p09_d2 <= step3_result;
    p09_previous_d2 <= step4_a;
    p09_step4_low <= dwt_level1_pkg::low_add(step4_a, step3_result);
    p09_step4_x <= p08_step4_x;
    p09_s1 <= p08_s1;
    p09_d1 <= p08_d1;
    p09_even <= p08_even;
    p09_odd <= p08_odd;
  end

  assign p09_state = {p09_d2, p09_s1, p09_d1, p09_odd, p09_even};

  // step 4, s2 = previous s1 + delta (previous d2 + d2)
  always_ff @(posedge stage_clock[10]) begin
    p10_step4_sum <= dwt_level1_pkg::pre_add(p09_previous_d2, p09_d2, p09_step4_low);
    p10_step4_x <= p09_step4_x;
    p10_d2 <= p09_d2;
    if (p09_slot.column_update)
      p10_last_d2 <= p09_d2;
  end

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::DELTA_97),
    .CONSTANT_53(dwt_pkg::DELTA_53)
  ) u_step4_front (
    .filter97(p10_slot.filter97),
    .value(p10_step4_sum),
    .addend(fraction_aligned(p10_step4_x)),
    .vector(),
    .result(step4_partial)
  );

  always_ff @(posedge stage_clock[11]) begin
    p11_step4 <= step4_partial;
    p11_d2 <= p10_d2;
  end

  dwt_lift_back u_step4_back (
    .partial(p11_step4),
    .result(step4_result)
  );

  always_ff @(posedge stage_clock[12]) begin
    p12_s2 <= step4_result;
    p12_d2 <= p11_d2;
  end

  // scaling, the final add registered by the transpose
  dwt_scale #(
    .CONSTANT_97(dwt_pkg::INV_K_97)
  ) u_scale_low (
    .filter97(p12_slot.filter97),
    .value(p12_s2),
    .result(scaled_low)
  );

  dwt_scale #(
    .CONSTANT_97(dwt_pkg::K_97)
  ) u_scale_high (
    .filter97(p12_slot.filter97),
    .value(p12_d2),
    .result(scaled_high)
  );

  always_ff @(posedge stage_clock[13]) begin
    p13_low <= scaled_low;
    p13_high <= scaled_high;
  end

  dwt_lift_back u_low_back (
    .partial(p13_low),
    .result(low)
  );

  dwt_lift_back u_high_back (
    .partial(p13_high),
    .result(high)
  );

endmodule
