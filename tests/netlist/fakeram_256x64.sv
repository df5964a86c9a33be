// SRAM model with a stuck cell
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  string path;
  bit stuck = 1'b0;
  int stuck_address = 0;
  int stuck_bit = 0;
  int stuck_value = 0;

  longint accesses = 0;
  realtime first_access = 0.0;
  realtime last_access = 0.0;

  // Drop escapes and blanks from the instance path, because simulators print
  // the netlist's escaped names differently.
  function automatic string plain(input string text);
    string result = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != "\\" && text[index] != " ") begin
        result = {result, text.substr(index, index)};
      end
    end
    return result;
  endfunction

  // pick the stuck cell from the plusargs
  initial begin
    string target;
    path = plain($sformatf("%m"));
    if ($value$plusargs("stuck_sram=%s", target)) begin
      target = plain(target);
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        stuck = 1'b1;
        void'($value$plusargs("stuck_address=%d", stuck_address));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("stuck_value=%d", stuck_value));
        $display("sram_fault %s address %0d bit %0d stuck at %0d", path, stuck_address, stuck_bit, stuck_value);
      end
    end
  end

  // replace the word on a write, read the stuck cell as its fixed value
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && addr_in == stuck_address) begin
        rd_out[stuck_bit] <= stuck_value[0];
      end
      if (accesses == 0) begin
        first_access = $realtime;
      end
      last_access = $realtime;
      accesses++;
    end else begin
      rd_out <= 'x;
    end
  end

  final begin
    $display("sram_accesses %s %0d first %0.3f last %0.3f", path, accesses, first_access, last_access);
  end

endmodule
