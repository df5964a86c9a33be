// Tile scale store and reader
module mxu_tile_scale (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         beat_write,
  input  logic         beat_half,
  input  logic [255:0] beat_data,

  input  logic         entry_write,
  input  logic [5:0]   entry_index,
  input  logic [7:0]   entry_data,

  input  logic [5:0]   read_index,
  input  logic         read_load,
  input  logic         read_shift,
  input  logic         low_upcoming,
  input  logic         high_upcoming,

  input  logic         direct,
  input  logic [7:0]   direct_low,
  input  logic [7:0]   direct_high,

  output logic [7:0]   scale_low,
  output logic [7:0]   scale_high
);

  logic [7:0] read_data;
  logic [7:0] current;
  logic [7:0] upcoming;

  mxu_scale_store u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .beat_write (beat_write),
    .beat_half  (beat_half),
    .beat_data  (beat_data),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .entry_data (entry_data),
    .read_index (read_index),
    .read_data  (read_data)
  );

  // hold the open entry and prefetch the one after it
  always_ff @(posedge clk) begin
    if (read_load) begin
      upcoming <= read_data;
    end
    if (read_shift) begin
      current <= upcoming;
    end
  end

  // pick the word's scales
  always_ff @(posedge clk) begin
    scale_low <= direct ? direct_low : (low_upcoming ? upcoming : current);
    scale_high <= direct ? direct_high : (high_upcoming ? upcoming : current);
  end

endmodule
