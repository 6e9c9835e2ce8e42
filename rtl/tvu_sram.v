// ===========================================================================
// tvu_sram.v : bank SRAM, 256 words of 34 bits
// ===========================================================================

module tvu_sram (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [33:0] wdata,
    output [33:0] rdata
);

    fakeram7_256x34 ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
