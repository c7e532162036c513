module dwt_seam_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic [28:1] stage_clock,
  input  logic p09_valid,
  input  dwt_level1_pkg::slot_t p09_slot,
  input  dwt_level1_pkg::slot_t p12_slot,
  input  logic p23_valid,
  input  dwt_level1_pkg::slot_t p23_slot,

  input  logic        prefetch_valid,
  input  logic        prefetch_bank,
  input  logic [6:0]  prefetch_address,
  output dwt_level1_pkg::column_word_t [1:0] column_word_left,
  output dwt_level1_pkg::column_word_t [1:0] column_word_right,

  input  dwt_level1_pkg::column_word_t p09_column_state_left,
  input  dwt_level1_pkg::column_word_t p09_column_state_right,
  output logic [1:0]         save_select,
  input  dwt_level1_pkg::row_word_t [1:0] save_word_low,
  input  dwt_level1_pkg::row_word_t [1:0] save_word_high,
  output dwt_level1_pkg::row_word_t row_word_low,
  output dwt_level1_pkg::row_word_t row_word_high,

  output logic [1:0]         sram_enable,
  output logic [1:0]         sram_write,
  output logic [1:0][7:0]    sram_address,
  output logic [3:0][127:0]  sram_write_data,
  input  logic [3:0][127:0]  sram_read_data
);

  localparam int COLUMN_BITS = $bits(dwt_level1_pkg::column_word_t);
  localparam int ROW_BITS = $bits(dwt_level1_pkg::row_word_t);

  logic request_bank;
  logic row_save_bank;
  logic p13_restore_bank;

  // Rows of upper beats and the first bottom extension row go to bank 1, the
  // others to bank 0. Two restores of one bank are then two slots apart or
  // more, and each bank holds exactly 128 rows. Bank 1 therefore saves row
  // contexts 0 and 2 and bank 0 contexts 1 and 3.
  function automatic logic row_bank(input dwt_level1_pkg::slot_t slot);
    return slot.row[0] ^ slot.filter97;
  endfunction

  assign request_bank = row_bank(p09_slot);
  assign row_save_bank = row_bank(p23_slot);

  // The restore bank steers a whole word into both row lanes, so it is
  // registered as the pair enters stage 13 instead of decoded there.
  always_ff @(posedge stage_clock[13]) begin
    p13_restore_bank <= row_bank(p12_slot);
  end

  // bank b holds column words of quad columns with qc[0] = b, and left-seam words above them
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic column_read;
    logic row_request;
    logic row_pending;
    logic [6:0] row_pending_address;
    logic [6:0] row_address;
    logic row_read;

    logic column_hold_load;
    logic column_hold_valid;
    logic [6:0] column_hold_address;
    dwt_level1_pkg::column_word_t column_hold_left;
    dwt_level1_pkg::column_word_t column_hold_right;
    logic column_hold_clock;

    logic [1:0] save_load;
    logic [1:0] save_pending;
    logic [6:0] save_address [2];
    logic save_extension;

    logic row_write;
    logic column_write;
    logic data_clock;

    logic enable;
    logic write;
    logic [7:0] address;
    logic [127:0] data_even;
    logic [127:0] data_odd;

    dwt_level1_pkg::column_word_t prefetch_left;
    dwt_level1_pkg::column_word_t prefetch_right;
    dwt_level1_pkg::row_word_t staging_low;
    dwt_level1_pkg::row_word_t staging_high;

    logic issued_column_read;
    logic issued_row_read;
    logic capture_column;
    logic capture_row;
    logic prefetch_clock;
    logic staging_clock;

    assign column_read = prefetch_valid && prefetch_bank == 1'(b);
    assign row_request = p09_valid && p09_slot.row_restore && request_bank == 1'(b);

    // a restore read gives way to a column read for one cycle at most
    assign row_read = !column_read && (row_request || row_pending);
    assign row_address = row_pending ? row_pending_address : p09_slot.row[7:1];

    // Reads first, then the column hold, whose next load can come four cycles
    // later. A left-seam word stays in its lane until the next save of its row
    // context, a block stripe later, so its write takes any cycle left over.
    assign column_write = !column_read && !row_read && column_hold_valid;
    assign row_write = !column_read && !row_read && !column_hold_valid && save_pending != 2'b00;
    assign save_extension = !save_pending[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_pending <= 1'b0;
      end else begin
        row_pending <= row_request && column_read;
      end
    end

    always_ff @(posedge clk) begin
      if (row_request)
        row_pending_address <= p09_slot.row[7:1];
    end

    // the schedule leaves room for every request, these only catch a broken one
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(row_request && row_pending))
          else $error("restore read requested while another is pending");
        assert (!(row_pending && column_read))
          else $error("restore read pushed past its slot");
        assert (!(column_hold_load && column_hold_valid && !column_write))
          else $error("column write-back hold overrun");
        assert (!(save_load[0] && save_pending[0] && !(row_write && !save_extension)))
          else $error("left-seam word saved again before its write-back");
        assert (!(save_load[1] && save_pending[1] && !(row_write && save_extension)))
          else $error("left-seam word saved again before its write-back");
        assert (int'(column_read) + int'(row_read) + int'(row_write) + int'(column_write) <= 1)
          else $error("two accesses to one macro pair in a cycle");
        assert (!(column_read && column_hold_valid && column_hold_address == prefetch_address))
          else $error("column read ahead of the write-back of its own word");
        assert (!(row_read && save_pending[0] && save_address[0] == row_address))
          else $error("left-seam read ahead of the write-back of its own word");
        assert (!(row_read && save_pending[1] && save_address[1] == row_address))
          else $error("left-seam read ahead of the write-back of its own word");
      end
    end

    // column write hold, and a pending flag for each of the bank's row contexts
    assign column_hold_load = p09_valid && p09_slot.column_save && p09_slot.quad_column[0] == 1'(b);
    assign save_load[0] = p23_valid && p23_slot.row_save && row_save_bank == 1'(b) && !p23_slot.row_context[1];
    assign save_load[1] = p23_valid && p23_slot.row_save && row_save_bank == 1'(b) && p23_slot.row_context[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_hold_valid <= 1'b0;
        save_pending <= 2'b00;
      end else begin
        column_hold_valid <= column_hold_load || (column_hold_valid && !column_write);
        save_pending[0] <= save_load[0] || (save_pending[0] && !(row_write && !save_extension));
        save_pending[1] <= save_load[1] || (save_pending[1] && !(row_write && save_extension));
      end
    end

    always_ff @(posedge clk) begin
      if (save_load[0])
        save_address[0] <= p23_slot.row[7:1];
      if (save_load[1])
        save_address[1] <= p23_slot.row[7:1];
    end

    dwt_clock_gate u_column_hold_gate (
      .clk(clk),
      .enable(column_hold_load),
      .test_enable(scan_mode),
      .gated_clk(column_hold_clock)
    );

    always_ff @(posedge column_hold_clock) begin
      column_hold_address <= p09_slot.quad_column[7:1];
      column_hold_left <= p09_column_state_left;
      column_hold_right <= p09_column_state_right;
    end

    // macro inputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        issued_column_read <= 1'b0;
        issued_row_read <= 1'b0;
        capture_column <= 1'b0;
        capture_row <= 1'b0;
      end else begin
        enable <= column_read || row_read || row_write || column_write;
        write <= row_write || column_write;
        issued_column_read <= column_read;
        issued_row_read <= row_read;
        capture_column <= issued_column_read;
        capture_row <= issued_row_read;
      end
    end

    always_ff @(posedge clk) begin
      if (column_read)
        address <= {1'b0, prefetch_address};
      else if (row_read)
        address <= {1'b1, row_address};
      else if (column_write)
        address <= {1'b0, column_hold_address};
      else if (row_write)
        address <= {1'b1, save_address[save_extension]};
    end

    dwt_clock_gate u_data_gate (
      .clk(clk),
      .enable(row_write || column_write),
      .test_enable(scan_mode),
      .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (row_write) begin
        data_even <= 128'(save_word_low[b]);
        data_odd <= 128'(save_word_high[b]);
      end else begin
        data_even <= 128'(column_hold_left);
        data_odd <= 128'(column_hold_right);
      end
    end

    // read data straight into registers, nothing else after the macro
    dwt_clock_gate u_prefetch_gate (
      .clk(clk),
      .enable(capture_column),
      .test_enable(scan_mode),
      .gated_clk(prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
      prefetch_left <= sram_read_data[2 * b][COLUMN_BITS-1:0];
      prefetch_right <= sram_read_data[2 * b + 1][COLUMN_BITS-1:0];
    end

    dwt_clock_gate u_staging_gate (
      .clk(clk),
      .enable(capture_row),
      .test_enable(scan_mode),
      .gated_clk(staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      staging_low <= sram_read_data[2 * b][ROW_BITS-1:0];
      staging_high <= sram_read_data[2 * b + 1][ROW_BITS-1:0];
    end

    assign save_select[b] = save_extension;
    assign sram_enable[b] = enable;
    assign sram_write[b] = write;
    assign sram_address[b] = address;
    assign sram_write_data[2 * b] = data_even;
    assign sram_write_data[2 * b + 1] = data_odd;
    assign column_word_left[b] = prefetch_left;
    assign column_word_right[b] = prefetch_right;
  end

  assign row_word_low = p13_restore_bank ? g_bank[1].staging_low : g_bank[0].staging_low;
  assign row_word_high = p13_restore_bank ? g_bank[1].staging_high : g_bank[0].staging_high;

endmodule
