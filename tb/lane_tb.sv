// ============================================================================
// lane_tb.sv  Reset release and cut readout at the partition ports
// ============================================================================
`timescale 1ns/1ps

module lane_tb;

    localparam real CORE_PERIOD_NS = 40.0 * 5.0 / 23.0;
    localparam real RING_PERIOD_NS = 40.0;
    localparam int  CLEAR_CYCLES   = 515;
    localparam int  READ_LATENCY   = 12;
    localparam int  GAIN_SHIFT     = 'h100;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        core_clock_on = 1'b1;
    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [3:0]  in_flags = 4'd0;
    logic [15:0] in_data = 16'd0;
    logic        rd_ready = 1'b0;
    logic        rd_valid;
    logic [31:0] rd_data;
    logic        rd_last;
    logic [7:0]  ring_in;
    logic        ring_in_valid;
    logic [7:0]  ring_out;
    logic        ring_out_valid;
    logic [7:0]  scan_out;

    int          errors = 0;
    string       test_name = "lane";

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %0.3f ns %s", $realtime, message);
    endfunction

    // ========================================================================
    // Device under test
    // ========================================================================

    vvp_lane dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_flags       (in_flags),
        .in_data        (in_data),
        .in_geometry    (64'd0),
        .rd_ready       (rd_ready),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .rd_last        (rd_last),
        .ring_in        (ring_in),
        .ring_in_valid  (ring_in_valid),
        .ring_out       (ring_out),
        .ring_out_valid (ring_out_valid),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    ring_master u_ring (
        .ring_clk      (ring_clk),
        .ring_in       (ring_in),
        .ring_in_valid (ring_in_valid)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // The core clock can be stopped low
    initial begin
        #0.4;
        forever begin
            #(CORE_PERIOD_NS / 2.0);
            if (core_clock_on || core_clk)
                core_clk = !core_clk;
        end
    end

    initial begin
        #1.7;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
    end

    // ========================================================================
    // Port monitors
    // ========================================================================

    logic [31:0] answer = '0;
    int          answer_bytes = 0;
    int          readout_words = 0;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            answer = {answer[23:0], ring_out};
            answer_bytes++;
        end
    end

    always @(posedge core_clk) begin
        if (rd_valid === 1'b1)
            readout_words++;
    end

    // ========================================================================
    // Sequences
    // ========================================================================

    // Core reset released between edges; in_ready must rise at the exact
    // edge that the view clear gives
    task automatic core_reset_and_clear(real length_ns);
        int cycles;
        @(posedge core_clk);
        #1.3;
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
        cycles = 0;
        while (in_ready !== 1'b1 && cycles < CLEAR_CYCLES + 20) begin
            @(posedge core_clk);
            #0.1;
            cycles++;
        end
        if (cycles != CLEAR_CYCLES)
            fail($sformatf("in_ready rose %0d core cycles after the core reset release, expected %0d",
                           cycles, CLEAR_CYCLES));
    endtask

    // GAIN_SHIFT read through the lane's node, answered with its reset value
    task automatic check_gain_shift(logic [15:0] expected);
        answer_bytes = 0;
        u_ring.send(1'b0, 3'd0, 11'(GAIN_SHIFT), 16'd0);
        repeat (20) @(posedge ring_clk);
        if (answer_bytes != 4)
            fail($sformatf("GAIN_SHIFT read gave %0d bytes on ring_out", answer_bytes));
        else if (answer[27] || answer[15:0] != expected)
            fail($sformatf("GAIN_SHIFT read answered %08x, expected data %04x without fail flag", answer,
                           expected));
    endtask

    task automatic send_word(logic [3:0] flags, logic [15:0] data);
        @(posedge core_clk);
        in_valid <= 1'b1;
        in_flags <= flags;
        in_data  <= data;
        @(posedge core_clk);
        in_valid <= 1'b0;
    endtask

    task automatic grant(int cycles);
        @(posedge core_clk);
        rd_ready <= 1'b1;
        repeat (cycles) @(posedge core_clk);
        rd_ready <= 1'b0;
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        fork
            begin
                #200000.0;
                fail("watchdog expired");
                $display("BENCH FAIL watchdog");
                $finish;
            end
        join_none

        // Power-up reset
        #1.0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #200.0;

        // Ring reset release. The lane's own synchronizer holds the ring
        // domain in reset until the second ring edge, so a packet whose
        // first byte comes at that edge loses it and is removed.
        @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        answer_bytes = 0;
        u_ring.send(1'b0, 3'd0, 11'(GAIN_SHIFT), 16'd0);
        repeat (20) @(posedge ring_clk);
        if (answer_bytes != 0)
            fail($sformatf("%0d bytes left ring_out for a packet sent into the lane's ring reset",
                           answer_bytes));

        // Core reset release and view clear
        core_reset_and_clear(100.0);
        check_gain_shift(16'h0004);

        // Readout cut by a core reset. Grants that follow, before the next
        // marker, are outside a readout and give no word.
        send_word(4'b0010, 16'h0001);
        repeat (4) @(posedge core_clk);
        grant(8);
        repeat (READ_LATENCY + 4) @(posedge core_clk);
        if (readout_words != 8)
            fail($sformatf("%0d readout words for 8 grants", readout_words));
        readout_words = 0;
        fork
            core_reset_and_clear(30.0);
            begin
                repeat (40) @(posedge core_clk);
                grant(4);
            end
        join
        repeat (4) @(posedge core_clk);
        grant(24);
        repeat (READ_LATENCY + 4) @(posedge core_clk);
        if (readout_words != 0)
            fail($sformatf("%0d readout words after a core reset cut the readout", readout_words));

        // A new marker starts a full readout again
        readout_words = 0;
        send_word(4'b0010, 16'h0002);
        repeat (4) @(posedge core_clk);
        grant(32);
        repeat (READ_LATENCY + 4) @(posedge core_clk);
        if (readout_words != 32)
            fail($sformatf("%0d readout words for a retire of 32 grants", readout_words));
        check_gain_shift(16'h0004);

        // A ring reset withdraws a core-domain request at once. It comes
        // 0.1 ns after the serving edge (the fifth of the packet), before
        // any core edge, so the core domain never takes the write.
        fork
            u_ring.send(1'b1, 3'd0, 11'(GAIN_SHIFT), 16'h0005);
            begin
                repeat (5) @(posedge ring_clk);
                #0.1;
                ring_rst_n = 1'b0;
            end
        join
        #200.0;
        ring_rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);
        check_gain_shift(16'h0004);

        // Core reset in test mode with the core clock stopped. The
        // synchronizer is bypassed and the pipeline sees no edge in reset,
        // so its stages must clear asynchronously: no word may follow.
        test_mode = 1'b1;
        send_word(4'b0010, 16'h0003);
        repeat (4) @(posedge core_clk);
        rd_ready <= 1'b1;
        repeat (READ_LATENCY + 2) @(posedge core_clk);
        #1.0;
        core_clock_on = 1'b0;
        #(2.0 * CORE_PERIOD_NS);
        rd_ready = 1'b0;
        core_rst_n = 1'b0;
        #20.0;
        core_rst_n = 1'b1;
        readout_words = 0;
        #20.0;
        core_clock_on = 1'b1;
        repeat (READ_LATENCY + 20) @(posedge core_clk);
        if (readout_words != 0)
            fail($sformatf("%0d readout words after a core reset in test mode with the clock stopped",
                           readout_words));
        test_mode = 1'b0;
        core_reset_and_clear(100.0);
        check_gain_shift(16'h0004);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
