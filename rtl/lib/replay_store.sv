// Write payload store for replay, 256 x 256 bits by ID and beat, single port
module replay_store (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   addr,
    input  logic [255:0] wr_data,
    output logic [255:0] rd_data
);

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        fakeram_256x128 u_ram (
            .clk    (clk),
            .ce_in  (enable),
            .we_in  (write),
            .addr_in(addr),
            .wd_in  (wr_data[128*bank +: 128]),
            .rd_out (rd_data[128*bank +: 128])
        );
    end

endmodule
