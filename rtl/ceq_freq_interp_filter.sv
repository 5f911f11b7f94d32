// ============================================================================
// ceq_freq_interp_filter.sv
// Interpolator filter, one complex estimate per two cycles
// ============================================================================

module ceq_freq_interp_filter #(
  parameter int TAPS = 6
) (
  input  logic                   clk,
  input  logic [TAPS-1:0][23:0]  window,
  input  logic [1:0]             filter,
  input  logic [1:0]             phase,
  input  logic                   half,
  output logic [23:0]            estimate
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PRODUCTS = 2 * TAPS;
  localparam int DIGITS   = 4;

  // Narrowest signed width that holds every cR, cI and -cI of the table
  function automatic int coefficient_bits();
    int width;
    logic [23:0] word;
    int values [3];
    width = 2;
    for (int f = 0; f < 4; f++) begin
      for (int r = 0; r < 3; r++) begin
        for (int i = 0; i < TAPS; i++) begin
          word = ceq_interp_coef_pkg::interp_coef(TAPS, f, r, i);
          values[0] = int'($signed(word[11:0]));
          values[1] = int'($signed(word[23:12]));
          values[2] = -values[1];
          for (int v = 0; v < 3; v++) begin
            while (values[v] < -(1 <<< (width - 1)) || values[v] >= (1 <<< (width - 1))) width++;
          end
        end
      end
    end
    return width;
  endfunction

  localparam int CB    = coefficient_bits();
  localparam int MB    = CB + 2;
  localparam int WIDTH = CB + 12 + $clog2(PRODUCTS);
  localparam int ROWS  = PRODUCTS * (DIGITS + 1) + 1;
  localparam int ENTRY = 2 * (CB + MB);

  // --------------------------------------------------------------------------
  // Coefficient table
  // --------------------------------------------------------------------------

  // Each entry holds, per tap, the multiplier of the real data part and of the
  // imaginary data part together with three times each. The real half
  // multiplies by (cR, -cI), the imaginary half by (cI, cR).
  typedef logic [TAPS-1:0][ENTRY-1:0] table_entry_t;

  function automatic table_entry_t table_entry(int f, int r, int h);
    table_entry_t entry;
    logic [23:0] word;
    logic signed [MB-1:0] real_coef;
    logic signed [MB-1:0] imag_coef;
    logic signed [MB-1:0] first;
    logic signed [MB-1:0] second;
    for (int i = 0; i < TAPS; i++) begin
      word = ceq_interp_coef_pkg::interp_coef(TAPS, f, r, i);
      real_coef = MB'($signed(word[11:0]));
      imag_coef = MB'($signed(word[23:12]));
      first = h == 0 ? real_coef : imag_coef;
      second = h == 0 ? -imag_coef : real_coef;
      entry[i] = {MB'(first * 3), CB'(first), MB'(second * 3), CB'(second)};
    end
    return entry;
  endfunction

  typedef logic [31:0][TAPS-1:0][ENTRY-1:0] table_t;

  // Phase 3 never occurs and repeats phase 0 to keep the decode small
  function automatic table_t coefficient_table();
    table_t result;
    for (int f = 0; f < 4; f++) begin
      for (int r = 0; r < 4; r++) begin
        for (int h = 0; h < 2; h++) begin
          result[f * 8 + r * 2 + h] = table_entry(f, r == 3 ? 0 : r, h);
        end
      end
    end
    return result;
  endfunction

  localparam table_t TABLE = coefficient_table();

  // --------------------------------------------------------------------------
  // Constant row
  // --------------------------------------------------------------------------

  // Sign bits of the partial products are inverted, and this row adds the
  // matching correction together with the rounding half of round_10.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] sum;
    sum = WIDTH'(512);
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int j = 0; j < DIGITS; j++) begin
        sum = sum - (WIDTH'(1) << (MB - 1 + 3 * j));
      end
    end
    return sum;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_row();

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // The table is read one cycle ahead of the window that it multiplies
  table_entry_t coefficients;
  logic [WIDTH-1:0] rows [ROWS];

  always_ff @(posedge clk) begin
    coefficients <= TABLE[{filter, phase, half}];
  end

  // Radix-8 Booth digits of the data select one, two, three or four times
  // the coefficient.
  always_comb begin
    logic [12:0] data;
    logic [CB-1:0] single;
    logic [MB-1:0] triple;
    logic [MB-1:0] multiple;
    logic [3:0] bits;
    logic [WIDTH-1:0] negations;
    logic negative;
    logic [2:0] magnitude;
    for (int p = 0; p < PRODUCTS; p++) begin
      data = p % 2 == 0 ? {window[p / 2][11:0], 1'b0} : {window[p / 2][23:12], 1'b0};
      if (p % 2 == 0) begin
        single = coefficients[p / 2][2*CB+MB-1:CB+MB];
        triple = coefficients[p / 2][ENTRY-1:2*CB+MB];
      end else begin
        single = coefficients[p / 2][CB-1:0];
        triple = coefficients[p / 2][MB+CB-1:CB];
      end
      negations = '0;
      for (int j = 0; j < DIGITS; j++) begin
        bits = data[3*j+:4];
        negative = bits[3];
        case (bits)
          4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = 3'd1;
          4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = 3'd2;
          4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = 3'd3;
          4'b0111, 4'b1000:                   magnitude = 3'd4;
          default:                            magnitude = 3'd0;
        endcase
        case (magnitude)
          3'd1:    multiple = {{2{single[CB-1]}}, single};
          3'd2:    multiple = {single[CB-1], single, 1'b0};
          3'd3:    multiple = triple;
          3'd4:    multiple = {single, 2'b00};
          default: multiple = '0;
        endcase
        multiple = multiple ^ {MB{negative}};
        rows[j * PRODUCTS + p] = WIDTH'({~multiple[MB-1], multiple[MB-2:0]}) << (3 * j);
        negations[3 * j] = negative;
      end
      rows[DIGITS * PRODUCTS + p] = negations;
    end
    rows[ROWS-1] = CONSTANT;
  end

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  function automatic int rows_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int l = 0; l < levels; l++) remaining = 2 * (remaining / 3) + remaining % 3;
    return remaining;
  endfunction

  function automatic int levels_to_two(int count);
    int remaining;
    int levels;
    remaining = count;
    levels = 0;
    while (remaining > 2) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS        = levels_to_two(ROWS);
  localparam int SECOND_LEVELS = 5;
  localparam int FIRST_LEVELS  = LEVELS - SECOND_LEVELS;
  localparam int MIDDLE_ROWS   = rows_after(ROWS, FIRST_LEVELS);

  logic [WIDTH-1:0] first_tree [FIRST_LEVELS+1][ROWS];
  logic [WIDTH-1:0] middle [MIDDLE_ROWS];
  logic [WIDTH-1:0] second_tree [SECOND_LEVELS+1][MIDDLE_ROWS];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_comb begin
    int count;
    first_tree[0] = rows;
    count = ROWS;
    for (int l = 0; l < FIRST_LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) first_tree[l+1][r] = '0;
      for (int t = 0; t < count / 3; t++) begin
        first_tree[l+1][2*t] = first_tree[l][3*t] ^ first_tree[l][3*t+1] ^ first_tree[l][3*t+2];
        first_tree[l+1][2*t+1] = ((first_tree[l][3*t] & first_tree[l][3*t+1])
                                 | (first_tree[l][3*t] & first_tree[l][3*t+2])
                                 | (first_tree[l][3*t+1] & first_tree[l][3*t+2])) << 1;
      end
      for (int r = 3 * (count / 3); r < count; r++) first_tree[l+1][r - count / 3] = first_tree[l][r];
      count = 2 * (count / 3) + count % 3;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < MIDDLE_ROWS; r++) middle[r] <= first_tree[FIRST_LEVELS][r];
  end

  always_comb begin
    int count;
    second_tree[0] = middle;
    count = MIDDLE_ROWS;
    for (int l = 0; l < SECOND_LEVELS; l++) begin
      for (int r = 0; r < MIDDLE_ROWS; r++) second_tree[l+1][r] = '0;
      for (int t = 0; t < count / 3; t++) begin
        second_tree[l+1][2*t] = second_tree[l][3*t] ^ second_tree[l][3*t+1] ^ second_tree[l][3*t+2];
        second_tree[l+1][2*t+1] = ((second_tree[l][3*t] & second_tree[l][3*t+1])
                                  | (second_tree[l][3*t] & second_tree[l][3*t+2])
                                  | (second_tree[l][3*t+1] & second_tree[l][3*t+2])) << 1;
      end
      for (int r = 3 * (count / 3); r < count; r++) second_tree[l+1][r - count / 3] = second_tree[l][r];
      count = 2 * (count / 3) + count % 3;
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= second_tree[SECOND_LEVELS][0];
    carry_row <= second_tree[SECOND_LEVELS][1];
  end

  // --------------------------------------------------------------------------
  // Final sum, round and saturate
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] total;
  logic [11:0] saturated;

  assign total = sum_row + carry_row;

  always_comb begin
    if (total[WIDTH-1:21] == '0 || total[WIDTH-1:21] == '1) saturated = total[21:10];
    else saturated = total[WIDTH-1] ? 12'h800 : 12'h7ff;
  end

  always_ff @(posedge clk) begin
    estimate[11:0] <= estimate[23:12];
    estimate[23:12] <= saturated;
  end

endmodule
