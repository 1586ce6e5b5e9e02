module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // The kit's model, with faults that the testbench can switch on for this instance. Coupling
  // sets bit 31 of word 0x123 when a write takes bit 31 of word 0x040 from 1 to 0, which only a
  // down element followed by a read finds. Bridge stores in bit 16 the value written to bit 0,
  // which only the 0x0000ffff background finds.
  localparam logic [8:0] AGGRESSOR = 9'h040;
  localparam logic [8:0] VICTIM = 9'h123;
  localparam int CELL = 31;

  int slot = -1;

  initial begin
    slot = saft_fault::place($sformatf("%m"));
  end

  saft_fault::kind_t kind;

  always_comb begin
    kind = saft_fault::NONE;
    if (slot >= 0) begin
      kind = saft_fault::kind[slot];
    end
  end

  function automatic logic [31:0] stored(input logic [31:0] data, input saft_fault::kind_t fault);
    return (fault == saft_fault::BRIDGE) ? {data[31:17], data[0], data[15:0]} : data;
  endfunction

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (stored(A_DIN, kind)),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (stored(A_BIST_DIN, kind)),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (stored(B_DIN, kind)),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (B_DOUT),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (stored(B_BIST_DIN, kind)),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // each port as the core selects it
  logic        a_clk;
  logic        a_write;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_clk;
  logic        b_write;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_write = A_BIST_EN ? (A_BIST_MEN && A_BIST_WEN) : (A_MEN && A_WEN);
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_write = B_BIST_EN ? (B_BIST_MEN && B_BIST_WEN) : (B_MEN && B_WEN);
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // the core writes its array with nonblocking assignments, so the old aggressor bit is read here
  always @(posedge a_clk) begin
    if (kind == saft_fault::COUPLING && a_write && a_addr == AGGRESSOR && a_bm[CELL]
        && u_core.mem_arr[AGGRESSOR][CELL] && !a_din[CELL]) begin
      u_core.mem_arr[VICTIM][CELL] <= 1'b1;
    end
  end

  always @(posedge b_clk) begin
    if (kind == saft_fault::COUPLING && b_write && b_addr == AGGRESSOR && b_bm[CELL]
        && u_core.mem_arr[AGGRESSOR][CELL] && !b_din[CELL]) begin
      u_core.mem_arr[VICTIM][CELL] <= 1'b1;
    end
  end

  // a readout reads addresses {e, 0} to {e, 15} at consecutive edges, which slot reads never do
  int run = 0;
  real run_ns = 0.0;
  logic [8:0] run_addr = '0;
  logic enable_before = 1'b0;

  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN && A_REN) begin
      if (A_ADDR[3:0] == 4'd0) begin
        run = 1;
        run_ns = $realtime;
      end else if (run > 0 && A_ADDR == run_addr + 9'd1) begin
        run++;
      end else begin
        run = 0;
      end
      run_addr = A_ADDR;
      if (run == 16 && slot >= 0 && slot % 5 == 0) begin
        saft_pins::readout_ns[slot / 5].push_back(run_ns);
      end
    end else begin
      run = 0;
    end
    if (A_BIST_EN && !enable_before && slot >= 0) begin
      saft_pins::bist_enable_ns[slot] = $realtime;
    end
    enable_before = A_BIST_EN;
  end

endmodule
