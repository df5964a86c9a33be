// JTAG driver tasks, included inside a testbench module

  // drive TMS and TDI after the falling edge, sample TDO at the rising edge
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic move(input logic tms);
    logic unused;
    step(tms, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // from Run-Test/Idle, shift the IR and return to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, value[bit_index], captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // from Run-Test/Idle, shift a DR of any length and return to Run-Test/Idle
  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask
