// ============================================================================
// vvp_lane.sv  Lane partition of the volumetric view projector
// ============================================================================

module vvp_lane #(
    parameter int GAIN_POINTS = 32
) (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [3:0]  in_flags,
    input  logic [15:0] in_data,
    input  logic [63:0] in_geometry,
    input  logic        rd_ready,
    output logic        rd_valid,
    output logic [31:0] rd_data,
    output logic        rd_last,
    input  logic [7:0]  ring_in,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out,
    output logic        ring_out_valid,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    typedef struct packed {
        logic       readout;
        logic       last;
        logic [4:0] row;
        logic [5:0] index_bin;
        logic [5:0] depth_bin;
    } operation_t;

    // ========================================================================
    // Resets
    // ========================================================================

    logic core_reset_n;
    logic ring_reset_n;

    vvp_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    vvp_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    // Chains are stitched in the flow
    assign scan_out = 8'd0;

    // ========================================================================
    // Input boundary
    // ========================================================================

    logic        input_valid;
    logic        input_grant;
    logic [3:0]  input_flags;
    logic [15:0] input_data;
    logic [63:0] input_geometry;
    logic        clear_enable;
    logic [8:0]  clear_address;
    logic        word_valid;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            input_valid <= 1'b0;
            input_grant <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            input_valid <= in_valid;
            input_grant <= rd_ready;
            in_ready    <= !clear_enable;
        end
    end

    always_ff @(posedge core_clk) begin
        input_flags    <= in_flags;
        input_data     <= in_data;
        input_geometry <= in_geometry;
    end

    // Words that arrive while the views are cleared are dropped
    assign word_valid = input_valid && !clear_enable;

    lane_view_clear u_view_clear (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .clear_enable  (clear_enable),
        .clear_address (clear_address)
    );

    // ========================================================================
    // Register ring
    // ========================================================================

    logic [7:0]                   ring_in_byte;
    logic                         ring_in_byte_valid;
    logic [7:0]                   ring_out_byte;
    logic                         ring_out_byte_valid;
    logic                         core_request;
    logic                         core_write;
    logic [10:0]                  core_address;
    logic [15:0]                  core_write_data;
    logic                         core_done;
    logic [15:0]                  core_read_data;
    logic [GAIN_POINTS-1:0][11:0] gain_points;
    logic [3:0]                   gain_shift;

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_in_byte       <= 8'd0;
            ring_in_byte_valid <= 1'b0;
            ring_out           <= 8'd0;
            ring_out_valid     <= 1'b0;
        end else begin
            ring_in_byte       <= ring_in;
            ring_in_byte_valid <= ring_in_valid;
            ring_out           <= ring_out_byte;
            ring_out_valid     <= ring_out_byte_valid;
        end
    end

    // The lane has no ring-domain registers of its own
    vvp_ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_reset_n),
        .ring_in          (ring_in_byte),
        .ring_in_valid    (ring_in_byte_valid),
        .ring_out         (ring_out_byte),
        .ring_out_valid   (ring_out_byte_valid),
        .local_write      (),
        .local_address    (),
        .local_write_data (),
        .local_select     (1'b0),
        .local_read_data  (16'd0),
        .core_clk         (core_clk),
        .core_rst_n       (core_reset_n),
        .core_request     (core_request),
        .core_write       (core_write),
        .core_address     (core_address),
        .core_write_data  (core_write_data),
        .core_done        (core_done),
        .core_read_data   (core_read_data)
    );

    lane_registers #(
        .GAIN_POINTS (GAIN_POINTS)
    ) u_registers (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_enable     (scan_en),
        .core_request    (core_request),
        .core_write      (core_write),
        .core_address    (core_address),
        .core_write_data (core_write_data),
        .core_done       (core_done),
        .core_read_data  (core_read_data),
        .gain_points     (gain_points),
        .gain_shift      (gain_shift)
    );

    // ========================================================================
    // Mapping, amplitude and readout, stages 1 to 8
    // ========================================================================

    logic [15:0] retire_count;
    logic [15:0] sample_count;
    logic        sample_window_valid;
    logic        sample_side_valid;
    logic [4:0]  sample_row;
    logic [5:0]  sample_index_bin;
    logic [5:0]  sample_depth_bin;
    logic        readout_top_valid;
    logic        readout_end_valid;
    logic        readout_side_valid;
    logic        readout_last;
    logic [4:0]  readout_row;
    logic [5:0]  readout_index_bin;
    logic [5:0]  readout_depth_bin;
    logic [7:0]  pixel;

    lane_ray_mapper u_ray_mapper (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .test_enable   (scan_en),
        .word_valid    (word_valid),
        .word_flags    (input_flags),
        .word_data     (input_data),
        .word_geometry (input_geometry),
        .retire_count  (retire_count),
        .sample_count  (sample_count),
        .window_valid  (sample_window_valid),
        .side_valid    (sample_side_valid),
        .row           (sample_row),
        .index_bin     (sample_index_bin),
        .depth_bin     (sample_depth_bin)
    );

    lane_amplitude #(
        .GAIN_POINTS (GAIN_POINTS)
    ) u_amplitude (
        .clk          (core_clk),
        .sample_data  (input_data),
        .sample_count (sample_count),
        .gain_points  (gain_points),
        .gain_shift   (gain_shift),
        .pixel        (pixel)
    );

    lane_readout u_readout (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .marker_valid (word_valid && input_flags[1]),
        .marker_frame (input_flags[0]),
        .grant        (input_grant),
        .retire_count (retire_count),
        .top_valid    (readout_top_valid),
        .end_valid    (readout_end_valid),
        .side_valid   (readout_side_valid),
        .last         (readout_last),
        .row          (readout_row),
        .index_bin    (readout_index_bin),
        .depth_bin    (readout_depth_bin)
    );

    // Operation pipeline
    // Samples and grants never share a cycle, so one operation slot serves
    // both. Stages 3 to 7 only delay the operation, so that its merge meets
    // the pixel from the amplitude pipeline.
    logic       readout_valid;
    operation_t merged_operation;
    logic [2:0] operation_valid [3:7];
    operation_t operation [3:7];

    assign readout_valid = readout_top_valid || readout_end_valid || readout_side_valid;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            for (int k = 3; k <= 7; k++) begin
                operation_valid[k] <= 3'd0;
            end
        end else begin
            operation_valid[3] <= {readout_side_valid || sample_side_valid,
                                   readout_end_valid  || sample_window_valid,
                                   readout_top_valid  || sample_window_valid};
            for (int k = 4; k <= 7; k++) begin
                operation_valid[k] <= operation_valid[k-1];
            end
        end
    end

    always_comb begin
        if (readout_valid) begin
            merged_operation.readout   = 1'b1;
            merged_operation.last      = readout_last;
            merged_operation.row       = readout_row;
            merged_operation.index_bin = readout_index_bin;
            merged_operation.depth_bin = readout_depth_bin;
        end else begin
            merged_operation.readout   = 1'b0;
            merged_operation.last      = 1'b0;
            merged_operation.row       = sample_row;
            merged_operation.index_bin = sample_index_bin;
            merged_operation.depth_bin = sample_depth_bin;
        end
    end

    always_ff @(posedge core_clk) begin
        operation[3] <= merged_operation;
        for (int k = 4; k <= 7; k++) begin
            operation[k] <= operation[k-1];
        end
    end

    // ========================================================================
    // View engines, stages 8 to 10
    // ========================================================================

    logic [7:0]       pixel_stage9;
    logic [7:0]       pixel_stage10;
    logic [2:0]       last_stage;
    operation_t       request;

    logic             top_read_valid;
    logic [31:0]      top_read_word;
    logic             top_read_enable;
    logic [8:0]       top_read_address;
    logic [31:0]      top_read_data;
    logic             top_write_enable;
    logic [8:0]       top_write_address;
    logic [31:0]      top_write_data;

    logic             end_read_valid;
    logic [31:0]      end_read_word;
    logic             end_read_enable;
    logic [8:0]       end_read_address;
    logic [31:0]      end_read_data;
    logic             end_write_enable;
    logic [8:0]       end_write_address;
    logic [31:0]      end_write_data;

    logic             side_read_valid;
    logic [31:0]      side_read_word;
    logic [1:0]       side_read_enable;
    logic [8:0]       side_read_address;
    logic [1:0][31:0] side_read_data;
    logic [1:0]       side_write_enable;
    logic [8:0]       side_write_address;
    logic [31:0]      side_write_data;

    assign request = operation[7];

    // The pixel meets its operation in the merge stage
    always_ff @(posedge core_clk) begin
        pixel_stage9  <= pixel;
        pixel_stage10 <= pixel_stage9;
        last_stage    <= {last_stage[1:0], request.last};
    end

    lane_max_engine #(
        .BANKS (1)
    ) u_top_engine (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .request_valid      (operation_valid[7][0]),
        .request_readout    (request.readout),
        .request_address    ({request.row, request.index_bin[5:2]}),
        .request_lane       (request.index_bin[1:0]),
        .merge_pixel        (pixel_stage10),
        .clear_enable       (clear_enable),
        .clear_address      (clear_address),
        .read_valid         (top_read_valid),
        .read_word          (top_read_word),
        .sram_read_enable   (top_read_enable),
        .sram_read_address  (top_read_address),
        .sram_read_data     (top_read_data),
        .sram_write_enable  (top_write_enable),
        .sram_write_address (top_write_address),
        .sram_write_data    (top_write_data)
    );

    lane_max_engine #(
        .BANKS (1)
    ) u_end_engine (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .request_valid      (operation_valid[7][1]),
        .request_readout    (request.readout),
        .request_address    ({request.row, request.depth_bin[5:2]}),
        .request_lane       (request.depth_bin[1:0]),
        .merge_pixel        (pixel_stage10),
        .clear_enable       (clear_enable),
        .clear_address      (clear_address),
        .read_valid         (end_read_valid),
        .read_word          (end_read_word),
        .sram_read_enable   (end_read_enable),
        .sram_read_address  (end_read_address),
        .sram_read_data     (end_read_data),
        .sram_write_enable  (end_write_enable),
        .sram_write_address (end_write_address),
        .sram_write_data    (end_write_data)
    );

    lane_max_engine #(
        .BANKS (2)
    ) u_side_engine (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .request_valid      (operation_valid[7][2]),
        .request_readout    (request.readout),
        .request_address    ({request.index_bin, request.depth_bin[5:2]}),
        .request_lane       (request.depth_bin[1:0]),
        .merge_pixel        (pixel_stage10),
        .clear_enable       (clear_enable),
        .clear_address      (clear_address),
        .read_valid         (side_read_valid),
        .read_word          (side_read_word),
        .sram_read_enable   (side_read_enable),
        .sram_read_address  (side_read_address),
        .sram_read_data     (side_read_data),
        .sram_write_enable  (side_write_enable),
        .sram_write_address (side_write_address),
        .sram_write_data    (side_write_data)
    );

    // ========================================================================
    // View SRAMs
    // ========================================================================

    vvp_sram_2p512x32 u_top_sram (
        .clk           (core_clk),
        .read_enable   (top_read_enable),
        .read_address  (top_read_address),
        .read_data     (top_read_data),
        .write_enable  (top_write_enable),
        .write_address (top_write_address),
        .write_data    (top_write_data)
    );

    vvp_sram_2p512x32 u_end_sram (
        .clk           (core_clk),
        .read_enable   (end_read_enable),
        .read_address  (end_read_address),
        .read_data     (end_read_data),
        .write_enable  (end_write_enable),
        .write_address (end_write_address),
        .write_data    (end_write_data)
    );

    vvp_sram_2p512x32 u_side_sram0 (
        .clk           (core_clk),
        .read_enable   (side_read_enable[0]),
        .read_address  (side_read_address),
        .read_data     (side_read_data[0]),
        .write_enable  (side_write_enable[0]),
        .write_address (side_write_address),
        .write_data    (side_write_data)
    );

    vvp_sram_2p512x32 u_side_sram1 (
        .clk           (core_clk),
        .read_enable   (side_read_enable[1]),
        .read_address  (side_read_address),
        .read_data     (side_read_data[1]),
        .write_enable  (side_write_enable[1]),
        .write_address (side_write_address),
        .write_data    (side_write_data)
    );

    // ========================================================================
    // Readout boundary
    // ========================================================================

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            rd_valid <= 1'b0;
            rd_data  <= 32'd0;
            rd_last  <= 1'b0;
        end else begin
            rd_valid <= top_read_valid || end_read_valid || side_read_valid;
            rd_last  <= (top_read_valid || end_read_valid || side_read_valid) && last_stage[2];
            if (top_read_valid) begin
                rd_data <= top_read_word;
            end else if (end_read_valid) begin
                rd_data <= end_read_word;
            end else begin
                rd_data <= side_read_word;
            end
        end
    end

endmodule
