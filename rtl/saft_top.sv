module saft_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_valid,
  input  logic [31:0] west_data,
  output logic        east_valid,
  output logic [63:0] east_data,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic tap_rst_n;
  logic test_enable;

  saft_clock_mux u_clock_mux (
    .clk       (clk),
    .tck       (tck),
    .test_mode (test_mode),
    .core_clk  (core_clk)
  );

  saft_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  saft_reset_sync u_tap_reset (
    .clk         (tck),
    .async_rst_n (trst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tap_rst_n)
  );

  assign test_enable = scan_en || test_mode;

  // framer
  logic        bist_active;
  logic        half_free;
  logic        write_half;
  logic        ascan_discard;
  logic        ascan_accept;
  logic        ascan_release;
  logic        ascan_complete;
  logic        config_active;
  logic        count_valid;
  logic        scale_we;
  logic        restart;
  logic        sample_we;
  logic [3:0]  table_we;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [15:0] frame_errors;
  logic [15:0] ascan_drops;
  logic [15:0] config_drops;
  logic [15:0] ascans;

  saft_framer u_framer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .west_valid     (west_valid),
    .west_data      (west_data),
    .bist_active    (bist_active),
    .half_free      (half_free),
    .write_half     (write_half),
    .ascan_discard  (ascan_discard),
    .ascan_accept   (ascan_accept),
    .ascan_release  (ascan_release),
    .ascan_complete (ascan_complete),
    .config_active  (config_active),
    .count_valid    (count_valid),
    .scale_we       (scale_we),
    .restart        (restart),
    .sample_we      (sample_we),
    .table_we       (table_we),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .frame_errors   (frame_errors),
    .ascan_drops    (ascan_drops),
    .config_drops   (config_drops),
    .ascans         (ascans)
  );

  // position
  logic [4:0] next_entry;
  logic [6:0] next_base;
  logic [5:0] next_retire;
  logic       next_load;
  logic [4:0] next_retire_entry;
  logic       bist_start;

  saft_position u_position (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .write_data     (write_data),
    .count_valid    (count_valid),
    .scale_we       (scale_we),
    .restart        (restart),
    .ascan_complete (ascan_complete),
    .bist_start     (bist_start),
    .sweep_entry    (next_entry),
    .sweep_base     (next_base),
    .sweep_retire   (next_retire),
    .sweep_load     (next_load),
    .retire_entry   (next_retire_entry)
  );

  // sequencer
  logic        sweep_start;
  logic        sweep_half;
  logic [4:0]  sweep_entry;
  logic [6:0]  sweep_base;
  logic [5:0]  sweep_retire;
  logic        sweep_load;
  logic [3:0]  readout_start;
  logic [4:0]  readout_entry;
  logic [1:0]  sweep_done;
  logic [1:0]  bist_done;
  logic [19:0] bist_fail;
  logic        mbist_request;
  logic        mbist_busy;
  logic        mbist_done;
  logic [19:0] mbist_fail;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [63:0] snapshot;

  saft_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .half_free         (half_free),
    .write_half        (write_half),
    .bist_active       (bist_active),
    .ascan_discard     (ascan_discard),
    .ascan_accept      (ascan_accept),
    .ascan_release     (ascan_release),
    .ascan_complete    (ascan_complete),
    .config_active     (config_active),
    .write_active      (sample_we || (table_we != 4'd0)),
    .frame_errors      (frame_errors),
    .ascan_drops       (ascan_drops),
    .config_drops      (config_drops),
    .ascans            (ascans),
    .next_entry        (next_entry),
    .next_base         (next_base),
    .next_retire       (next_retire),
    .next_load         (next_load),
    .next_retire_entry (next_retire_entry),
    .sweep_start       (sweep_start),
    .sweep_half        (sweep_half),
    .sweep_entry       (sweep_entry),
    .sweep_base        (sweep_base),
    .sweep_retire      (sweep_retire),
    .sweep_load        (sweep_load),
    .readout_start     (readout_start),
    .readout_entry     (readout_entry),
    .bist_start        (bist_start),
    .sweep_done        (sweep_done),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .mbist_request     (mbist_request),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .snapshot_request  (snapshot_request),
    .snapshot_ack      (snapshot_ack),
    .snapshot          (snapshot)
  );

  // broadcast and status return
  logic [3:0]       focus_sample_we;
  logic [3:0]       focus_table_we;
  logic [3:0][9:0]  focus_write_addr;
  logic [3:0][31:0] focus_write_data;
  logic [3:0]       focus_sweep_start;
  logic [3:0]       focus_sweep_half;
  logic [3:0][4:0]  focus_sweep_entry;
  logic [3:0][6:0]  focus_sweep_base;
  logic [3:0][5:0]  focus_sweep_retire;
  logic [3:0]       focus_sweep_load;
  logic [3:0]       focus_readout_start;
  logic [3:0][4:0]  focus_readout_entry;
  logic [3:0]       focus_bist_start;
  logic [3:0]       focus_sweep_done;
  logic [3:0]       focus_bist_done;
  logic [3:0][4:0]  focus_bist_fail;
  logic [3:0]       focus_readout_valid;
  logic [3:0][63:0] focus_readout_data;

  saft_broadcast u_broadcast (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .sample_we           (sample_we),
    .table_we            (table_we),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .sweep_start         (sweep_start),
    .sweep_half          (sweep_half),
    .sweep_entry         (sweep_entry),
    .sweep_base          (sweep_base),
    .sweep_retire        (sweep_retire),
    .sweep_load          (sweep_load),
    .readout_start       (readout_start),
    .readout_entry       (readout_entry),
    .bist_start          (bist_start),
    .sweep_done          (sweep_done),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .focus_sample_we     (focus_sample_we),
    .focus_table_we      (focus_table_we),
    .focus_write_addr    (focus_write_addr),
    .focus_write_data    (focus_write_data),
    .focus_sweep_start   (focus_sweep_start),
    .focus_sweep_half    (focus_sweep_half),
    .focus_sweep_entry   (focus_sweep_entry),
    .focus_sweep_base    (focus_sweep_base),
    .focus_sweep_retire  (focus_sweep_retire),
    .focus_sweep_load    (focus_sweep_load),
    .focus_readout_start (focus_readout_start),
    .focus_readout_entry (focus_readout_entry),
    .focus_bist_start    (focus_bist_start),
    .focus_sweep_done    (focus_sweep_done),
    .focus_bist_done     (focus_bist_done),
    .focus_bist_fail     (focus_bist_fail)
  );

  // partitions, west to east; top scan chain k runs through partition k/2, chain k%2
  saft_focus u_focus0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .sample_we     (focus_sample_we[0]),
    .sample_addr   (focus_write_addr[0][8:0]),
    .sample_data   (focus_write_data[0]),
    .table_we      (focus_table_we[0]),
    .table_addr    (focus_write_addr[0]),
    .table_data    (focus_write_data[0]),
    .sweep_start   (focus_sweep_start[0]),
    .sweep_half    (focus_sweep_half[0]),
    .sweep_entry   (focus_sweep_entry[0]),
    .sweep_base    (focus_sweep_base[0]),
    .sweep_retire  (focus_sweep_retire[0]),
    .sweep_load    (focus_sweep_load[0]),
    .sweep_done    (focus_sweep_done[0]),
    .readout_start (focus_readout_start[0]),
    .readout_entry (focus_readout_entry[0]),
    .readout_valid (focus_readout_valid[0]),
    .readout_data  (focus_readout_data[0]),
    .bist_start    (focus_bist_start[0]),
    .bist_done     (focus_bist_done[0]),
    .bist_fail     (focus_bist_fail[0])
  );

  saft_focus u_focus1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .sample_we     (focus_sample_we[1]),
    .sample_addr   (focus_write_addr[1][8:0]),
    .sample_data   (focus_write_data[1]),
    .table_we      (focus_table_we[1]),
    .table_addr    (focus_write_addr[1]),
    .table_data    (focus_write_data[1]),
    .sweep_start   (focus_sweep_start[1]),
    .sweep_half    (focus_sweep_half[1]),
    .sweep_entry   (focus_sweep_entry[1]),
    .sweep_base    (focus_sweep_base[1]),
    .sweep_retire  (focus_sweep_retire[1]),
    .sweep_load    (focus_sweep_load[1]),
    .sweep_done    (focus_sweep_done[1]),
    .readout_start (focus_readout_start[1]),
    .readout_entry (focus_readout_entry[1]),
    .readout_valid (focus_readout_valid[1]),
    .readout_data  (focus_readout_data[1]),
    .bist_start    (focus_bist_start[1]),
    .bist_done     (focus_bist_done[1]),
    .bist_fail     (focus_bist_fail[1])
  );

  saft_focus u_focus2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .sample_we     (focus_sample_we[2]),
    .sample_addr   (focus_write_addr[2][8:0]),
    .sample_data   (focus_write_data[2]),
    .table_we      (focus_table_we[2]),
    .table_addr    (focus_write_addr[2]),
    .table_data    (focus_write_data[2]),
    .sweep_start   (focus_sweep_start[2]),
    .sweep_half    (focus_sweep_half[2]),
    .sweep_entry   (focus_sweep_entry[2]),
    .sweep_base    (focus_sweep_base[2]),
    .sweep_retire  (focus_sweep_retire[2]),
    .sweep_load    (focus_sweep_load[2]),
    .sweep_done    (focus_sweep_done[2]),
    .readout_start (focus_readout_start[2]),
    .readout_entry (focus_readout_entry[2]),
    .readout_valid (focus_readout_valid[2]),
    .readout_data  (focus_readout_data[2]),
    .bist_start    (focus_bist_start[2]),
    .bist_done     (focus_bist_done[2]),
    .bist_fail     (focus_bist_fail[2])
  );

  saft_focus u_focus3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .sample_we     (focus_sample_we[3]),
    .sample_addr   (focus_write_addr[3][8:0]),
    .sample_data   (focus_write_data[3]),
    .table_we      (focus_table_we[3]),
    .table_addr    (focus_write_addr[3]),
    .table_data    (focus_write_data[3]),
    .sweep_start   (focus_sweep_start[3]),
    .sweep_half    (focus_sweep_half[3]),
    .sweep_entry   (focus_sweep_entry[3]),
    .sweep_base    (focus_sweep_base[3]),
    .sweep_retire  (focus_sweep_retire[3]),
    .sweep_load    (focus_sweep_load[3]),
    .sweep_done    (focus_sweep_done[3]),
    .readout_start (focus_readout_start[3]),
    .readout_entry (focus_readout_entry[3]),
    .readout_valid (focus_readout_valid[3]),
    .readout_data  (focus_readout_data[3]),
    .bist_start    (focus_bist_start[3]),
    .bist_done     (focus_bist_done[3]),
    .bist_fail     (focus_bist_fail[3])
  );

  // egress
  saft_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .readout_valid (focus_readout_valid),
    .readout_data  (focus_readout_data),
    .east_valid    (east_valid),
    .east_data     (east_data)
  );

  // test access port, on tck alone
  saft_tap u_tap (
    .tck              (tck),
    .rst_n            (tap_rst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .mbist_request    (mbist_request),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

endmodule
