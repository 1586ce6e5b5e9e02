module saft_table_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        bist_active,
  input  logic        sweep_read,
  input  logic [8:0]  sweep_addr,
  output logic        full,

  output logic        table_men,
  output logic        table_wen,
  output logic        table_ren,
  output logic [8:0]  table_addr,
  output logic [63:0] table_din,
  output logic [63:0] table_bm
);

  // The macro's enables must change only at clk edges, also when the core reset is asserted,
  // so the table port takes no asynchronous reset. It clears from rst_n sampled by two
  // flip-flops, whose assertion is then synchronous too.
  logic port_rst_n;

  saft_sync u_port_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (port_rst_n)
  );

  // every half waits one cycle for the high half of its word
  logic        held_valid;
  logic [8:0]  held_word;
  logic        held_high;
  logic [31:0] held_data;
  logic        merge;
  logic        push;
  logic [8:0]  push_word;
  logic [63:0] push_data;
  logic [1:0]  push_mask;

  assign merge = held_valid && !held_high && write && write_addr[0] && write_addr[9:1] == held_word;
  assign push = held_valid && !bist_active;
  assign push_word = held_word;
  assign push_data = merge ? {write_data, held_data} : {held_data, held_data};
  assign push_mask = merge ? 2'b11 : {held_high, !held_high};

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= write && !merge && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      held_word <= write_addr[9:1];
      held_high <= write_addr[0];
      held_data <= write_data;
    end
  end

  // two-entry queue for table cycles that the sweep leaves free
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic       pop;
  logic       queue_clk;

  logic [8:0]  entry_word [2];
  logic [63:0] entry_data [2];
  logic [1:0]  entry_mask [2];

  assign full = count == 2'd2;
  assign pop = count != 2'd0 && !sweep_read && !bist_active;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else if (bist_active) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  saft_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    entry_word[write_pointer] <= push_word;
    entry_data[write_pointer] <= push_data;
    entry_mask[write_pointer] <= push_mask;
  end

  // table port, the sweep's reads first
  logic       data_clk;
  logic [8:0] read_addr;
  logic [8:0] pop_word;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      table_men <= 1'b0;
      table_wen <= 1'b0;
      table_ren <= 1'b0;
    end else begin
      table_men <= !bist_active && (sweep_read || count != 2'd0);
      table_wen <= pop;
      table_ren <= !bist_active && sweep_read;
    end
  end

  // The write enable selects the address after the registers. A reset that ends a sweep read
  // next to an edge can then turn a queued write on, but only at that write's own word.
  always_ff @(posedge clk) begin
    read_addr <= sweep_addr;
    pop_word <= entry_word[read_pointer];
  end

  assign table_addr = table_wen ? pop_word : read_addr;

  saft_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    table_din <= entry_data[read_pointer];
    table_bm <= {{32{entry_mask[read_pointer][1]}}, {32{entry_mask[read_pointer][0]}}};
  end

endmodule
