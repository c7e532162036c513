module dwt_level1 #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,

  output logic        l1_valid,
  output logic [95:0] l1_data,
  output logic [15:0] l1_tag,
  input  logic        l1_credit,
  output logic        l1_linkup,
  input  logic        l23_linkup,

  output logic        ll1_valid,
  output logic [23:0] ll1_data,
  output logic [7:0]  ll1_row,
  output logic [7:0]  ll1_col,
  output logic        ll1_tile_start,
  output logic        ll1_filter97,
  output logic        ll1_size512,
  input  logic        ll1_credit,

  input  logic        intake_enable,
  output logic        busy,
  output logic        tile_done,
  output logic        no_start,
  output logic        mid_start
);

  logic        slot_valid;
  dwt_level1_pkg::slot_t slot;
  logic        tile_filter97;
  logic [28:1] stage_clock;
  dwt_level1_pkg::slot_t p01_slot;
  dwt_level1_pkg::slot_t p02_slot;
  dwt_level1_pkg::slot_t p03_slot;
  dwt_level1_pkg::slot_t p04_slot;
  dwt_level1_pkg::slot_t p05_slot;
  dwt_level1_pkg::slot_t p06_slot;
  dwt_level1_pkg::slot_t p07_slot;
  dwt_level1_pkg::slot_t p08_slot;
  dwt_level1_pkg::slot_t p09_slot;
  dwt_level1_pkg::slot_t p10_slot;
  dwt_level1_pkg::slot_t p11_slot;
  dwt_level1_pkg::slot_t p12_slot;
  dwt_level1_pkg::slot_t p13_slot;
  dwt_level1_pkg::slot_t p14_slot;
  dwt_level1_pkg::slot_t p15_slot;
  dwt_level1_pkg::slot_t p16_slot;
  dwt_level1_pkg::slot_t p17_slot;
  dwt_level1_pkg::slot_t p18_slot;
  dwt_level1_pkg::slot_t p19_slot;
  dwt_level1_pkg::slot_t p20_slot;
  dwt_level1_pkg::slot_t p21_slot;
  dwt_level1_pkg::slot_t p22_slot;
  dwt_level1_pkg::slot_t p23_slot;
  dwt_level1_pkg::slot_t p24_slot;
  dwt_level1_pkg::slot_t p25_slot;
  dwt_level1_pkg::slot_t p26_slot;
  dwt_level1_pkg::slot_t p27_slot;
  logic p09_valid;
  logic p23_valid;
  logic p27_valid;
  logic        p28_valid;
  logic [95:0] p28_data;
  logic [15:0] p28_tag;
  logic        p28_first;
  logic        p28_filter97;
  logic        p28_size512;

  logic [9:0]  l1_credit_count;
  logic        l1_credit_gain;
  logic [3:0]  l1_reserve;

  logic [1:0]  restore_select;
  logic        column_bank;
  logic        prefetch_valid;
  logic        prefetch_bank;
  logic [6:0]  prefetch_address;

  dwt_level1_pkg::column_word_t [1:0] column_word_left;
  dwt_level1_pkg::column_word_t [1:0] column_word_right;
  dwt_level1_pkg::column_word_t p09_column_state_left;
  dwt_level1_pkg::column_word_t p09_column_state_right;
  dwt_level1_pkg::row_word_t row_word_low;
  dwt_level1_pkg::row_word_t row_word_high;
  logic [1:0]  save_select;
  dwt_level1_pkg::row_word_t [1:0] save_word_low;
  dwt_level1_pkg::row_word_t [1:0] save_word_high;

  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0][7:0]   sram_address;
  logic [3:0][127:0] sram_write_data;
  logic [3:0][127:0] sram_read_data;

  logic [23:0] left_low;
  logic [23:0] left_high;
  logic [23:0] right_low;
  logic [23:0] right_high;
  logic [23:0] low_even;
  logic [23:0] low_odd;
  logic [23:0] high_even;
  logic [23:0] high_odd;
  logic [23:0] ll;
  logic [23:0] hl;
  logic [23:0] lh;
  logic [23:0] hh;

  // intake and slots
  dwt_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .l1_linkup(l1_linkup),
    .l23_linkup(l23_linkup),
    .intake_enable(intake_enable),
    .l1_credit_count(l1_credit_count),
    .l1_credit_gain(l1_credit_gain),
    .l1_reserve(l1_reserve),
    .ll1_credit(ll1_credit),
    .slot_valid(slot_valid),
    .slot(slot),
    .tile_filter97(tile_filter97),
    .restore_select(restore_select),
    .column_bank(column_bank),
    .prefetch_valid(prefetch_valid),
    .prefetch_bank(prefetch_bank),
    .prefetch_address(prefetch_address),
    .busy(busy),
    .tile_done(tile_done),
    .no_start(no_start),
    .mid_start(mid_start)
  );

  dwt_slot_pipe u_slot_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .slot_valid(slot_valid),
    .slot(slot),
    .stage_clock(stage_clock),
    .p01_slot(p01_slot),
    .p02_slot(p02_slot),
    .p03_slot(p03_slot),
    .p04_slot(p04_slot),
    .p05_slot(p05_slot),
    .p06_slot(p06_slot),
    .p07_slot(p07_slot),
    .p08_slot(p08_slot),
    .p09_slot(p09_slot),
    .p10_slot(p10_slot),
    .p11_slot(p11_slot),
    .p12_slot(p12_slot),
    .p13_slot(p13_slot),
    .p14_slot(p14_slot),
    .p15_slot(p15_slot),
    .p16_slot(p16_slot),
    .p17_slot(p17_slot),
    .p18_slot(p18_slot),
    .p19_slot(p19_slot),
    .p20_slot(p20_slot),
    .p21_slot(p21_slot),
    .p22_slot(p22_slot),
    .p23_slot(p23_slot),
    .p24_slot(p24_slot),
    .p25_slot(p25_slot),
    .p26_slot(p26_slot),
    .p27_slot(p27_slot),
    .p09_valid(p09_valid),
    .p23_valid(p23_valid),
    .p27_valid(p27_valid)
  );

  // seam state in four macros, column c in macro c mod 4
  dwt_seam_ctrl u_seam (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .stage_clock(stage_clock),
    .p09_valid(p09_valid),
    .p09_slot(p09_slot),
    .p12_slot(p12_slot),
    .p23_valid(p23_valid),
    .p23_slot(p23_slot),
    .prefetch_valid(prefetch_valid),
    .prefetch_bank(prefetch_bank),
    .prefetch_address(prefetch_address),
    .column_word_left(column_word_left),
    .column_word_right(column_word_right),
    .p09_column_state_left(p09_column_state_left),
    .p09_column_state_right(p09_column_state_right),
    .save_select(save_select),
    .save_word_low(save_word_low),
    .save_word_high(save_word_high),
    .row_word_low(row_word_low),
    .row_word_high(row_word_high),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data)
  );

  dwt_sram_256x128 u_sram_0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  dwt_sram_256x128 u_sram_1 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  dwt_sram_256x128 u_sram_2 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  dwt_sram_256x128 u_sram_3 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[3]),
    .read_data(sram_read_data[3])
  );

  // vertical lifting of the two columns of a quad
  dwt_lane_column u_column_left (
    .stage_clock(stage_clock),
    .tile_filter97(tile_filter97),
    .restore_select(restore_select),
    .column_bank(column_bank),
    .slot(slot),
    .p01_slot(p01_slot),
    .p02_slot(p02_slot),
    .p03_slot(p03_slot),
    .p04_slot(p04_slot),
    .p05_slot(p05_slot),
    .p06_slot(p06_slot),
    .p07_slot(p07_slot),
    .p08_slot(p08_slot),
    .p09_slot(p09_slot),
    .p10_slot(p10_slot),
    .p12_slot(p12_slot),
    .even_sample(s_axis_tdata[15:0]),
    .odd_sample(s_axis_tdata[47:32]),
    .previous_word(column_word_left),
    .p09_state(p09_column_state_left),
    .low(left_low),
    .high(left_high)
  );

  dwt_lane_column u_column_right (
    .stage_clock(stage_clock),
    .tile_filter97(tile_filter97),
    .restore_select(restore_select),
    .column_bank(column_bank),
    .slot(slot),
    .p01_slot(p01_slot),
    .p02_slot(p02_slot),
    .p03_slot(p03_slot),
    .p04_slot(p04_slot),
    .p05_slot(p05_slot),
    .p06_slot(p06_slot),
    .p07_slot(p07_slot),
    .p08_slot(p08_slot),
    .p09_slot(p09_slot),
    .p10_slot(p10_slot),
    .p12_slot(p12_slot),
    .even_sample(s_axis_tdata[31:16]),
    .odd_sample(s_axis_tdata[63:48]),
    .previous_word(column_word_right),
    .p09_state(p09_column_state_right),
    .low(right_low),
    .high(right_high)
  );

  dwt_transpose u_transpose (
    .left_low(left_low),
    .left_high(left_high),
    .right_low(right_low),
    .right_high(right_high),
    .low_even(low_even),
    .low_odd(low_odd),
    .high_even(high_even),
    .high_odd(high_odd)
  );

  // horizontal lifting of the L row and the H row
  dwt_lane_row u_row_low (
    .stage_clock(stage_clock),
    .p12_slot(p12_slot),
    .p13_slot(p13_slot),
    .p14_slot(p14_slot),
    .p15_slot(p15_slot),
    .p16_slot(p16_slot),
    .p17_slot(p17_slot),
    .p18_slot(p18_slot),
    .p19_slot(p19_slot),
    .p20_slot(p20_slot),
    .p21_slot(p21_slot),
    .p22_slot(p22_slot),
    .p23_slot(p23_slot),
    .p24_slot(p24_slot),
    .p26_slot(p26_slot),
    .even(low_even),
    .odd(low_odd),
    .previous_word(row_word_low),
    .save_select(save_select),
    .save_word(save_word_low),
    .low(ll),
    .high(hl)
  );

  dwt_lane_row u_row_high (
    .stage_clock(stage_clock),
    .p12_slot(p12_slot),
    .p13_slot(p13_slot),
    .p14_slot(p14_slot),
    .p15_slot(p15_slot),
    .p16_slot(p16_slot),
    .p17_slot(p17_slot),
    .p18_slot(p18_slot),
    .p19_slot(p19_slot),
    .p20_slot(p20_slot),
    .p21_slot(p21_slot),
    .p22_slot(p22_slot),
    .p23_slot(p23_slot),
    .p24_slot(p24_slot),
    .p26_slot(p26_slot),
    .even(high_even),
    .odd(high_odd),
    .previous_word(row_word_high),
    .save_select(save_select),
    .save_word(save_word_high),
    .low(lh),
    .high(hh)
  );

  dwt_pack_l1 u_pack (
    .clk(clk),
    .rst_n(rst_n),
    .stage_clock(stage_clock),
    .p27_valid(p27_valid),
    .p27_slot(p27_slot),
    .ll(ll),
    .hl(hl),
    .lh(lh),
    .hh(hh),
    .p28_valid(p28_valid),
    .p28_data(p28_data),
    .p28_tag(p28_tag),
    .p28_first(p28_first),
    .p28_filter97(p28_filter97),
    .p28_size512(p28_size512),
    .l1_credit(l1_credit),
    .l1_linkup(l1_linkup),
    .l1_credit_count(l1_credit_count),
    .l1_credit_gain(l1_credit_gain),
    .l1_reserve(l1_reserve)
  );

  // The output register keeps its stage name in the packer, so that it is
  // found with the other stages after flattening. The LL coefficient goes to
  // level 2 with the same beat.
  assign l1_valid = p28_valid;
  assign l1_data = p28_data;
  assign l1_tag = p28_tag;
  assign ll1_valid = p28_valid;
  assign ll1_data = p28_data[23:0];
  assign ll1_row = {p28_tag[15:13], p28_tag[9:5]};
  assign ll1_col = {p28_tag[12:10], p28_tag[4:0]};
  assign ll1_tile_start = p28_first;
  assign ll1_filter97 = p28_filter97;
  assign ll1_size512 = p28_size512;

endmodule
