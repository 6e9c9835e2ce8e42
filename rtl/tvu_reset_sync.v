// ===========================================================================
// tvu_reset_sync.v : reset synchronizer, active-high output
// ===========================================================================

module tvu_reset_sync (
    input  clk,
    input  reset_n,
    output rst
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~reset_n;
        stage2 <= stage1;
    end

    assign rst = stage2;

endmodule
