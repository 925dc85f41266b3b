// Link format constants and pointer coding shared by the link units
package link_pkg;

    localparam int LANES = 8;

    // lane words and block types
    localparam logic [1:0]  DATA_HEADER   = 2'b10;
    localparam logic [1:0]  OS_HEADER     = 2'b01;
    localparam logic [31:0] SKP_WORD      = 32'hAAAA_AAAA;
    localparam logic [31:0] SKP_END_WORD  = 32'h0000_00E1;
    // bit 0 of the link-reset words carries the round
    localparam logic [31:0] LRST_REQ_WORD = 32'h2D2D_2D2C;
    localparam logic [31:0] LRST_ACK_WORD = 32'h1E1E_1E1E;

    // elastic-buffer entry: {after_skp, block_type[1:0], start_block, data[31:0]}
    localparam int ENTRY_WIDTH = 36;
    localparam int BIT_START   = 32;
    localparam int BIT_TYPE    = 33;
    localparam int BIT_MARKER  = 35;

    // 8-entry buffers with a wrap bit
    localparam int POINTER_WIDTH = 4;

    function automatic logic [POINTER_WIDTH-1:0] gray_encode(input logic [POINTER_WIDTH-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER_WIDTH-1:0] gray_decode(input logic [POINTER_WIDTH-1:0] gray);
        logic [POINTER_WIDTH-1:0] binary;
        binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
        for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
        end
        return binary;
    endfunction

endpackage
