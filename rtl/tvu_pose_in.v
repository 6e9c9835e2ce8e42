// ===========================================================================
// tvu_pose_in.v : pose link, beat checks and pose store writes
// ===========================================================================

module tvu_pose_in (
    input         clk,
    input         rst,

    input         pose_valid,
    output        pose_ready,
    input  [63:0] pose_data,
    input         hold,

    input         win_start,
    input         drop_pose,

    output        pose_done,
    output [3:0]  pose_tag,

    output        pw_we,
    output [1:0]  pw_beat,
    output [53:0] pw_data
);

    // -----------------------------------------------------------------------
    // Beat register
    // -----------------------------------------------------------------------

    reg        ready_q;
    reg        beat_valid;
    reg [59:0] beat;

    wire push = pose_valid & pose_ready;

    always @(posedge clk) begin
        if (push)
            beat <= pose_data[59:0];
    end

    // -----------------------------------------------------------------------
    // Beat and tag checks
    // -----------------------------------------------------------------------

    reg       partial;
    reg [1:0] expected;
    reg [3:0] partial_tag;
    reg       done;

    wire [1:0] number   = beat[59:58];
    wire [3:0] beat_tag = beat[57:54];

    wire start    = beat_valid & (number == 2'd0);
    wire follow   = beat_valid & (number != 2'd0) & partial & (number == expected) & (beat_tag == partial_tag);
    wire complete = follow & (number == 2'd3);
    wire discard  = beat_valid & ~start & ~follow;

    wire done_next = complete | (done & ~win_start & ~drop_pose);

    // Ready drops for one cycle after any beat 3 is taken, because the
    // checks on that beat finish a cycle later and a good one closes the link.
    wire ready_next = ~done_next & ~hold & ~(push & (pose_data[59:58] == 2'd3));

    always @(posedge clk) begin
        if (rst) begin
            ready_q    <= 1'b0;
            beat_valid <= 1'b0;
            partial    <= 1'b0;
            expected   <= 2'd0;
            done       <= 1'b0;
        end else begin
            ready_q    <= ready_next;
            beat_valid <= push;
            done       <= done_next;
            if (start) begin
                partial  <= 1'b1;
                expected <= 2'd1;
            end else if (follow) begin
                partial  <= ~complete;
                expected <= expected + 2'd1;
            end else if (discard) begin
                partial <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start)
            partial_tag <= beat_tag;
    end

    // -----------------------------------------------------------------------
    // Pose store writes and completion
    // -----------------------------------------------------------------------

    reg        pw_we_q;
    reg [1:0]  pw_beat_q;
    reg [53:0] pw_data_q;
    reg        pose_done_q;
    reg [3:0]  pose_tag_q;

    always @(posedge clk) begin
        if (rst) begin
            pw_we_q     <= 1'b0;
            pose_done_q <= 1'b0;
        end else begin
            pw_we_q     <= start | follow;
            pose_done_q <= complete;
        end
    end

    always @(posedge clk) begin
        if (start | follow) begin
            pw_beat_q <= number;
            pw_data_q <= beat[53:0];
        end
        if (complete)
            pose_tag_q <= partial_tag;
    end

    assign pose_ready = ready_q & ~rst & ~hold;
    assign pose_done  = pose_done_q;
    assign pose_tag   = pose_tag_q;
    assign pw_we      = pw_we_q;
    assign pw_beat    = pw_beat_q;
    assign pw_data    = pw_data_q;

endmodule
