// ============================================================================
// ceq_mbist.sv
// March C- controller for all ten macros
// ============================================================================

module ceq_mbist (
  input  logic       clk,
  input  logic       rst,

  input  logic       mbist_start,
  input  logic       between_bursts,
  output logic       mbist_busy,
  output logic       mbist_done,
  output logic       mbist_fail,

  output logic       bist_enable,
  output logic       bist_write,
  output logic       bist_read,
  output logic [8:0] bist_address,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  input  logic [9:0] bist_mismatch
);

  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Start request
  logic start_level;
  logic start_previous;
  logic request;
  logic pending;

  ceq_sync start_sync (
    .clk (clk),
    .d   (mbist_start),
    .q   (start_level)
  );

  // A start held high through reset is not taken as a request
  always_ff @(posedge clk) begin
    if (rst) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_level;
    end
  end

  assign request = start_level & ~start_previous;

  // March sequence
  logic       running;
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic [1:0] tail;
  logic       found;
  logic       descending;
  logic       two_operations;
  logic       read_value;
  logic       element_end;
  logic       last_mismatch;

  assign descending     = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign read_value     = element == 3'd2 || element == 3'd4;
  assign element_end    = descending ? address == 9'd0 : address == 9'd511;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= 1'b0;
      running    <= 1'b0;
      tail       <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (request && !mbist_busy) begin
        pending    <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end

      if (pending && between_bursts) begin
        pending <= 1'b0;
        running <= 1'b1;
      end

      if (running && element == LAST_ELEMENT && element_end) begin
        running <= 1'b0;
        tail    <= 2'd3;
      end

      if (tail != 2'd0) begin
        tail <= tail - 2'd1;
        if (tail == 2'd1) begin
          mbist_done <= 1'b1;
          mbist_fail <= found | last_mismatch;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      element <= '0;
      second  <= 1'b0;
      address <= '0;
    end else if (two_operations && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (element_end) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      end else if (descending) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  assign mbist_busy   = running | (tail != 2'd0);
  assign bist_enable  = running;
  assign bist_write   = running & (element == 3'd0 || second);
  assign bist_read    = running & ~(element == 3'd0 || second);
  assign bist_address = address;
  assign bist_data    = element != 3'd0 && !read_value;

  // Read data reaches the bank ports' capture registers two cycles after the
  // read, and their compare flags one cycle later
  logic [2:0] check_pipe;
  logic [1:0] expect_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[1:0], bist_read};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[0], read_value};
  end

  assign bist_check  = check_pipe[1];
  assign bist_expect = expect_pipe[1];

  // The compare flags of the march's last read arrive in the cycle that
  // takes the result, one cycle before found can hold them, so they reach
  // mbist_fail directly.
  assign last_mismatch = check_pipe[2] & (|bist_mismatch);

  always_ff @(posedge clk) begin
    if (pending && between_bursts) begin
      found <= 1'b0;
    end else if (check_pipe[2] && bist_mismatch != 10'd0) begin
      found <= 1'b1;
    end
  end

endmodule
