// Read data check of the replay store, bound into the wrapper for tb/run_store_check.sh
module replay_store_check
    import link_tracker_ref_pkg::*;
(
    input logic         clk,
    input logic         scan_en,
    input logic         enable,
    input logic         write,
    input logic [7:0]   addr,
    input logic [255:0] wr_data,
    input logic [255:0] rd_data
);
    timeunit 1ns;
    timeprecision 1ps;

    logic [255:0] contents [256];
    bit           written [256];
    bit           access_seen = 0;
    bit           access_write = 0;
    bit [7:0]     access_address = '0;
    logic [255:0] access_data = '0;
    logic [255:0] expected = '0;
    bit [7:0]     expected_address = '0;
    bit           expected_known = 0;
    bit           expected_read = 0;
    int           idle_cycles = 0;

    initial begin
        replay_store_checked = 1;
        foreach (written[i]) begin
            written[i] = 0;
        end
    end

    // the port's inputs are sampled half a cycle before the edge that takes them, its word half a cycle after
    always @(negedge clk) begin
        if (access_seen) begin
            expected = contents[access_address];
            expected_known = written[access_address];
            expected_read = !access_write;
            expected_address = access_address;
            if (access_write) begin
                contents[access_address] = access_data;
                written[access_address] = 1;
            end
            idle_cycles = 0;
        end else begin
            idle_cycles++;
        end

        if (expected_known) begin
            if (rd_data !== expected) begin
                string access;
                if (expected_read) begin
                    access = "read of";
                end else begin
                    access = "write to";
                end
                bench_error($sformatf("replay store: %s address %0d, cycle %0d after it, read data %h expected %h",
                                      access, expected_address, idle_cycles + 1, rd_data[31:0], expected[31:0]));
                expected_known = 0;
            end else if (access_seen) begin
                replay_store_reads += expected_read;
                replay_store_writes += !expected_read;
            end else if (expected_read && idle_cycles > replay_store_longest_hold) begin
                replay_store_longest_hold = idle_cycles;
            end
        end

        access_seen = enable && !scan_en;
        access_write = write;
        access_address = addr;
        access_data = wr_data;
    end

endmodule

bind replay_store replay_store_check u_read_check (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wr_data(wr_data),
    .rd_data(rd_data)
);
