// Cross-product comparator
module mcd_cross_compare (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [79:0] in_edge,
  input  logic [39:0] in_point,
  output logic        out_above
);

  logic [19:0] edge_x0;
  logic [19:0] edge_y0;
  logic [19:0] edge_x1;
  logic [19:0] edge_y1;
  logic [19:0] point_x;
  logic [19:0] point_y;

  assign edge_x0 = in_edge[19:0];
  assign edge_y0 = in_edge[39:20];
  assign edge_x1 = in_edge[59:40];
  assign edge_y1 = in_edge[79:60];
  assign point_x = in_point[19:0];
  assign point_y = in_point[39:20];

  // Stage 1: differences
  logic               valid_1;
  logic signed [20:0] edge_dx_1;
  logic signed [20:0] edge_dy_1;
  logic signed [20:0] point_dx_1;
  logic signed [20:0] point_dy_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      edge_dx_1  <= $signed({1'b0, edge_x1}) - $signed({1'b0, edge_x0});
      edge_dy_1  <= $signed({1'b0, edge_y1}) - $signed({1'b0, edge_y0});
      point_dx_1 <= $signed({1'b0, point_x}) - $signed({1'b0, edge_x0});
      point_dy_1 <= $signed({1'b0, point_y}) - $signed({1'b0, edge_y0});
    end
  end

  // Stage 2: products, with each point offset split into three 7-bit parts to keep the
  // multipliers small
  logic               valid_2;
  logic signed [28:0] above_low_2;
  logic signed [28:0] above_middle_2;
  logic signed [27:0] above_high_2;
  logic signed [28:0] below_low_2;
  logic signed [28:0] below_middle_2;
  logic signed [27:0] below_high_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      above_low_2    <= 29'(edge_dx_1 * $signed({1'b0, point_dy_1[6:0]}));
      above_middle_2 <= 29'(edge_dx_1 * $signed({1'b0, point_dy_1[13:7]}));
      above_high_2   <= 28'(edge_dx_1 * $signed(point_dy_1[20:14]));
      below_low_2    <= 29'(edge_dy_1 * $signed({1'b0, point_dx_1[6:0]}));
      below_middle_2 <= 29'(edge_dy_1 * $signed({1'b0, point_dx_1[13:7]}));
      below_high_2   <= 28'(edge_dy_1 * $signed(point_dx_1[20:14]));
    end
  end

  // Stage 3: sign of the difference
  logic signed [43:0] difference;

  assign difference = (44'(above_high_2) <<< 14) + (44'(above_middle_2) <<< 7) + 44'(above_low_2)
                    - (44'(below_high_2) <<< 14) - (44'(below_middle_2) <<< 7) - 44'(below_low_2);

  always_ff @(posedge clk) begin
    if (valid_2) begin
      out_above <= difference > 44'sd0;
    end
  end

endmodule
