// ===========================================================================
// tvu_bank.v : observation bank with SRAM and pose store
// ===========================================================================

module tvu_bank #(
    parameter INDEX = 0,
    parameter LANES = 8
) (
    input         clk,
    input         rst,
    input         scan_en,
    input  [3:0]  m,

    input         lo_ce,
    input         lo_we,
    input  [7:0]  lo_addr,
    input  [33:0] lo_wdata,
    input  [3:0]  lo_pose_idx_a,
    input  [3:0]  lo_pose_idx_b,

    input         hi_ce,
    input         hi_we,
    input  [7:0]  hi_addr,
    input  [33:0] hi_wdata,
    input  [3:0]  hi_pose_idx_a,
    input  [3:0]  hi_pose_idx_b,

    input         inc_we,
    input  [7:0]  inc_addr,
    input  [33:0] inc_wdata,

    input         pw_we,
    input  [1:0]  pw_beat,
    input  [53:0] pw_data,

    input         clr_we,
    input  [7:0]  clr_addr,

    output [33:0] rdata,
    output [17:0] pose_a,
    output [17:0] pose_b
);

    // -----------------------------------------------------------------------
    // Port selection
    // -----------------------------------------------------------------------

    // Registered from m, so the new owner takes the bank one cycle after m
    // changes. Every owner waits longer than that after a window start.
    reg select_incoming;
    reg select_lo;
    reg select_hi;

    always @(posedge clk) begin
        if (rst) begin
            select_incoming <= (INDEX == 0);
            select_lo       <= 1'b0;
            select_hi       <= (INDEX > 0);
        end else begin
            select_incoming <= (m == INDEX);
            select_lo       <= (m > INDEX);
            select_hi       <= (m < INDEX);
        end
    end

    // SRAM port mux, clear first
    reg        ram_ce;
    reg        ram_we;
    reg [7:0]  ram_addr;
    reg [33:0] ram_wdata;

    always @(*) begin
        if (clr_we) begin
            ram_ce    = 1'b1;
            ram_we    = 1'b1;
            ram_addr  = clr_addr;
            ram_wdata = 34'd0;
        end else if (select_incoming) begin
            ram_ce    = inc_we;
            ram_we    = inc_we;
            ram_addr  = inc_addr;
            ram_wdata = inc_wdata;
        end else if (select_lo) begin
            ram_ce    = lo_ce;
            ram_we    = lo_we;
            ram_addr  = lo_addr;
            ram_wdata = lo_wdata;
        end else begin
            ram_ce    = hi_ce & select_hi;
            ram_we    = hi_we;
            ram_addr  = hi_addr;
            ram_wdata = hi_wdata;
        end
    end

    tvu_sram sram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (rdata)
    );

    // -----------------------------------------------------------------------
    // Pose store
    // -----------------------------------------------------------------------

    wire [215:0] entries;

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : pose_row
            wire       row_clk;
            wire       row_load;
            reg [53:0] value;

            assign row_load = rst | (select_incoming & pw_we & (pw_beat == row));

            tvu_clock_gate gate (
                .clk         (clk),
                .enable      (row_load),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                if (rst)
                    value <= 54'd0;
                else
                    value <= pw_data;
            end

            assign entries[54*row+53:54*row] = value;
        end
    endgenerate

    // read ports
    wire [3:0] index_a = select_lo ? lo_pose_idx_a : hi_pose_idx_a;
    wire [3:0] index_b = select_lo ? lo_pose_idx_b : hi_pose_idx_b;

    reg [17:0] pose_a_q;
    reg [17:0] pose_b_q;

    function automatic [17:0] entry_at;
        input [215:0] store;
        input [3:0]   index;
        begin
            case (index)
                4'd0:    entry_at = store[17:0];
                4'd1:    entry_at = store[35:18];
                4'd2:    entry_at = store[53:36];
                4'd3:    entry_at = store[71:54];
                4'd4:    entry_at = store[89:72];
                4'd5:    entry_at = store[107:90];
                4'd6:    entry_at = store[125:108];
                4'd7:    entry_at = store[143:126];
                4'd8:    entry_at = store[161:144];
                4'd9:    entry_at = store[179:162];
                4'd10:   entry_at = store[197:180];
                4'd11:   entry_at = store[215:198];
                default: entry_at = 18'd0;
            endcase
        end
    endfunction

    always @(posedge clk) begin
        pose_a_q <= entry_at(entries, index_a);
        pose_b_q <= entry_at(entries, index_b);
    end

    assign pose_a = pose_a_q;
    assign pose_b = pose_b_q;

endmodule
