// Replay unit. IDs marked for resend by a RETRY are taken one at a time. The
// request slots are rebuilt from the header store, and a write's payload is
// read back from the replay store one beat at a time. A beat is appended in
// the cycle after its read when the packer has room, and read again if not,
// so the beats of a replay follow each other like those of the intake. A
// replay that has started goes on to its last beat when the link goes down.
module replay_unit #(
    parameter int ENTRIES = 128
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               link_up,

    // transaction table
    input  logic [ENTRIES-1:0] resend_pending,
    output logic [6:0]         replay_id,
    input  logic               replay_write,
    input  logic               replay_slot_valid,
    input  logic [5:0]         replay_slot,
    output logic               replay_issue,

    // staging slot of dropped read data
    output logic               slot_free,
    output logic [5:0]         slot_free_index,

    // header store read port
    input  logic               header_port_free,
    output logic               header_read,
    output logic [6:0]         header_read_id,
    input  logic [127:0]       header_read_data,

    // replay store
    input  logic               payload_port_busy,
    output logic               payload_read,
    output logic [7:0]         payload_address,
    input  logic [255:0]       payload_read_data,

    // transmit packer
    output logic               replay_want,
    input  logic               replay_grant,
    output logic               replay_busy,
    input  logic               packer_room,
    output logic               chunk_valid,
    output logic [3:0]         chunk_length,
    output logic [255:0]       chunk_slots
);

    typedef enum logic [2:0] {
        IDLE,
        READY,
        HEADER,
        WAIT_FIRST,
        FIRST_BEAT,
        WAIT_SECOND,
        SECOND_BEAT
    } state_t;

    state_t      state_q;
    logic [6:0]  id_q;
    logic        write_q;
    logic        found;
    logic [ENTRIES-1:0] onehot;
    logic [6:0]  index;
    logic        read_go;
    logic        second_beat;
    logic [95:0] header;
    logic [31:0] first_slot;
    logic [31:0] second_slot;

    lowest_select #(
        .WIDTH      (ENTRIES),
        .INDEX_WIDTH(7)
    ) u_resend_select (
        .request(resend_pending),
        .found  (found),
        .onehot (onehot),
        .index  (index)
    );

    // start: the header read and the release of any staged data
    assign replay_id = id_q;
    assign replay_want = (state_q == READY) & header_port_free & link_up;
    assign replay_issue = replay_want & replay_grant;
    assign header_read = replay_issue;
    assign header_read_id = id_q;
    assign slot_free = replay_issue & replay_slot_valid;
    assign slot_free_index = replay_slot;

    // payload reads, second to intake writes
    assign read_go = !payload_port_busy;

    always_comb begin
        payload_read = 1'b0;
        case (state_q)
            HEADER:      payload_read = write_q & read_go;
            WAIT_FIRST:  payload_read = read_go;
            FIRST_BEAT:  payload_read = read_go;
            WAIT_SECOND: payload_read = read_go;
            SECOND_BEAT: payload_read = !packer_room & read_go;
            default:     payload_read = 1'b0;
        endcase
    end

    assign second_beat = ((state_q == FIRST_BEAT) & packer_room) | (state_q == WAIT_SECOND) | (state_q == SECOND_BEAT);
    assign payload_address = {id_q, second_beat};

    // request slots rebuilt from the stored header
    assign header = header_read_data[95:0];
    assign first_slot = {(write_q ? 4'h2 : 4'h1), header[5:4], id_q, header[51:33]};
    assign second_slot = {header[32:6], 5'd0};

    assign chunk_valid = (state_q == HEADER) | (((state_q == FIRST_BEAT) | (state_q == SECOND_BEAT)) & packer_room);
    assign chunk_length = (state_q == HEADER) ? 4'd2 : 4'd8;
    assign chunk_slots = (state_q == HEADER) ? {192'd0, second_slot, first_slot} : payload_read_data;
    assign replay_busy = (state_q != IDLE) & (state_q != READY);

    always_ff @(posedge clk) begin
        if (found && state_q == IDLE) begin
            id_q <= index;
        end
        if (replay_issue) begin
            write_q <= replay_write;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || (!link_up && !replay_busy)) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE: begin
                    if (found) begin
                        state_q <= READY;
                    end
                end
                READY: begin
                    if (replay_issue) begin
                        state_q <= HEADER;
                    end
                end
                HEADER: begin
                    if (!write_q) begin
                        state_q <= IDLE;
                    end else if (read_go) begin
                        state_q <= FIRST_BEAT;
                    end else begin
                        state_q <= WAIT_FIRST;
                    end
                end
                WAIT_FIRST: begin
                    if (read_go) begin
                        state_q <= FIRST_BEAT;
                    end
                end
                FIRST_BEAT: begin
                    if (packer_room) begin
                        state_q <= read_go ? SECOND_BEAT : WAIT_SECOND;
                    end else begin
                        state_q <= read_go ? FIRST_BEAT : WAIT_FIRST;
                    end
                end
                WAIT_SECOND: begin
                    if (read_go) begin
                        state_q <= SECOND_BEAT;
                    end
                end
                SECOND_BEAT: begin
                    if (packer_room) begin
                        state_q <= IDLE;
                    end else if (!read_go) begin
                        state_q <= WAIT_SECOND;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

endmodule
