// ============================================================================
// vvp_merger.sv  Byte-wise maximum of the four lanes' readout words
// ============================================================================

module vvp_merger (
    input  logic         core_clk,
    input  logic         rst_n,

    // Lane readout ports, lane k in slice k
    input  logic [3:0]   rd_valid,
    input  logic [127:0] rd_data,
    input  logic [3:0]   rd_last,

    // Output FIFO write, also the distributor's credit return
    output logic         write,
    output logic         write_first,
    output logic         write_last,
    output logic [31:0]  write_data,

    output logic         readout_skew
);

    logic [3:0]   lane_valid;
    logic [127:0] lane_data;
    logic [3:0]   lane_last;

    logic [31:0]  masked [4];
    logic [31:0]  pair_maximum [2];
    logic [31:0]  pair_data [2];
    logic         pair_valid;
    logic         pair_last;

    logic [31:0]  merged_data;
    logic         merged_valid;
    logic         merged_first;
    logic         merged_last;
    logic         in_readout;

    // ------------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= '0;
        end else begin
            lane_valid <= rd_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        lane_data <= rd_data;
        lane_last <= rd_last;
    end

    // ------------------------------------------------------------------------
    // Pair maximum
    // ------------------------------------------------------------------------

    // A lane that is not valid contributes empty pixels
    for (genvar lane = 0; lane < 4; lane++) begin : g_mask
        assign masked[lane] = lane_data[32*lane +: 32] & {32{lane_valid[lane]}};
    end

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        for (genvar b = 0; b < 4; b++) begin : g_byte
            logic [7:0] low;
            logic [7:0] high;

            assign low  = masked[2*pair][8*b +: 8];
            assign high = masked[2*pair+1][8*b +: 8];

            assign pair_maximum[pair][8*b +: 8] = (high > low) ? high : low;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid   <= 1'b0;
            readout_skew <= 1'b0;
        end else begin
            pair_valid   <= |lane_valid;
            readout_skew <= (|lane_valid) && !(&lane_valid);
        end
    end

    always_ff @(posedge core_clk) begin
        pair_data[0] <= pair_maximum[0];
        pair_data[1] <= pair_maximum[1];
        pair_last    <= |(lane_last & lane_valid);
    end

    // ------------------------------------------------------------------------
    // Final maximum and packet marks
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            merged_valid <= 1'b0;
            in_readout   <= 1'b0;
        end else begin
            merged_valid <= pair_valid;
            if (pair_valid) begin
                in_readout <= !pair_last;
            end
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_final_byte
        always_ff @(posedge core_clk) begin
            if (pair_data[1][8*b +: 8] > pair_data[0][8*b +: 8]) begin
                merged_data[8*b +: 8] <= pair_data[1][8*b +: 8];
            end else begin
                merged_data[8*b +: 8] <= pair_data[0][8*b +: 8];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        merged_first <= !in_readout;
        merged_last  <= pair_last;
    end

    // ------------------------------------------------------------------------
    // Spine register to the output FIFO
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write <= 1'b0;
        end else begin
            write <= merged_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        write_first <= merged_first;
        write_last  <= merged_last;
        write_data  <= merged_data;
    end

endmodule
