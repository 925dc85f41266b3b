// Transmit packer. Messages from the intake, the replay unit and the credit
// counter are appended to a two-flit window of slots at its fill level, so
// the slot stream ignores flit boundaries, and a full flit moves to the
// output register whenever the transmit FIFO can take one. A partly filled
// flit is sent with idle slots after two cycles with nothing appended and no
// message open, which keeps full-rate writes packed, or at once when it holds
// the rest of a message cut at the end of the previous flit. When the enable
// falls, the message being packed is finished and sent before the window is
// cleared.
module transmit_packer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         enable,

    // transmit FIFO
    input  logic         tx_flit_ready,
    output logic         tx_flit_valid,
    output logic [255:0] tx_flit,

    // request intake
    input  logic         intake_want,
    input  logic         intake_write,
    input  logic         intake_busy,
    input  logic         intake_chunk_valid,
    input  logic [3:0]   intake_chunk_length,
    input  logic [255:0] intake_chunk_slots,
    output logic         intake_grant,
    output logic         room_now,

    // replay unit
    input  logic         replay_want,
    input  logic         replay_busy,
    input  logic         replay_chunk_valid,
    input  logic [3:0]   replay_chunk_length,
    input  logic [255:0] replay_chunk_slots,
    output logic         replay_grant,

    // staging credits
    input  logic [6:0]   credit_pending,
    output logic         credit_taken
);

    logic [31:0]  window_q [16];
    logic [4:0]   count_q;
    logic         idle_q;
    logic         split_q;
    logic         emitted_q;
    logic         output_valid_q;
    logic         output_free;
    logic         boundary;
    logic         emit_full;
    logic         emit_partial;
    logic         flush_tail;
    logic         flush_cut;
    logic         settled;
    logic         stop;
    logic         flush_idle;
    logic         tail_hold;
    logic [4:0]   base;
    logic         append;
    logic [3:0]   append_length;
    logic [255:0] append_slots;
    logic [4:0]   count_after;
    logic [31:0]  window_next [16];
    logic         window_clk;
    logic         output_clk;

    assign output_free = !output_valid_q | tx_flit_ready;
    assign settled = !intake_busy & !replay_busy;
    assign boundary = enable & settled;

    // fill level left after this cycle's flit leaves
    assign emit_full = output_free & (count_q >= 5'd8);

    // The framer sends an idle flit whenever the FIFO runs empty, which would
    // corrupt a message cut at a flit boundary. The rest of such a message
    // therefore leaves in the next flit as soon as the window holds only
    // whole messages.
    assign flush_tail = output_free & !emit_full & (count_q != 5'd0) & boundary & split_q;
    assign base = emit_full ? count_q - 5'd8 : ((flush_tail | flush_cut) ? 5'd0 : count_q);

    // Link down. Once the enable falls nothing new is granted, but a write's
    // or a replay's payload keeps coming and the rest of a cut message still
    // leaves, because the first flit may already be in the FIFO. The window is
    // cleared once no message is open and the output register is empty, which
    // drops only messages of which nothing has left.
    assign flush_cut = output_free & !emit_full & (count_q != 5'd0) & !enable & settled & split_q;
    assign stop = !enable & settled & !output_valid_q & !(split_q & (count_q != 5'd0));

    // A write header placed behind the rest of a cut message leaves one cycle
    // without a flit. The FIFO covers that gap only after two flits in a row,
    // so the intake waits a cycle otherwise. A replay, whose payload comes a
    // cycle later still, starts only on an empty window.
    assign tail_hold = emit_full & (base != 5'd0) & (base <= 5'd5) & !emitted_q & intake_write;

    // one source per cycle: credits are gathered until 16 are due or the
    // other sources are quiet
    assign credit_taken = boundary & (credit_pending != 7'd0) & (base <= 5'd15) &
                          ((credit_pending >= 7'd16) | (!intake_want & !replay_want));
    assign replay_grant = boundary & !credit_taken & replay_want & (base == 5'd0);
    assign intake_grant = boundary & !credit_taken & !replay_want & (base <= 5'd14) & !tail_hold;
    assign room_now = base <= 5'd8;

    always_comb begin
        append = 1'b1;
        append_length = 4'd1;
        append_slots = {224'd0, 4'h3, 21'd0, credit_pending};
        if (intake_chunk_valid) begin
            append_length = intake_chunk_length;
            append_slots = intake_chunk_slots;
        end else if (replay_chunk_valid) begin
            append_length = replay_chunk_length;
            append_slots = replay_chunk_slots;
        end else if (!credit_taken) begin
            append = 1'b0;
            append_length = 4'd0;
        end
    end

    assign count_after = base + {1'b0, append_length};
    assign flush_idle = output_free & !emit_full & (count_q != 5'd0) & boundary & !append & idle_q;
    assign emit_partial = flush_tail | flush_cut | flush_idle;

    // window update: shift out a full flit, then place the new slots
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            window_next[j] = emit_full ? window_q[j+8] : window_q[j];
        end
        for (int j = 8; j < 16; j++) begin
            window_next[j] = window_q[j];
        end
        for (int j = 0; j < 16; j++) begin
            if (append && 5'(j) >= base && 5'(j) < count_after) begin
                window_next[j] = append_slots[32*3'(5'(j) - base) +: 32];
            end
        end
    end

    clock_gate u_window_gate (
        .clk        (clk),
        .enable     (emit_full | append),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk) begin
        for (int j = 0; j < 16; j++) begin
            window_q[j] <= window_next[j];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || stop) begin
            count_q <= 5'd0;
            idle_q <= 1'b0;
            split_q <= 1'b0;
            emitted_q <= 1'b0;
        end else begin
            count_q <= flush_idle ? 5'd0 : count_after;
            idle_q <= !append;
            emitted_q <= emit_full | emit_partial;
            if (emit_full) begin
                split_q <= count_q != 5'd8;
            end else if (emit_partial) begin
                split_q <= 1'b0;
            end
        end
    end

    // output flit, slots past the fill level go out as idle slots
    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (emit_full | emit_partial),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        for (int j = 0; j < 8; j++) begin
            tx_flit[32*j +: 32] <= (5'(j) < count_q) ? window_q[j] : 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || stop) begin
            output_valid_q <= 1'b0;
        end else if (emit_full | emit_partial) begin
            output_valid_q <= 1'b1;
        end else if (tx_flit_ready) begin
            output_valid_q <= 1'b0;
        end
    end

    // a flit is pushed only in a cycle where the FIFO has room
    assign tx_flit_valid = output_valid_q & tx_flit_ready;

endmodule
