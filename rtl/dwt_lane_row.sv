module dwt_lane_row (
  input  logic [28:1] stage_clock,
  input  dwt_level1_pkg::slot_t p12_slot,
  input  dwt_level1_pkg::slot_t p13_slot,
  input  dwt_level1_pkg::slot_t p14_slot,
  input  dwt_level1_pkg::slot_t p15_slot,
  input  dwt_level1_pkg::slot_t p16_slot,
  input  dwt_level1_pkg::slot_t p17_slot,
  input  dwt_level1_pkg::slot_t p18_slot,
  input  dwt_level1_pkg::slot_t p19_slot,
  input  dwt_level1_pkg::slot_t p20_slot,
  input  dwt_level1_pkg::slot_t p21_slot,
  input  dwt_level1_pkg::slot_t p22_slot,
  input  dwt_level1_pkg::slot_t p23_slot,
  input  dwt_level1_pkg::slot_t p24_slot,
  input  dwt_level1_pkg::slot_t p26_slot,

  input  logic [23:0] even,
  input  logic [23:0] odd,
  input  dwt_level1_pkg::row_word_t previous_word,

  input  logic [1:0]  save_select,
  output dwt_level1_pkg::row_word_t [1:0] save_word,
  output logic [23:0] low,
  output logic [23:0] high
);

  localparam int LOW = dwt_level1_pkg::RESOLVED;

  logic [5:0] p13_even_pick;

  logic [23:0] p14_even;
  logic [23:0] p14_odd;
  logic [23:0] p14_previous_even;
  logic [23:0] p14_previous_odd;
  logic [LOW:0] p14_step1_low;
  logic [23:0] p14_word_d1;
  logic [23:0] p14_restore_s1 [4];
  logic [23:0] p14_restore_d2 [4];

  logic [24:0] p15_step1_sum;
  logic [23:0] p15_previous_odd;
  logic [23:0] p15_previous_even;
  logic [23:0] p15_last_even [4];
  logic [23:0] p15_last_odd [4];
  logic [23:0] p15_save_even [4];
  logic [23:0] p15_save_odd [4];
  logic [23:0] p15_word_d1;

  dwt_level1_pkg::partial_t p16_step1;
  logic [5:0] p16_d1_pick;
  logic [23:0] p16_previous_even;
  logic [23:0] p16_word_d1;

  logic [23:0] p17_d1;
  logic [23:0] p17_previous_d1;
  logic [LOW:0] p17_step2_low;
  logic [23:0] p17_previous_even;

  logic [24:0] p18_step2_sum;
  logic [23:0] p18_step3_x;
  logic [23:0] p18_last_d1 [4];
  logic [23:0] p18_save_d1 [4];
  logic [23:0] p18_previous_even;

  dwt_level1_pkg::partial_t p19_step2;
  logic [5:0] p19_s1_pick;
  logic [23:0] p19_step3_x;

  logic [23:0] p20_s1;
  logic [23:0] p20_previous_s1;
  logic [LOW:0] p20_step3_low;
  logic [23:0] p20_step3_x;

  logic [24:0] p21_step3_sum;
  logic [23:0] p21_step3_x;
  logic [23:0] p21_step4_x;
  logic [23:0] p21_last_s1 [4];
  logic [23:0] p21_save_s1 [4];

  dwt_level1_pkg::partial_t p22_step3;
  logic [5:0] p22_d2_pick;
  logic [23:0] p22_step4_x;

  logic [23:0] p23_d2;
  logic [23:0] p23_previous_d2;
  logic [LOW:0] p23_step4_low;
  logic [23:0] p23_step4_x;

  logic [24:0] p24_step4_sum;
  logic [23:0] p24_step4_x;
  logic [23:0] p24_d2;
  logic [23:0] p24_last_d2 [4];
  logic [23:0] p24_save_d2 [4];

  dwt_level1_pkg::partial_t p25_step4;
  logic [23:0] p25_d2;

  logic [23:0] p26_s2;
  logic [23:0] p26_d2;

  dwt_level1_pkg::partial_t p27_low;
  dwt_level1_pkg::partial_t p27_high;

  logic [23:0] previous_even;
  logic [23:0] previous_odd;
  logic [23:0] step1_b;

  dwt_level1_pkg::partial_t step1_partial;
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

  // the pair ahead forwards its values only to a pair of its own row
  function automatic logic same_row(input dwt_level1_pkg::slot_t ahead, input dwt_level1_pkg::slot_t next);
    return ahead.row_active && ahead.row_context == next.row_context;
  endfunction

  // A stage holds its pair until the next one enters, so the pair ahead of one
  // entering stage N stands in stage N as it enters. Each select against the
  // pair ahead is therefore decoded a stage early and registered with the pair.
  // The one-hot select is restore, forward, then history by row context.
  function automatic logic [5:0] decode_pick(input dwt_level1_pkg::slot_t ahead, input dwt_level1_pkg::slot_t next);
    if (next.row_restore)
      return 6'b100000;
    else if (same_row(ahead, next))
      return 6'b010000;
    else
      return {2'b00, 4'b0001 << next.row_context};
  endfunction

  // Icarus Verilog takes no unpacked array argument, so the history comes as four values.
  function automatic logic [23:0] pick(
    input logic [5:0]  select,
    input logic [23:0] restore,
    input logic [23:0] forward,
    input logic [23:0] history0,
    input logic [23:0] history1,
    input logic [23:0] history2,
    input logic [23:0] history3
  );
    return ({24{select[5]}} & restore) | ({24{select[4]}} & forward)
         | ({24{select[0]}} & history0) | ({24{select[1]}} & history1)
         | ({24{select[2]}} & history2) | ({24{select[3]}} & history3);
  endfunction

  function automatic logic [1:0][dwt_level1_pkg::PRODUCT-1:0] fraction_aligned(input logic [23:0] x);
    return {dwt_level1_pkg::PRODUCT'(0), dwt_level1_pkg::PRODUCT'(x) << dwt_pkg::CONST_FRACTION};
  endfunction

  // left-seam state for the first pair of a block, history of the row otherwise
  always_ff @(posedge stage_clock[13]) begin
    p13_even_pick <= decode_pick(p13_slot, p12_slot);
  end

  assign previous_even = pick(p13_even_pick, previous_word.even, p14_even,
                              p15_last_even[0], p15_last_even[1], p15_last_even[2], p15_last_even[3]);
  assign previous_odd = pick(p13_even_pick, previous_word.odd, p14_odd,
                             p15_last_odd[0], p15_last_odd[1], p15_last_odd[2], p15_last_odd[3]);
  // a tail pair mirrors the even value, and its own is never used
  assign step1_b = p13_slot.row_tail1 ? previous_even : even;

  always_ff @(posedge stage_clock[14]) begin
    p14_even <= step1_b;
    p14_odd <= odd;
    p14_previous_even <= previous_even;
    p14_previous_odd <= previous_odd;
    p14_step1_low <= dwt_level1_pkg::low_add(previous_even, step1_b);
    p14_word_d1 <= previous_word.d1;
  end

  // The rest of a left-seam word waits here until its step, kept for each row
  // context. Two restores of one context are a block row apart.
  always_ff @(posedge stage_clock[14]) begin
    if (p13_slot.row_restore) begin
      p14_restore_s1[p13_slot.row_context] <= previous_word.s1;
      p14_restore_d2[p13_slot.row_context] <= previous_word.d2;
    end
  end

  // step 1
  always_ff @(posedge stage_clock[15]) begin
    p15_step1_sum <= dwt_level1_pkg::pre_add(p14_previous_even, p14_even, p14_step1_low);
    p15_previous_odd <= p14_previous_odd;
    p15_previous_even <= p14_previous_even;
    p15_word_d1 <= p14_word_d1;
    if (p14_slot.row_active) begin
      p15_last_even[p14_slot.row_context] <= p14_even;
      p15_last_odd[p14_slot.row_context] <= p14_odd;
    end
  end

  // The values of a left-seam word are kept for each row context as the pair
  // that saves it passes, and the seam controller writes them back from here.
  // Two saves of one context are a block stripe apart.
  always_ff @(posedge stage_clock[15]) begin
    if (p14_slot.row_save) begin
      p15_save_even[p14_slot.row_context] <= p14_even;
      p15_save_odd[p14_slot.row_context] <= p14_odd;
    end
  end

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::ALPHA_97),
    .CONSTANT_53(dwt_pkg::ALPHA_53)
  ) u_step1_front (
    .filter97(p15_slot.filter97),
    .value(p15_step1_sum),
    .addend(fraction_aligned(p15_previous_odd)),
    .vector(),
    .result(step1_partial)
  );

  always_ff @(posedge stage_clock[16]) begin
    p16_step1 <= step1_partial;
    p16_d1_pick <= decode_pick(p16_slot, p15_slot);
    p16_previous_even <= p15_previous_even;
    p16_word_d1 <= p15_word_d1;
  end

  dwt_lift_back u_step1_back (
    .partial(p16_step1),
    .result(step1_result)
  );

  // a head pair takes its own d1, as in the column lane
  assign previous_d1 = pick(p16_d1_pick, p16_word_d1, p17_d1,
                            p18_last_d1[0], p18_last_d1[1], p18_last_d1[2], p18_last_d1[3]);
  assign step2_a = p16_slot.row_head1 ? step1_result : previous_d1;

  always_ff @(posedge stage_clock[17]) begin
    p17_d1 <= step1_result;
    p17_previous_d1 <= step2_a;
    p17_step2_low <= dwt_level1_pkg::low_add(step2_a, step1_result);
    p17_previous_even <= p16_previous_even;
  end

  // step 2
  always_ff @(posedge stage_clock[18]) begin
    p18_step2_sum <= dwt_level1_pkg::pre_add(p17_previous_d1, p17_d1, p17_step2_low);
    p18_step3_x <= p17_slot.filter97 ? p17_previous_d1 : p17_d1;
    p18_previous_even <= p17_previous_even;
    if (p17_slot.row_active)
      p18_last_d1[p17_slot.row_context] <= p17_d1;
    if (p17_slot.row_save)
      p18_save_d1[p17_slot.row_context] <= p17_d1;
  end

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::BETA_97),
    .CONSTANT_53(dwt_pkg::BETA_53)
  ) u_step2_front (
    .filter97(p18_slot.filter97),
    .value(p18_step2_sum),
    .addend(fraction_aligned(p18_previous_even)),
    .vector(),
    .result(step2_partial)
  );

  always_ff @(posedge stage_clock[19]) begin
    p19_step2 <= step2_partial;
    p19_s1_pick <= decode_pick(p19_slot, p18_slot);
    p19_step3_x <= p18_step3_x;
  end

  dwt_lift_back u_step2_back (
    .partial(p19_step2),
    .result(step2_result)
  );

  // a tail pair mirrors s1, and its own s1 is never used
  assign previous_s1 = pick(p19_s1_pick, p14_restore_s1[p19_slot.row_context], p20_s1,
                            p21_last_s1[0], p21_last_s1[1], p21_last_s1[2], p21_last_s1[3]);
  assign step3_b = p19_slot.row_tail2 ? previous_s1 : step2_result;

  always_ff @(posedge stage_clock[20]) begin
    p20_s1 <= step3_b;
    p20_previous_s1 <= previous_s1;
    p20_step3_low <= dwt_level1_pkg::low_add(previous_s1, step3_b);
    p20_step3_x <= p19_step3_x;
  end

  // step 3
  always_ff @(posedge stage_clock[21]) begin
    p21_step3_sum <= dwt_level1_pkg::pre_add(p20_previous_s1, p20_s1, p20_step3_low);
    p21_step3_x <= p20_step3_x;
    p21_step4_x <= p20_slot.filter97 ? p20_previous_s1 : p20_s1;
    if (p20_slot.row_active)
      p21_last_s1[p20_slot.row_context] <= p20_s1;
    if (p20_slot.row_save)
      p21_save_s1[p20_slot.row_context] <= p20_s1;
  end

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::GAMMA_97),
    .CONSTANT_53(dwt_pkg::GAMMA_53)
  ) u_step3_front (
    .filter97(p21_slot.filter97),
    .value(p21_step3_sum),
    .addend(fraction_aligned(p21_step3_x)),
    .vector(),
    .result(step3_partial)
  );

  always_ff @(posedge stage_clock[22]) begin
    p22_step3 <= step3_partial;
    p22_d2_pick <= decode_pick(p22_slot, p21_slot);
    p22_step4_x <= p21_step4_x;
  end

  dwt_lift_back u_step3_back (
    .partial(p22_step3),
    .result(step3_result)
  );

  assign previous_d2 = pick(p22_d2_pick, p14_restore_d2[p22_slot.row_context], p23_d2,
                            p24_last_d2[0], p24_last_d2[1], p24_last_d2[2], p24_last_d2[3]);
  assign step4_a = p22_slot.row_head2 ? step3_result : previous_d2;

  always_ff @(posedge stage_clock[23]) begin
    p23_d2 <= step3_result;
    p23_previous_d2 <= step4_a;
    p23_step4_low <= dwt_level1_pkg::low_add(step4_a, step3_result);
    p23_step4_x <= p22_step4_x;
  end

  // Bank 0 of the seam macros takes row contexts 1 and 3, bank 1 contexts 0
  // and 2, and the controller picks one of the two for each bank.
  for (genvar b = 0; b < 2; b++) begin : g_save
    logic [1:0] save_context;

    assign save_context = {save_select[b], b == 0};
    assign save_word[b] = {
      p24_save_d2[save_context],
      p21_save_s1[save_context],
      p18_save_d1[save_context],
      p15_save_odd[save_context],
      p15_save_even[save_context]
    };
  end

  // step 4
  always_ff @(posedge stage_clock[24]) begin
    p24_step4_sum <= dwt_level1_pkg::pre_add(p23_previous_d2, p23_d2, p23_step4_low);
    p24_step4_x <= p23_step4_x;
    p24_d2 <= p23_d2;
    if (p23_slot.row_active)
      p24_last_d2[p23_slot.row_context] <= p23_d2;
    if (p23_slot.row_save)
      p24_save_d2[p23_slot.row_context] <= p23_d2;
  end

  dwt_lift_front #(
    .CONSTANT_97(dwt_pkg::DELTA_97),
    .CONSTANT_53(dwt_pkg::DELTA_53)
  ) u_step4_front (
    .filter97(p24_slot.filter97),
    .value(p24_step4_sum),
    .addend(fraction_aligned(p24_step4_x)),
    .vector(),
    .result(step4_partial)
  );

  always_ff @(posedge stage_clock[25]) begin
    p25_step4 <= step4_partial;
    p25_d2 <= p24_d2;
  end

  dwt_lift_back u_step4_back (
    .partial(p25_step4),
    .result(step4_result)
  );

  always_ff @(posedge stage_clock[26]) begin
    p26_s2 <= step4_result;
    p26_d2 <= p25_d2;
  end

  // scaling, the final add registered at the output
  dwt_scale #(
    .CONSTANT_97(dwt_pkg::INV_K_97)
  ) u_scale_low (
    .filter97(p26_slot.filter97),
    .value(p26_s2),
    .result(scaled_low)
  );

  dwt_scale #(
    .CONSTANT_97(dwt_pkg::K_97)
  ) u_scale_high (
    .filter97(p26_slot.filter97),
    .value(p26_d2),
    .result(scaled_high)
  );

  always_ff @(posedge stage_clock[27]) begin
    p27_low <= scaled_low;
    p27_high <= scaled_high;
  end

  dwt_lift_back u_low_back (
    .partial(p27_low),
    .result(low)
  );

  dwt_lift_back u_high_back (
    .partial(p27_high),
    .result(high)
  );

endmodule
