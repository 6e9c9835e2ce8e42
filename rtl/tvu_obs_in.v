// ===========================================================================
// tvu_obs_in.v : observation link, frame end and bank sweeps
// ===========================================================================

module tvu_obs_in (
    input         clk,
    input         rst,

    input         obs_valid,
    output        obs_ready,
    input  [47:0] obs_data,

    input         win_start,
    input         drop_frame,

    output        frame_end,
    output [3:0]  frame_tag,
    output        sweep_all,
    output        busy,

    output        inc_we,
    output [7:0]  inc_addr,
    output [33:0] inc_wdata,

    output        clr_we,
    output [7:0]  clr_addr
);

    // -----------------------------------------------------------------------
    // Skid buffer
    // -----------------------------------------------------------------------

    // entry: {frame end, track ID, u, v}
    reg [40:0] slot0;
    reg [40:0] slot1;
    reg [1:0]  count;
    reg        ready_q;

    reg        waiting;
    reg        sweeping_all;
    reg        dropping;

    wire [40:0] beat = {obs_data[47], obs_data[39:0]};

    wire push    = obs_valid & obs_ready;
    wire running = ~waiting & ~sweeping_all & ~dropping;
    wire pop     = running & (count != 2'd0);
    wire close   = pop & slot0[40];
    wire write   = pop & ~slot0[40];

    always @(posedge clk) begin
        if (pop) begin
            if (count == 2'd2)
                slot0 <= slot1;
            else if (push)
                slot0 <= beat;
            if (push & (count == 2'd2))
                slot1 <= beat;
        end else if (push) begin
            if (count == 2'd0)
                slot0 <= beat;
            else
                slot1 <= beat;
        end
    end

    // -----------------------------------------------------------------------
    // Control state
    // -----------------------------------------------------------------------

    reg        inc_we_q;
    reg [7:0]  inc_addr_q;
    reg [33:0] inc_wdata_q;
    reg        clr_we_q;
    reg [7:0]  clr_addr_q;
    reg        frame_end_q;
    reg [3:0]  frame_tag_q;
    reg        busy_q;

    wire clear_last = clr_we_q & (clr_addr_q == 8'd255);
    wire drop_last  = dropping & inc_we_q & (inc_addr_q == 8'd255);

    wire [1:0] count_next     = count + {1'b0, push} - {1'b0, pop};
    wire       waiting_next   = close | (waiting & ~win_start & ~drop_frame);
    wire       dropping_next  = (waiting & drop_frame & ~win_start) | (dropping & ~drop_last);
    wire       sweeping_next  = sweeping_all & ~clear_last;

    // A frame end left in the buffer blocks the link. Only the beat pushed in
    // this cycle is exempt, which gives the one extra beat after a frame end.
    wire held_end_next = pop ? ((count == 2'd2) & slot1[40])
                             : (((count != 2'd0) & slot0[40]) | ((count == 2'd2) & slot1[40]));

    wire ready_next = ~waiting_next & ~dropping_next & ~sweeping_next & ~held_end_next & (count_next != 2'd2);

    always @(posedge clk) begin
        if (rst) begin
            count        <= 2'd0;
            ready_q      <= 1'b0;
            waiting      <= 1'b0;
            dropping     <= 1'b0;
            sweeping_all <= 1'b1;
            busy_q       <= 1'b1;
            frame_end_q  <= 1'b0;
        end else begin
            count        <= count_next;
            ready_q      <= ready_next;
            waiting      <= waiting_next;
            dropping     <= dropping_next;
            sweeping_all <= sweeping_next;
            busy_q       <= sweeping_next | dropping_next;
            frame_end_q  <= close;
        end
    end

    always @(posedge clk) begin
        if (close)
            frame_tag_q <= slot0[3:0];
    end

    // clear sweep of every bank
    always @(posedge clk) begin
        if (rst) begin
            clr_we_q   <= 1'b0;
            clr_addr_q <= 8'd0;
        end else if (sweeping_all) begin
            clr_we_q <= ~clear_last;
            if (clr_we_q)
                clr_addr_q <= clr_addr_q + 8'd1;
        end
    end

    // incoming writes and drop sweep
    always @(posedge clk) begin
        if (rst) begin
            inc_we_q   <= 1'b0;
            inc_addr_q <= 8'd0;
        end else if (dropping) begin
            inc_we_q   <= ~drop_last;
            inc_addr_q <= inc_we_q ? inc_addr_q + 8'd1 : 8'd0;
        end else begin
            inc_we_q <= write;
            if (write)
                inc_addr_q <= slot0[39:32];
        end
    end

    always @(posedge clk) begin
        if (dropping)
            inc_wdata_q <= 34'd0;
        else if (write)
            inc_wdata_q <= {slot0[31:0], 2'b10};
    end

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    assign obs_ready = ready_q & ~rst;
    assign frame_end = frame_end_q;
    assign frame_tag = frame_tag_q;
    assign sweep_all = sweeping_all;
    assign busy      = busy_q;
    assign inc_we    = inc_we_q;
    assign inc_addr  = inc_addr_q;
    assign inc_wdata = inc_wdata_q;
    assign clr_we    = clr_we_q;
    assign clr_addr  = clr_addr_q;

endmodule
