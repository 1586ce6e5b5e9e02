module saft_mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             bist_en,
  input  logic             a_men,
  input  logic             b_men,
  input  logic             wen,
  input  logic             ren,
  input  logic [8:0]       addr,
  input  logic [2:0]       background,
  input  logic             invert,

  output logic             pin_bist_en,
  output logic             pin_a_men,
  output logic             pin_b_men,
  output logic             pin_wen,
  output logic             pin_ren,
  output logic [8:0]       pin_addr,
  output logic [WIDTH-1:0] pin_din,
  output logic [WIDTH-1:0] pin_bm,

  input  logic [WIDTH-1:0] a_word,
  input  logic [WIDTH-1:0] b_word,
  output logic             fail
);

  // word-oriented backgrounds after "Research and Application of Verification Methods
  // for Static Random Access Memory for Space Use", section 4.2, table 6
  function automatic logic [WIDTH-1:0] pattern(input logic [2:0] index, input logic flip);
    logic [63:0] word;

    case (index)
      3'd0: word = 64'h0000_0000_0000_0000;
      3'd1: word = 64'h5555_5555_5555_5555;
      3'd2: word = 64'h3333_3333_3333_3333;
      3'd3: word = 64'h0f0f_0f0f_0f0f_0f0f;
      3'd4: word = 64'h00ff_00ff_00ff_00ff;
      3'd5: word = 64'h0000_ffff_0000_ffff;
      default: word = 64'h0000_0000_ffff_ffff;
    endcase
    pattern = word[WIDTH-1:0] ^ {WIDTH{flip}};
  endfunction

  // The clock runs from the command's bist_en until the collar has followed it down, and
  // throughout reset. A reset that is already low at power-up gives these registers no edge
  // in a two-state simulation, so without the clock a random MEN would meet the next bist_en.
  logic collar_clk;

  saft_clock_gate u_gate (
    .clk         (clk),
    .enable      (bist_en | pin_bist_en | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (collar_clk)
  );

  // command registers beside the macro
  logic [2:0] pin_background;
  logic       pin_invert;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_bist_en <= 1'b0;
      pin_a_men <= 1'b0;
      pin_b_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
    end else begin
      pin_bist_en <= bist_en;
      pin_a_men <= a_men;
      pin_b_men <= b_men;
      pin_wen <= wen;
      pin_ren <= ren;
    end
  end

  always_ff @(posedge collar_clk) begin
    pin_addr <= addr;
    pin_background <= background;
    pin_invert <= invert;
  end

  assign pin_din = pattern(pin_background, pin_invert);
  assign pin_bm = '1;

  // compare two edges after the read, when the wrapper has captured the word
  logic       check_a;
  logic       check_b;
  logic       compare_a;
  logic       compare_b;
  logic [2:0] check_background;
  logic [2:0] compare_background;
  logic       check_invert;
  logic       compare_invert;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
      compare_a <= 1'b0;
      compare_b <= 1'b0;
    end else begin
      check_a <= pin_a_men && pin_ren;
      check_b <= pin_b_men && pin_ren;
      compare_a <= check_a;
      compare_b <= check_b;
    end
  end

  always_ff @(posedge collar_clk) begin
    check_background <= pin_background;
    check_invert <= pin_invert;
    compare_background <= check_background;
    compare_invert <= check_invert;
  end

  logic [WIDTH-1:0] expected;
  logic             mismatch;

  assign expected = pattern(compare_background, compare_invert);
  assign mismatch = (compare_a && a_word != expected) || (compare_b && b_word != expected);

  // cleared as the run enters, held after it for the engine to collect
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_en && !pin_bist_en) begin
      fail <= 1'b0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
