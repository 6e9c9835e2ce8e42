// ===========================================================================
// tvu_apb.v : APB configuration and status registers
// ===========================================================================

module tvu_apb #(
    parameter LANES = 8
) (
    input         pclk,
    input         rst,

    input  [11:0] apb_paddr,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    output [34:0] cfg_word,
    input  [87:0] status_word,
    input         status_load
);

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------

    localparam [9:0] WORD_ID        = 10'd0;
    localparam [9:0] WORD_THRESH    = 10'd1;
    localparam [9:0] WORD_MIN_DEPTH = 10'd2;
    localparam [9:0] WORD_SPLIT     = 10'd3;
    localparam [9:0] WORD_STATUS    = 10'd4;
    localparam [9:0] WORD_COUNTS    = 10'd5;
    localparam [9:0] WORD_SEGMENTS  = 10'd6;

    localparam [31:0] ID_VALUE = {16'h5456, LANES[7:0], 8'h02};

    reg [15:0] thresh;
    reg [15:0] min_depth;
    reg [2:0]  split;
    reg [87:0] image;

    // -----------------------------------------------------------------------
    // Decode
    // -----------------------------------------------------------------------

    wire [9:0] word  = apb_paddr[11:2];
    wire       setup  = apb_psel & ~apb_penable;
    wire       access = apb_psel & apb_penable;

    wire hit_id        = (word == WORD_ID);
    wire hit_thresh    = (word == WORD_THRESH);
    wire hit_min_depth = (word == WORD_MIN_DEPTH);
    wire hit_split     = (word == WORD_SPLIT);
    wire hit_status    = (word == WORD_STATUS);
    wire hit_counts    = (word == WORD_COUNTS);
    wire hit_segments  = (word == WORD_SEGMENTS);

    wire writable = hit_thresh | hit_min_depth | hit_split;
    wire readable = writable | hit_id | hit_status | hit_counts | hit_segments;
    wire error    = apb_pwrite ? ~writable : ~readable;

    reg [31:0] read_value;

    always @(*) begin
        case (1'b1)
            hit_id:        read_value = ID_VALUE;
            hit_thresh:    read_value = {16'd0, thresh};
            hit_min_depth: read_value = {16'd0, min_depth};
            hit_split:     read_value = {29'd0, split};
            hit_status:    read_value = {8'd0, image[23:8], 4'd0, image[3:0]};
            hit_counts:    read_value = image[55:24];
            hit_segments:  read_value = image[87:56];
            default:       read_value = 32'd0;
        endcase
    end

    reg [31:0] prdata_q;
    reg        pslverr_q;

    // The setup phase can fall in the last reset cycle, so these two
    // registers take no reset and the writes are decoded in the access phase.
    // They load the response in the cycle that ends the setup phase, and in
    // each access-phase cycle that the APB reset holds waiting, so that a
    // transfer set up during the reset completes with the reset values.
    wire respond = setup | (access & rst);

    always @(posedge pclk) begin
        prdata_q  <= (respond & ~apb_pwrite & ~error) ? read_value : 32'd0;
        pslverr_q <= respond & error;
    end

    wire write_thresh    = access & apb_pwrite & hit_thresh;
    wire write_min_depth = access & apb_pwrite & hit_min_depth;
    wire write_split     = access & apb_pwrite & hit_split;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    always @(posedge pclk) begin
        if (rst) begin
            thresh    <= 16'h0148;
            min_depth <= 16'h0100;
            split     <= 3'd2;
        end else begin
            if (write_thresh)
                thresh <= apb_pwdata[15:0];
            if (write_min_depth)
                min_depth <= apb_pwdata[15:0];
            if (write_split)
                split <= apb_pwdata[2:0];
        end
    end

    always @(posedge pclk) begin
        if (rst)
            image <= 88'd0;
        else if (status_load)
            image <= status_word;
    end

    assign apb_prdata  = prdata_q;
    assign apb_pready  = ~rst;
    assign apb_pslverr = pslverr_q;
    assign cfg_word    = {split, min_depth, thresh};

endmodule
