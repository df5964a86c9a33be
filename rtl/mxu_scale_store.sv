// Scale store, 64 E8M0 entries
module mxu_scale_store (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         beat_write,
  input  logic         beat_half,
  input  logic [255:0] beat_data,

  input  logic         entry_write,
  input  logic [5:0]   entry_index,
  input  logic [7:0]   entry_data,

  input  logic [5:0]   read_index,
  output logic [7:0]   read_data
);

  logic [7:0] entries [64];

  // write each entry through its own clock gate
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [7:0] entry_next;
    logic [7:0] entry_value;

    assign entry_enable = (beat_write && (beat_half == e[5])) || (entry_write && (entry_index == e[5:0]));
    assign entry_next = beat_write ? beat_data[8 * (e % 32) +: 8] : entry_data;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= entry_next;
    end

    assign entries[e] = entry_value;
  end

  assign read_data = entries[read_index];

endmodule
