// March C- memory BIST controller
module mxu_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_req,
  output logic       start_ack,
  input  logic       idle,
  output logic       busy,
  output logic       running,
  output logic       done,

  output logic       mbist_run,
  output logic       mbist_clear,
  output logic       mbist_read,
  output logic       mbist_write,
  output logic [7:0] mbist_addr,
  output logic       mbist_data,
  output logic       mbist_expect
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SETTLE,
    CLEAR,
    MARCH,
    DRAIN
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] SETTLE_CYCLES = 4'd7;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  phase_t     phase;
  logic       request;
  logic       accept;
  logic [3:0] timer;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       last_address;
  logic       element_end;

  sync_2ff u_start_sync (
    .clk(clk),
    .d  (start_req),
    .q  (request)
  );

  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0). The write background is bit 0 of the element
  // and the read background its inverse.
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element == LAST_ELEMENT) || (two_ops && !second);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = last_address && (!two_ops || second);

  // take a start only between runs
  assign accept = request && !start_ack && (phase == IDLE);

  // Let the acknowledge follow the request through a core reset, so a
  // request still held from before the reset does not start a second run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack <= request;
    end else begin
      start_ack <= request && (start_ack || accept);
    end
  end

  // step the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= WAIT;
            done <= 1'b0;
          end
        end
        WAIT: begin
          if (idle && timer == SETTLE_CYCLES) begin
            phase <= SETTLE;
            busy <= 1'b1;
          end
        end
        SETTLE: begin
          if (!idle) begin
            phase <= WAIT;
            busy <= 1'b0;
          end else if (timer == SETTLE_CYCLES) begin
            phase <= CLEAR;
            running <= 1'b1;
          end
        end
        CLEAR: begin
          phase <= MARCH;
        end
        MARCH: begin
          if (element_end && element == LAST_ELEMENT) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (timer == DRAIN_CYCLES) begin
            phase <= IDLE;
            busy <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Wait for eight idle cycles in a row with nothing refused, so that a job
  // or descriptor can finish. Then refuse START and LD_DESC and count eight
  // more, because a command taken just before the refusal can still be on
  // its way to the job and load units, and go back to waiting if one shows.
  // After the run, count out the compare pipelines.
  always_ff @(posedge clk) begin
    if (phase == WAIT) begin
      timer <= idle && timer != SETTLE_CYCLES ? timer + 4'd1 : 4'd0;
    end else if (phase == SETTLE) begin
      timer <= idle ? timer + 4'd1 : 4'd0;
    end else if (phase == DRAIN) begin
      timer <= timer + 4'd1;
    end else begin
      timer <= 4'd0;
    end
  end

  // walk the elements and addresses
  always_ff @(posedge clk) begin
    if (phase == CLEAR) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (phase == MARCH) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else if (!element_end) begin
        second <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else begin
        second <= 1'b0;
        element <= element + 3'd1;
        address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
      end
    end
  end

  // Drop mbist_run for the drain while busy stays high, so the run has left
  // the cluster's pipeline stages before START and loads are let through.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_run <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_read <= 1'b0;
      mbist_write <= 1'b0;
    end else begin
      mbist_run <= (phase == CLEAR) || (phase == MARCH);
      mbist_clear <= phase == CLEAR;
      mbist_read <= (phase == MARCH) && op_read;
      mbist_write <= (phase == MARCH) && !op_read;
    end
  end

  always_ff @(posedge clk) begin
    mbist_addr <= address;
    mbist_data <= !op_read && element[0];
    mbist_expect <= op_read && !element[0];
  end

endmodule
