module dwt_level_serial #(
  parameter int LEVEL = 2,
  parameter int LANES = 2,
  parameter int BANKS = 2,
  parameter int BEAT_DEPTH = 12,
  parameter int LL_DEPTH = 8,
  parameter int VERTICAL_DEPTH = 12,
  parameter int SLOTS = 5,
  parameter int GROUPS = 4,
  parameter int ENTRY = 47
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  input  logic                    stream_valid,
  input  logic [23:0]             stream_data,
  input  logic [7:0]              stream_row,
  input  logic [7:0]              stream_col,
  input  logic                    stream_tile_start,
  input  logic                    stream_filter97,
  input  logic                    stream_size512,

  output logic                    push,
  output logic [ENTRY-1:0]        push_entry,

  input  logic                    in_valid,
  input  logic [ENTRY-1:0]        in_entry,
  output logic                    in_ready,
  input  logic                    next_valid,
  input  logic [ENTRY-1:0]        next_entry,
  output logic                    in_pair,

  output logic                    beat_valid,
  output logic [47:0]             beat_data,
  output logic [6:0]              beat_row,
  output logic [6:0]              beat_col,
  output logic                    beat_second,
  output logic                    beat_parity,
  output logic                    beat_last,
  input  logic                    beat_credit,

  output logic                    ll_valid,
  output logic [23:0]             ll_data,
  output logic [7:0]              ll_row,
  output logic [7:0]              ll_col,
  output logic                    ll_tile_start,
  output logic                    ll_filter97,
  output logic                    ll_size512,
  input  logic                    ll_credit,

  output logic [BANKS-1:0]        bank_enable,
  output logic [BANKS-1:0]        bank_write,
  output logic [BANKS-1:0][7:0]   bank_address,
  output logic [BANKS-1:0][127:0] bank_write_data,
  input  logic [BANKS-1:0][127:0] bank_read_data
);

  // level geometry
  localparam int WINDOW_SHIFT = LEVEL == 2 ? 5 : 4;
  localparam int GROUP_SHIFT = LEVEL == 2 ? 1 : 0;
  localparam int EDGE_SLOTS = LEVEL == 2 ? 3 : 2;
  localparam int EDGE_INDEX = $clog2(EDGE_SLOTS);
  localparam int VERTICAL_INDEX = $clog2(VERTICAL_DEPTH);
  localparam int SLOT_INDEX = $clog2(SLOTS);

  localparam logic [2:0] ALPHA = 3'd0;
  localparam logic [2:0] BETA = 3'd1;
  localparam logic [2:0] GAMMA = 3'd2;
  localparam logic [2:0] DELTA = 3'd3;
  localparam logic [2:0] INV_K = 3'd4;
  localparam logic [2:0] K = 3'd5;

  typedef struct packed {
    logic [6:0] row;
    logic [7:0] col;
    logic [2:0] slot;
    logic       window_end;
    logic       size512;
    logic       parity;
    logic       first;
    logic       last;
    logic [1:0] ordinal;
    logic       hold;
    logic       lead;
  } tag_t;

  typedef struct packed {
    logic        column_op;
    logic        compute;
    logic        virtual_op;
    logic        tail;
    logic        first;
    logic        store;
    logic        mirror2;
    logic        mirror4;
    logic        filter97;
    logic        lead_valid;
    logic        trail_valid;
    logic [23:0] x;
    logic [23:0] lead;
    logic [23:0] trail;
    logic [23:0] e_prev;
    logic        forward;
    logic        write_back;
    logic [7:0]  column;
    logic [2:0]  slot;
    logic        half;
    logic        out_valid;
    tag_t        tag;
  } op_t;

  typedef struct packed {
    logic        column_op;
    logic        compute;
    logic        tail;
    logic        mirror2;
    logic        mirror4;
    logic        filter97;
    logic        forward;
    logic        write_back;
    logic [7:0]  column;
    logic [2:0]  slot;
    logic        half;
    logic        out_valid;
    tag_t        tag;
  } control_t;

  // fields fixed by the kind of lane
  function automatic control_t lane_control(input control_t control, input bit has_column, input bit has_row);
    control_t fixed;
    fixed = control;
    if (!has_row) begin
      fixed.column_op = 1'b1;
      fixed.slot = '0;
      fixed.half = 1'b0;
    end
    if (!has_column) begin
      fixed.column_op = 1'b0;
      fixed.forward = 1'b0;
    end
    return fixed;
  endfunction

  function automatic logic [8:0] level_size(input logic size512);
    if (LEVEL == 2) begin
      return size512 ? 9'd256 : 9'd128;
    end
    return size512 ? 9'd128 : 9'd64;
  endfunction

  // reach of the levels above
  function automatic logic [1:0] level_reach(input logic filter97);
    if (LEVEL == 2) begin
      return filter97 ? 2'd2 : 2'd1;
    end
    return filter97 ? 2'd3 : 2'd1;
  endfunction

  // columns interleaved at the right edge
  function automatic logic [1:0] edge_span(input logic filter97);
    if (LEVEL == 2) begin
      return filter97 ? 2'd3 : 2'd2;
    end
    return filter97 ? 2'd2 : 2'd1;
  endfunction

  function automatic logic [8:0] unit(input logic [8:0] position, input logic [8:0] size, input logic [1:0] reach);
    logic [8:0] shifted;
    shifted = position + 9'(reach);
    return shifted > size - 1'b1 ? size - 1'b1 : shifted;
  endfunction

  function automatic logic group_end(input logic [7:0] row, input logic [8:0] size, input logic [1:0] reach);
    logic [8:0] here;
    logic [8:0] next;
    here = unit({1'b0, row}, size, reach) >> GROUP_SHIFT;
    next = unit({1'b0, row} + 1'b1, size, reach) >> GROUP_SHIFT;
    return {1'b0, row} == size - 1'b1 || here != next;
  endfunction

  function automatic logic window_start(input logic [7:0] col, input logic [8:0] size, input logic [1:0] reach);
    logic [8:0] here;
    logic [8:0] previous;
    here = unit({1'b0, col}, size, reach) >> WINDOW_SHIFT;
    previous = unit({1'b0, col} - 1'b1, size, reach) >> WINDOW_SHIFT;
    return col == '0 || here != previous;
  endfunction

  function automatic logic window_end(input logic [7:0] col, input logic [8:0] size, input logic [1:0] reach);
    logic [8:0] here;
    logic [8:0] next;
    here = unit({1'b0, col}, size, reach) >> WINDOW_SHIFT;
    next = unit({1'b0, col} + 1'b1, size, reach) >> WINDOW_SHIFT;
    return {1'b0, col} == size - 1'b1 || here != next;
  endfunction

  // a sample as it is held in the fifo
  typedef struct packed {
    logic [1:0]  slot;
    logic        follows;
    logic        ends;
    logic        size512;
    logic        filter97;
    logic        parity;
    logic [7:0]  col;
    logic [7:0]  row;
    logic [23:0] data;
  } sample_t;

  if ($bits(sample_t) != ENTRY) begin : g_entry_check
    $error("fifo entry width differs from the sample");
  end

  // column ops of a group, worked out as it is queued
  typedef struct packed {
    logic [2:0] ops;
    logic [2:0] base;
    logic       even;
    logic [2:0] count;
    logic [7:0] row;
    logic       complete;
    logic       outputs;
    logic [2:0] out_count;
    logic [6:0] out_row;
    logic       read;
    logic       allocate;
    logic       window_end;
    logic       hold;
    logic       lead;
    logic [2:0] entries;
    logic       filter97;
    logic       size512;
    logic       parity;
    logic [7:0] column;
  } plan_t;

  function automatic plan_t group_plan(input logic [7:0] column, input logic [7:0] row, input logic [2:0] count,
                                       input logic filter97, input logic size512, input logic parity);
    plan_t      plan;
    logic [8:0] size;
    logic [1:0] reach;
    logic [1:0] threshold;
    logic       store;
    logic [6:0] index;
    logic       first;
    size = level_size(size512);
    reach = level_reach(filter97);
    threshold = filter97 ? 2'd2 : 2'd1;
    plan.even = !row[0];
    plan.complete = {1'b0, row} + 9'(count) == size;
    plan.base = plan.even ? (count + 1'b1) >> 1 : (count == 3'd4 ? 3'd2 : 3'd1);
    plan.ops = plan.base + (plan.complete ? (filter97 ? 3'd2 : 3'd1) : 3'd0);
    store = !plan.even && count == 3'd1;
    index = plan.even ? row[7:1] : 7'(({1'b0, row} + 1'b1) >> 1);
    plan.outputs = !store && index >= 7'(threshold);
    plan.out_count = plan.outputs ? plan.ops : 3'd0;
    plan.out_row = index - 7'(threshold);
    plan.read = row != '0;
    first = window_start(column, size, reach);
    plan.allocate = plan.outputs && first;
    plan.window_end = window_end(column, size, reach);
    // odd-column results wait beside the queue and ride with the next even column, so the
    // row pass spends no cycle on them
    // the last odd column of a window is queued, because its value is saved with the seam state
    plan.hold = column[0] && !plan.window_end;
    plan.lead = !column[0] && !first;
    plan.entries = plan.hold ? 3'd0 : plan.out_count;
    plan.count = count;
    plan.row = row;
    plan.filter97 = filter97;
    plan.size512 = size512;
    plan.parity = parity;
    plan.column = column;
    return plan;
  endfunction

  function automatic logic column_bank(input logic [7:0] column);
    if (BANKS == 2) begin
      return column[0];
    end
    return 1'b0;
  endfunction

  // signed digits of each constant, six to a row, 9/7 then 5/3
  // a digit +n stands for 2^(n-1) and -n for -2^(n-1)
  function automatic int digit(input int constant, input int filter, input int t);
    logic [47:0] row;
    case (constant)
      0: row = filter == 0 ? {-8'sd2, 8'sd7, 8'sd9, -8'sd11, 8'sd13, -8'sd15} : {-8'sd13, 40'd0};
      1: row = filter == 0 ? {-8'sd2, 8'sd5, 8'sd7, -8'sd10, 16'd0} : {8'sd12, 40'd0};
      2: row = filter == 0 ? {8'sd1, 8'sd7, -8'sd11, 8'sd14, 16'd0} : 48'd0;
      3: row = filter == 0 ? {8'sd1, -8'sd5, 8'sd7, -8'sd10, 8'sd13, 8'd0} : 48'd0;
      4: row = filter == 0 ? {-8'sd1, 8'sd3, 8'sd10, -8'sd12, 8'sd14, 8'd0} : {8'sd14, 40'd0};
      default: row = filter == 0 ? {-8'sd2, -8'sd6, -8'sd8, 8'sd12, 8'sd14, 8'd0} : {8'sd14, 40'd0};
    endcase
    return int'(signed'(row[8 * t +: 8]));
  endfunction

  function automatic int digit_value(input int constant, input int filter);
    int total;
    total = 0;
    for (int t = 0; t < 6; t++) begin
      if (digit(constant, filter, t) > 0) begin
        total = total + (1 << (digit(constant, filter, t) - 1));
      end else if (digit(constant, filter, t) < 0) begin
        total = total - (1 << (-digit(constant, filter, t) - 1));
      end
    end
    return total;
  endfunction

  function automatic int negative_digits(input int constant, input int filter);
    int count;
    count = 0;
    for (int t = 0; t < 6; t++) begin
      if (digit(constant, filter, t) < 0) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  if (digit_value(0, 0) != int'(dwt_pkg::ALPHA_97) || digit_value(1, 0) != int'(dwt_pkg::BETA_97)
      || digit_value(2, 0) != int'(dwt_pkg::GAMMA_97) || digit_value(3, 0) != int'(dwt_pkg::DELTA_97)
      || digit_value(4, 0) != int'(dwt_pkg::INV_K_97) || digit_value(5, 0) != int'(dwt_pkg::K_97)
      || digit_value(0, 1) != int'(dwt_pkg::ALPHA_53) || digit_value(1, 1) != int'(dwt_pkg::BETA_53)
      || digit_value(2, 1) != int'(dwt_pkg::GAMMA_53) || digit_value(3, 1) != int'(dwt_pkg::DELTA_53)
      || digit_value(4, 1) != int'(dwt_pkg::UNITY) || digit_value(5, 1) != int'(dwt_pkg::UNITY)) begin : g_digit_check
    $error("lifting digits differ from dwt_pkg");
  end

  function automatic logic [36:0] digit_term(input logic [36:0] value, input int place);
    if (place > 0) begin
      return value << (place - 1);
    end
    if (place < 0) begin
      return ~(value << (-place - 1));
    end
    return '0;
  endfunction

  function automatic int used_digits(input int constant);
    int count;
    count = 0;
    for (int t = 0; t < 6; t++) begin
      if (digit(constant, 0, t) != 0 || digit(constant, 1, t) != 0) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic logic [36:0] term(input logic [23:0] value, input int constant, input int t, input logic filter97);
    logic [36:0] wide;
    wide = 37'(signed'(value));
    return filter97 ? digit_term(wide, digit(constant, 0, t)) : digit_term(wide, digit(constant, 1, t));
  endfunction

  // an inverted term stands for a negative digit, and the +1 it lacks is added with the
  // rounding constant, once for each operand it multiplies
  function automatic logic [12:0] round_constant(input int constant, input int operands, input logic filter97);
    return filter97 ? 13'(4096 + operands * negative_digits(constant, 0))
                    : 13'(4096 + operands * negative_digits(constant, 1));
  endfunction

  function automatic logic [23:0] resolve(input logic [73:0] pair);
    logic [36:0] total;
    total = pair[36:0] + pair[73:37];
    return total[36:13];
  endfunction

  // stream intake
  // Every sample is classified as it arrives and registered once, so that the pair and group
  // decisions at the fifo head read flags rather than compare rows, and the fifo is written
  // from a register.
  logic        tile_filter97;
  logic        tile_size512;
  logic        tile_parity;
  logic        sample_filter97;
  logic        sample_size512;
  logic [7:0]  last_row;
  logic [7:0]  last_col;
  logic [8:0]  sample_size;
  logic [1:0]  sample_reach;
  logic [8:0]  edge_base;
  logic [1:0]  edge_offset;
  sample_t     sample;
  logic        intake_valid;
  logic        intake_clock;
  sample_t     intake;

  // tile marker
  assign sample_filter97 = stream_tile_start ? stream_filter97 : tile_filter97;
  assign sample_size512 = stream_tile_start ? stream_size512 : tile_size512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_filter97 <= 1'b0;
      tile_size512 <= 1'b0;
      tile_parity <= 1'b1;
    end else if (stream_valid) begin
      tile_filter97 <= sample_filter97;
      tile_size512 <= sample_size512;
      tile_parity <= sample.parity;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      last_row <= stream_row;
      last_col <= stream_col;
    end
  end

  // sample flags
  assign sample_size = level_size(sample_size512);
  assign sample_reach = level_reach(sample_filter97);
  assign edge_base = sample_size - 9'(edge_span(sample_filter97));
  assign edge_offset = {1'b0, stream_col} >= edge_base ? 2'({1'b0, stream_col} - edge_base) : 2'd0;

  always_comb begin
    sample.data = stream_data;
    sample.row = stream_row;
    sample.col = stream_col;
    sample.parity = stream_tile_start ? !tile_parity : tile_parity;
    sample.filter97 = sample_filter97;
    sample.size512 = sample_size512;
    sample.ends = group_end(stream_row, sample_size, sample_reach);
    sample.follows = stream_col == last_col && stream_row == last_row + 1'b1;
    sample.slot = 2'(edge_offset[EDGE_INDEX-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= stream_valid;
    end
  end

  dwt_clock_gate u_intake_gate (
    .clk(clk),
    .enable(stream_valid),
    .test_enable(scan_mode),
    .gated_clk(intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    intake <= sample;
  end

  assign push = intake_valid;
  assign push_entry = intake;

  // group assembly
  sample_t     head;
  sample_t     next_sample;
  logic        accept;
  logic [1:0]  pending_count [EDGE_SLOTS];
  logic [7:0]  pending_row [EDGE_SLOTS];
  logic [23:0] pending_value [EDGE_SLOTS][3];
  logic [EDGE_INDEX-1:0] head_slot;
  logic [1:0]  head_pending;

  assign head = in_entry;
  assign next_sample = next_entry;
  assign head_slot = head.slot[EDGE_INDEX-1:0];
  assign head_pending = pending_count[head_slot];
  assign accept = in_valid && in_ready;

  // take an interior pair whole, so the fifo drains faster than it fills
  assign in_pair = in_valid && next_valid && next_sample.follows && next_sample.ends && !head.ends
                   && head_pending == '0;

  for (genvar c = 0; c < EDGE_SLOTS; c++) begin : g_pending
    for (genvar i = 0; i < 3; i++) begin : g_value
      logic        pending_clock;
      logic [23:0] value;

      dwt_clock_gate u_gate (
        .clk(clk),
        .enable(accept && !in_pair && !head.ends && head_slot == EDGE_INDEX'(c) && pending_count[c] == 2'(i)),
        .test_enable(scan_mode),
        .gated_clk(pending_clock)
      );

      always_ff @(posedge pending_clock) begin
        value <= head.data;
      end

      assign pending_value[c][i] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_count[c] <= '0;
      end else if (accept && !in_pair && head_slot == EDGE_INDEX'(c)) begin
        pending_count[c] <= head.ends ? 2'd0 : pending_count[c] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && head_slot == EDGE_INDEX'(c) && pending_count[c] == '0) begin
        pending_row[c] <= head.row;
      end
    end
  end

  // group queue
  logic [1:0]       group_write;
  logic [1:0]       group_launch;
  logic [1:0]       group_after;
  logic [2:0]       group_used;
  logic [2:0]       group_waiting;
  logic             group_push;
  logic             group_release;
  logic             launch;
  logic [3:0][23:0] group_in;
  logic [7:0]       group_row;
  logic [2:0]       group_count;
  logic [3:0][23:0] group_value [GROUPS];
  plan_t            group_entry [GROUPS];
  plan_t            plan_in;

  assign group_push = accept && (head.ends || in_pair);

  always_comb begin
    group_in[0] = head_pending == 2'd0 ? head.data : pending_value[head_slot][0];
    group_in[1] = head_pending == 2'd1 ? head.data : pending_value[head_slot][1];
    group_in[2] = head_pending == 2'd2 ? head.data : pending_value[head_slot][2];
    group_in[3] = head.data;
    if (in_pair) begin
      group_in[1] = next_sample.data;
    end
    group_row = head_pending == '0 ? head.row : pending_row[head_slot];
    group_count = 3'(head_pending) + (in_pair ? 3'd2 : 3'd1);
  end

  assign plan_in = group_plan(head.col, group_row, group_count, head.filter97, head.size512, head.parity);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clock;
    logic [3:0][23:0] value;
    plan_t            plan;

    dwt_clock_gate u_gate (
      .clk(clk),
      .enable(group_push && group_write == 2'(g)),
      .test_enable(scan_mode),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock) begin
      value <= group_in;
      plan <= plan_in;
    end

    assign group_value[g] = value;
    assign group_entry[g] = plan;
  end

  // the fifo reads a registered ready, so it is set from the count of the next cycle
  logic group_full_next;

  always_comb begin
    if (group_push && !group_release) begin
      group_full_next = group_used == 3'(GROUPS - 1);
    end else if (!group_push && group_release) begin
      group_full_next = 1'b0;
    end else begin
      group_full_next = group_used == 3'(GROUPS);
    end
  end

  assign group_after = group_launch == 2'(GROUPS - 1) ? 2'd0 : group_launch + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write <= '0;
      group_launch <= '0;
      group_used <= '0;
      group_waiting <= '0;
      in_ready <= 1'b1;
    end else begin
      if (group_push) begin
        group_write <= group_write == 2'(GROUPS - 1) ? 2'd0 : group_write + 1'b1;
      end
      if (launch) begin
        group_launch <= group_after;
      end
      group_used <= group_used + 3'(group_push) - 3'(group_release);
      group_waiting <= group_waiting + 3'(group_push) - 3'(launch);
      in_ready <= !group_full_next;
    end
  end

  // launch
  // The launch is decided a cycle ahead, so the seam read, the slot allocation and the
  // launched plan start from a register. Slots freed in the deciding cycle count only from
  // the next one.
  logic                     launch_next;
  plan_t                    head_plan;
  plan_t                    candidate;
  logic [2:0]               issue_ahead;
  logic [VERTICAL_INDEX:0]  vertical_reserved;
  logic [VERTICAL_INDEX:0]  reserved_after;
  logic [2:0]               free_after;
  logic                     vertical_pop;
  logic [11:0]              window_map;
  logic [2:0]               free_count;
  logic [11:0]              free_slot;
  logic                     column_write_next;
  logic [7:0]               column_write_next_column;
  logic                     launch_available;
  logic                     launch_issue_ok;
  logic                     launch_vertical_ok;
  logic                     launch_slots_ok;
  logic                     launch_read_ok;

  assign head_plan = group_entry[group_launch];
  assign candidate = launch ? group_entry[group_after] : group_entry[group_launch];

  assign reserved_after = vertical_reserved + (VERTICAL_INDEX + 1)'(launch ? head_plan.entries : 3'd0)
                          - (VERTICAL_INDEX + 1)'(vertical_pop);
  assign free_after = free_count - (launch && head_plan.allocate ? head_plan.out_count : 3'd0);

  assign launch_available = launch ? group_waiting >= 3'd2 : group_waiting != '0;

  // the first op of a group issues three cycles after its launch, right behind the ops
  // already planned
  assign launch_issue_ok = launch ? head_plan.ops <= 3'd1 : issue_ahead <= 3'd3;
  assign launch_vertical_ok = {1'b0, reserved_after} + (VERTICAL_INDEX + 2)'(candidate.entries)
                              <= (VERTICAL_INDEX + 2)'(VERTICAL_DEPTH);
  assign launch_slots_ok = !candidate.allocate || free_after >= candidate.out_count;
  assign launch_read_ok = !candidate.read || !column_write_next
                          || column_bank(column_write_next_column) != column_bank(candidate.column);
  assign launch_next = launch_available && launch_issue_ok && launch_vertical_ok && launch_slots_ok && launch_read_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      issue_ahead <= '0;
      vertical_reserved <= '0;
      window_map <= '0;
    end else begin
      launch <= launch_next;
      if (launch) begin
        issue_ahead <= head_plan.ops + 1'b1;
      end else if (issue_ahead != '0) begin
        issue_ahead <= issue_ahead - 1'b1;
      end
      vertical_reserved <= reserved_after;
      if (launch && head_plan.allocate) begin
        window_map <= free_slot;
      end
    end
  end

  typedef struct packed {
    logic [1:0]  entry;
    logic [11:0] map;
    plan_t       plan;
  } launched_t;

  logic        launched_valid;
  launched_t   launched;
  logic        sequencer_valid;
  launched_t   sequencer_group;
  logic [1:0]  sequencer_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched_valid <= 1'b0;
      sequencer_valid <= 1'b0;
      sequencer_step <= '0;
    end else begin
      launched_valid <= launch;
      if (launched_valid) begin
        sequencer_valid <= 1'b1;
        sequencer_step <= '0;
      end else if (sequencer_valid) begin
        sequencer_valid <= 3'(sequencer_step) + 1'b1 != sequencer_group.plan.ops;
        sequencer_step <= sequencer_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launched.entry <= group_launch;
      launched.map <= head_plan.allocate ? free_slot : window_map;
      launched.plan <= head_plan;
    end
    if (launched_valid) begin
      sequencer_group <= launched;
    end
  end

  // column ops
  op_t         sequencer_op;
  plan_t       sequencer_plan;
  logic [11:0] sequencer_map;
  logic        column_issue;
  logic [3:0][23:0] sequencer_value;
  logic [2:0]  step_row_offset;
  logic [6:0]  step_index;
  logic        step_base_op;
  logic        step_store;

  assign column_issue = sequencer_valid;
  assign sequencer_plan = sequencer_group.plan;
  assign group_release = sequencer_valid && 3'(sequencer_step) + 1'b1 == sequencer_plan.ops;
  assign sequencer_map = sequencer_group.map;
  assign sequencer_value = group_value[sequencer_group.entry];

  always_comb begin
    step_base_op = 3'(sequencer_step) < sequencer_plan.base;
    step_store = !sequencer_plan.even && sequencer_plan.count == 3'd1;
    if (sequencer_plan.even) begin
      step_row_offset = {sequencer_step, 1'b0};
    end else if (sequencer_step == '0) begin
      step_row_offset = 3'd1;
    end else begin
      step_row_offset = 3'd3;
    end
    step_index = 7'((sequencer_plan.row + 8'(step_row_offset)) >> 1);

    sequencer_op = '0;
    sequencer_op.column_op = 1'b1;
    sequencer_op.filter97 = sequencer_plan.filter97;
    sequencer_op.forward = sequencer_step != '0;
    sequencer_op.write_back = 3'(sequencer_step) + 1'b1 == sequencer_plan.ops && !sequencer_plan.complete;
    sequencer_op.column = sequencer_plan.column;
    sequencer_op.out_valid = sequencer_plan.outputs;
    sequencer_op.tag.row = sequencer_plan.out_row + 7'(sequencer_step);
    sequencer_op.tag.col = sequencer_plan.column;
    sequencer_op.tag.slot = sequencer_map[3*sequencer_step +: 3];
    sequencer_op.tag.window_end = sequencer_plan.window_end;
    sequencer_op.tag.ordinal = sequencer_step;
    sequencer_op.tag.hold = sequencer_plan.hold;
    sequencer_op.tag.lead = sequencer_plan.lead;
    sequencer_op.tag.size512 = sequencer_plan.size512;
    sequencer_op.tag.parity = sequencer_plan.parity;

    if (step_base_op) begin
      if (step_store) begin
        sequencer_op.store = 1'b1;
        sequencer_op.x = sequencer_value[0];
      end else begin
        sequencer_op.first = step_index == '0;
        sequencer_op.compute = step_index != '0;
        sequencer_op.mirror2 = step_index == 7'd1;
        sequencer_op.mirror4 = step_index == 7'd2 && sequencer_plan.filter97;
        sequencer_op.x = sequencer_value[step_row_offset[1:0]];
        if (!sequencer_plan.even && sequencer_step == '0) begin
          sequencer_op.lead_valid = 1'b1;
          sequencer_op.lead = sequencer_value[0];
        end
        if (sequencer_plan.even) begin
          sequencer_op.trail_valid = step_row_offset + 1'b1 < sequencer_plan.count;
          sequencer_op.trail = sequencer_value[step_row_offset[1:0] + 1'b1];
        end else if (sequencer_step == '0) begin
          sequencer_op.trail_valid = sequencer_plan.count >= 3'd3;
          sequencer_op.trail = sequencer_value[2];
        end
      end
    end else if (3'(sequencer_step) == sequencer_plan.base) begin
      sequencer_op.compute = 1'b1;
      sequencer_op.virtual_op = 1'b1;
      sequencer_op.x = sequencer_value[2'(sequencer_plan.count - 3'd2)];
    end else begin
      sequencer_op.tail = 1'b1;
    end
  end

  // vertical queue
  typedef struct packed {
    logic [23:0] low;
    logic [23:0] high;
    logic        lead_valid;
    logic [23:0] lead_low;
    logic [23:0] lead_high;
    logic [7:0]  col;
    logic [2:0]  slot;
    logic        window_end;
  } vertical_t;

  // row pass steering of the queue head, registered as the head moves
  typedef struct packed {
    logic [2:0] slot;
    logic       window_end;
    logic       first_col;
    logic       last_col;
    logic       direct;
    logic       out_valid;
    logic [1:0] last_step;
  } row_flags_t;

  function automatic row_flags_t row_flags(input logic [7:0] col, input logic [2:0] slot, input logic window_last,
                                           input logic [2:0] tile);
    row_flags_t flags;
    logic [8:0] size;
    logic [1:0] threshold;
    size = level_size(tile[1]);
    threshold = tile[2] ? 2'd2 : 2'd1;
    flags.slot = slot;
    flags.window_end = window_last;
    flags.first_col = col == '0;
    flags.last_col = {1'b0, col} == size - 1'b1;
    flags.direct = flags.first_col || (col[0] && !flags.last_col);
    flags.out_valid = flags.last_col || col[7:1] >= 7'(threshold);
    flags.last_step = flags.last_col && tile[2] ? 2'd3 : 2'd1;
    return flags;
  endfunction

  logic [SLOTS-1:0][6:0]     slot_row;
  logic [SLOTS-1:0][2:0]     slot_tile;
  logic                      vertical_push;
  vertical_t                 vertical_in;
  vertical_t                 vertical_head;
  vertical_t                 vertical_second;
  vertical_t                 vertical_entry [VERTICAL_DEPTH];
  logic [VERTICAL_INDEX-1:0] vertical_write;
  logic [VERTICAL_INDEX-1:0] vertical_read;
  logic [VERTICAL_INDEX-1:0] vertical_after;
  logic [VERTICAL_INDEX:0]   vertical_count;
  logic                      vertical_valid;
  logic                      vertical_bypass;
  row_flags_t                row_head;
  row_flags_t                flags_head;
  row_flags_t                flags_second;
  row_flags_t                flags_in;

  for (genvar i = 0; i < VERTICAL_DEPTH; i++) begin : g_vertical
    logic      vertical_clock;
    vertical_t value;

    dwt_clock_gate u_gate (
      .clk(clk),
      .enable(vertical_push && vertical_write == VERTICAL_INDEX'(i)),
      .test_enable(scan_mode),
      .gated_clk(vertical_clock)
    );

    always_ff @(posedge vertical_clock) begin
      value <= vertical_in;
    end

    assign vertical_entry[i] = value;
  end

  assign vertical_after = vertical_read == VERTICAL_INDEX'(VERTICAL_DEPTH - 1) ? '0 : vertical_read + 1'b1;
  assign vertical_head = vertical_entry[vertical_read];
  assign vertical_second = vertical_entry[vertical_after];

  assign flags_head = row_flags(vertical_head.col, vertical_head.slot, vertical_head.window_end,
                                slot_tile[SLOT_INDEX'(vertical_head.slot)]);
  assign flags_second = row_flags(vertical_second.col, vertical_second.slot, vertical_second.window_end,
                                  slot_tile[SLOT_INDEX'(vertical_second.slot)]);
  assign flags_in = row_flags(vertical_in.col, vertical_in.slot, vertical_in.window_end,
                              slot_tile[SLOT_INDEX'(vertical_in.slot)]);
  assign vertical_bypass = vertical_push
                           && (vertical_pop ? vertical_count == (VERTICAL_INDEX + 1)'(1) : vertical_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertical_write <= '0;
      vertical_read <= '0;
      vertical_count <= '0;
      vertical_valid <= 1'b0;
    end else begin
      if (vertical_push) begin
        vertical_write <= vertical_write == VERTICAL_INDEX'(VERTICAL_DEPTH - 1) ? '0 : vertical_write + 1'b1;
      end
      if (vertical_pop) begin
        vertical_read <= vertical_after;
      end
      vertical_count <= vertical_count + (VERTICAL_INDEX + 1)'(vertical_push) - (VERTICAL_INDEX + 1)'(vertical_pop);
      vertical_valid <= vertical_count + (VERTICAL_INDEX + 1)'(vertical_push) != (VERTICAL_INDEX + 1)'(vertical_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_bypass) begin
      row_head <= flags_in;
    end else if (vertical_pop) begin
      row_head <= flags_second;
    end else begin
      row_head <= flags_head;
    end
  end

  // row pass dispatch
  logic [23:0] slot_e [SLOTS][2];
  logic [23:0] slot_o [SLOTS][2];
  logic [23:0] slot_d1 [SLOTS][2];
  logic [23:0] slot_s1 [SLOTS][2];
  logic [23:0] slot_d2 [SLOTS][2];

  logic [6:0]       row_number;
  logic             row_filter97;
  logic             row_size512;
  logic             row_parity;
  logic [8:0]       row_size;
  logic [6:0]       row_half_size;
  logic [1:0]       row_threshold;
  logic [6:0]       row_index;
  logic [1:0]       row_step;
  logic             row_virtual;
  logic             row_tail;
  logic [6:0]       row_out_col;
  logic             row_lane_free;
  logic             row_credit_ok;
  logic             row_ready;
  logic             row_direct_write;
  logic             row_issue;
  logic             row_done;
  logic [SLOTS-1:0] slot_loaded;
  logic [7:0]       beat_space;
  logic [7:0]       ll_space;
  logic [23:0]      row_e_prev;
  logic [23:0]      row_sample;
  op_t              dispatch_op;

  assign row_number = slot_row[SLOT_INDEX'(row_head.slot)];
  assign {row_filter97, row_size512, row_parity} = slot_tile[SLOT_INDEX'(row_head.slot)];
  assign row_size = level_size(row_size512);
  assign row_half_size = row_size[7:1];
  assign row_threshold = row_filter97 ? 2'd2 : 2'd1;
  assign row_index = vertical_head.col[7:1];
  assign row_virtual = row_head.last_col && !row_step[1];
  assign row_tail = row_head.last_col && row_step[1];

  always_comb begin
    if (row_tail) begin
      row_out_col = row_half_size - 1'b1;
    end else if (row_virtual) begin
      row_out_col = row_half_size - 7'(row_threshold);
    end else begin
      row_out_col = row_index - 7'(row_threshold);
    end
  end

  assign row_lane_free = LANES == 2 || !column_issue;
  assign row_credit_ok = row_step[0] || !row_head.out_valid || (beat_space >= 8'd2 && (LEVEL != 2 || ll_space != '0));
  assign row_ready = vertical_valid && slot_loaded[SLOT_INDEX'(row_head.slot)];
  assign row_direct_write = row_ready && row_head.direct;
  assign row_issue = row_ready && !row_head.direct && row_lane_free && row_credit_ok;
  assign row_done = row_direct_write || (row_issue && row_step == row_head.last_step);
  assign vertical_pop = row_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_step <= '0;
    end else if (row_done) begin
      row_step <= '0;
    end else if (row_issue) begin
      row_step <= row_step + 1'b1;
    end
  end

  assign row_e_prev = slot_e[SLOT_INDEX'(row_head.slot)][row_step[0]];
  assign row_sample = row_step[0] ? vertical_head.high : vertical_head.low;

  always_comb begin
    dispatch_op = '0;
    dispatch_op.compute = !row_tail;
    dispatch_op.virtual_op = row_virtual;
    dispatch_op.tail = row_tail;
    dispatch_op.mirror2 = !row_head.last_col && row_index == 7'd1;
    dispatch_op.mirror4 = !row_head.last_col && row_index == 7'd2 && row_filter97;
    dispatch_op.filter97 = row_filter97;
    dispatch_op.lead_valid = 1'b1;
    dispatch_op.e_prev = row_e_prev;
    if (row_virtual) begin
      dispatch_op.x = row_e_prev;
      dispatch_op.lead = row_sample;
    end else if (vertical_head.lead_valid) begin
      dispatch_op.x = row_sample;
      dispatch_op.lead = row_step[0] ? vertical_head.lead_high : vertical_head.lead_low;
    end else begin
      dispatch_op.x = row_sample;
      dispatch_op.lead = slot_o[SLOT_INDEX'(row_head.slot)][row_step[0]];
    end
    dispatch_op.slot = row_head.slot;
    dispatch_op.half = row_step[0];
    dispatch_op.out_valid = row_head.out_valid;
    dispatch_op.tag.row = row_number;
    dispatch_op.tag.col = {1'b0, row_out_col};
    dispatch_op.tag.size512 = row_size512;
    dispatch_op.tag.parity = row_parity;
    dispatch_op.tag.first = row_number == '0 && row_out_col == '0;
    dispatch_op.tag.last = row_number == row_half_size - 1'b1 && row_out_col == row_half_size - 1'b1;
  end

  // downstream reservations
  logic beat_taken;

  assign beat_taken = row_issue && !row_step[0] && row_head.out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_space <= 8'(BEAT_DEPTH);
      ll_space <= 8'(LL_DEPTH);
    end else begin
      beat_space <= beat_space + 8'(beat_credit) - (beat_taken ? 8'd2 : 8'd0);
      ll_space <= ll_space + 8'(ll_credit) - 8'(beat_taken);
    end
  end

  // row seam state
  logic        row_write_e;
  logic [2:0]  row_write_e_slot;
  logic        row_write_e_half;
  logic [23:0] row_write_e_value;
  logic        row_write_d1;
  logic [2:0]  row_write_d1_slot;
  logic        row_write_d1_half;
  logic [23:0] row_write_d1_value;
  logic        row_write_s1;
  logic [2:0]  row_write_s1_slot;
  logic        row_write_s1_half;
  logic [23:0] row_write_s1_value;
  logic        row_write_d2;
  logic [2:0]  row_write_d2_slot;
  logic        row_write_d2_half;
  logic [23:0] row_write_d2_value;

  logic [BANKS-1:0]          load_valid;
  logic [BANKS-1:0][2:0]     load_slot;
  logic [BANKS-1:0]          load_half;
  logic [BANKS-1:0][119:0]   load_state;
  logic [BANKS-1:0][2:0]     store_slot;
  logic [BANKS-1:0]          store_half;
  logic [BANKS-1:0][119:0]   store_state;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      // the row words of one half come back from one macro
      localparam int BANK = BANKS == 2 ? h : 0;

      logic load_here;
      logic direct_e;
      logic direct_o;
      logic lane_e;
      logic lane_d1;
      logic lane_s1;
      logic lane_d2;
      logic e_clock;
      logic o_clock;
      logic d1_clock;
      logic s1_clock;
      logic d2_clock;
      logic [23:0] e_value;
      logic [23:0] o_value;
      logic [23:0] d1_value;
      logic [23:0] s1_value;
      logic [23:0] d2_value;

      assign load_here = load_valid[BANK] && load_slot[BANK] == 3'(s) && load_half[BANK] == 1'(h);
      assign direct_e = row_direct_write && row_head.first_col && row_head.slot == 3'(s);
      assign direct_o = row_direct_write && !row_head.first_col && row_head.slot == 3'(s);
      assign lane_e = row_write_e && row_write_e_slot == 3'(s) && row_write_e_half == 1'(h);
      assign lane_d1 = row_write_d1 && row_write_d1_slot == 3'(s) && row_write_d1_half == 1'(h);
      assign lane_s1 = row_write_s1 && row_write_s1_slot == 3'(s) && row_write_s1_half == 1'(h);
      assign lane_d2 = row_write_d2 && row_write_d2_slot == 3'(s) && row_write_d2_half == 1'(h);

      dwt_clock_gate u_e_gate (
        .clk(clk),
        .enable(load_here || direct_e || lane_e),
        .test_enable(scan_mode),
        .gated_clk(e_clock)
      );

      dwt_clock_gate u_o_gate (
        .clk(clk),
        .enable(load_here || direct_o),
        .test_enable(scan_mode),
        .gated_clk(o_clock)
      );

      dwt_clock_gate u_d1_gate (
        .clk(clk),
        .enable(load_here || lane_d1),
        .test_enable(scan_mode),
        .gated_clk(d1_clock)
      );

      dwt_clock_gate u_s1_gate (
        .clk(clk),
        .enable(load_here || lane_s1),
        .test_enable(scan_mode),
        .gated_clk(s1_clock)
      );

      dwt_clock_gate u_d2_gate (
        .clk(clk),
        .enable(load_here || lane_d2),
        .test_enable(scan_mode),
        .gated_clk(d2_clock)
      );

      always_ff @(posedge e_clock) begin
        if (load_here) begin
          e_value <= load_state[BANK][23:0];
        end else if (lane_e) begin
          e_value <= row_write_e_value;
        end else begin
          e_value <= h == 0 ? vertical_head.low : vertical_head.high;
        end
      end

      always_ff @(posedge o_clock) begin
        if (load_here) begin
          o_value <= load_state[BANK][47:24];
        end else begin
          o_value <= h == 0 ? vertical_head.low : vertical_head.high;
        end
      end

      always_ff @(posedge d1_clock) begin
        d1_value <= load_here ? load_state[BANK][71:48] : row_write_d1_value;
      end

      always_ff @(posedge s1_clock) begin
        s1_value <= load_here ? load_state[BANK][95:72] : row_write_s1_value;
      end

      always_ff @(posedge d2_clock) begin
        d2_value <= load_here ? load_state[BANK][119:96] : row_write_d2_value;
      end

      assign slot_e[s][h] = e_value;
      assign slot_o[s][h] = o_value;
      assign slot_d1[s][h] = d1_value;
      assign slot_s1[s][h] = s1_value;
      assign slot_d2[s][h] = d2_value;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_store
    assign store_state[b] = {slot_d2[SLOT_INDEX'(store_slot[b])][store_half[b]],
                             slot_s1[SLOT_INDEX'(store_slot[b])][store_half[b]],
                             slot_d1[SLOT_INDEX'(store_slot[b])][store_half[b]],
                             slot_o[SLOT_INDEX'(store_slot[b])][store_half[b]],
                             slot_e[SLOT_INDEX'(store_slot[b])][store_half[b]]};
  end

  // lanes
  logic         column_write_request;
  logic [7:0]   column_write_column;
  logic [119:0] column_write_state;
  logic [119:0] column_state;
  logic         column_out_valid;
  vertical_t    column_out;
  logic [1:0]   column_out_ordinal;
  logic         column_out_hold;
  logic         column_out_lead;
  logic         row_out_valid_lane;
  logic [23:0]  row_out_low;
  logic [23:0]  row_out_high;
  control_t     row_out_control;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam bit HAS_COLUMN = l == 0;
    localparam bit HAS_ROW = l == LANES - 1;

    typedef struct packed {
      control_t    control;
      logic [73:0] pair;
      logic [23:0] e_prev;
      logic [23:0] e_after;
      logic [23:0] o_after;
      logic [23:0] d1_in;
      logic [23:0] s1_in;
      logic [23:0] d2_in;
    } stage1_t;

    typedef struct packed {
      control_t    control;
      logic [23:0] d1_new;
      logic [23:0] d1_prev;
      logic [23:0] e_prev;
      logic [23:0] e_after;
      logic [23:0] o_after;
      logic [23:0] s1_in;
      logic [23:0] d2_in;
    } stage2_t;

    typedef struct packed {
      control_t    control;
      logic [73:0] pair;
      logic [23:0] d1_new;
      logic [23:0] d1_prev;
      logic [23:0] e_after;
      logic [23:0] o_after;
      logic [23:0] s1_in;
      logic [23:0] d2_in;
    } stage3_t;

    typedef struct packed {
      control_t    control;
      logic [23:0] s1_new;
      logic [23:0] s1_prev;
      logic [23:0] d1_new;
      logic [23:0] d1_prev;
      logic [23:0] e_after;
      logic [23:0] o_after;
      logic [23:0] d2_in;
    } stage4_t;

    typedef struct packed {
      control_t    control;
      logic [73:0] pair;
      logic [23:0] s1_new;
      logic [23:0] s1_prev;
      logic [23:0] d1_after;
      logic [23:0] e_after;
      logic [23:0] o_after;
      logic [23:0] d2_in;
    } stage5_t;

    typedef struct packed {
      control_t    control;
      logic [23:0] d2_new;
      logic [23:0] d2_prev;
      logic [23:0] s1_new;
      logic [23:0] s1_prev;
      logic [23:0] d1_after;
      logic [23:0] e_after;
      logic [23:0] o_after;
    } stage6_t;

    typedef struct packed {
      control_t    control;
      logic [73:0] pair;
      logic [23:0] d2_new;
    } stage7_t;

    typedef struct packed {
      control_t    control;
      logic [23:0] s2_new;
      logic [23:0] d2_new;
    } stage8_t;

    typedef struct packed {
      control_t    control;
      logic [73:0] low_pair;
      logic [73:0] high_pair;
    } stage9_t;

    typedef struct packed {
      control_t    control;
      logic [23:0] low;
      logic [23:0] high;
    } stage10_t;

    logic     issue_take;
    op_t      issue_next;
    op_t      issue;
    logic     issue_column;
    control_t issue_control;
    logic [10:0] valid;

    stage1_t  stage1;
    stage2_t  stage2;
    stage3_t  stage3;
    stage4_t  stage4;
    stage5_t  stage5;
    stage6_t  stage6;
    stage7_t  stage7;
    stage8_t  stage8;
    stage9_t  stage9;
    stage10_t stage10;

    stage1_t  stage1_held;
    stage2_t  stage2_held;
    stage3_t  stage3_held;
    stage4_t  stage4_held;
    stage5_t  stage5_held;
    stage6_t  stage6_held;
    stage7_t  stage7_held;
    stage8_t  stage8_held;
    stage9_t  stage9_held;
    stage10_t stage10_held;

    stage1_t  stage1_next;
    stage2_t  stage2_next;
    stage3_t  stage3_next;
    stage4_t  stage4_next;
    stage5_t  stage5_next;
    stage6_t  stage6_next;
    stage7_t  stage7_next;
    stage8_t  stage8_next;
    stage9_t  stage9_next;
    stage10_t stage10_next;

    logic [10:0] stage_enable;
    wire [10:0]  stage_clock;

    // Each step and each scaling sums the shifted copies of both its neighbours, its x and
    // the rounding constant in one carry-save tree, so no pre-add carry ripples ahead of it.
    logic [5:0][23:0] tree_a;
    logic [5:0][23:0] tree_b;
    logic [5:0][23:0] tree_x;
    logic [5:0]       tree_filter97;
    logic [5:0][73:0] tree_pair;

    for (genvar n = 0; n < 6; n++) begin : g_tree
      localparam int PAIRED = n < 4 ? 2 : 1;
      localparam int TERMS = used_digits(n);
      localparam int OPERANDS = PAIRED * TERMS + 1;

      logic [73:0] pair;

      always_comb begin
        logic [36:0] row [OPERANDS];
        int count;
        int k;

        k = 0;
        for (int t = 0; t < 6; t++) begin
          if (digit(n, 0, t) != 0 || digit(n, 1, t) != 0) begin
            row[k] = term(tree_a[n], n, t, tree_filter97[n]);
            k = k + 1;
            if (PAIRED == 2) begin
              row[k] = term(tree_b[n], n, t, tree_filter97[n]);
              k = k + 1;
            end
          end
        end
        row[k] = {tree_x[n], round_constant(n, PAIRED, tree_filter97[n])};
        count = OPERANDS;

        while (count > 2) begin
          int next;
          logic [36:0] a;
          logic [36:0] b;
          logic [36:0] c;

          next = 0;
          for (int i = 0; i + 2 < count; i += 3) begin
            a = row[i];
            b = row[i+1];
            c = row[i+2];
            row[next] = a ^ b ^ c;
            row[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
            next += 2;
          end
          for (int i = count - count % 3; i < count; i++) begin
            row[next] = row[i];
            next++;
          end
          count = next;
        end

        pair = {row[1], row[0]};
      end

      assign tree_pair[n] = pair;
    end

    // issue register
    if (HAS_COLUMN && HAS_ROW) begin : g_shared
      assign issue_take = column_issue || row_issue;
      assign issue_next = column_issue ? sequencer_op : dispatch_op;
    end else if (HAS_COLUMN) begin : g_column
      assign issue_take = column_issue;
      assign issue_next = sequencer_op;
    end else begin : g_row
      assign issue_take = row_issue;
      assign issue_next = dispatch_op;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= stage_enable;
      end
    end

    // stages after the column write-back run only for ops with a result
    assign stage_enable = {valid[9:7], valid[6] && stage6.control.out_valid, valid[5:0], issue_take};

    for (genvar n = 0; n <= 10; n++) begin : g_stage_gate
      dwt_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable[n]),
        .test_enable(scan_mode),
        .gated_clk(stage_clock[n])
      );
    end

    always_ff @(posedge stage_clock[0]) begin
      issue <= issue_next;
    end

    assign issue_column = HAS_COLUMN && (!HAS_ROW || issue.column_op);

    always_comb begin
      issue_control.column_op = issue_column;
      issue_control.compute = issue.compute;
      issue_control.tail = issue.tail;
      issue_control.mirror2 = issue.mirror2;
      issue_control.mirror4 = issue.mirror4;
      issue_control.filter97 = issue.filter97;
      issue_control.forward = issue.forward;
      issue_control.write_back = issue.write_back;
      issue_control.column = issue.column;
      issue_control.slot = issue.slot;
      issue_control.half = issue.half;
      issue_control.out_valid = issue.out_valid;
      issue_control.tag = issue.tag;
    end

    // step 1 first half
    // a row op brings its own state words, and the op before it in a column group is
    // one stage ahead
    logic [23:0] e_prev;
    logic [23:0] o_prev;
    logic [23:0] o_used;

    always_comb begin
      if (!issue_column) begin
        e_prev = issue.e_prev;
        o_prev = issue.lead;
      end else if (issue.forward) begin
        e_prev = stage1.e_after;
        o_prev = stage1.o_after;
      end else begin
        e_prev = column_state[23:0];
        o_prev = column_state[47:24];
      end
    end

    assign o_used = issue.lead_valid ? issue.lead : o_prev;
    assign tree_a[ALPHA] = e_prev;
    assign tree_b[ALPHA] = issue.x;
    assign tree_x[ALPHA] = o_used;
    assign tree_filter97[ALPHA] = issue.filter97;

    always_comb begin
      stage1_next.control = issue_control;
      stage1_next.pair = tree_pair[ALPHA];
      stage1_next.e_prev = e_prev;
      stage1_next.e_after = issue.first || issue.compute ? issue.x : e_prev;
      stage1_next.o_after = issue.trail_valid ? issue.trail : (issue.store ? issue.x : o_used);
      stage1_next.d1_in = column_state[71:48];
      stage1_next.s1_in = column_state[95:72];
      stage1_next.d2_in = column_state[119:96];
    end

    // step 1 second half
    always_comb begin
      logic [23:0] d1_new;
      logic [23:0] d1_prev;
      d1_new = resolve(stage1.pair);
      if (!stage1.control.column_op) begin
        d1_prev = slot_d1[SLOT_INDEX'(stage1.control.slot)][stage1.control.half];
      end else if (stage1.control.forward) begin
        d1_prev = stage2.control.compute ? stage2.d1_new : stage2.d1_prev;
      end else begin
        d1_prev = stage1.d1_in;
      end
      stage2_next.control = stage1.control;
      stage2_next.d1_new = d1_new;
      stage2_next.d1_prev = d1_prev;
      stage2_next.e_prev = stage1.e_prev;
      stage2_next.e_after = stage1.e_after;
      stage2_next.o_after = stage1.o_after;
      stage2_next.s1_in = stage1.s1_in;
      stage2_next.d2_in = stage1.d2_in;
    end

    // step 2 first half
    assign tree_a[BETA] = stage2.control.mirror2 ? stage2.d1_new : stage2.d1_prev;
    assign tree_b[BETA] = stage2.d1_new;
    assign tree_x[BETA] = stage2.e_prev;
    assign tree_filter97[BETA] = stage2.control.filter97;

    always_comb begin
      stage3_next.control = stage2.control;
      stage3_next.pair = tree_pair[BETA];
      stage3_next.d1_new = stage2.d1_new;
      stage3_next.d1_prev = stage2.d1_prev;
      stage3_next.e_after = stage2.e_after;
      stage3_next.o_after = stage2.o_after;
      stage3_next.s1_in = stage2.s1_in;
      stage3_next.d2_in = stage2.d2_in;
    end

    // step 2 second half
    always_comb begin
      logic [23:0] s1_new;
      logic [23:0] s1_prev;
      s1_new = resolve(stage3.pair);
      if (!stage3.control.column_op) begin
        s1_prev = slot_s1[SLOT_INDEX'(stage3.control.slot)][stage3.control.half];
      end else if (stage3.control.forward) begin
        s1_prev = stage4.control.compute ? stage4.s1_new : stage4.s1_prev;
      end else begin
        s1_prev = stage3.s1_in;
      end
      stage4_next.control = stage3.control;
      stage4_next.s1_new = s1_new;
      stage4_next.s1_prev = s1_prev;
      stage4_next.d1_new = stage3.d1_new;
      stage4_next.d1_prev = stage3.d1_prev;
      stage4_next.e_after = stage3.e_after;
      stage4_next.o_after = stage3.o_after;
      stage4_next.d2_in = stage3.d2_in;
    end

    // step 3 first half
    // gamma is zero in 5/3, so the step passes the d1 of this op through
    assign tree_a[GAMMA] = stage4.s1_prev;
    assign tree_b[GAMMA] = stage4.control.tail ? stage4.s1_prev : stage4.s1_new;
    assign tree_x[GAMMA] = stage4.control.filter97 ? stage4.d1_prev : stage4.d1_new;
    assign tree_filter97[GAMMA] = stage4.control.filter97;

    always_comb begin
      stage5_next.control = stage4.control;
      stage5_next.pair = tree_pair[GAMMA];
      stage5_next.s1_new = stage4.s1_new;
      stage5_next.s1_prev = stage4.s1_prev;
      stage5_next.d1_after = stage4.control.compute ? stage4.d1_new : stage4.d1_prev;
      stage5_next.e_after = stage4.e_after;
      stage5_next.o_after = stage4.o_after;
      stage5_next.d2_in = stage4.d2_in;
    end

    // step 3 second half
    always_comb begin
      logic [23:0] d2_new;
      logic [23:0] d2_prev;
      d2_new = resolve(stage5.pair);
      if (!stage5.control.column_op) begin
        d2_prev = slot_d2[SLOT_INDEX'(stage5.control.slot)][stage5.control.half];
      end else if (stage5.control.forward) begin
        d2_prev = stage6.control.compute ? stage6.d2_new : stage6.d2_prev;
      end else begin
        d2_prev = stage5.d2_in;
      end
      stage6_next.control = stage5.control;
      stage6_next.d2_new = d2_new;
      stage6_next.d2_prev = d2_prev;
      stage6_next.s1_new = stage5.s1_new;
      stage6_next.s1_prev = stage5.s1_prev;
      stage6_next.d1_after = stage5.d1_after;
      stage6_next.e_after = stage5.e_after;
      stage6_next.o_after = stage5.o_after;
    end

    // step 4 first half
    assign tree_a[DELTA] = stage6.control.mirror4 ? stage6.d2_new : stage6.d2_prev;
    assign tree_b[DELTA] = stage6.d2_new;
    assign tree_x[DELTA] = stage6.control.filter97 ? stage6.s1_prev : stage6.s1_new;
    assign tree_filter97[DELTA] = stage6.control.filter97;

    always_comb begin
      stage7_next.control = stage6.control;
      stage7_next.pair = tree_pair[DELTA];
      stage7_next.d2_new = stage6.d2_new;
    end

    // step 4 second half
    always_comb begin
      stage8_next.control = stage7.control;
      stage8_next.s2_new = resolve(stage7.pair);
      stage8_next.d2_new = stage7.d2_new;
    end

    // scaling first half
    assign tree_a[INV_K] = stage8.s2_new;
    assign tree_b[INV_K] = '0;
    assign tree_x[INV_K] = '0;
    assign tree_filter97[INV_K] = stage8.control.filter97;
    assign tree_a[K] = stage8.d2_new;
    assign tree_b[K] = '0;
    assign tree_x[K] = '0;
    assign tree_filter97[K] = stage8.control.filter97;

    always_comb begin
      stage9_next.control = stage8.control;
      stage9_next.low_pair = tree_pair[INV_K];
      stage9_next.high_pair = tree_pair[K];
    end

    // scaling second half
    always_comb begin
      stage10_next.control = stage9.control;
      stage10_next.low = resolve(stage9.low_pair);
      stage10_next.high = resolve(stage9.high_pair);
    end

    always_ff @(posedge stage_clock[1]) begin
      stage1_held <= stage1_next;
    end

    always_ff @(posedge stage_clock[2]) begin
      stage2_held <= stage2_next;
    end

    always_ff @(posedge stage_clock[3]) begin
      stage3_held <= stage3_next;
    end

    always_ff @(posedge stage_clock[4]) begin
      stage4_held <= stage4_next;
    end

    always_ff @(posedge stage_clock[5]) begin
      stage5_held <= stage5_next;
    end

    always_ff @(posedge stage_clock[6]) begin
      stage6_held <= stage6_next;
    end

    always_ff @(posedge stage_clock[7]) begin
      stage7_held <= stage7_next;
    end

    always_ff @(posedge stage_clock[8]) begin
      stage8_held <= stage8_next;
    end

    always_ff @(posedge stage_clock[9]) begin
      stage9_held <= stage9_next;
    end

    always_ff @(posedge stage_clock[10]) begin
      stage10_held <= stage10_next;
    end

    // Synthesis keeps a flip-flop whose input is constant, and a placed copy of one finds no
    // partner in the equivalence check. The fields fixed in this lane are therefore replaced at
    // every stage output, which leaves their flip-flops unread, so synthesis removes them.
    always_comb begin
      stage1 = stage1_held;
      stage1.control = lane_control(stage1_held.control, HAS_COLUMN, HAS_ROW);

      stage2 = stage2_held;
      stage2.control = lane_control(stage2_held.control, HAS_COLUMN, HAS_ROW);

      stage3 = stage3_held;
      stage3.control = lane_control(stage3_held.control, HAS_COLUMN, HAS_ROW);

      stage4 = stage4_held;
      stage4.control = lane_control(stage4_held.control, HAS_COLUMN, HAS_ROW);

      stage5 = stage5_held;
      stage5.control = lane_control(stage5_held.control, HAS_COLUMN, HAS_ROW);

      stage6 = stage6_held;
      stage6.control = lane_control(stage6_held.control, HAS_COLUMN, HAS_ROW);

      stage7 = stage7_held;
      stage7.control = lane_control(stage7_held.control, HAS_COLUMN, HAS_ROW);

      stage8 = stage8_held;
      stage8.control = lane_control(stage8_held.control, HAS_COLUMN, HAS_ROW);

      stage9 = stage9_held;
      stage9.control = lane_control(stage9_held.control, HAS_COLUMN, HAS_ROW);

      stage10 = stage10_held;
      stage10.control = lane_control(stage10_held.control, HAS_COLUMN, HAS_ROW);
    end

    // column write-back
    if (HAS_COLUMN) begin : g_column_out
      assign column_write_next = valid[5] && stage5.control.column_op && stage5.control.write_back;
      assign column_write_next_column = stage5.control.column;
      assign column_write_request = valid[6] && stage6.control.column_op && stage6.control.write_back;
      assign column_write_column = stage6.control.column;
      assign column_write_state = {stage6.control.compute ? stage6.d2_new : stage6.d2_prev,
                                   stage6.control.compute ? stage6.s1_new : stage6.s1_prev,
                                   stage6.d1_after,
                                   stage6.o_after,
                                   stage6.e_after};
      assign column_out_valid = valid[10] && stage10.control.column_op;
      assign column_out.low = stage10.low;
      assign column_out.high = stage10.high;
      assign column_out.col = stage10.control.tag.col;
      assign column_out.slot = stage10.control.tag.slot;
      assign column_out.window_end = stage10.control.tag.window_end;
      assign column_out.lead_valid = 1'b0;
      assign column_out.lead_low = '0;
      assign column_out.lead_high = '0;
      assign column_out_ordinal = stage10.control.tag.ordinal;
      assign column_out_hold = stage10.control.tag.hold;
      assign column_out_lead = stage10.control.tag.lead;
    end

    // row state writes
    if (HAS_ROW) begin : g_row_out
      assign row_write_e = valid[0] && !issue_column && issue.compute && !issue.virtual_op;
      assign row_write_e_slot = issue.slot;
      assign row_write_e_half = issue.half;
      assign row_write_e_value = issue.x;
      assign row_write_d1 = valid[1] && !stage1.control.column_op && stage1.control.compute;
      assign row_write_d1_slot = stage1.control.slot;
      assign row_write_d1_half = stage1.control.half;
      assign row_write_d1_value = stage2_next.d1_new;
      assign row_write_s1 = valid[3] && !stage3.control.column_op && stage3.control.compute;
      assign row_write_s1_slot = stage3.control.slot;
      assign row_write_s1_half = stage3.control.half;
      assign row_write_s1_value = stage4_next.s1_new;
      assign row_write_d2 = valid[5] && !stage5.control.column_op && stage5.control.compute;
      assign row_write_d2_slot = stage5.control.slot;
      assign row_write_d2_half = stage5.control.half;
      assign row_write_d2_value = stage6_next.d2_new;
      assign row_out_valid_lane = valid[10] && !stage10.control.column_op;
      assign row_out_low = stage10.low;
      assign row_out_high = stage10.high;
      assign row_out_control = stage10.control;
    end
  end

  // held odd-column results
  logic [47:0]      held [4];

  for (genvar o = 0; o < 4; o++) begin : g_held
    logic        held_clock;
    logic [47:0] value;

    dwt_clock_gate u_gate (
      .clk(clk),
      .enable(column_out_valid && column_out_hold && column_out_ordinal == 2'(o)),
      .test_enable(scan_mode),
      .gated_clk(held_clock)
    );

    always_ff @(posedge held_clock) begin
      value <= {column_out.high, column_out.low};
    end

    assign held[o] = value;
  end

  always_comb begin
    vertical_in = column_out;
    vertical_in.lead_valid = column_out_lead;
    vertical_in.lead_low = held[column_out_ordinal][23:0];
    vertical_in.lead_high = held[column_out_ordinal][47:24];
  end

  assign vertical_push = column_out_valid && !column_out_hold;

  // row pass outputs
  assign beat_valid = row_out_valid_lane;
  assign beat_data = {row_out_high, row_out_low};
  assign beat_row = row_out_control.tag.row;
  assign beat_col = row_out_control.tag.col[6:0];
  assign beat_second = row_out_control.half;
  assign beat_parity = row_out_control.tag.parity;
  assign beat_last = row_out_control.tag.last && row_out_control.half;

  assign ll_valid = LEVEL == 2 && row_out_valid_lane && !row_out_control.half;
  assign ll_data = row_out_low;
  assign ll_row = {1'b0, row_out_control.tag.row};
  assign ll_col = row_out_control.tag.col;
  assign ll_tile_start = row_out_control.tag.first;
  assign ll_filter97 = row_out_control.filter97;
  assign ll_size512 = row_out_control.tag.size512;

  // seam state
  dwt_seam_serial #(
    .BANKS(BANKS),
    .SLOTS(SLOTS)
  ) u_seam (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .column_read_request(launch && head_plan.read),
    .column_read_column(head_plan.column),
    .column_state(column_state),
    .column_write_request(column_write_request),
    .column_write_column(column_write_column),
    .column_write_state(column_write_state),
    .free_count(free_count),
    .free_slot(free_slot),
    .allocate(launch && head_plan.allocate),
    .allocate_count(head_plan.out_count),
    .allocate_row(head_plan.out_row),
    .allocate_load(head_plan.column != '0),
    .allocate_tile({head_plan.filter97, head_plan.size512, head_plan.parity}),
    .slot_loaded(slot_loaded),
    .slot_row(slot_row),
    .slot_tile(slot_tile),
    .issue(row_issue),
    .issue_slot(row_head.slot),
    .close(row_done && row_head.window_end),
    .close_slot(row_head.slot),
    .close_store(!row_head.last_col),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_half(load_half),
    .load_state(load_state),
    .store_slot(store_slot),
    .store_half(store_half),
    .store_state(store_state),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data)
  );

endmodule
