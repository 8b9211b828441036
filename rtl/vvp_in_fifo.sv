// ============================================================================
// vvp_in_fifo.sv  Beamformer input FIFO, bf_clk to core_clk
// ============================================================================

module vvp_in_fifo (
    input  logic        bf_clk,
    input  logic        bf_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // Beamformer port
    input  logic        bf_valid,
    output logic        bf_ready,
    input  logic [3:0]  bf_flags,
    input  logic [7:0]  bf_law,
    input  logic [15:0] bf_data,

    // Core side head
    output logic        empty,
    output logic [3:0]  head_flags,
    output logic [7:0]  head_law,
    output logic [15:0] head_data,
    input  logic        pop
);

    logic        write_flush;
    logic        write_clear;
    logic        write_open;
    logic        read_flush;

    logic        bf_valid_q;
    logic        ready_previous;
    logic [27:0] word_q;
    logic        write;

    logic [5:0]  write_binary;
    logic [5:0]  write_gray;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]  read_binary;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]  read_gray;
    logic [5:0]  read_gray_sync;
    logic [5:0]  read_binary_sync;
    logic [5:0]  write_gray_sync;
    logic [5:0]  used;
    logic [6:0]  committed;

    logic [27:0] storage_data;
    logic        stored;
    logic        head_valid;
    logic        head_load;
    logic        read;

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------

    vvp_flush_control u_flush (
        .write_clk   (bf_clk),
        .write_rst_n (bf_rst_n),
        .read_clk    (core_clk),
        .read_rst_n  (core_rst_n),
        .write_flush (write_flush),
        .write_clear (write_clear),
        .write_open  (write_open),
        .read_flush  (read_flush)
    );

    // ------------------------------------------------------------------------
    // Write side, bf_clk
    // ------------------------------------------------------------------------

    // Port registers
    always_ff @(posedge bf_clk or negedge bf_rst_n) begin
        if (!bf_rst_n) begin
            bf_valid_q     <= 1'b0;
            ready_previous <= 1'b0;
        end else if (write_flush) begin
            bf_valid_q     <= 1'b0;
            ready_previous <= 1'b0;
        end else begin
            bf_valid_q     <= bf_valid;
            ready_previous <= bf_ready;
        end
    end

    always_ff @(posedge bf_clk) begin
        word_q <= {bf_flags, bf_law, bf_data};
    end

    assign write = bf_valid_q && ready_previous && !write_flush;

    // The pointer has no asynchronous reset: the flush clears it only once
    // the read side has stopped sampling it.
    vvp_gray_pointer u_write_pointer (
        .clk       (bf_clk),
        .rst_n     (1'b1),
        .clear     (write_clear),
        .increment (write),
        .binary    (write_binary),
        .gray      (write_gray)
    );

    vvp_sync #(
        .WIDTH (6)
    ) u_read_pointer_sync (
        .clk   (bf_clk),
        .rst_n (bf_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    for (genvar i = 0; i < 6; i++) begin : g_read_binary
        assign read_binary_sync[i] = ^read_gray_sync[5:i];
    end

    // Ready threshold. Besides the stored words, count the word in the port
    // register and the one that may arrive at this edge under the current
    // ready, so that ready can stay high for one more edge.
    assign used      = write_binary - read_binary_sync;
    assign committed = {1'b0, used} + {6'd0, write} + {6'd0, bf_ready};

    always_ff @(posedge bf_clk or negedge bf_rst_n) begin
        if (!bf_rst_n) begin
            bf_ready <= 1'b0;
        end else begin
            bf_ready <= write_open && (committed <= 7'd31);
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    vvp_fifo_storage #(
        .WIDTH (28)
    ) u_storage (
        .write_clk     (bf_clk),
        .scan_en       (scan_en),
        .write         (write),
        .write_address (write_binary[4:0]),
        .write_data    (word_q),
        .read_address  (read_binary[4:0]),
        .read_data     (storage_data)
    );

    // ------------------------------------------------------------------------
    // Read side, core_clk
    // ------------------------------------------------------------------------

    vvp_sync #(
        .WIDTH (6)
    ) u_write_pointer_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    assign stored    = !read_flush && (read_gray != write_gray_sync);
    assign head_load = pop || !head_valid;
    assign read      = head_load && stored;

    vvp_gray_pointer u_read_pointer (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .clear     (read_flush),
        .increment (read),
        .binary    (read_binary),
        .gray      (read_gray)
    );

    // First-word-fall-through head
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            head_valid <= 1'b0;
        end else if (read_flush) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= stored;
        end
    end

    always_ff @(posedge core_clk) begin
        if (read) begin
            {head_flags, head_law, head_data} <= storage_data;
        end
    end

    assign empty = !head_valid;

endmodule
