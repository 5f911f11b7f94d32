// ============================================================================
// ceq_pilot_extract.sv
// Pilot bank read-modify-write and change-power code
// ============================================================================

module ceq_pilot_extract
  import ceq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Stage-3 carrier
  input  logic             s3_valid,
  input  logic             s3_first,
  input  logic [2:0]       s3_class,
  input  logic [23:0]      s3_pilot,
  input  logic [1:0]       s3_mode,
  input  logic [1:0]       s3_phase,
  input  logic             s3_bank_we,
  input  logic             s3_first_write,

  // Bank ports, client 0
  output logic [3:0]       c0_req,
  output logic             c0_we,
  output logic [8:0]       c0_addr,
  output logic [31:0]      c0_wdata,
  input  logic [3:0][31:0] bank_rdata,

  // Interpolator
  output logic [3:0]       c0_next,
  output logic             code_valid,
  output logic             code_first_word,
  output logic [1:0]       code_phase,
  output logic [7:0]       code
);

  // --------------------------------------------------------------------------
  // Pilot address
  // --------------------------------------------------------------------------

  logic       pilot;
  logic [8:0] word;
  logic [8:0] word_count;
  logic [8:0] word_last;

  assign pilot = s3_valid && s3_class == CLASS_SP;
  assign word = s3_first ? 9'd0 : word_count;
  assign word_last = grid_last_of(s3_mode)[10:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else if (s3_valid) begin
      word_count <= pilot && word != word_last ? word + 9'd1 : word;
    end
  end

  // --------------------------------------------------------------------------
  // Operation slots
  // --------------------------------------------------------------------------

  // Two pilots can be in flight only across a symbol boundary, so two slots
  // hold what the pipeline needs at its write.
  logic [1:0][23:0] slot_pilot;
  logic [1:0][8:0]  slot_word;
  logic [1:0][1:0]  slot_bank;
  logic [1:0]       slot_write;
  logic [1:0]       slot_zero;
  logic             slot_next;
  logic             read_now;

  assign read_now = pilot && s3_bank_we && !s3_first_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_next <= 1'b0;
    end else if (pilot) begin
      slot_next <= !slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot) begin
      slot_pilot[slot_next] <= s3_pilot;
      slot_word[slot_next] <= word;
      slot_bank[slot_next] <= s3_phase;
      slot_write[slot_next] <= s3_bank_we;
      slot_zero[slot_next] <= s3_first_write || !s3_bank_we;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Stage n holds a pilot n cycles after its stage-3 cycle. The read is
  // requested in stage 1, its data is there in stage 3, and the code is
  // encoded in stage 6 and written in the cycle after.
  logic [6:1] stage_valid;
  logic [6:1] stage_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], pilot};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[5:1], slot_next};
  end

  // --------------------------------------------------------------------------
  // Change power
  // --------------------------------------------------------------------------

  logic [1:0]         read_bank;
  logic [23:0]        previous;
  logic [23:0]        current;
  logic signed [12:0] change_real;
  logic signed [12:0] change_imag;
  logic [23:0]        power_real;
  logic [23:0]        power_imag;
  logic [24:0]        power;

  always_ff @(posedge clk) begin
    read_bank <= slot_bank[stage_slot[2]];
    current <= slot_pilot[stage_slot[2]];
  end

  assign previous = bank_rdata[read_bank][23:0];

  always_ff @(posedge clk) begin
    change_real <= $signed({current[11], current[11:0]}) - $signed({previous[11], previous[11:0]});
    change_imag <= $signed({current[23], current[23:12]}) - $signed({previous[23], previous[23:12]});
  end

  always_ff @(posedge clk) begin
    power_real <= 24'(change_real * change_real);
    power_imag <= 24'(change_imag * change_imag);
  end

  always_ff @(posedge clk) begin
    power <= 25'(power_real) + 25'(power_imag);
  end

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  // A write and a read of one cycle meet only if a phase jump puts two
  // pilots of bank p two to six cycles apart without a first write. The
  // write is kept and the read is lost.
  logic       write_now;
  logic [7:0] code_now;

  assign write_now = stage_valid[6] && slot_write[stage_slot[6]];
  assign code_now = slot_zero[stage_slot[6]] ? 8'd0 : power_code(power);

  always_comb begin
    c0_next = '0;
    if (write_now) begin
      c0_next[slot_bank[stage_slot[6]]] = 1'b1;
    end else if (read_now) begin
      c0_next[s3_phase] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_req <= '0;
      c0_we <= 1'b0;
    end else begin
      c0_req <= c0_next;
      c0_we <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      c0_addr <= slot_word[stage_slot[6]];
      c0_wdata <= {code_now, slot_pilot[stage_slot[6]]};
    end else if (read_now) begin
      c0_addr <= word;
    end
  end

  // --------------------------------------------------------------------------
  // Code to the interpolator
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= stage_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    code <= code_now;
    code_first_word <= slot_word[stage_slot[6]] == 9'd0;
    code_phase <= slot_bank[stage_slot[6]];
  end

endmodule
