// ===========================================================================
// tvu_out.v : track record FIFO of 16 entries
// ===========================================================================

module tvu_out (
    input          clk,
    input          rst,

    input          rec_valid,
    input  [127:0] rec_data,
    output [4:0]   free,

    output         trk_valid,
    input          trk_ready,
    output [127:0] trk_data
);

    // The output register is one of the 16 entries, so the array never
    // holds more than 15 while it is full.
    reg [97:0] entry [0:15];
    reg [3:0]  write_ptr;
    reg [3:0]  read_ptr;
    reg [4:0]  stored;
    reg        out_valid;
    reg [97:0] out_data;
    reg [4:0]  free_q;

    wire push = rec_valid & (free_q != 5'd0);
    wire take = out_valid & trk_ready;
    wire load = (stored != 5'd0) & (~out_valid | take);

    wire [4:0] stored_next    = stored + {4'd0, push} - {4'd0, load};
    wire       out_valid_next = load | (out_valid & ~take);

    // array
    always @(posedge clk) begin
        if (push)
            entry[write_ptr] <= rec_data[97:0];
    end

    always @(posedge clk) begin
        if (load)
            out_data <= entry[read_ptr];
    end

    // pointers and counts
    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            stored    <= 5'd0;
            out_valid <= 1'b0;
            free_q    <= 5'd16;
        end else begin
            if (push)
                write_ptr <= write_ptr + 4'd1;
            if (load)
                read_ptr <= read_ptr + 4'd1;
            stored    <= stored_next;
            out_valid <= out_valid_next;
            free_q    <= 5'd16 - stored_next - {4'd0, out_valid_next};
        end
    end

    assign free      = free_q;
    assign trk_valid = out_valid & ~rst;
    assign trk_data  = {30'd0, out_data};

endmodule
