module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // The kit's model, with faults that the testbench can switch on for this instance. Coupling
  // sets bit 63 of word 0x123 when a write takes bit 63 of word 0x040 from 1 to 0, which only a
  // down element followed by a read finds. Bridge stores in bit 16 the value written to bit 0,
  // which only the 0x0000ffff0000ffff background finds.
  localparam logic [8:0] AGGRESSOR = 9'h040;
  localparam logic [8:0] VICTIM = 9'h123;
  localparam int CELL = 63;

  int slot = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    slot = saft_fault::place(path);
  end

  saft_fault::kind_t kind;

  always_comb begin
    kind = saft_fault::NONE;
    if (slot >= 0) begin
      kind = saft_fault::kind[slot];
    end
  end

  function automatic logic [63:0] stored(input logic [63:0] data, input saft_fault::kind_t fault);
    return (fault == saft_fault::BRIDGE) ? {data[63:17], data[0], data[15:0]} : data;
  endfunction

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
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
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // the port as the core selects it
  logic        a_clk;
  logic        a_write;
  logic [8:0]  a_addr;
  logic [63:0] a_din;
  logic [63:0] a_bm;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_write = A_BIST_EN ? (A_BIST_MEN && A_BIST_WEN) : (A_MEN && A_WEN);
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // the core writes its array with nonblocking assignments, so the old aggressor bit is read here
  always @(posedge a_clk) begin
    if (kind == saft_fault::COUPLING && a_write && a_addr == AGGRESSOR && a_bm[CELL]
        && u_core.memory[AGGRESSOR][CELL] && !a_din[CELL]) begin
      u_core.memory[VICTIM][CELL] <= 1'b1;
    end
  end

  // A sweep reads the table once every two cycles and leaves the cycles between to writes, so
  // the macro never reads at two edges in a row. A write with A_REN high also reads.
  logic read_before = 1'b0;
  logic enable_before = 1'b0;
  int edges = 0;
  real rise_ns = 0.0;

  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN && A_REN && read_before) begin
      saft_pins::fail($sformatf("%m reads at two edges in a row (A_WEN %b), but a sweep reads the table once every two cycles", A_WEN));
    end
    read_before = !A_BIST_EN && A_MEN && A_REN;
    if (A_BIST_EN && !enable_before && slot >= 0) begin
      saft_pins::bist_enable_ns[slot] = $realtime;
    end
    enable_before = A_BIST_EN;
    edges++;
    rise_ns = $realtime;
  end

  // A_MEN, A_WEN and A_REN may change only at a rising A_CLK edge, also when the core reset is
  // asserted between edges. A change can be seen before or after the edge in its time step, so
  // each is judged at the next falling edge. The first eight edges are left to reset a random
  // start.
  real change_ns[$];

  always @(A_MEN or A_WEN or A_REN) begin
    if (edges >= 8) begin
      change_ns.push_back($realtime);
    end
    if (slot >= 0) begin
      saft_pins::table_enables[slot / 5] = {A_MEN, A_WEN, A_REN};
    end
  end

  always @(negedge A_CLK) begin
    foreach (change_ns[index]) begin
      if (change_ns[index] != rise_ns) begin
        saft_pins::fail($sformatf("%s A_MEN, A_WEN or A_REN changed at %0.3f ns, between rising A_CLK edges, to %b %b %b",
                                  path, change_ns[index], A_MEN, A_WEN, A_REN));
      end
    end
    change_ns.delete();
  end

endmodule
