// ============================================================================
// ceq_bank_port.sv
// Macro arbitration, read capture and BIST compare
// ============================================================================

module ceq_bank_port #(
  parameter int WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  c0_req,
  input  logic                  c0_we,
  input  logic [8:0]            c0_addr,
  input  logic [WIDTH-1:0]      c0_wdata,

  input  logic                  c1_req,
  input  logic [8:0]            c1_addr,

  input  logic                  c2_req,
  input  logic                  c2_we,
  input  logic [8:0]            c2_addr,
  input  logic [WIDTH-1:0]      c2_wdata,
  input  logic [WIDTH/32-1:0]   c2_wmask,
  output logic                  c2_gnt,

  output logic [WIDTH-1:0]      rdata,

  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [8:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic                  bist_mismatch
);

  localparam int HALVES = WIDTH / 32;

  logic                  enable;
  logic                  write;
  logic [8:0]            address;
  logic [WIDTH-1:0]      wdata;
  logic [HALVES-1:0]     wmask;
  logic [WIDTH-1:0]      dout;

  // Fixed priority c0 > c1 > c2
  assign c2_gnt = c2_req & ~c0_req & ~c1_req;
  assign enable = c0_req | c1_req | c2_req;

  always_comb begin
    if (c0_req) begin
      write   = c0_we;
      address = c0_addr;
      wdata   = c0_wdata;
      wmask   = {HALVES{1'b1}};
    end else if (c1_req) begin
      write   = 1'b0;
      address = c1_addr;
      wdata   = c2_wdata;
      wmask   = {HALVES{1'b1}};
    end else begin
      write   = c2_we;
      address = c2_addr;
      wdata   = c2_wdata;
      wmask   = c2_wmask;
    end
  end

  // Macro
  generate
    if (WIDTH == 64) begin : g_work
      ceq_sram_512x64 sram (
        .clk          (clk),
        .enable       (enable),
        .write        (write),
        .read         (~write),
        .address      (address),
        .wdata        (wdata),
        .wmask        (wmask),
        .rdata        (dout),
        .bist_enable  (bist_enable),
        .bist_men     (bist_write | bist_read),
        .bist_wen     (bist_write),
        .bist_ren     (bist_read),
        .bist_address (bist_address),
        .bist_wdata   ({WIDTH{bist_data}}),
        .bist_mask    ({WIDTH{1'b1}})
      );
    end else begin : g_pilot
      // A one-bit mask on a 32-bit bank gates the client 2 write
      ceq_sram_512x32 sram (
        .clk          (clk),
        .enable       (enable),
        .write        (write & wmask[0]),
        .read         (~write),
        .address      (address),
        .wdata        (wdata),
        .rdata        (dout),
        .bist_enable  (bist_enable),
        .bist_men     (bist_write | bist_read),
        .bist_wen     (bist_write),
        .bist_ren     (bist_read),
        .bist_address (bist_address),
        .bist_wdata   ({WIDTH{bist_data}}),
        .bist_mask    ({WIDTH{1'b1}})
      );
    end
  endgenerate

  // Read capture, straight from the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // BIST compare against a solid background
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_check & (rdata != {WIDTH{bist_expect}});
  end

  // Client contract
  // Simulation checks from the first reset on, because a random start can
  // raise both requests before the reset has passed the synchronizer.
  // Synthesis reads the check as before, since any change to it reorders the
  // mapped netlist.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(c0_req && c1_req));
    end
  end
`else
  initial begin
    do @(posedge clk); while (rst !== 1'b1);
    forever @(posedge clk) begin
      if (!rst) begin
        assert (!(c0_req && c1_req));
      end
    end
  end
`endif

endmodule
