// Completion data staging store, 128 x 256 bits: 64 slots of two beats
module staging_store (
    input  logic         clk,
    input  logic         wr_en,
    input  logic [6:0]   wr_addr,
    input  logic [255:0] wr_data,
    input  logic         rd_en,
    input  logic [6:0]   rd_addr,
    output logic [255:0] rd_data
);

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        fakeregfile_128x64 u_ram (
            .wclk     (clk),
            .wen_in   (wr_en),
            .waddr_in (wr_addr),
            .wdata_in (wr_data[64*bank +: 64]),
            .wmask_in ({64{1'b1}}),
            .rclk     (clk),
            .ren_in   (rd_en),
            .raddr_in (rd_addr),
            .rdata_out(rd_data[64*bank +: 64])
        );
    end

endmodule
