// ============================================================================
// vvp_ring_node.sv  Register-ring node with core-domain handshake
// ============================================================================

module vvp_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out,
    output logic        ring_out_valid,
    output logic        local_write,
    output logic [10:0] local_address,
    output logic [15:0] local_write_data,
    input  logic        local_select,
    input  logic [15:0] local_read_data,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        core_request,
    output logic        core_write,
    output logic [10:0] core_address,
    output logic [15:0] core_write_data,
    input  logic        core_done,
    input  logic [15:0] core_read_data
);

    localparam int DELAY        = 10;
    localparam int FAIL_BIT     = 3;
    localparam int ANSWER_STAGE = DELAY - 2;

    logic [DELAY-1:0][7:0] line_byte;
    logic [DELAY-1:0]      line_valid;
    logic [DELAY-2:0]      line_tag;
    logic [DELAY-1:0][7:0] next_byte;
    logic [DELAY-1:0]      next_valid;
    logic [DELAY-2:0]      next_tag;

    // ------------------------------------------------------------------------
    // Packet framing
    // ------------------------------------------------------------------------

    logic [1:0] position;
    logic       packet_write;
    logic [2:0] packet_hop;
    logic [7:0] packet_data_high;
    logic [7:0] packet_data_low;
    logic       first_byte;
    logic       serve;

    assign first_byte = ring_in_valid && position == 2'd0;
    assign serve      = ring_in_valid && position == 2'd3 && packet_hop == 3'd0;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            position <= 2'd0;
        end else if (ring_in_valid) begin
            position <= position + 2'd1;
        end else begin
            position <= 2'd0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_in_valid) begin
            case (position)
                2'd0: begin
                    packet_write        <= ring_in[7];
                    packet_hop          <= ring_in[6:4];
                    local_address[10:8] <= ring_in[2:0];
                end
                2'd1:    local_address[7:0] <= ring_in;
                2'd2:    packet_data_high   <= ring_in;
                default: packet_data_low    <= ring_in;
            endcase
        end
    end

    assign local_write_data = {packet_data_high, packet_data_low};

    // ------------------------------------------------------------------------
    // Service decision
    // ------------------------------------------------------------------------

    logic core_ready;
    logic core_busy;
    logic start_core;
    logic fail_now;
    logic local_read;

    assign start_core = serve && !local_select && core_ready && !core_busy;
    assign fail_now   = serve && !local_select && !(core_ready && !core_busy);
    assign local_read = serve && local_select && !packet_write;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            local_write <= 1'b0;
        end else begin
            local_write <= serve && local_select && packet_write;
        end
    end

    // ------------------------------------------------------------------------
    // Ring-side handshake
    // ------------------------------------------------------------------------

    logic core_alive;
    logic ring_request;
    logic acknowledge;
    logic acknowledge_sync;
    logic answer_pending;
    logic answer_read;
    logic core_answered;
    logic answered_now;
    logic answer_fail;

    logic        request_idle;
    logic        request_sync;
    logic        request_seen;
    logic [15:0] read_hold;

    vvp_sync u_core_ready_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_alive),
        .q     (core_ready)
    );

    vvp_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // The core reset drops the request on ring edges only, through the
    // core_ready synchronizer. The core side ignores a request still raised
    // from before its reset, so the access is never repeated.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_request <= 1'b0;
        end else if (start_core) begin
            ring_request <= 1'b1;
        end else if (acknowledge_sync || !core_ready) begin
            ring_request <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            answer_pending <= 1'b0;
            answer_read    <= 1'b0;
            core_answered  <= 1'b0;
        end else if (start_core) begin
            answer_pending <= 1'b1;
            answer_read    <= !packet_write;
            core_answered  <= 1'b0;
        end else begin
            if (line_tag[ANSWER_STAGE]) begin
                answer_pending <= 1'b0;
            end
            if (ring_request && acknowledge_sync) begin
                core_answered <= 1'b1;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (start_core) begin
            core_write      <= packet_write;
            core_address    <= local_address;
            core_write_data <= {packet_data_high, ring_in};
        end
    end

    // The node stays busy until its answer has left and the handshake is idle
    assign core_busy = answer_pending || ring_request || acknowledge_sync;

    // A write fails only when the node saw a core reset before its answer
    assign answered_now = core_answered || (ring_request && acknowledge_sync);
    assign answer_fail  = !answered_now && (answer_read || !ring_request);

    // ------------------------------------------------------------------------
    // Core-side handshake
    // ------------------------------------------------------------------------

    // The request crosses inverted, so that the synchronizer's reset value
    // reads as a request that has already been seen. A new one is taken only
    // after the request has been low in the core domain.
    vvp_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (!ring_request),
        .q     (request_idle)
    );

    assign request_sync = !request_idle;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_alive   <= 1'b0;
            request_seen <= 1'b1;
            acknowledge  <= 1'b0;
        end else begin
            core_alive   <= 1'b1;
            request_seen <= request_sync;
            if (core_done) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    assign core_request = request_sync && !request_seen;

    always_ff @(posedge core_clk) begin
        if (core_done) begin
            read_hold <= core_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------

    always_comb begin
        next_byte[0]  = ring_in;
        next_valid[0] = ring_in_valid;
        next_tag[0]   = 1'b0;
        for (int i = 1; i < DELAY; i++) begin
            next_byte[i]  = line_byte[i-1];
            next_valid[i] = line_valid[i-1];
        end
        for (int i = 1; i < DELAY - 1; i++) begin
            next_tag[i] = line_tag[i-1];
        end

        // Hop count
        if (first_byte) begin
            next_byte[0][6:4] = ring_in[6:4] - 3'd1;
        end

        // Partial packet
        if (!ring_in_valid) begin
            for (int i = 1; i <= 3; i++) begin
                if (i <= int'(position)) begin
                    next_valid[i] = 1'b0;
                end
            end
        end

        // Local read and refused access
        if (local_read) begin
            next_byte[1] = local_read_data[15:8];
            next_byte[0] = local_read_data[7:0];
        end
        if (fail_now) begin
            next_byte[3][FAIL_BIT] = 1'b1;
            if (!packet_write) begin
                next_byte[1] = 8'd0;
                next_byte[0] = 8'd0;
            end
        end
        if (start_core) begin
            next_tag[3] = 1'b1;
        end

        // Core answer. A read must see core_done within about 14 core cycles
        // of core_request to be in time for byte 0 of its packet.
        if (line_tag[ANSWER_STAGE]) begin
            if (answer_fail) begin
                next_byte[DELAY-1][FAIL_BIT] = 1'b1;
            end
            if (answer_read) begin
                next_byte[DELAY-3] = answer_fail ? 8'd0 : read_hold[15:8];
                next_byte[DELAY-4] = answer_fail ? 8'd0 : read_hold[7:0];
            end
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            line_valid <= '0;
            line_tag   <= '0;
        end else begin
            line_valid <= next_valid;
            line_tag   <= next_tag;
        end
    end

    always_ff @(posedge ring_clk) begin
        line_byte <= next_byte;
    end

    assign ring_out       = line_byte[DELAY-1];
    assign ring_out_valid = line_valid[DELAY-1];

endmodule
