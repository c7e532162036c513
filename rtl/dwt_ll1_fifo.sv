module dwt_ll1_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 43
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  input  logic             pop_next,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,

  output logic             credit
);

  // storage is split into even and odd entries, so an odd depth gets one entry more
  localparam int ENTRIES = DEPTH < 4 ? 4 : DEPTH + DEPTH % 2;
  localparam int INDEX = $clog2(ENTRIES);
  localparam int HALF = ENTRIES / 2;

  function automatic logic [INDEX-1:0] advance(input logic [INDEX-1:0] index, input logic [1:0] step);
    logic [INDEX:0] sum;
    sum = {1'b0, index} + (INDEX + 1)'(step);
    return sum >= (INDEX + 1)'(ENTRIES) ? INDEX'(sum - (INDEX + 1)'(ENTRIES)) : INDEX'(sum);
  endfunction

  function automatic logic [INDEX-2:0] next_row(input logic [INDEX-2:0] row);
    return row == (INDEX - 1)'(HALF - 1) ? '0 : row + 1'b1;
  endfunction

  logic [INDEX-1:0] write_index;
  logic [INDEX-2:0] even_row;
  logic [INDEX-2:0] odd_row;
  logic             third_odd;
  logic [INDEX:0]   count;
  logic [INDEX:0]   credits_due;
  logic [1:0]       taken;
  logic [WIDTH-1:0] even_entry [HALF];
  logic [WIDTH-1:0] odd_entry [HALF];
  logic [WIDTH-1:0] even_data;
  logic [WIDTH-1:0] odd_data;
  logic [WIDTH-1:0] third_data;
  logic [WIDTH-1:0] fourth_data;
  logic [WIDTH-1:0] head_after;
  logic [WIDTH-1:0] next_after;

  // storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    dwt_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_index == INDEX'(i)),
      .test_enable(scan_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    if (i % 2 == 0) begin : g_even
      assign even_entry[i / 2] = value;
    end else begin : g_odd
      assign odd_entry[i / 2] = value;
    end
  end

  // The two oldest entries are copied into output registers, so the reader sees no read
  // multiplexer. Storage is read at the third and fourth entries, one from the even entries
  // and one from the odd, and a push that becomes one of the two oldest goes straight to an
  // output register. The row selects and the third entry's parity are registers, worked out a
  // cycle ahead, so that no multiplexer sits in front of the read and the flow's register
  // cloning can split their loads. Each side is read as an AND-OR of decoded rows, because
  // written as an index it is synthesised as multiplexer trees whose low row bits each load
  // over a thousand selects.
  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int row = 0; row < HALF; row++) begin
      even_data |= even_entry[row] & {WIDTH{even_row == (INDEX - 1)'(row)}};
      odd_data |= odd_entry[row] & {WIDTH{odd_row == (INDEX - 1)'(row)}};
    end
  end

  assign third_data = third_odd ? odd_data : even_data;
  assign fourth_data = third_odd ? even_data : odd_data;
  assign taken = pop && pop_valid ? (pop_next && next_valid ? 2'd2 : 2'd1) : 2'd0;

  // Everything that depends on the count is worked out from the register alone, and the
  // entries taken in this cycle, which the reader decides late, only select among the results.
  logic [3:0]       count_above;
  logic [INDEX:0]   count_up;
  logic [INDEX:0]   count_down;
  logic [INDEX:0]   count_down2;
  logic [INDEX-2:0] even_step;
  logic [INDEX-2:0] odd_step;
  logic [INDEX:0]   due_up;
  logic [INDEX:0]   due_down;

  for (genvar k = 0; k < 4; k++) begin : g_above
    assign count_above[k] = count > (INDEX + 1)'(k);
  end

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign count_down2 = count - (INDEX + 1)'(2);
  assign even_step = next_row(even_row);
  assign odd_step = next_row(odd_row);
  assign due_up = credits_due + 1'b1;
  assign due_down = credits_due - 1'b1;

  always_comb begin
    case (taken)
      2'd0: head_after = pop_data;
      2'd1: head_after = next_data;
      default: head_after = third_data;
    endcase
    if (!count_above[taken]) begin
      head_after = push_data;
    end

    case (taken)
      2'd0: next_after = next_data;
      2'd1: next_after = third_data;
      default: next_after = fourth_data;
    endcase
    if (!count_above[taken + 1'b1]) begin
      next_after = push_data;
    end
  end

  always_ff @(posedge clk) begin
    pop_data <= head_after;
    next_data <= next_after;
  end

  // pointers
  // The fourth entry follows the third, so one pop moves the row on the third entry's side
  // and flips the parity, and two pops move both rows. The writer holds a credit for every
  // push, so a full fifo is never pushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      even_row <= (INDEX - 1)'(1);
      odd_row <= (INDEX - 1)'(1);
      third_odd <= 1'b0;
      count <= '0;
      pop_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (push) begin
        write_index <= advance(write_index, 2'd1);
      end
      case (taken)
        2'd0: begin
          count <= push ? count_up : count;
          pop_valid <= push || count_above[0];
          next_valid <= push ? count_above[0] : count_above[1];
        end
        2'd1: begin
          if (third_odd) begin
            odd_row <= odd_step;
          end else begin
            even_row <= even_step;
          end
          third_odd <= !third_odd;
          count <= push ? count : count_down;
          pop_valid <= push ? count_above[0] : count_above[1];
          next_valid <= push ? count_above[1] : count_above[2];
        end
        default: begin
          even_row <= even_step;
          odd_row <= odd_step;
          count <= push ? count_down : count_down2;
          pop_valid <= push ? count_above[1] : count_above[2];
          next_valid <= push ? count_above[2] : count_above[3];
        end
      endcase
    end
  end

  // credits leave one a cycle, so two entries freed together leave one credit due
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_due <= '0;
      credit <= 1'b0;
    end else begin
      case (taken)
        2'd0: credits_due <= credits_due != '0 ? due_down : credits_due;
        2'd1: credits_due <= credits_due;
        default: credits_due <= due_up;
      endcase
      credit <= credits_due != '0 || taken != '0;
    end
  end

endmodule
