// ===========================================================================
// tvu_cfg_sync_tb.sv : handshake testbench with resets at every offset
// ===========================================================================

`timescale 1ns / 1ps

module tvu_cfg_sync_tb;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    string mutate;
    int    passed;
    int    failed;
    int    seed;

    // A check whose name is given by +mutate= compares against a wrong
    // expected value, to show that the check can fail.
    task automatic check(input string name, input logic [87:0] actual, input logic [87:0] expected);
        if (name == mutate)
            expected = expected ^ 88'd1;
        if (actual === expected) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s: actual %0h expected %0h at %0t", name, actual, expected, $time);
        end
    endtask

    // -----------------------------------------------------------------------
    // Clocks at a random phase
    // -----------------------------------------------------------------------

    localparam real PCLK_PERIOD = 10.0;
    localparam real CLK_PERIOD  = 0.941;

    logic pclk = 1'b0;
    logic clk = 1'b0;
    real  phase;

    initial begin
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    initial begin
        if (!$value$plusargs("mutate=%s", mutate))
            mutate = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        phase = ($urandom_range(1000) / 1000.0) * PCLK_PERIOD;
        #(phase);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    // -----------------------------------------------------------------------
    // Units
    // -----------------------------------------------------------------------

    logic        prst = 1'b1;
    logic        crst = 1'b1;
    logic [34:0] p_cfg;
    logic [87:0] c_status;
    wire  [87:0] p_status;
    wire         p_status_load;
    wire         c_cfg_valid;
    wire  [34:0] c_cfg;

    tvu_cfg_sync dut (
        .pclk          (pclk),
        .prst          (prst),
        .p_cfg         (p_cfg),
        .p_status      (p_status),
        .p_status_load (p_status_load),
        .clk           (clk),
        .crst          (crst),
        .c_status      (c_status),
        .c_cfg_valid   (c_cfg_valid),
        .c_cfg         (c_cfg)
    );

    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [34:0] cfg_word;

    tvu_apb apb (
        .pclk        (pclk),
        .rst         (prst),
        .apb_paddr   (12'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (prdata),
        .apb_pready  (pready),
        .apb_pslverr (pslverr),
        .cfg_word    (cfg_word),
        .status_word (p_status),
        .status_load (p_status_load)
    );

    // -----------------------------------------------------------------------
    // Coherent words: every field is derived from one counter
    // -----------------------------------------------------------------------

    function automatic logic [34:0] cfg_of(input logic [15:0] n);
        return {n[2:0] ^ 3'b101, ~n, n};
    endfunction

    function automatic logic cfg_coherent(input logic [34:0] word);
        return word == cfg_of(word[15:0]);
    endfunction

    function automatic logic [87:0] status_of(input logic [15:0] k);
        return {k ^ 16'hC3A5, {k[7:0], k[15:8]}, k, ~k, k[7:0] ^ 8'h5A, k[15:8], 4'd0, k[3:0]};
    endfunction

    function automatic logic status_coherent(input logic [87:0] word);
        return word == status_of(word[55:40]);
    endfunction

    logic [15:0] cfg_count = 16'h1234;
    logic [15:0] status_count = 16'h0042;
    bit          freeze;

    initial p_cfg = cfg_of(16'h1234);
    initial c_status = status_of(16'h0042);

    always @(negedge pclk) begin
        if (!freeze && $urandom_range(1)) begin
            cfg_count = cfg_count + 16'd1;
            p_cfg = cfg_of(cfg_count);
        end
    end

    always @(negedge clk) begin
        if (!freeze && $urandom_range(3) == 0) begin
            status_count = status_count + 16'd1;
            c_status = status_of(status_count);
        end
    end

    // -----------------------------------------------------------------------
    // Monitors
    // -----------------------------------------------------------------------

    realtime cfg_hold_changed = 0;
    realtime holding_changed = 0;
    int      takes;
    int      loads;
    realtime last_take;
    realtime longest_gap;
    realtime cfg_margin = 1.0e9;
    realtime status_margin = 1.0e9;

    logic [34:0] cfg_hold_seen;
    logic [87:0] holding_seen;

    // cfg_hold changes only at pclk edges and holding only at clk edges
    always @(posedge pclk) begin
        #0.001;
        if (dut.cfg_hold !== cfg_hold_seen) begin
            cfg_hold_seen = dut.cfg_hold;
            cfg_hold_changed = $realtime - 0.001;
        end
    end

    always @(posedge clk) begin
        #0.001;
        if (dut.holding !== holding_seen) begin
            holding_seen = dut.holding;
            holding_changed = $realtime - 0.001;
        end
    end

    // The word sampled across the clock boundary must have been stable for
    // two periods of the sampling clock.
    always @(posedge clk) begin
        if (dut.take) begin
            takes++;
            if ($realtime - cfg_hold_changed < cfg_margin)
                cfg_margin = $realtime - cfg_hold_changed;
            check("take.cfg_stable", ($realtime - cfg_hold_changed) >= 2.0 * CLK_PERIOD - 0.01, 1);
            check("take.cfg_coherent", cfg_coherent(dut.cfg_hold), 1);
            if (takes > 1 && $realtime - last_take > longest_gap)
                longest_gap = $realtime - last_take;
            last_take = $realtime;
        end
        if (c_cfg_valid)
            check("core.cfg_coherent", cfg_coherent(c_cfg), 1);
    end

    logic crst_seen = 1'b0;
    always @(posedge clk) crst_seen <= crst;
    always @(negedge clk) begin
        if (crst_seen)
            check("core.valid_after_reset", c_cfg_valid, 0);
    end

    always @(posedge pclk) begin
        if (p_status_load && !prst) begin
            loads++;
            if ($realtime - holding_changed < status_margin)
                status_margin = $realtime - holding_changed;
            check("load.status_stable", ($realtime - holding_changed) >= 2.0 * PCLK_PERIOD - 0.01, 1);
            check("load.status_coherent", status_coherent(p_status), 1);
        end
        if (!prst)
            check("apb.image_coherent", apb.image == 88'd0 || status_coherent(apb.image), 1);
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    task automatic wait_req_rise();
        @(posedge dut.req);
        @(negedge pclk);
    endtask

    // After a reset the handshake must complete again within a bound.
    task automatic expect_progress(input string name);
        int      takes_before;
        int      loads_before;
        takes_before = takes;
        loads_before = loads;
        #(30 * PCLK_PERIOD);
        check({name, ".take"}, takes > takes_before, 1);
        check({name, ".load"}, loads > loads_before, 1);
        check({name, ".valid"}, c_cfg_valid, 1);
    endtask

    // With both words frozen, the latest values must arrive.
    task automatic expect_latest();
        freeze = 1;
        #(30 * PCLK_PERIOD);
        check("latest.cfg", c_cfg, p_cfg);
        check("latest.status", apb.image, c_status);
        freeze = 0;
    endtask

    int prst_resets;
    int crst_resets;

    initial begin
        #1;
        repeat (4) @(negedge pclk);
        prst = 1'b0;
        repeat (6) @(negedge clk);
        crst = 1'b0;
        expect_progress("start");
        expect_latest();

        // APB reset at every pclk offset of a transfer, lengths 1 to 4
        for (int length = 1; length <= 4; length++) begin
            for (int offset = 0; offset < 12; offset++) begin
                wait_req_rise();
                repeat (offset) @(negedge pclk);
                prst = 1'b1;
                repeat (length) @(negedge pclk);
                prst = 1'b0;
                prst_resets++;
                check("prst.image_cleared", apb.image, 0);
                expect_progress("prst");
            end
        end
        expect_latest();

        // core reset at every clk offset of a transfer, lengths 1 to 4
        for (int length = 1; length <= 4; length++) begin
            for (int offset = 0; offset < 90; offset++) begin
                wait_req_rise();
                repeat (offset) @(negedge clk);
                crst = 1'b1;
                repeat (length) @(negedge clk);
                crst = 1'b0;
                crst_resets++;
                expect_progress("crst");
            end
        end
        expect_latest();

        // both resets at random offsets
        for (int n = 0; n < 200; n++) begin
            fork
                begin
                    #($urandom_range(200) * 1.0);
                    @(negedge pclk);
                    prst = 1'b1;
                    repeat ($urandom_range(1, 4)) @(negedge pclk);
                    prst = 1'b0;
                end
                begin
                    #($urandom_range(200) * 1.0);
                    @(negedge clk);
                    crst = 1'b1;
                    repeat ($urandom_range(1, 20)) @(negedge clk);
                    crst = 1'b0;
                end
            join
            prst_resets++;
            crst_resets++;
            expect_progress("both");
        end
        expect_latest();

        $display("cfg_sync: phase %0.3f ns, %0d transfers, %0d status loads, %0d APB resets, %0d core resets, longest gap %0.1f ns",
                 phase, takes, loads, prst_resets, crst_resets, longest_gap);
        $display("cfg_sync: least stable time before a sample: %0.2f ns (cfg), %0.2f ns (status)", cfg_margin, status_margin);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
