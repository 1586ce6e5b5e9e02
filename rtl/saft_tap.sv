module saft_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_request,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [19:0] mbist_fail,
  output logic        snapshot_request,
  input  logic        snapshot_ack,
  input  logic [63:0] snapshot
);

  // instructions
  localparam logic [3:0] IDCODE = 4'h2;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;
  localparam logic [3:0] ENGINE_STATUS = 4'hA;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ADE5AF1;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  // controller
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [64:0] dr;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IDCODE;
      ir_shift <= 4'd0;
      snapshot_request <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IDCODE;
        end
        CAPTURE_IR: begin
          ir_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          ir_shift <= {tdi, ir_shift[3:1]};
        end
        UPDATE_IR: begin
          instruction <= ir_shift;
          if (ir_shift == ENGINE_STATUS) begin
            snapshot_request <= !snapshot_request;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // status from the core clock domain
  logic busy_sync;
  logic done_sync;
  logic ack_sync;

  // A core reset can end a run before any tck edge has sampled busy, and tck may be stopped,
  // so busy comes through a synchronizer whose first stage busy itself sets.
  saft_sync_catch u_busy_sync (
    .clk       (tck),
    .rst_n     (rst_n),
    .async_in  (mbist_busy),
    .sync_out  (busy_sync)
  );

  saft_sync u_done_sync (
    .clk      (tck),
    .rst_n    (rst_n),
    .async_in (mbist_done),
    .sync_out (done_sync)
  );

  saft_sync u_ack_sync (
    .clk      (tck),
    .rst_n    (rst_n),
    .async_in (snapshot_ack),
    .sync_out (ack_sync)
  );

  // busy and done change on the same core clock edge at the end of a run, and busy's
  // synchronizer is one stage longer than done's, so done is already seen when busy falls
  logic busy_last;
  logic aborted;
  logic request_write;

  assign request_write = (state == UPDATE_DR) && (instruction == MBIST_CTRL);

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      busy_last <= 1'b0;
      aborted <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      busy_last <= busy_sync;

      if (busy_last && !busy_sync && !done_sync) begin
        aborted <= 1'b1;
      end

      if (state == TEST_LOGIC_RESET) begin
        mbist_request <= 1'b0;
        aborted <= 1'b0;
      end else if (request_write) begin
        mbist_request <= dr[0];
        if (dr[0] && !mbist_request) begin
          aborted <= 1'b0;
        end
      end
    end
  end

  // data registers share one shift register, with tdi entering at the selected length
  logic [64:0] capture_value;
  logic [6:0]  dr_last;

  always_comb begin
    case (instruction)
      IDCODE: begin
        capture_value = {33'd0, IDCODE_VALUE};
        dr_last = 7'd31;
      end
      MBIST_CTRL: begin
        capture_value = {64'd0, mbist_request};
        dr_last = 7'd0;
      end
      MBIST_STATUS: begin
        capture_value = {42'd0, done_sync ? mbist_fail : 20'd0, aborted, done_sync, busy_sync};
        dr_last = 7'd22;
      end
      ENGINE_STATUS: begin
        capture_value = (ack_sync == snapshot_request) ? {snapshot, 1'b1} : 65'd0;
        dr_last = 7'd64;
      end
      default: begin
        capture_value = 65'd0;
        dr_last = 7'd0;
      end
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr <= 65'd0;
    end else if (state == CAPTURE_DR) begin
      dr <= capture_value;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 64; i++) begin
        dr[i] <= (i == int'(dr_last)) ? tdi : dr[i + 1];
      end
      dr[64] <= tdi;
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
