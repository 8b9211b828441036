// ============================================================================
// vvp.sv  Volumetric view projector top level
// ============================================================================

module vvp (
    input  logic        bf_clk,
    input  logic        bf_rst_n,
    input  logic [15:0] bf0_data,
    input  logic [7:0]  bf0_law,
    input  logic [3:0]  bf0_flags,
    input  logic        bf0_valid,
    output logic        bf0_ready,
    input  logic [15:0] bf1_data,
    input  logic [7:0]  bf1_law,
    input  logic [3:0]  bf1_flags,
    input  logic        bf1_valid,
    output logic        bf1_ready,
    input  logic [15:0] bf2_data,
    input  logic [7:0]  bf2_law,
    input  logic [3:0]  bf2_flags,
    input  logic        bf2_valid,
    output logic        bf2_ready,
    input  logic [15:0] bf3_data,
    input  logic [7:0]  bf3_law,
    input  logic [3:0]  bf3_flags,
    input  logic        bf3_valid,
    output logic        bf3_ready,
    input  logic        fb_clk,
    input  logic        fb_rst_n,
    output logic [31:0] fb_data,
    output logic        fb_first,
    output logic        fb_last,
    output logic        fb_valid,
    input  logic        fb_ready,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out,
    output logic        ring_out_valid,
    input  logic        pll_ref_clk,
    input  logic        core_rst_n,
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [47:0] scan_in,
    output logic [47:0] scan_out
);

    // Clocks and resets
    logic       core_clk;
    logic       core_reset_n;
    logic       ring_reset_n;
    logic       bf_reset_n;
    logic       fb_reset_n;
    logic [3:0] lane_core_reset_n;
    logic [3:0] lane_ring_reset_n;

    // PLL
    logic       pll_clock;
    logic       pll_lock;
    logic       pll_enable;
    logic [3:0] pll_div_ref;
    logic [7:0] pll_div_fb;
    logic [1:0] pll_div_out;

    // Beamformer ports by lane
    logic [3:0][15:0] bf_data;
    logic [3:0][7:0]  bf_law;
    logic [3:0][3:0]  bf_flags;
    logic [3:0]       bf_valid;
    logic [3:0]       bf_ready;

    // Input FIFO heads
    logic [3:0]       fifo_empty;
    logic [3:0][3:0]  fifo_head_flags;
    logic [3:0][7:0]  fifo_head_law;
    logic [3:0][15:0] fifo_head_data;
    logic [3:0]       fifo_pop;

    // Lane ports
    logic [3:0]       lane_in_ready;
    logic [3:0]       lane_in_valid;
    logic [3:0][3:0]  lane_in_flags;
    logic [3:0][15:0] lane_in_data;
    logic [3:0][63:0] lane_in_geometry;
    logic [3:0]       lane_rd_ready;
    logic [3:0]       lane_rd_valid;
    logic [3:0][31:0] lane_rd_data;
    logic [3:0]       lane_rd_last;

    // Readout
    logic        merged_write;
    logic        merged_first;
    logic        merged_last;
    logic [31:0] merged_data;
    logic [5:0]  out_free_count;
    logic        marker_mismatch;
    logic        marker_skipped;
    logic        table_valid;
    logic        readout_skew;

    // Geometry table access
    logic        table_request;
    logic        table_write;
    logic [7:0]  table_law;
    logic [1:0]  table_word;
    logic [15:0] table_write_data;
    logic        table_done;
    logic [15:0] table_read_data;

    // Register ring
    logic [7:0]      ring_entry_byte;
    logic            ring_entry_valid;
    logic [7:0]      root_out_byte;
    logic            root_out_valid;
    logic [3:0][7:0] lane_ring_in_byte;
    logic [3:0]      lane_ring_in_valid;
    logic [3:0][7:0] lane_ring_out_byte;
    logic [3:0]      lane_ring_out_valid;
    logic [3:0][7:0] lane_ring_back_byte;
    logic [3:0]      lane_ring_back_valid;

    // ------------------------------------------------------------------------
    // Clocks, resets and PLL
    // ------------------------------------------------------------------------

    vvp_pll u_pll (
        .REF_CLK (pll_ref_clk),
        .EN      (pll_enable),
        .DIV_REF (pll_div_ref),
        .DIV_FB  (pll_div_fb),
        .DIV_OUT (pll_div_out),
        .CLK_OUT (pll_clock),
        .LOCK    (pll_lock)
    );

    vvp_clock_reset u_clock_reset (
        .pll_clock         (pll_clock),
        .scan_clk          (scan_clk),
        .test_mode         (test_mode),
        .core_clk          (core_clk),
        .bf_clk            (bf_clk),
        .fb_clk            (fb_clk),
        .ring_clk          (ring_clk),
        .bf_rst_n          (bf_rst_n),
        .fb_rst_n          (fb_rst_n),
        .ring_rst_n        (ring_rst_n),
        .core_rst_n        (core_rst_n),
        .pll_enable        (pll_enable),
        .pll_lock          (pll_lock),
        .core_reset_n      (core_reset_n),
        .ring_reset_n      (ring_reset_n),
        .bf_reset_n        (bf_reset_n),
        .fb_reset_n        (fb_reset_n),
        .lane_core_reset_n (lane_core_reset_n),
        .lane_ring_reset_n (lane_ring_reset_n)
    );

    // ------------------------------------------------------------------------
    // Input FIFOs
    // ------------------------------------------------------------------------

    assign bf_data  = {bf3_data, bf2_data, bf1_data, bf0_data};
    assign bf_law   = {bf3_law, bf2_law, bf1_law, bf0_law};
    assign bf_flags = {bf3_flags, bf2_flags, bf1_flags, bf0_flags};
    assign bf_valid = {bf3_valid, bf2_valid, bf1_valid, bf0_valid};

    assign bf0_ready = bf_ready[0];
    assign bf1_ready = bf_ready[1];
    assign bf2_ready = bf_ready[2];
    assign bf3_ready = bf_ready[3];

    vvp_in_fifo u_in_fifo0 (
        .bf_clk     (bf_clk),
        .bf_rst_n   (bf_reset_n),
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .bf_valid   (bf_valid[0]),
        .bf_ready   (bf_ready[0]),
        .bf_flags   (bf_flags[0]),
        .bf_law     (bf_law[0]),
        .bf_data    (bf_data[0]),
        .empty      (fifo_empty[0]),
        .head_flags (fifo_head_flags[0]),
        .head_law   (fifo_head_law[0]),
        .head_data  (fifo_head_data[0]),
        .pop        (fifo_pop[0])
    );

    vvp_in_fifo u_in_fifo1 (
        .bf_clk     (bf_clk),
        .bf_rst_n   (bf_reset_n),
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .bf_valid   (bf_valid[1]),
        .bf_ready   (bf_ready[1]),
        .bf_flags   (bf_flags[1]),
        .bf_law     (bf_law[1]),
        .bf_data    (bf_data[1]),
        .empty      (fifo_empty[1]),
        .head_flags (fifo_head_flags[1]),
        .head_law   (fifo_head_law[1]),
        .head_data  (fifo_head_data[1]),
        .pop        (fifo_pop[1])
    );

    vvp_in_fifo u_in_fifo2 (
        .bf_clk     (bf_clk),
        .bf_rst_n   (bf_reset_n),
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .bf_valid   (bf_valid[2]),
        .bf_ready   (bf_ready[2]),
        .bf_flags   (bf_flags[2]),
        .bf_law     (bf_law[2]),
        .bf_data    (bf_data[2]),
        .empty      (fifo_empty[2]),
        .head_flags (fifo_head_flags[2]),
        .head_law   (fifo_head_law[2]),
        .head_data  (fifo_head_data[2]),
        .pop        (fifo_pop[2])
    );

    vvp_in_fifo u_in_fifo3 (
        .bf_clk     (bf_clk),
        .bf_rst_n   (bf_reset_n),
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .scan_en    (scan_en),
        .bf_valid   (bf_valid[3]),
        .bf_ready   (bf_ready[3]),
        .bf_flags   (bf_flags[3]),
        .bf_law     (bf_law[3]),
        .bf_data    (bf_data[3]),
        .empty      (fifo_empty[3]),
        .head_flags (fifo_head_flags[3]),
        .head_law   (fifo_head_law[3]),
        .head_data  (fifo_head_data[3]),
        .pop        (fifo_pop[3])
    );

    // ------------------------------------------------------------------------
    // Distributor
    // ------------------------------------------------------------------------

    vvp_distributor u_distributor (
        .core_clk         (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .fifo_empty       (fifo_empty),
        .fifo_head_flags  (fifo_head_flags),
        .fifo_head_law    (fifo_head_law),
        .fifo_head_data   (fifo_head_data),
        .fifo_pop         (fifo_pop),
        .lane_in_ready    (lane_in_ready),
        .lane_in_valid    (lane_in_valid),
        .lane_in_flags    (lane_in_flags),
        .lane_in_data     (lane_in_data),
        .lane_in_geometry (lane_in_geometry),
        .lane_rd_ready    (lane_rd_ready),
        .out_free_count   (out_free_count),
        .out_write        (merged_write),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_law        (table_law),
        .table_word       (table_word),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data),
        .table_valid      (table_valid),
        .marker_mismatch  (marker_mismatch),
        .marker_skipped   (marker_skipped)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    vvp_lane u_lane0 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (lane_core_reset_n[0]),
        .ring_rst_n     (lane_ring_reset_n[0]),
        .in_valid       (lane_in_valid[0]),
        .in_ready       (lane_in_ready[0]),
        .in_flags       (lane_in_flags[0]),
        .in_data        (lane_in_data[0]),
        .in_geometry    (lane_in_geometry[0]),
        .rd_ready       (lane_rd_ready[0]),
        .rd_valid       (lane_rd_valid[0]),
        .rd_data        (lane_rd_data[0]),
        .rd_last        (lane_rd_last[0]),
        .ring_in        (lane_ring_in_byte[0]),
        .ring_in_valid  (lane_ring_in_valid[0]),
        .ring_out       (lane_ring_out_byte[0]),
        .ring_out_valid (lane_ring_out_valid[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[23:16]),
        .scan_out       (scan_out[23:16])
    );

    vvp_lane u_lane1 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (lane_core_reset_n[1]),
        .ring_rst_n     (lane_ring_reset_n[1]),
        .in_valid       (lane_in_valid[1]),
        .in_ready       (lane_in_ready[1]),
        .in_flags       (lane_in_flags[1]),
        .in_data        (lane_in_data[1]),
        .in_geometry    (lane_in_geometry[1]),
        .rd_ready       (lane_rd_ready[1]),
        .rd_valid       (lane_rd_valid[1]),
        .rd_data        (lane_rd_data[1]),
        .rd_last        (lane_rd_last[1]),
        .ring_in        (lane_ring_in_byte[1]),
        .ring_in_valid  (lane_ring_in_valid[1]),
        .ring_out       (lane_ring_out_byte[1]),
        .ring_out_valid (lane_ring_out_valid[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[31:24]),
        .scan_out       (scan_out[31:24])
    );

    vvp_lane u_lane2 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (lane_core_reset_n[2]),
        .ring_rst_n     (lane_ring_reset_n[2]),
        .in_valid       (lane_in_valid[2]),
        .in_ready       (lane_in_ready[2]),
        .in_flags       (lane_in_flags[2]),
        .in_data        (lane_in_data[2]),
        .in_geometry    (lane_in_geometry[2]),
        .rd_ready       (lane_rd_ready[2]),
        .rd_valid       (lane_rd_valid[2]),
        .rd_data        (lane_rd_data[2]),
        .rd_last        (lane_rd_last[2]),
        .ring_in        (lane_ring_in_byte[2]),
        .ring_in_valid  (lane_ring_in_valid[2]),
        .ring_out       (lane_ring_out_byte[2]),
        .ring_out_valid (lane_ring_out_valid[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[39:32]),
        .scan_out       (scan_out[39:32])
    );

    vvp_lane u_lane3 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (lane_core_reset_n[3]),
        .ring_rst_n     (lane_ring_reset_n[3]),
        .in_valid       (lane_in_valid[3]),
        .in_ready       (lane_in_ready[3]),
        .in_flags       (lane_in_flags[3]),
        .in_data        (lane_in_data[3]),
        .in_geometry    (lane_in_geometry[3]),
        .rd_ready       (lane_rd_ready[3]),
        .rd_valid       (lane_rd_valid[3]),
        .rd_data        (lane_rd_data[3]),
        .rd_last        (lane_rd_last[3]),
        .ring_in        (lane_ring_in_byte[3]),
        .ring_in_valid  (lane_ring_in_valid[3]),
        .ring_out       (lane_ring_out_byte[3]),
        .ring_out_valid (lane_ring_out_valid[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[47:40]),
        .scan_out       (scan_out[47:40])
    );

    // The flow stitches the top's own chains onto these bits
    assign scan_out[15:0] = 16'd0;

    // ------------------------------------------------------------------------
    // Merger and output FIFO
    // ------------------------------------------------------------------------

    vvp_merger u_merger (
        .core_clk     (core_clk),
        .rst_n        (core_reset_n),
        .rd_valid     (lane_rd_valid),
        .rd_data      (lane_rd_data),
        .rd_last      (lane_rd_last),
        .write        (merged_write),
        .write_first  (merged_first),
        .write_last   (merged_last),
        .write_data   (merged_data),
        .readout_skew (readout_skew)
    );

    vvp_out_fifo u_out_fifo (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .fb_clk      (fb_clk),
        .fb_rst_n    (fb_reset_n),
        .scan_en     (scan_en),
        .write       (merged_write),
        .write_first (merged_first),
        .write_last  (merged_last),
        .write_data  (merged_data),
        .free_count  (out_free_count),
        .fb_valid    (fb_valid),
        .fb_ready    (fb_ready),
        .fb_first    (fb_first),
        .fb_last     (fb_last),
        .fb_data     (fb_data)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_entry_valid     <= 1'b0;
            lane_ring_in_valid   <= '0;
            lane_ring_back_valid <= '0;
            ring_out_valid       <= 1'b0;
        end else begin
            ring_entry_valid     <= ring_in_valid;
            lane_ring_in_valid   <= {lane_ring_back_valid[2:0], root_out_valid};
            lane_ring_back_valid <= lane_ring_out_valid;
            ring_out_valid       <= lane_ring_back_valid[3];
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_entry_byte     <= ring_in;
        lane_ring_in_byte   <= {lane_ring_back_byte[2:0], root_out_byte};
        lane_ring_back_byte <= lane_ring_out_byte;
        ring_out            <= lane_ring_back_byte[3];
    end

    vvp_ring_root u_ring_root (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_reset_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_reset_n),
        .test_mode        (test_mode),
        .ring_in          (ring_entry_byte),
        .ring_in_valid    (ring_entry_valid),
        .ring_out         (root_out_byte),
        .ring_out_valid   (root_out_valid),
        .pll_enable       (pll_enable),
        .pll_div_ref      (pll_div_ref),
        .pll_div_fb       (pll_div_fb),
        .pll_div_out      (pll_div_out),
        .pll_lock         (pll_lock),
        .marker_mismatch  (marker_mismatch),
        .marker_skipped   (marker_skipped),
        .readout_skew     (readout_skew),
        .table_valid      (table_valid),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_law        (table_law),
        .table_word       (table_word),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data)
    );

endmodule
