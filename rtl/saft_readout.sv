module saft_readout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [4:0]  start_entry,

  input  logic        sweep_start,
  input  logic [4:0]  sweep_entry,
  input  logic [5:0]  sweep_retire,
  input  logic        sweep_load,
  input  logic        column_written,
  input  logic [4:0]  column_written_entry,
  input  logic        bist_active,

  output logic [31:0] pending,
  output logic [31:0] fresh,
  output logic        pause,
  output logic        busy,

  output logic        read,
  output logic [8:0]  read_addr,
  input  logic [31:0] bank0_word,
  input  logic [31:0] bank1_word,

  output logic        readout_valid,
  output logic [63:0] readout_data
);

  logic [4:0] step;
  logic [4:0] entry;
  logic       zero;
  logic [3:0] beat;
  logic       beat_valid;
  logic       beat_zero;
  logic       data_valid;
  logic       data_zero;
  logic       finish;

  // step counts the edges since the start was registered
  assign finish = step == 5'd18;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (start) begin
      step <= 5'd1;
    end else if (finish) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry <= start_entry;
      zero <= fresh[start_entry];
    end
  end

  // the banks sample beat addresses 0 to 15 at steps 3 to 18
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
    end else begin
      read <= step == 5'd2 || (read && !finish);
    end
  end

  always_ff @(posedge clk) begin
    beat <= (step == 5'd2) ? 4'd0 : beat + 4'd1;
  end

  assign read_addr = {entry, beat};

  // slot reads stop for the edges that carry readout addresses
  assign pause = start || (step != 5'd0 && step <= 5'd15);
  assign busy = step != 5'd0 || beat_valid || data_valid;

  // beats leave two edges after their address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      data_valid <= 1'b0;
      readout_valid <= 1'b0;
      readout_data <= 64'd0;
    end else begin
      beat_valid <= read;
      data_valid <= beat_valid;
      readout_valid <= data_valid;
      readout_data <= (data_valid && !data_zero) ? {bank1_word, bank0_word} : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    beat_zero <= zero;
    data_zero <= beat_zero;
  end

  // entries retired by a sweep are the last n of its order
  logic [31:0] retire_mask;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic [4:0] position;
      position = 5'(e) - sweep_entry;
      retire_mask[e] = {1'b0, position} + sweep_retire >= 6'd32;
    end
  end

  logic [31:0] pending_next;
  logic [31:0] fresh_next;

  always_comb begin
    pending_next = pending;
    if (finish) begin
      pending_next[entry] = 1'b0;
    end
    if (sweep_start) begin
      pending_next = pending_next | retire_mask;
    end
    if (bist_active) begin
      pending_next = 32'd0;
    end
  end

  always_comb begin
    fresh_next = fresh;
    if (column_written) begin
      fresh_next[column_written_entry] = 1'b0;
    end
    if (finish) begin
      fresh_next[entry] = 1'b1;
    end
    if ((sweep_start && sweep_load) || bist_active) begin
      fresh_next = 32'hffff_ffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 32'd0;
      fresh <= 32'hffff_ffff;
    end else begin
      pending <= pending_next;
      fresh <= fresh_next;
    end
  end

  // readout edge 0 is the edge at which the banks sample the first address
  logic first_beat;

  assign first_beat = read && beat == 4'd0;

  // both look three edges back, so each waits until three edges have passed out of reset
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)) || !$past(start, 3) || first_beat);

  // readout_valid rises at readout edge 2, and at no other edge
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)) || ($rose(readout_valid) == $past(first_beat, 3)));

endmodule
