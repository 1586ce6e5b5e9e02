module saft_sync_catch (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  // A high input sets the first stage at once and holds it until an edge samples the input low,
  // so a pulse that no edge sees, or one while the clock is stopped, still comes through. The
  // two stages after it resolve both edges.
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or posedge async_in) begin
    if (async_in) begin
      stage1 <= 1'b1;
    end else begin
      stage1 <= async_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign sync_out = stage3;

endmodule
