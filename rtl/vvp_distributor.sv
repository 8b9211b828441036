// ============================================================================
// vvp_distributor.sv  Focal-law distributor with geometry table and grants
// ============================================================================

module vvp_distributor (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Input FIFO heads, lane k in slice k
    input  logic [3:0]   fifo_empty,
    input  logic [15:0]  fifo_head_flags,
    input  logic [31:0]  fifo_head_law,
    input  logic [63:0]  fifo_head_data,
    output logic [3:0]   fifo_pop,

    // Lane input ports, lane k in slice k
    input  logic [3:0]   lane_in_ready,
    output logic [3:0]   lane_in_valid,
    output logic [15:0]  lane_in_flags,
    output logic [63:0]  lane_in_data,
    output logic [255:0] lane_in_geometry,
    output logic [3:0]   lane_rd_ready,

    // Output FIFO credits
    input  logic [5:0]   out_free_count,
    input  logic         out_write,

    // Geometry table access from the ring root
    input  logic         table_request,
    input  logic         table_write,
    input  logic [7:0]   table_law,
    input  logic [1:0]   table_word,
    input  logic [15:0]  table_write_data,
    output logic         table_done,
    output logic [15:0]  table_read_data,
    input  logic         table_valid,

    output logic         marker_mismatch,
    output logic         marker_skipped
);

    // Seven stages here and the lane port register give the eight cycles of
    // spine and distributor delay in the latency budget.
    localparam int STAGES = 7;

    logic [3:0]   in_ready_q;

    logic [3:0]   head_word;
    logic [3:0]   head_header;
    logic [3:0]   head_marker;
    logic [3:0]   header_pop;
    logic [3:0]   word_pop;
    logic [3:0]   lane_pop;
    logic         marker_pop;
    logic         numbers_equal;
    logic [3:0]   behind;
    logic [3:0]   behind_q;
    logic [3:0]   discard_pop;
    logic         frame_end;
    logic         kinds_differ;

    logic [10:0]  grants_left;
    logic         granting;
    logic         grant_issue;
    logic [5:0]   outstanding;
    logic         out_write_q;
    logic [STAGES-1:0] grant_stage;

    logic [1:0]   slot;
    logic [1:0]   slot_next;
    logic [3:0]   pending_header;
    logic [7:0]   pending_law [4];
    logic         header_access;
    logic         ring_access;

    logic         request_pending;
    logic         request_write;
    logic [7:0]   request_law;
    logic [1:0]   request_word;
    logic [15:0]  staged [4];

    logic         table_write_q;
    logic         table_read_q;
    logic [7:0]   table_address_q;
    logic         access_header;
    logic         access_ring;

    logic         capture_read;
    logic         capture_header;
    logic         capture_ring;
    logic [1:0]   capture_lane;
    logic [3:0]   geometry_load;

    logic [63:0]  sram_read_data;
    logic [63:0]  read_data_q;
    logic         read_data_clk;

    // ------------------------------------------------------------------------
    // Lane ready boundary registers
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready_q <= '0;
        end else begin
            in_ready_q <= lane_in_ready;
        end
    end

    // ------------------------------------------------------------------------
    // Head decode and pops
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 4; lane++) begin : g_head
        assign head_word[lane]   = !fifo_empty[lane] && !fifo_head_flags[4*lane+1];
        assign head_header[lane] = head_word[lane] && fifo_head_flags[4*lane];
        assign head_marker[lane] = !fifo_empty[lane] && fifo_head_flags[4*lane+1];
    end

    assign granting = (grants_left != 11'd0);

    // Marker numbers. Markers pair only on equal numbers, and a marker that
    // another head's marker is ahead of is discarded one cycle later.
    assign numbers_equal = (fifo_head_data[15:0] == fifo_head_data[31:16])
                        && (fifo_head_data[15:0] == fifo_head_data[47:32])
                        && (fifo_head_data[15:0] == fifo_head_data[63:48]);

    for (genvar lane = 0; lane < 4; lane++) begin : g_behind
        logic [3:0] ahead;

        for (genvar other = 0; other < 4; other++) begin : g_other
            logic [15:0] distance;

            assign distance = fifo_head_data[16*other +: 16] - fifo_head_data[16*lane +: 16];
            assign ahead[other] = (other != lane)
                               && head_marker[other]
                               && (distance != 16'd0)
                               && !distance[15];
        end

        assign behind[lane] = head_marker[lane] && (|ahead);
    end

    // A flag computed from a head that pops in this cycle is dropped
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            behind_q       <= '0;
            marker_skipped <= 1'b0;
        end else begin
            behind_q       <= behind & ~fifo_pop;
            marker_skipped <= |discard_pop;
        end
    end

    assign discard_pop = behind_q & head_marker & {4{table_valid}};

    assign marker_pop = (&head_marker)
                     && numbers_equal
                     && !(|behind_q)
                     && (&in_ready_q)
                     && !granting
                     && (out_free_count > outstanding)
                     && table_valid;

    for (genvar lane = 0; lane < 4; lane++) begin : g_pop
        logic [1:0] header_gap;

        assign word_pop[lane] = head_word[lane]
                             && in_ready_q[lane]
                             && !granting
                             && table_valid
                             && !(head_header[lane] && (header_gap != 2'd0));

        assign header_pop[lane] = word_pop[lane] && head_header[lane];

        // Header spacing
        always_ff @(posedge core_clk or negedge rst_n) begin
            if (!rst_n) begin
                header_gap <= 2'd0;
            end else if (header_pop[lane]) begin
                header_gap <= 2'd3;
            end else if (header_gap != 2'd0) begin
                header_gap <= header_gap - 2'd1;
            end
        end
    end

    assign lane_pop = word_pop | {4{marker_pop}};
    assign fifo_pop = lane_pop | discard_pop;

    // ------------------------------------------------------------------------
    // Markers and readout grants
    // ------------------------------------------------------------------------

    assign frame_end    = fifo_head_flags[0];
    assign kinds_differ = (fifo_head_flags[4]  != frame_end)
                       || (fifo_head_flags[8]  != frame_end)
                       || (fifo_head_flags[12] != frame_end);

    // Grant while the output FIFO has room for every word still in flight
    assign grant_issue = granting && (out_free_count > outstanding);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            grants_left     <= '0;
            outstanding     <= '0;
            out_write_q     <= 1'b0;
            grant_stage     <= '0;
            marker_mismatch <= 1'b0;
        end else begin
            if (marker_pop) begin
                grants_left <= frame_end ? 11'd1024 : 11'd32;
            end else if (grant_issue) begin
                grants_left <= grants_left - 11'd1;
            end
            outstanding     <= outstanding + {5'd0, grant_issue} - {5'd0, out_write_q};
            out_write_q     <= out_write;
            grant_stage     <= {grant_stage[STAGES-2:0], grant_issue};
            marker_mismatch <= marker_pop && kinds_differ;
        end
    end

    // ------------------------------------------------------------------------
    // Lane pipelines
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [STAGES-1:0] stage_valid;
        logic [3:0]        stage_flags [STAGES];
        logic [15:0]       stage_data [STAGES];
        logic              geometry_clk;
        logic [63:0]       geometry;

        always_ff @(posedge core_clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_valid         <= '0;
                lane_in_valid[lane] <= 1'b0;
                lane_rd_ready[lane] <= 1'b0;
            end else begin
                stage_valid         <= {stage_valid[STAGES-2:0], lane_pop[lane]};
                lane_in_valid[lane] <= stage_valid[STAGES-1];
                lane_rd_ready[lane] <= grant_stage[STAGES-1];
            end
        end

        // Every lane carries the marker kind of lane 0
        always_ff @(posedge core_clk) begin
            stage_flags[0][3:1] <= fifo_head_flags[4*lane+1 +: 3];
            stage_flags[0][0]   <= marker_pop ? frame_end : fifo_head_flags[4*lane];
            stage_data[0]       <= fifo_head_data[16*lane +: 16];
            for (int i = 1; i < STAGES; i++) begin
                stage_flags[i] <= stage_flags[i-1];
                stage_data[i]  <= stage_data[i-1];
            end
            lane_in_flags[4*lane +: 4]  <= stage_flags[STAGES-1];
            lane_in_data[16*lane +: 16] <= stage_data[STAGES-1];
        end

        // Geometry port register
        vvp_clock_gate u_geometry_gate (
            .clk         (core_clk),
            // Open in reset: a reset held low from power-up has no edge of its own
            .enable      (geometry_load[lane] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (geometry_clk)
        );

        always_ff @(posedge geometry_clk) begin
            geometry <= read_data_q;
        end

        assign lane_in_geometry[64*lane +: 64] = geometry;
    end

    // ------------------------------------------------------------------------
    // Geometry slots
    // ------------------------------------------------------------------------

    // The slot counter names the lane whose access the table registers hold
    // in the current cycle, so the access for the next slot is set up now.
    assign slot_next = slot + 2'd1;

    for (genvar lane = 0; lane < 4; lane++) begin : g_pending
        always_ff @(posedge core_clk or negedge rst_n) begin
            if (!rst_n) begin
                pending_header[lane] <= 1'b0;
            end else if (header_pop[lane]) begin
                pending_header[lane] <= 1'b1;
            end else if (header_access && (slot_next == 2'(lane))) begin
                pending_header[lane] <= 1'b0;
            end
        end

        always_ff @(posedge core_clk) begin
            if (header_pop[lane]) begin
                pending_law[lane] <= fifo_head_law[8*lane +: 8];
            end
        end
    end

    assign header_access = pending_header[slot_next];
    assign ring_access   = request_pending && !header_access;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot           <= 2'd0;
            table_write_q  <= 1'b0;
            table_read_q   <= 1'b0;
            access_header  <= 1'b0;
            access_ring    <= 1'b0;
        end else begin
            slot           <= slot_next;
            table_write_q  <= ring_access && request_write;
            table_read_q   <= header_access || (ring_access && !request_write);
            access_header  <= header_access;
            access_ring    <= ring_access;
        end
    end

    always_ff @(posedge core_clk) begin
        table_address_q <= header_access ? pending_law[slot_next] : request_law;
    end

    // ------------------------------------------------------------------------
    // Geometry table
    // ------------------------------------------------------------------------

    vvp_sram_1p256x64 u_table (
        .clk          (core_clk),
        // Open in reset: a reset held low from power-up has no edge of its own
        .enable       (table_write_q || table_read_q || !rst_n),
        .write_enable (table_write_q),
        .read_enable  (table_read_q),
        .address      (table_address_q),
        .write_data   ({staged[3], staged[2], staged[1], staged[0]}),
        .read_data    (sram_read_data)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_read   <= 1'b0;
            capture_header <= 1'b0;
            capture_ring   <= 1'b0;
            geometry_load  <= '0;
        end else begin
            capture_read   <= table_read_q;
            capture_header <= access_header;
            capture_ring   <= access_ring;
            geometry_load  <= capture_header ? (4'b0001 << capture_lane) : 4'b0000;
        end
    end

    always_ff @(posedge core_clk) begin
        capture_lane <= slot;
    end

    // The macro's read data arrives late in the cycle and goes straight into
    // this register, so its capture is gated instead of multiplexed.
    vvp_clock_gate u_read_data_gate (
        .clk         (core_clk),
        // Open in reset: a reset held low from power-up has no edge of its own
        .enable      (capture_read || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data_q <= sram_read_data;
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    // Words 0 to 2 are only staged and complete at once. A read and a word-3
    // write wait for a free slot.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
            table_done      <= 1'b0;
        end else begin
            if (table_request) begin
                request_pending <= !table_write || (table_word == 2'd3);
            end else if (ring_access) begin
                request_pending <= 1'b0;
            end
            table_done <= (table_request && table_write && (table_word != 2'd3)) || capture_ring;
        end
    end

    always_ff @(posedge core_clk) begin
        if (table_request) begin
            request_write <= table_write;
            request_law   <= table_law;
            request_word  <= table_word;
        end
        if (table_request && table_write) begin
            staged[table_word] <= table_write_data;
        end
    end

    assign table_read_data = read_data_q[16*request_word +: 16];

endmodule
