// BF16 converter
module mxu_bf16 (
  input  logic        clk,
  input  logic [63:0] raw,
  output logic [15:0] bf16
);

  localparam logic [14:0] INF_CODE = 15'h7F80;
  localparam logic [14:0] NAN_CODE = 15'h7FC0;

  logic [39:0] value;
  logic [11:0] exponent;
  logic        nan;
  logic        pos_inf;
  logic        neg_inf;

  logic        magnitude_sign;
  logic [39:0] magnitude;
  logic [11:0] magnitude_exponent;
  logic        magnitude_special;
  logic        magnitude_nan;

  logic [4:0]  group_any;
  logic [2:0]  group_lead [5];
  logic [5:0]  lead;
  logic [39:0] shifted;
  logic [12:0] leading_exponent;

  logic        normal_sign;
  logic [39:0] normal;
  logic [12:0] normal_exponent;
  logic        normal_zero;
  logic        normal_special;
  logic        normal_nan;

  logic        tiny;
  logic [12:0] tiny_distance;
  logic [3:0]  tiny_shift;
  logic [39:0] tiny_value;
  logic [39:0] tiny_lost;
  logic [7:0]  kept;
  logic        guard;
  logic        sticky;

  logic        round_sign;
  logic [7:0]  round_kept;
  logic        round_guard;
  logic        round_sticky;
  logic [7:0]  round_base;
  logic        round_overflow;
  logic        round_zero;
  logic        round_special;
  logic        round_nan;

  logic [8:0]  significand;
  logic [15:0] encoded;
  logic        to_inf;

  // split the raw word
  assign value = raw[39:0];
  assign exponent = raw[51:40];
  assign nan = raw[52] || (raw[53] && raw[54]);
  assign pos_inf = raw[53];
  assign neg_inf = raw[54];

  // take the magnitude
  always_ff @(posedge clk) begin
    magnitude_sign <= nan ? 1'b0 : (pos_inf || neg_inf) ? neg_inf : value[39];
    magnitude <= value[39] ? -value : value;
    magnitude_exponent <= exponent;
    magnitude_special <= nan || pos_inf || neg_inf;
    magnitude_nan <= nan;
  end

  // find the leading one, eight bits at a time
  for (genvar g = 0; g < 5; g++) begin : g_group
    assign group_any[g] = magnitude[8 * g +: 8] != 8'd0;

    always_comb begin
      group_lead[g] = 3'd0;
      for (int i = 1; i < 8; i++) begin
        if (magnitude[8 * g + i]) begin
          group_lead[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    lead = 6'd0;
    for (int g = 0; g < 5; g++) begin
      if (group_any[g]) begin
        lead = {3'(g), group_lead[g]};
      end
    end
  end

  assign shifted = magnitude << (6'd39 - lead);
  assign leading_exponent = {magnitude_exponent[11], magnitude_exponent} + 13'(lead);

  // normalize to bit 39
  always_ff @(posedge clk) begin
    normal_sign <= magnitude_sign;
    normal <= shifted;
    normal_exponent <= leading_exponent;
    normal_zero <= magnitude == 40'd0;
    normal_special <= magnitude_special;
    normal_nan <= magnitude_nan;
  end

  // denormalize below 2^-126
  assign tiny = $signed(normal_exponent) < -13'sd126;
  assign tiny_distance = -13'sd126 - normal_exponent;
  assign tiny_shift = (tiny_distance > 13'd9) ? 4'd9 : tiny_distance[3:0];
  assign tiny_value = normal >> tiny_shift;
  assign tiny_lost = normal & ~(40'hFF_FFFF_FFFF << tiny_shift);

  always_comb begin
    if (tiny) begin
      kept = tiny_value[39:32];
      guard = tiny_value[31];
      sticky = (tiny_value[30:0] != 31'd0) || (tiny_lost != 40'd0);
    end else begin
      kept = normal[39:32];
      guard = normal[31];
      sticky = normal[30:0] != 31'd0;
    end
  end

  always_ff @(posedge clk) begin
    round_sign <= normal_sign;
    round_kept <= kept;
    round_guard <= guard;
    round_sticky <= sticky;
    round_base <= tiny ? 8'd0 : 8'(normal_exponent + 13'd126);
    round_overflow <= !tiny && ($signed(normal_exponent) > 13'sd127);
    round_zero <= normal_zero;
    round_special <= normal_special;
    round_nan <= normal_nan;
  end

  // round to nearest even and encode
  assign significand = {1'b0, round_kept} + 9'(round_guard && (round_sticky || round_kept[0]));
  assign encoded = {1'b0, round_base, 7'd0} + {7'd0, significand};
  assign to_inf = round_overflow || (encoded >= {1'b0, INF_CODE});

  always_ff @(posedge clk) begin
    if (round_special) begin
      bf16 <= {round_sign, round_nan ? NAN_CODE : INF_CODE};
    end else if (round_zero) begin
      bf16 <= 16'h0000;
    end else if (to_inf) begin
      bf16 <= {round_sign, INF_CODE};
    end else begin
      bf16 <= {round_sign, encoded[14:0]};
    end
  end

endmodule
