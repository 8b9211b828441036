// ============================================================================
// lane_amplitude.sv  Rectify, gain curve and pixel saturation
// ============================================================================

module lane_amplitude #(
    parameter int GAIN_POINTS = 32
) (
    input  logic                        clk,

    input  logic [15:0]                 sample_data,
    input  logic [15:0]                 sample_count,
    input  logic [GAIN_POINTS-1:0][11:0] gain_points,
    input  logic [3:0]                  gain_shift,

    output logic [7:0]                  pixel
);

    // Even and odd points
    // The points g[q] and g[q+1] are one even and one odd point, so two
    // half-size multiplexers replace two full ones.
    localparam int EVEN_POINTS = (GAIN_POINTS + 1) / 2;
    localparam int ODD_POINTS  = GAIN_POINTS / 2;
    localparam int EVEN_WIDTH  = $clog2(EVEN_POINTS);
    localparam int ODD_WIDTH   = $clog2(ODD_POINTS);
    localparam int LAST_POINT  = GAIN_POINTS - 1;

    logic [EVEN_POINTS-1:0][11:0] even_points;
    logic [ODD_POINTS-1:0][11:0]  odd_points;

    always_comb begin
        for (int k = 0; k < EVEN_POINTS; k++) begin
            even_points[k] = gain_points[2*k];
        end
        for (int k = 0; k < ODD_POINTS; k++) begin
            odd_points[k] = gain_points[2*k + 1];
        end
    end

    // Stage 1: rectify and segment
    // The fraction is taken as an 8-bit value scaled to 1/256, so the
    // interpolation shift after the multiply is fixed.
    logic [23:0]           count_shifted;
    logic [15:0]           segment;
    logic                  segment_at_end;
    logic [EVEN_WIDTH:0]   segment_even;
    logic [14:0]           rectified;

    logic [14:0]           level_1;
    logic [7:0]            fraction_1;
    logic [EVEN_WIDTH-1:0] even_index_1;
    logic [ODD_WIDTH-1:0]  odd_index_1;
    logic                  low_is_odd_1;

    assign count_shifted  = {sample_count, 8'd0} >> gain_shift;
    assign segment        = count_shifted[23:8];
    assign segment_at_end = segment >= 16'(LAST_POINT);
    assign segment_even   = (segment[EVEN_WIDTH:0] + 1'b1) >> 1;

    always_comb begin
        if (!sample_data[15]) begin
            rectified = sample_data[14:0];
        end else if (sample_data[14:0] == 15'd0) begin
            rectified = 15'h7fff;
        end else begin
            rectified = 15'(-sample_data);
        end
    end

    always_ff @(posedge clk) begin
        level_1 <= rectified;
        if (segment_at_end) begin
            fraction_1   <= 8'd0;
            even_index_1 <= EVEN_WIDTH'(EVEN_POINTS - 1);
            odd_index_1  <= ODD_WIDTH'(ODD_POINTS - 1);
            low_is_odd_1 <= LAST_POINT % 2 == 1;
        end else begin
            fraction_1   <= count_shifted[7:0];
            even_index_1 <= segment_even[EVEN_WIDTH-1:0];
            odd_index_1  <= segment[ODD_WIDTH:1];
            low_is_odd_1 <= segment[0];
        end
    end

    // Stage 2: point select
    logic [14:0] level_2;
    logic [7:0]  fraction_2;
    logic [11:0] low_point_2;
    logic [11:0] high_point_2;

    always_ff @(posedge clk) begin
        level_2      <= level_1;
        fraction_2   <= fraction_1;
        low_point_2  <= low_is_odd_1 ? odd_points[odd_index_1] : even_points[even_index_1];
        high_point_2 <= low_is_odd_1 ? even_points[even_index_1] : odd_points[odd_index_1];
    end

    // Stage 3: point difference
    logic [14:0]        level_3;
    logic [7:0]         fraction_3;
    logic [11:0]        low_point_3;
    logic signed [12:0] difference_3;

    always_ff @(posedge clk) begin
        level_3      <= level_2;
        fraction_3   <= fraction_2;
        low_point_3  <= low_point_2;
        difference_3 <= $signed({1'b0, high_point_2}) - $signed({1'b0, low_point_2});
    end

    // Stage 4: interpolation multiply
    logic signed [21:0] slope_product;
    logic [14:0]        level_4;
    logic [11:0]        low_point_4;
    logic signed [12:0] slope_4;

    assign slope_product = difference_3 * $signed({1'b0, fraction_3});

    always_ff @(posedge clk) begin
        level_4     <= level_3;
        low_point_4 <= low_point_3;
        slope_4     <= slope_product[20:8];
    end

    // Stage 5: interpolated gain
    logic signed [13:0] gain_sum;
    logic [14:0]        level_5;
    logic [11:0]        gain_5;

    assign gain_sum = $signed({2'b00, low_point_4}) + 14'(slope_4);

    always_ff @(posedge clk) begin
        level_5 <= level_4;
        gain_5  <= gain_sum[11:0];
    end

    // Stage 6: gain multiply, two halves
    logic [20:0] partial_low;
    logic [14:0] partial_low_6;
    logic [20:0] partial_high_6;

    assign partial_low = level_5 * gain_5[5:0];

    always_ff @(posedge clk) begin
        partial_low_6  <= partial_low[20:6];
        partial_high_6 <= level_5 * gain_5[11:6];
    end

    // Stage 7: sum and scale
    logic [20:0] scaled_sum;
    logic [11:0] scaled_7;

    assign scaled_sum = partial_high_6 + {6'd0, partial_low_6};

    always_ff @(posedge clk) begin
        scaled_7 <= scaled_sum[20:9];
    end

    // Stage 8: saturate
    always_ff @(posedge clk) begin
        pixel <= (scaled_7 > 12'd255) ? 8'hff : scaled_7[7:0];
    end

endmodule
