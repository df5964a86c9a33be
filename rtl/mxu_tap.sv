// JTAG test access port
module mxu_tap
  import mxu_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  output logic        scan_mode,
  output logic        mbist_start_req,
  input  logic        mbist_start_ack,
  input  logic        mbist_done,
  input  logic        mbist_done_live,
  input  logic        mbist_running,
  input  logic [CLUSTER_SRAMS-1:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TESTSETUP = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_8001;

  // MBIST register: done, running, then one fail flag per SRAM. It fits the
  // 32-bit shift register for every allowed LANES (at most 30 bits).
  localparam int MBIST_BITS = CLUSTER_SRAMS + 2;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;

  logic        start_ack_sync;
  logic        done_sync;
  logic        running_sync;
  logic        ack_seen;
  logic        start_pending;
  logic        result_valid;
  logic [MBIST_BITS-1:0] mbist_capture;
  logic [31:0] idcode;

  // IDCODE with its version and manufacturer bits on cells of their own, so that metal can set them
  for (genvar i = 0; i < 32; i++) begin : g_idcode
    if (i >= 1 && i <= 11 || i >= 28) begin : g_cell
      mxu_id_cell #(.VALUE(IDCODE_VALUE[i])) u_cell (.y(idcode[i]));
    end else begin : g_fixed
      assign idcode[i] = IDCODE_VALUE[i];
    end
  end

  // follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR:   ir_shift <= {jtag_tdi, ir_shift[3:1]};
        default:    ;
      endcase
    end
  end

  // IEEE 1149.1 latches the instruction on the falling edge of tck in
  // Update-IR, and sets IDCODE on the falling edge in Test-Logic-Reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // bring the MBIST status into tck
  sync_2ff u_ack_sync (
    .clk(tck),
    .d  (mbist_start_ack),
    .q  (start_ack_sync)
  );

  sync_2ff u_done_sync (
    .clk(tck),
    .d  (mbist_done),
    .q  (done_sync)
  );

  sync_2ff u_running_sync (
    .clk(tck),
    .d  (mbist_running),
    .q  (running_sync)
  );

  // Hide done after a new start until the acknowledge has been seen high on
  // two edges. The controller clears done as it raises the acknowledge, but
  // the two synchronizers may resolve a cycle apart, and a stale done would
  // read as a pass with cleared fail flags.
  assign result_valid = done_sync && !start_pending;

  // The fail flags hold still once done is set, so they are sampled as data
  // under the synchronized done. A core reset clears done and, a clk cycle
  // or more later, the flags, before the synchronizer can follow, so done is
  // also sampled live and reads 1 only while both are high.
  assign mbist_capture = {result_valid ? mbist_fail : {CLUSTER_SRAMS{1'b0}}, running_sync,
                          result_valid && mbist_done_live};

  // shift every data register through one register, cut to its length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:    dr_shift <= idcode;
        IR_TESTSETUP: dr_shift <= {31'd0, scan_mode};
        IR_MBIST:     dr_shift <= {{(32 - MBIST_BITS){1'b0}}, mbist_capture};
        default:      dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:    dr_shift <= {jtag_tdi, dr_shift[31:1]};
        IR_TESTSETUP: dr_shift[7:0] <= {jtag_tdi, dr_shift[7:1]};
        IR_MBIST:     dr_shift[MBIST_BITS-1:0] <= {jtag_tdi, dr_shift[MBIST_BITS-1:1]};
        default:      dr_shift[0] <= jtag_tdi;
      endcase
    end
  end

  // The acknowledge as seen on the previous rising edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= start_ack_sync;
    end
  end

  // Update TESTSETUP and the MBIST start level on the falling edge of tck in
  // Update-DR, as IEEE 1149.1 updates a data register's parallel output.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
      mbist_start_req <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        scan_mode <= 1'b0;
        mbist_start_req <= 1'b0;
        start_pending <= 1'b0;
      end else if (state == UPDATE_DR && instruction == IR_TESTSETUP) begin
        scan_mode <= dr_shift[0];
      end else if (state == UPDATE_DR && instruction == IR_MBIST) begin
        if (!dr_shift[0]) begin
          mbist_start_req <= 1'b0;
        end else if (!mbist_start_req && !start_ack_sync) begin
          mbist_start_req <= 1'b1;
          start_pending <= 1'b1;
        end
      end else if (start_ack_sync && ack_seen) begin
        start_pending <= 1'b0;
      end
    end
  end

  // drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
