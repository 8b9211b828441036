// ============================================================================
// vvp_fifo_storage.sv  32-entry FIFO storage with per-entry clock gates
// ============================================================================

module vvp_fifo_storage #(
    parameter int WIDTH = 28
) (
    input  logic             write_clk,
    input  logic             scan_en,
    input  logic             write,
    input  logic [4:0]       write_address,
    input  logic [WIDTH-1:0] write_data,
    input  logic [4:0]       read_address,
    output logic [WIDTH-1:0] read_data
);

    logic [WIDTH-1:0] entry [32];

    // Entries
    for (genvar i = 0; i < 32; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] value;

        vvp_clock_gate u_gate (
            .clk         (write_clk),
            .enable      (write && (write_address == 5'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= write_data;
        end

        assign entry[i] = value;
    end

    // Read multiplexer
    assign read_data = entry[read_address];

endmodule
