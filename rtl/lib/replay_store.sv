// Write payload store for replay, 256 x 256 bits by ID and beat, single port
// The port's clock gate opens for a read or a write only, as in the header store.
module replay_store (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   addr,
    input  logic [255:0] wr_data,
    output logic [255:0] rd_data
);

    logic access;

    assign access = enable & ~scan_en;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic ram_clk;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (access),
            .test_enable(1'b0),
            .gated_clk  (ram_clk)
        );

        fakeram_256x128 u_ram (
            .clk    (ram_clk),
            .ce_in  (access),
            .we_in  (write),
            .addr_in(addr),
            .wd_in  (wr_data[128*bank +: 128]),
            .rd_out (rd_data[128*bank +: 128])
        );
    end

endmodule
