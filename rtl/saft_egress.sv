module saft_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       readout_valid,
  input  logic [3:0][63:0] readout_data,
  output logic             east_valid,
  output logic [63:0]      east_data
);

  // spine stage beside each partition, readout edge 3
  logic [3:0]       side_valid;
  logic [3:0][63:0] side_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= 4'd0;
    end else begin
      side_valid <= readout_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_side
    logic        side_clk;
    logic [63:0] data;

    saft_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (readout_valid[p]),
      .test_enable (test_enable),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      data <= readout_data[p];
    end

    assign side_data[p] = data;
  end

  // merge, readout edge 4; the sequencer never overlaps two partitions' beats
  logic        merge_valid;
  logic [63:0] merge_data;
  logic [63:0] merge_next;
  logic        merge_clk;

  always_comb begin
    merge_next = 64'd0;
    for (int p = 0; p < 4; p++) begin
      merge_next = merge_next | (side_data[p] & {64{side_valid[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= (side_valid != 4'd0);
    end
  end

  saft_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (side_valid != 4'd0),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merge_next;
  end

  // east output register, readout edge 5
  logic east_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= merge_valid;
    end
  end

  saft_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= merge_data;
  end

  // every beat leaves east exactly three edges after the partition's south register;
  // written without implication so that every simulator of the project reads it, and held
  // off until three edges have passed out of reset, so that no history comes from before it
  for (genvar p = 0; p < 4; p++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3))
      || !$past(readout_valid[p], 3) || (east_valid && (east_data == $past(readout_data[p], 3))));
  end

  assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)) || !east_valid || ($past(readout_valid, 3) != 4'd0));

endmodule
