module saft_focus #(
  parameter int SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        sample_we,
  input  logic [8:0]  sample_addr,
  input  logic [31:0] sample_data,

  input  logic        table_we,
  input  logic [9:0]  table_addr,
  input  logic [31:0] table_data,

  input  logic        sweep_start,
  input  logic        sweep_half,
  input  logic [4:0]  sweep_entry,
  input  logic [6:0]  sweep_base,
  input  logic [5:0]  sweep_retire,
  input  logic        sweep_load,
  output logic        sweep_done,

  input  logic        readout_start,
  input  logic [4:0]  readout_entry,
  output logic        readout_valid,
  output logic [63:0] readout_data,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [4:0]  bist_fail
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // scan insertion stitches the chains between these ports
  assign scan_out = 2'b00;

  // south port input registers
  logic        sample_we_q;
  logic [8:0]  sample_addr_q;
  logic [31:0] sample_data_q;
  logic        table_we_q;
  logic [9:0]  table_addr_q;
  logic [31:0] table_data_q;
  logic        sweep_start_q;
  logic        sweep_half_q;
  logic [4:0]  sweep_entry_q;
  logic [6:0]  sweep_base_q;
  logic [5:0]  sweep_retire_q;
  logic        sweep_load_q;
  logic        readout_start_q;
  logic [4:0]  readout_entry_q;
  logic        bist_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_we_q <= 1'b0;
      table_we_q <= 1'b0;
      sweep_start_q <= 1'b0;
      readout_start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      sample_we_q <= sample_we;
      table_we_q <= table_we;
      sweep_start_q <= sweep_start;
      readout_start_q <= readout_start;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    sample_addr_q <= sample_addr;
    sample_data_q <= sample_data;
    table_addr_q <= table_addr;
    table_data_q <= table_data;
    sweep_half_q <= sweep_half;
    sweep_entry_q <= sweep_entry;
    sweep_base_q <= sweep_base;
    sweep_retire_q <= sweep_retire;
    sweep_load_q <= sweep_load;
    readout_entry_q <= readout_entry;
  end

  // memory BIST engine, with a collar beside each macro
  logic            bist_active;
  logic            functional_enable;
  logic            bist_en;
  logic            bist_port_a_men;
  logic            bist_port_b_men;
  logic            bist_table_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [8:0]      bist_addr;
  logic [2:0]      bist_port_background;
  logic [2:0]      bist_table_background;
  logic            bist_invert;
  logic [4:0]      collar_fail;
  logic [3:0][31:0] port_a_word;
  logic [3:0][31:0] port_b_word;
  logic [63:0]     table_word;

  saft_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (bist_start_q),
    .active           (bist_active),
    .bist_en          (bist_en),
    .port_a_men       (bist_port_a_men),
    .port_b_men       (bist_port_b_men),
    .table_men        (bist_table_men),
    .wen              (bist_wen),
    .ren              (bist_ren),
    .addr             (bist_addr),
    .port_background  (bist_port_background),
    .table_background (bist_table_background),
    .invert           (bist_invert),
    .collar_fail      (collar_fail),
    .done             (bist_done),
    .fail             (bist_fail)
  );

  // BIST pins of the two-port macros: voxel0, voxel1, sample0, sample1
  logic [3:0]       port_bist_en;
  logic [3:0]       port_bist_a_men;
  logic [3:0]       port_bist_b_men;
  logic [3:0]       port_bist_wen;
  logic [3:0]       port_bist_ren;
  logic [3:0][8:0]  port_bist_addr;
  logic [3:0][31:0] port_bist_din;
  logic [3:0][31:0] port_bist_bm;

  saft_mbist_collar #(
    .WIDTH (32)
  ) u_voxel0_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .bist_en     (bist_en),
    .a_men       (bist_port_a_men),
    .b_men       (bist_port_b_men),
    .wen         (bist_wen),
    .ren         (bist_ren),
    .addr        (bist_addr),
    .background  (bist_port_background),
    .invert      (bist_invert),
    .pin_bist_en (port_bist_en[0]),
    .pin_a_men   (port_bist_a_men[0]),
    .pin_b_men   (port_bist_b_men[0]),
    .pin_wen     (port_bist_wen[0]),
    .pin_ren     (port_bist_ren[0]),
    .pin_addr    (port_bist_addr[0]),
    .pin_din     (port_bist_din[0]),
    .pin_bm      (port_bist_bm[0]),
    .a_word      (port_a_word[0]),
    .b_word      (port_b_word[0]),
    .fail        (collar_fail[0])
  );

  saft_mbist_collar #(
    .WIDTH (32)
  ) u_voxel1_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .bist_en     (bist_en),
    .a_men       (bist_port_a_men),
    .b_men       (bist_port_b_men),
    .wen         (bist_wen),
    .ren         (bist_ren),
    .addr        (bist_addr),
    .background  (bist_port_background),
    .invert      (bist_invert),
    .pin_bist_en (port_bist_en[1]),
    .pin_a_men   (port_bist_a_men[1]),
    .pin_b_men   (port_bist_b_men[1]),
    .pin_wen     (port_bist_wen[1]),
    .pin_ren     (port_bist_ren[1]),
    .pin_addr    (port_bist_addr[1]),
    .pin_din     (port_bist_din[1]),
    .pin_bm      (port_bist_bm[1]),
    .a_word      (port_a_word[1]),
    .b_word      (port_b_word[1]),
    .fail        (collar_fail[1])
  );

  saft_mbist_collar #(
    .WIDTH (32)
  ) u_sample0_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .bist_en     (bist_en),
    .a_men       (bist_port_a_men),
    .b_men       (bist_port_b_men),
    .wen         (bist_wen),
    .ren         (bist_ren),
    .addr        (bist_addr),
    .background  (bist_port_background),
    .invert      (bist_invert),
    .pin_bist_en (port_bist_en[2]),
    .pin_a_men   (port_bist_a_men[2]),
    .pin_b_men   (port_bist_b_men[2]),
    .pin_wen     (port_bist_wen[2]),
    .pin_ren     (port_bist_ren[2]),
    .pin_addr    (port_bist_addr[2]),
    .pin_din     (port_bist_din[2]),
    .pin_bm      (port_bist_bm[2]),
    .a_word      (port_a_word[2]),
    .b_word      (port_b_word[2]),
    .fail        (collar_fail[2])
  );

  saft_mbist_collar #(
    .WIDTH (32)
  ) u_sample1_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .bist_en     (bist_en),
    .a_men       (bist_port_a_men),
    .b_men       (bist_port_b_men),
    .wen         (bist_wen),
    .ren         (bist_ren),
    .addr        (bist_addr),
    .background  (bist_port_background),
    .invert      (bist_invert),
    .pin_bist_en (port_bist_en[3]),
    .pin_a_men   (port_bist_a_men[3]),
    .pin_b_men   (port_bist_b_men[3]),
    .pin_wen     (port_bist_wen[3]),
    .pin_ren     (port_bist_ren[3]),
    .pin_addr    (port_bist_addr[3]),
    .pin_din     (port_bist_din[3]),
    .pin_bm      (port_bist_bm[3]),
    .a_word      (port_a_word[3]),
    .b_word      (port_b_word[3]),
    .fail        (collar_fail[3])
  );

  logic        table_bist_en;
  logic        table_bist_men;
  logic        table_bist_wen;
  logic        table_bist_ren;
  logic [8:0]  table_bist_addr;
  logic [63:0] table_bist_din;
  logic [63:0] table_bist_bm;

  saft_mbist_collar #(
    .WIDTH (64)
  ) u_table_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .bist_en     (bist_en),
    .a_men       (bist_table_men),
    .b_men       (1'b0),
    .wen         (bist_wen),
    .ren         (bist_ren),
    .addr        (bist_addr),
    .background  (bist_table_background),
    .invert      (bist_invert),
    .pin_bist_en (table_bist_en),
    .pin_a_men   (table_bist_men),
    .pin_b_men   (),
    .pin_wen     (table_bist_wen),
    .pin_ren     (table_bist_ren),
    .pin_addr    (table_bist_addr),
    .pin_din     (table_bist_din),
    .pin_bm      (table_bist_bm),
    .a_word      (table_word),
    .b_word      (64'd0),
    .fail        (collar_fail[4])
  );

  // functional ports stay idle from the start of a run to its end
  assign functional_enable = !bist_active;

  // readout, fresh and pending flags
  logic [31:0] pending;
  logic [31:0] fresh;
  logic        readout_pause;
  logic        readout_busy;
  logic        readout_read;
  logic [8:0]  readout_read_addr;
  logic        column_written;
  logic [4:0]  column_written_entry;

  saft_readout u_readout (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (readout_start_q),
    .start_entry          (readout_entry_q),
    .sweep_start          (sweep_start_q),
    .sweep_entry          (sweep_entry_q),
    .sweep_retire         (sweep_retire_q),
    .sweep_load           (sweep_load_q),
    .column_written       (column_written),
    .column_written_entry (column_written_entry),
    .bist_active          (bist_active),
    .pending              (pending),
    .fresh                (fresh),
    .pause                (readout_pause),
    .busy                 (readout_busy),
    .read                 (readout_read),
    .read_addr            (readout_read_addr),
    .bank0_word           (port_a_word[0]),
    .bank1_word           (port_a_word[1]),
    .readout_valid        (readout_valid),
    .readout_data         (readout_data)
  );

  // table writes
  logic        table_full;
  logic        sweep_table_read;
  logic [8:0]  sweep_table_addr;
  logic        table_men;
  logic        table_wen;
  logic        table_ren;
  logic [8:0]  table_port_addr;
  logic [63:0] table_din;
  logic [63:0] table_bm;

  saft_table_load u_table_load (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (table_we_q),
    .write_addr  (table_addr_q),
    .write_data  (table_data_q),
    .bist_active (bist_active),
    .sweep_read  (sweep_table_read),
    .sweep_addr  (sweep_table_addr),
    .full        (table_full),
    .table_men   (table_men),
    .table_wen   (table_wen),
    .table_ren   (table_ren),
    .table_addr  (table_port_addr),
    .table_din   (table_din),
    .table_bm    (table_bm)
  );

  // column sweep
  logic        slots_busy;
  logic [63:0] table_hold;
  logic        op_valid;
  logic        op_first;
  logic        op_fresh;
  logic        op_zero;
  logic        op_last;
  logic [4:0]  op_entry;
  logic [3:0]  op_row;
  logic [1:0]  op_step;
  logic        half;

  saft_sweep #(
    .SLOTS (SLOTS)
  ) u_sweep (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .start           (sweep_start_q),
    .start_half      (sweep_half_q),
    .start_entry     (sweep_entry_q),
    .start_base      (sweep_base_q),
    .bist_active     (bist_active),
    .pause           (readout_pause),
    .pending         (pending),
    .fresh           (fresh),
    .table_full      (table_full),
    .slots_busy      (slots_busy),
    .readout_busy    (readout_busy),
    .table_read      (sweep_table_read),
    .table_read_addr (sweep_table_addr),
    .table_word      (table_word),
    .table_hold      (table_hold),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_fresh        (op_fresh),
    .op_zero         (op_zero),
    .op_last         (op_last),
    .op_entry        (op_entry),
    .op_row          (op_row),
    .op_step         (op_step),
    .half            (half),
    .sweep_done      (sweep_done)
  );

  // update slots
  logic [SLOTS-1:0] slot_sample_read;
  logic [8:0]       slot_sample_addr [SLOTS];
  logic [SLOTS-1:0] slot_voxel_read;
  logic [SLOTS-1:0] slot_voxel_read_bank;
  logic [8:0]       slot_voxel_read_addr [SLOTS];
  logic [SLOTS-1:0] slot_voxel_write;
  logic [SLOTS-1:0] slot_voxel_write_bank;
  logic [8:0]       slot_voxel_write_addr [SLOTS];
  logic [31:0]      slot_voxel_write_data [SLOTS];
  logic [31:0]      slot_voxel_write_mask [SLOTS];
  logic [SLOTS-1:0] slot_column_written;
  logic [4:0]       slot_column_written_entry [SLOTS];
  logic [SLOTS-1:0] slot_busy;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    saft_slot #(
      .SLOTS (SLOTS),
      .SLOT  (s)
    ) u_slot (
      .clk                  (clk),
      .rst_n                (rst_n),
      .test_enable          (test_enable),
      .op_valid             (op_valid),
      .op_first             (op_first),
      .op_fresh             (op_fresh),
      .op_zero              (op_zero),
      .op_last              (op_last),
      .op_entry             (op_entry),
      .op_row               (op_row),
      .op_step              (op_step),
      .half                 (half),
      .table_word           (table_word),
      .table_hold           (table_hold),
      .sample_read          (slot_sample_read[s]),
      .sample_addr          (slot_sample_addr[s]),
      .sample_word          (port_a_word[2 + s]),
      .voxel_read           (slot_voxel_read[s]),
      .voxel_read_bank      (slot_voxel_read_bank[s]),
      .voxel_read_addr      (slot_voxel_read_addr[s]),
      .voxel_word0          (port_a_word[0]),
      .voxel_word1          (port_a_word[1]),
      .voxel_write          (slot_voxel_write[s]),
      .voxel_write_bank     (slot_voxel_write_bank[s]),
      .voxel_write_addr     (slot_voxel_write_addr[s]),
      .voxel_write_data     (slot_voxel_write_data[s]),
      .voxel_write_mask     (slot_voxel_write_mask[s]),
      .column_written       (slot_column_written[s]),
      .column_written_entry (slot_column_written_entry[s]),
      .busy                 (slot_busy[s])
    );
  end

  assign slots_busy = |slot_busy;

  // the slots run in lockstep and finish a column together
  assign column_written = &slot_column_written;
  assign column_written_entry = slot_column_written_entry[0];

  // bank ports: with one slot, slot 0 reaches both banks
  logic [1:0]  bank_read;
  logic [8:0]  bank_read_addr [2];
  logic [1:0]  bank_write;
  logic [8:0]  bank_write_addr [2];
  logic [31:0] bank_write_data [2];
  logic [31:0] bank_write_mask [2];
  logic [1:0]  voxel_a_men;
  logic [8:0]  voxel_a_addr [2];
  logic [1:0]  voxel_b_men;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    localparam int OWNER = (SLOTS == 2) ? b : 0;

    assign bank_read[b] = slot_voxel_read[OWNER] && slot_voxel_read_bank[OWNER] == 1'(b);
    assign bank_read_addr[b] = slot_voxel_read_addr[OWNER];
    assign bank_write[b] = slot_voxel_write[OWNER] && slot_voxel_write_bank[OWNER] == 1'(b);
    assign bank_write_addr[b] = slot_voxel_write_addr[OWNER];
    assign bank_write_data[b] = slot_voxel_write_data[OWNER];
    assign bank_write_mask[b] = slot_voxel_write_mask[OWNER];

    assign voxel_a_men[b] = functional_enable && (readout_read || bank_read[b]);
    assign voxel_a_addr[b] = readout_read ? readout_read_addr : bank_read_addr[b];
    assign voxel_b_men[b] = functional_enable && bank_write[b];
  end

  // sample buffer read ports, the second one idle with a single slot
  logic [1:0] sample_a_men;
  logic [8:0] sample_a_addr [2];
  logic       sample_b_men;

  for (genvar s = 0; s < 2; s++) begin : g_sample_port
    if (s < SLOTS) begin : g_read
      assign sample_a_men[s] = functional_enable && slot_sample_read[s];
      assign sample_a_addr[s] = slot_sample_addr[s];
    end else begin : g_idle
      assign sample_a_men[s] = 1'b0;
      assign sample_a_addr[s] = 9'd0;
    end
  end

  assign sample_b_men = functional_enable && sample_we_q;

  // voxel banks
  saft_sram_2p u_voxel0 (
    .clk         (clk),
    .a_men       (voxel_a_men[0]),
    .a_wen       (1'b0),
    .a_ren       (voxel_a_men[0]),
    .a_addr      (voxel_a_addr[0]),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_dout      (port_a_word[0]),
    .b_men       (voxel_b_men[0]),
    .b_wen       (voxel_b_men[0]),
    .b_ren       (1'b0),
    .b_addr      (bank_write_addr[0]),
    .b_din       (bank_write_data[0]),
    .b_bm        (bank_write_mask[0]),
    .b_dout      (port_b_word[0]),
    .a_bist_en   (port_bist_en[0]),
    .a_bist_men  (port_bist_a_men[0]),
    .a_bist_wen  (port_bist_wen[0]),
    .a_bist_ren  (port_bist_ren[0]),
    .a_bist_addr (port_bist_addr[0]),
    .a_bist_din  (port_bist_din[0]),
    .a_bist_bm   (port_bist_bm[0]),
    .b_bist_en   (port_bist_en[0]),
    .b_bist_men  (port_bist_b_men[0]),
    .b_bist_wen  (port_bist_wen[0]),
    .b_bist_ren  (port_bist_ren[0]),
    .b_bist_addr (port_bist_addr[0]),
    .b_bist_din  (port_bist_din[0]),
    .b_bist_bm   (port_bist_bm[0])
  );

  saft_sram_2p u_voxel1 (
    .clk         (clk),
    .a_men       (voxel_a_men[1]),
    .a_wen       (1'b0),
    .a_ren       (voxel_a_men[1]),
    .a_addr      (voxel_a_addr[1]),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_dout      (port_a_word[1]),
    .b_men       (voxel_b_men[1]),
    .b_wen       (voxel_b_men[1]),
    .b_ren       (1'b0),
    .b_addr      (bank_write_addr[1]),
    .b_din       (bank_write_data[1]),
    .b_bm        (bank_write_mask[1]),
    .b_dout      (port_b_word[1]),
    .a_bist_en   (port_bist_en[1]),
    .a_bist_men  (port_bist_a_men[1]),
    .a_bist_wen  (port_bist_wen[1]),
    .a_bist_ren  (port_bist_ren[1]),
    .a_bist_addr (port_bist_addr[1]),
    .a_bist_din  (port_bist_din[1]),
    .a_bist_bm   (port_bist_bm[1]),
    .b_bist_en   (port_bist_en[1]),
    .b_bist_men  (port_bist_b_men[1]),
    .b_bist_wen  (port_bist_wen[1]),
    .b_bist_ren  (port_bist_ren[1]),
    .b_bist_addr (port_bist_addr[1]),
    .b_bist_din  (port_bist_din[1]),
    .b_bist_bm   (port_bist_bm[1])
  );

  // sample buffers, both written by the broadcast
  saft_sram_2p u_sample0 (
    .clk         (clk),
    .a_men       (sample_a_men[0]),
    .a_wen       (1'b0),
    .a_ren       (sample_a_men[0]),
    .a_addr      (sample_a_addr[0]),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_dout      (port_a_word[2]),
    .b_men       (sample_b_men),
    .b_wen       (sample_b_men),
    .b_ren       (1'b0),
    .b_addr      (sample_addr_q),
    .b_din       (sample_data_q),
    .b_bm        (32'hffff_ffff),
    .b_dout      (port_b_word[2]),
    .a_bist_en   (port_bist_en[2]),
    .a_bist_men  (port_bist_a_men[2]),
    .a_bist_wen  (port_bist_wen[2]),
    .a_bist_ren  (port_bist_ren[2]),
    .a_bist_addr (port_bist_addr[2]),
    .a_bist_din  (port_bist_din[2]),
    .a_bist_bm   (port_bist_bm[2]),
    .b_bist_en   (port_bist_en[2]),
    .b_bist_men  (port_bist_b_men[2]),
    .b_bist_wen  (port_bist_wen[2]),
    .b_bist_ren  (port_bist_ren[2]),
    .b_bist_addr (port_bist_addr[2]),
    .b_bist_din  (port_bist_din[2]),
    .b_bist_bm   (port_bist_bm[2])
  );

  saft_sram_2p u_sample1 (
    .clk         (clk),
    .a_men       (sample_a_men[1]),
    .a_wen       (1'b0),
    .a_ren       (sample_a_men[1]),
    .a_addr      (sample_a_addr[1]),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_dout      (port_a_word[3]),
    .b_men       (sample_b_men),
    .b_wen       (sample_b_men),
    .b_ren       (1'b0),
    .b_addr      (sample_addr_q),
    .b_din       (sample_data_q),
    .b_bm        (32'hffff_ffff),
    .b_dout      (port_b_word[3]),
    .a_bist_en   (port_bist_en[3]),
    .a_bist_men  (port_bist_a_men[3]),
    .a_bist_wen  (port_bist_wen[3]),
    .a_bist_ren  (port_bist_ren[3]),
    .a_bist_addr (port_bist_addr[3]),
    .a_bist_din  (port_bist_din[3]),
    .a_bist_bm   (port_bist_bm[3]),
    .b_bist_en   (port_bist_en[3]),
    .b_bist_men  (port_bist_b_men[3]),
    .b_bist_wen  (port_bist_wen[3]),
    .b_bist_ren  (port_bist_ren[3]),
    .b_bist_addr (port_bist_addr[3]),
    .b_bist_din  (port_bist_din[3]),
    .b_bist_bm   (port_bist_bm[3])
  );

  // delay and weight table
  logic table_a_men;

  assign table_a_men = functional_enable && table_men;

  saft_sram_1p u_table (
    .clk         (clk),
    .a_men       (table_a_men),
    .a_wen       (table_wen),
    .a_ren       (table_ren),
    .a_addr      (table_port_addr),
    .a_din       (table_din),
    .a_bm        (table_bm),
    .a_dout      (table_word),
    .a_bist_en   (table_bist_en),
    .a_bist_men  (table_bist_men),
    .a_bist_wen  (table_bist_wen),
    .a_bist_ren  (table_bist_ren),
    .a_bist_addr (table_bist_addr),
    .a_bist_din  (table_bist_din),
    .a_bist_bm   (table_bist_bm)
  );

  // every bist_en change has a cycle on each side with all MEN pins of the macro low
  logic [4:0] macro_bist_en;
  logic [4:0] men_low;

  assign macro_bist_en = {table_bist_en, port_bist_en};
  assign men_low[0] = !(voxel_a_men[0] || voxel_b_men[0] || port_bist_a_men[0] || port_bist_b_men[0]);
  assign men_low[1] = !(voxel_a_men[1] || voxel_b_men[1] || port_bist_a_men[1] || port_bist_b_men[1]);
  assign men_low[2] = !(sample_a_men[0] || sample_b_men || port_bist_a_men[2] || port_bist_b_men[2]);
  assign men_low[3] = !(sample_a_men[1] || sample_b_men || port_bist_a_men[3] || port_bist_b_men[3]);
  assign men_low[4] = !(table_a_men || table_bist_men);

  for (genvar m = 0; m < 5; m++) begin : g_men_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !$past(rst_n) || !$changed(macro_bist_en[m]) || (men_low[m] && $past(men_low[m])));
  end

  // slot reads never meet readout addresses on port A
  assert property (@(posedge clk) disable iff (!rst_n) !readout_read || bank_read == 2'b00);

endmodule
