// ===========================================================================
// tvu_cfg_sync.v : configuration and status handshake across clocks
// ===========================================================================

module tvu_cfg_sync (
    input         pclk,
    input         prst,
    input  [34:0] p_cfg,
    output [87:0] p_status,
    output        p_status_load,

    input         clk,
    input         crst,
    input  [87:0] c_status,
    output        c_cfg_valid,
    output [34:0] c_cfg
);

    // The data registers cross without synchronizers. The APB side loads its
    // word only in the edge that raises req, after the core has dropped ack, and
    // holds it until ack returns. The core loads its holding register only in
    // the cycle it first sees req, and holds it until the next req. Each word is
    // therefore stable for at least two cycles of the sampling clock before it
    // is sampled and for as long as the sample is taken. An APB reset can cut
    // req to one pclk cycle, which the core still sees because one pclk cycle
    // spans more than three clk cycles.

    // The core half (req synchronizer and ack) has no reset. It only follows
    // req, so a core reset cannot cut a transfer short or reload the holding
    // register while the APB side samples it. The ack synchronizer is reset
    // with prst, because a stale ack left inside it would put the APB state
    // machine a stage out of step with the core.

    wire ack_sync;
    wire req_sync;
    reg  req;
    reg  ack;

    // -----------------------------------------------------------------------
    // APB side
    // -----------------------------------------------------------------------

    reg [34:0] cfg_hold;
    reg        status_load_q;

    wire raise = ~req & ~ack_sync;

    tvu_sync #(.WIDTH(1)) ack_synchronizer (
        .clk (pclk),
        .rst (prst),
        .d   (ack),
        .q   (ack_sync)
    );

    always @(posedge pclk) begin
        if (prst) begin
            req           <= 1'b0;
            status_load_q <= 1'b0;
        end else begin
            status_load_q <= req & ack_sync;
            if (raise)
                req <= 1'b1;
            else if (ack_sync)
                req <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (~prst & raise)
            cfg_hold <= p_cfg;
    end

    // -----------------------------------------------------------------------
    // Core side
    // -----------------------------------------------------------------------

    reg [34:0] shadow;
    reg [87:0] holding;
    reg        valid_q;

    wire take = req_sync & ~ack;

    tvu_sync #(.WIDTH(1)) req_synchronizer (
        .clk (clk),
        .rst (1'b0),
        .d   (req),
        .q   (req_sync)
    );

    always @(posedge clk) begin
        ack <= req_sync;
    end

    always @(posedge clk) begin
        if (crst)
            valid_q <= 1'b0;
        else if (take)
            valid_q <= 1'b1;
    end

    always @(posedge clk) begin
        if (take) begin
            shadow  <= cfg_hold;
            holding <= c_status;
        end
    end

    assign p_status      = holding;
    assign p_status_load = status_load_q;
    assign c_cfg_valid   = valid_q;
    assign c_cfg         = shadow;

endmodule
