// Request header store, 128 x 128 bits by transaction ID
// Each macro port has a clock gate of its own, open only for an access, so an
// idle port takes no clock edge and holds its read data. The gates are closed
// while the chains shift, which keeps the contents across a scan load.
module header_store (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         wr_en,
    input  logic [6:0]   wr_addr,
    input  logic [127:0] wr_data,
    input  logic         rd_en,
    input  logic [6:0]   rd_addr,
    output logic [127:0] rd_data
);

    logic write_enable;
    logic read_enable;

    assign write_enable = wr_en & ~scan_en;
    assign read_enable = rd_en & ~scan_en;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic write_clk;
        logic read_clk;

        clock_gate u_write_gate (
            .clk        (clk),
            .enable     (write_enable),
            .test_enable(1'b0),
            .gated_clk  (write_clk)
        );

        clock_gate u_read_gate (
            .clk        (clk),
            .enable     (read_enable),
            .test_enable(1'b0),
            .gated_clk  (read_clk)
        );

        fakeregfile_128x64 u_ram (
            .wclk     (write_clk),
            .wen_in   (write_enable),
            .waddr_in (wr_addr),
            .wdata_in (wr_data[64*bank +: 64]),
            .wmask_in ({64{1'b1}}),
            .rclk     (read_clk),
            .ren_in   (read_enable),
            .raddr_in (rd_addr),
            .rdata_out(rd_data[64*bank +: 64])
        );
    end

endmodule
