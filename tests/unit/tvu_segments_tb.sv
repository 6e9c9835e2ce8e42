// ===========================================================================
// tvu_segments_tb.sv : segment counters across their wrap
// ===========================================================================

`timescale 1ns / 1ps

module tvu_segments_tb;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    string mutate;
    int    passed;
    int    failed;

    // A check whose name is given by +mutate= compares against a wrong
    // expected value, to show that the check can fail.
    task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
        if (name == mutate)
            expected = expected ^ 32'd1;
        if (actual === expected) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s: actual %0h expected %0h at %0t", name, actual, expected, $time);
        end
    endtask

    // -----------------------------------------------------------------------
    // Clocks and design
    // -----------------------------------------------------------------------

    logic clk = 1'b0;
    logic pclk = 1'b0;
    always #0.5 clk = ~clk;
    always #5.0 pclk = ~pclk;

    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic         obs_valid = 1'b0;
    wire          obs_ready;
    logic [47:0]  obs_data = '0;
    logic         pose_valid = 1'b0;
    wire          pose_ready;
    logic [63:0]  pose_data = '0;
    wire          trk_valid;
    wire  [127:0] trk_data;
    logic [11:0]  apb_paddr = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [7:0]   scan_out;

    tvu dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .obs_valid   (obs_valid),
        .obs_ready   (obs_ready),
        .obs_data    (obs_data),
        .pose_valid  (pose_valid),
        .pose_ready  (pose_ready),
        .pose_data   (pose_data),
        .trk_valid   (trk_valid),
        .trk_ready   (1'b1),
        .trk_data    (trk_data),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // -----------------------------------------------------------------------
    // APB
    // -----------------------------------------------------------------------

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        @(posedge pclk);
        check("apb.error", apb_pslverr, 0);
        read_data = apb_prdata;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        apb_access(1'b1, address, data, unused);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_access(1'b0, address, 32'd0, data);
    endtask

    // -----------------------------------------------------------------------
    // Case data
    // -----------------------------------------------------------------------

    localparam string CASE = "tests/cases/segments_split2";
    localparam string AFTER = "tests/cases/segments_windows/segments_split2.hex";

    logic [47:0] obs_beat [0:4095];
    logic [63:0] pose_beat [0:255];
    logic [31:0] count_word [0:2];
    logic [31:0] cfg_word [0:2];
    logic [31:0] segments_after [0:63];

    int obs_next;
    int pose_next;

    // Beats are presented at a falling edge, and ready is sampled just before the rising edge
    // that takes them.
    task automatic send_frame();
        bit done;
        done = 0;
        while (!done) begin
            @(negedge clk);
            obs_valid = 1'b1;
            obs_data = obs_beat[obs_next];
            #0.49;
            if (obs_ready) begin
                done = obs_data[47];
                obs_next++;
            end
        end
        @(negedge clk);
        obs_valid = 1'b0;
    endtask

    task automatic send_pose();
        int beat;
        beat = 0;
        while (beat < 4) begin
            @(negedge clk);
            pose_valid = 1'b1;
            pose_data = pose_beat[pose_next];
            #0.49;
            if (pose_ready) begin
                beat++;
                pose_next++;
            end
        end
        @(negedge clk);
        pose_valid = 1'b0;
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    // The counters are loaded near the top by a deposit into the sequencer, since a case long
    // enough to reach 65,536 by itself would take hours. Each window then adds the model's
    // counts, and both counters wrap in the run.
    localparam logic [15:0] SPLIT_DEPOSIT   = 16'hFFFD;
    localparam logic [15:0] DROPPED_DEPOSIT = 16'hFFF0;

    initial begin
        logic [31:0] value;
        logic [31:0] expected;
        int windows;
        int polls;

        if (!$value$plusargs("mutate=%s", mutate))
            mutate = "";
        $readmemh({CASE, "/count.hex"}, count_word);
        $readmemh({CASE, "/cfg.hex"}, cfg_word);
        $readmemh({CASE, "/obs.hex"}, obs_beat);
        $readmemh({CASE, "/pose.hex"}, pose_beat);
        for (int i = 0; i < 64; i++)
            segments_after[i] = 32'hFFFF_FFFF;
        $readmemh(AFTER, segments_after);
        windows = int'(count_word[1]) / 4;
        check("case.loaded", segments_after[windows - 1] != 32'hFFFF_FFFF && segments_after[windows] == 32'hFFFF_FFFF, 1);
        check("case.wraps", segments_after[windows - 1][15:0] > 16'hFFFF - SPLIT_DEPOSIT
                            && segments_after[windows - 1][31:16] > 16'hFFFF - DROPPED_DEPOSIT, 1);

        // resets, configuration and the bank sweep
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
        rst_n = 1'b1;
        apb_write(12'h004, cfg_word[0]);
        apb_write(12'h008, cfg_word[1]);
        apb_write(12'h00C, cfg_word[2]);
        repeat (40) @(negedge pclk);
        apb_read(12'h018, value);
        check("segments.reset", value, 0);

        // deposit
        @(negedge clk);
        dut.seq.tracks_split = SPLIT_DEPOSIT;
        dut.seq.segments_dropped = DROPPED_DEPOSIT;

        // one window at a time: the next pose waits for the read
        obs_next = 0;
        pose_next = 0;
        for (int window = 1; window <= windows; window++) begin
            send_frame();
            send_pose();
            polls = 0;
            value = 0;
            while (value[15:0] != window[15:0] && polls < 100) begin
                repeat (400) @(negedge pclk);
                apb_read(12'h014, value);
                polls++;
            end
            check("window.count", value[15:0], window);
            repeat (20) @(negedge pclk);
            expected = {DROPPED_DEPOSIT + segments_after[window - 1][31:16],
                        SPLIT_DEPOSIT + segments_after[window - 1][15:0]};
            apb_read(12'h018, value);
            check("segments.window", value, expected);
            check("segments.core", {dut.seq.segments_dropped, dut.seq.tracks_split}, expected);
            $display("window %0d: SEGMENTS %08h, model %08h from the deposit", window, value, expected);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
