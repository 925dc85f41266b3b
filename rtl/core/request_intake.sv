// Request intake. Fabric beats wait in a three-beat buffer whose head is
// always entry 0. A request is offered for allocation once all its beats are
// in, so a link reset never splits a write. After allocation the header goes
// to the header store and each write beat is appended to the transmit stream
// and copied to the replay store in the same cycle, also when the link has
// gone down since, so that the write leaves whole.
module request_intake (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // fabric request channel
    input  logic         fab_req_valid,
    output logic         fab_req_ready,
    input  logic [95:0]  fab_req_header,
    input  logic [255:0] fab_req_data,
    input  logic         fab_req_last,

    input  logic         link_up,
    input  logic         link_up_next,
    input  logic         order_hold,

    // transaction table
    output logic         alloc_request,
    output logic [14:0]  request_hash,
    output logic [1:0]   request_channel,
    output logic         request_write,
    input  logic         alloc,
    input  logic [6:0]   alloc_id,
    input  logic         cam_hit,
    input  logic         ids_full,

    // transmit packer
    input  logic         packer_grant,
    input  logic         packer_room,
    output logic         intake_want,
    output logic         intake_busy,
    output logic         chunk_valid,
    output logic [3:0]   chunk_length,
    output logic [255:0] chunk_slots,

    // header store write port
    output logic         header_write,
    output logic [6:0]   header_write_id,
    output logic [127:0] header_write_data,

    // replay store write
    output logic         payload_write,
    output logic [7:0]   payload_address,
    output logic [255:0] payload_data
);

    typedef enum logic [1:0] {
        IDLE,
        HEADER,
        FIRST_BEAT,
        SECOND_BEAT
    } state_t;

    state_t       state_q;
    logic [6:0]   id_q;
    logic [1:0]   count_q;
    logic [95:0]  header_q [3];
    logic [255:0] data_q [3];
    logic         last_q [3];
    logic [14:0]  hash_q [3];
    logic [45:0]  address;
    logic [14:0]  incoming_hash;
    logic         push;
    logic         pop;
    logic         head_write;
    logic         complete;
    logic         head_waits_q;
    logic         beat_go;
    logic [1:0]   count_after_pop;
    logic [1:0]   count_next;
    logic [31:0]  first_slot;
    logic [31:0]  second_slot;

    // line hash, a fixed fold of the 46-bit address
    assign address = fab_req_header[51:6];
    assign incoming_hash = address[14:0] ^ address[29:15] ^ address[44:30] ^ {14'd0, address[45]};

    assign push = fab_req_valid & fab_req_ready;
    assign count_after_pop = count_q - {1'b0, pop};
    assign count_next = count_after_pop + {1'b0, push};

    // beat buffer, entry 0 is the head
    for (genvar e = 0; e < 3; e++) begin : g_entry
        logic         entry_clk;
        logic         shift_in;
        logic         load;
        logic [95:0]  entry_header_q;
        logic [255:0] entry_data_q;
        logic         entry_last_q;
        logic [14:0]  entry_hash_q;

        if (e < 2) begin : g_shift
            assign shift_in = pop & (count_q > 2'(e + 1));
        end else begin : g_tail
            assign shift_in = 1'b0;
        end

        assign load = shift_in | (push & (count_after_pop == 2'(e)));

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (shift_in) begin
                entry_header_q <= header_q[(e+1)%3];
                entry_data_q <= data_q[(e+1)%3];
                entry_last_q <= last_q[(e+1)%3];
                entry_hash_q <= hash_q[(e+1)%3];
            end else begin
                entry_header_q <= fab_req_header;
                entry_data_q <= fab_req_data;
                entry_last_q <= fab_req_last;
                entry_hash_q <= incoming_hash;
            end
        end

        assign header_q[e] = entry_header_q;
        assign data_q[e] = entry_data_q;
        assign last_q[e] = entry_last_q;
        assign hash_q[e] = entry_hash_q;
    end

    // head request
    assign head_write = !last_q[0];
    assign complete = (count_q != 2'd0) & (last_q[0] | (count_q >= 2'd2));
    assign request_hash = hash_q[0];
    assign request_channel = header_q[0][5:4];
    assign request_write = head_write;
    assign alloc_request = (state_q == IDLE) & complete & link_up & !order_hold & packer_grant;

    // A write allocated just before a link reset is still appended whole. Its
    // first slots may already be in the transmit FIFO, and the packer keeps
    // its window until the write is complete.
    assign beat_go = packer_room;

    always_comb begin
        pop = 1'b0;
        chunk_valid = 1'b0;
        chunk_length = 4'd8;
        payload_write = 1'b0;
        case (state_q)
            IDLE: begin
                chunk_valid = alloc;
                chunk_length = 4'd2;
            end
            HEADER: begin
                pop = !head_write | beat_go;
                chunk_valid = head_write & packer_room;
                payload_write = head_write & beat_go;
            end
            FIRST_BEAT: begin
                pop = beat_go;
                chunk_valid = packer_room;
                payload_write = beat_go;
            end
            SECOND_BEAT: begin
                pop = beat_go;
                chunk_valid = packer_room;
                payload_write = beat_go;
            end
            default: begin
            end
        endcase
    end

    // request slots: READ or WRITE with channel, ID and address
    assign first_slot = {(head_write ? 4'h2 : 4'h1), header_q[0][5:4], alloc_id, header_q[0][51:33]};
    assign second_slot = {header_q[0][32:6], 5'd0};
    assign chunk_slots = (state_q == IDLE) ? {192'd0, second_slot, first_slot} : data_q[0];

    // A head that the table or the link holds back does not ask, because the packer sends gathered credits only
    // while the intake is quiet. The hold is registered to keep the CAM compare off the packer's grant path. That
    // costs at most a cycle, since the head stays in place while it waits.
    assign intake_want = (state_q == IDLE) & complete & !head_waits_q;
    assign intake_busy = ((state_q == HEADER) & head_write) | (state_q == FIRST_BEAT) | (state_q == SECOND_BEAT);

    // store ports
    assign header_write = state_q == HEADER;
    assign header_write_id = id_q;
    assign header_write_data = {32'd0, header_q[0]};
    assign payload_address = {id_q, state_q == SECOND_BEAT};
    assign payload_data = data_q[0];

    always_ff @(posedge clk) begin
        if (alloc) begin
            id_q <= alloc_id;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_waits_q <= 1'b0;
        end else begin
            head_waits_q <= (state_q == IDLE) & complete & (cam_hit | ids_full | order_hold | !link_up);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= IDLE;
            count_q <= 2'd0;
            fab_req_ready <= 1'b0;
        end else begin
            count_q <= count_next;

            // Ready is registered, so it allows for one more beat next cycle.
            // It follows the link state of the next cycle to fall together
            // with fab_link_up.
            fab_req_ready <= link_up_next & !order_hold & !ids_full & (count_next != 2'd3) &
                             !((state_q == IDLE) & complete & cam_hit);

            case (state_q)
                IDLE: begin
                    if (alloc) begin
                        state_q <= HEADER;
                    end
                end
                HEADER: begin
                    if (!head_write) begin
                        state_q <= IDLE;
                    end else if (beat_go) begin
                        state_q <= SECOND_BEAT;
                    end else begin
                        state_q <= FIRST_BEAT;
                    end
                end
                FIRST_BEAT: begin
                    if (beat_go) begin
                        state_q <= SECOND_BEAT;
                    end
                end
                SECOND_BEAT: begin
                    if (beat_go) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

endmodule
