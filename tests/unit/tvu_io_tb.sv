// ===========================================================================
// tvu_io_tb.sv : unit testbench for the link, bank and APB units
// ===========================================================================

`timescale 1ns / 1ps

module tvu_io_tb;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    string mutate;
    int    passed;
    int    failed;
    int    seed;

    // A check whose name is given by +mutate= compares against a wrong
    // expected value, to show that the check can fail.
    task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected);
        if (name == mutate)
            expected = expected ^ 128'd1;
        if (actual === expected) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s: actual %0h expected %0h at %0t", name, actual, expected, $time);
        end
    endtask

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // -----------------------------------------------------------------------
    // Observation link
    // -----------------------------------------------------------------------

    logic        o_rst = 1'b1;
    logic        o_valid = 1'b0;
    logic [47:0] o_data = '0;
    logic        o_win = 1'b0;
    logic        o_drop = 1'b0;
    wire         o_ready;
    wire         o_frame_end;
    wire  [3:0]  o_frame_tag;
    wire         o_sweep_all;
    wire         o_busy;
    wire         o_inc_we;
    wire  [7:0]  o_inc_addr;
    wire  [33:0] o_inc_wdata;
    wire         o_clr_we;
    wire  [7:0]  o_clr_addr;

    tvu_obs_in obs (
        .clk        (clk),
        .rst        (o_rst),
        .obs_valid  (o_valid),
        .obs_ready  (o_ready),
        .obs_data   (o_data),
        .win_start  (o_win),
        .drop_frame (o_drop),
        .frame_end  (o_frame_end),
        .frame_tag  (o_frame_tag),
        .sweep_all  (o_sweep_all),
        .busy       (o_busy),
        .inc_we     (o_inc_we),
        .inc_addr   (o_inc_addr),
        .inc_wdata  (o_inc_wdata),
        .clr_we     (o_clr_we),
        .clr_addr   (o_clr_addr)
    );

    // expected events: {1 = frame end, tag or address, data}
    logic [42:0] obs_expect[$];
    logic [42:0] obs_front;
    int          obs_fe_times[$];
    int          obs_clear_count;
    int          obs_drop_count;
    bit          obs_dropping;
    bit          obs_closed;
    int          obs_last_fe = -10;
    int          obs_held_beats;
    int          obs_held_ends;
    int          obs_drops;
    int          obs_windows;
    int          obs_writes;
    int          obs_sweeps_done;
    bit          obs_release_request;

    always @(posedge clk) begin
        if (o_rst) begin
            check("obs.ready_in_reset", o_ready, 0);
            obs_expect.delete();
            obs_fe_times.delete();
            obs_clear_count = 0;
            obs_dropping = 0;
            obs_closed = 0;
        end else begin
            // reset sweep
            if (o_clr_we) begin
                check("obs.clear_addr", o_clr_addr, obs_clear_count);
                check("obs.clear_sweep_all", o_sweep_all, 1);
                check("obs.clear_busy", o_busy, 1);
                obs_clear_count++;
                if (obs_clear_count == 256)
                    obs_sweeps_done++;
            end
            check("obs.clear_gap", !o_clr_we && obs_clear_count > 0 && obs_clear_count < 256, 0);
            check("obs.clear_count", obs_clear_count <= 256, 1);
            if (o_sweep_all)
                check("obs.ready_in_sweep", o_ready, 0);
            if (obs_clear_count == 256 && !o_clr_we)
                check("obs.sweep_all_end", o_sweep_all, 0);

            // ready rules
            if (o_busy)
                check("obs.ready_busy", o_ready, 0);
            if (obs_fe_times.size() > 0 && obs_fe_times[0] <= cycle - 2)
                check("obs.ready_after_end", o_ready, 0);

            // accepted beats
            if (o_valid && o_ready) begin
                if (cycle == obs_last_fe + 1)
                    obs_held_beats++;
                if (o_data[47]) begin
                    if (cycle == obs_last_fe + 1)
                        obs_held_ends++;
                    obs_expect.push_back({1'b1, 8'd0, 30'd0, o_data[3:0]});
                    obs_fe_times.push_back(cycle);
                    obs_last_fe = cycle;
                end else begin
                    obs_expect.push_back({1'b0, o_data[39:32], o_data[31:16], o_data[15:0], 2'b10});
                end
            end

            // writes and drop sweep
            if (obs_dropping) begin
                if (obs_drop_count > 0 || o_inc_we) begin
                    check("obs.drop_we", o_inc_we, 1);
                    check("obs.drop_addr", o_inc_addr, obs_drop_count[7:0]);
                    check("obs.drop_data", o_inc_wdata, 0);
                    check("obs.drop_busy", o_busy, 1);
                    obs_drop_count++;
                    if (obs_drop_count == 256)
                        obs_dropping = 0;
                end
            end else if (o_inc_we) begin
                obs_front = (obs_expect.size() != 0) ? obs_expect[0] : {1'b1, 42'd0};
                obs_writes++;
                check("obs.write_closed", obs_closed, 0);
                check("obs.write_expected", !obs_front[42], 1);
                if (!obs_front[42]) begin
                    check("obs.write_addr", o_inc_addr, obs_front[41:34]);
                    check("obs.write_data", o_inc_wdata, obs_front[33:0]);
                    void'(obs_expect.pop_front());
                end
            end

            if (o_frame_end) begin
                obs_front = (obs_expect.size() != 0) ? obs_expect[0] : 43'd0;
                check("obs.frame_end_expected", obs_front[42], 1);
                if (obs_front[42]) begin
                    check("obs.frame_tag", o_frame_tag, obs_front[3:0]);
                    void'(obs_expect.pop_front());
                end
                obs_closed = 1;
            end

            if (o_win || o_drop) begin
                void'(obs_fe_times.pop_front());
                obs_closed = 0;
                if (o_drop) begin
                    obs_dropping = 1;
                    obs_drop_count = 0;
                    obs_drops++;
                end else begin
                    obs_windows++;
                end
            end
        end
    end

    // source: observations with a frame end now and then
    int obs_beats_left = 0;

    task automatic obs_next_beat(input int end_percent);
        if ($urandom_range(99) < end_percent)
            o_data = {1'b1, 7'($urandom), 24'($urandom), 12'($urandom), 4'($urandom)};
        else
            o_data = {1'b0, 7'($urandom), 8'($urandom_range(15)), 16'($urandom), 16'($urandom)};
    endtask

    task automatic obs_run(input int cycles, input int valid_percent, input int end_percent, input int reset_percent);
        int waiting_release = 0;
        for (int c = 0; c < cycles; c++) begin
            @(posedge clk);
            #0.1;
            if (o_valid && o_ready && !o_rst) begin
                o_valid = 1'b0;
            end
            @(negedge clk);
            o_win = 1'b0;
            o_drop = 1'b0;
            o_rst = 1'b0;
            // controller: release a closed frame after a random wait
            if (obs_closed && !obs_dropping) begin
                if (waiting_release == 0)
                    waiting_release = 1 + $urandom_range(20);
                waiting_release--;
                if (waiting_release == 0) begin
                    if ($urandom_range(3) == 0)
                        o_drop = 1'b1;
                    else
                        o_win = 1'b1;
                end
            end
            if (!o_valid && $urandom_range(99) < valid_percent) begin
                obs_next_beat(end_percent);
                o_valid = 1'b1;
            end
            if ($urandom_range(999) < reset_percent) begin
                o_rst = 1'b1;
                waiting_release = 0;
            end
        end
    endtask

    task automatic obs_test();
        // directed: reset, sweep, frame with a held beat after its end
        o_rst = 1'b1;
        repeat (3) @(negedge clk);
        o_valid = 1'b1;
        o_data = {1'b0, 7'd0, 8'd5, 16'h1234, 16'h5678};
        @(negedge clk);
        o_rst = 1'b0;
        wait (o_ready);
        check("obs.sweep_length", obs_clear_count, 256);
        @(negedge clk);
        o_data = {1'b0, 7'd0, 8'd5, 16'h4321, 16'h8765};
        @(negedge clk);
        o_data = {1'b1, 47'd9};
        @(negedge clk);
        o_data = {1'b0, 7'd0, 8'd7, 16'h7777, 16'h0001};
        check("obs.ready_after_end_cycle", o_ready, 1);
        @(negedge clk);
        o_valid = 1'b0;
        check("obs.ready_closed_directed", o_ready, 0);
        repeat (30) @(negedge clk);
        check("obs.held_not_written", obs_expect.size(), 1);
        o_win = 1'b1;
        @(negedge clk);
        o_win = 1'b0;
        repeat (4) @(negedge clk);
        check("obs.held_written", obs_expect.size(), 0);
        check("obs.held_count", obs_held_beats, 1);

        // directed: drop with a held beat
        o_valid = 1'b1;
        o_data = {1'b1, 47'd3};
        @(negedge clk);
        o_data = {1'b0, 7'd0, 8'd9, 16'h0009, 16'h0009};
        @(negedge clk);
        o_valid = 1'b0;
        repeat (5) @(negedge clk);
        o_drop = 1'b1;
        @(negedge clk);
        o_drop = 1'b0;
        repeat (10) @(negedge clk);
        check("obs.drop_busy_directed", o_busy, 1);
        check("obs.drop_held", obs_expect.size(), 1);
        repeat (260) @(negedge clk);
        check("obs.drop_done", o_busy, 0);
        check("obs.drop_held_written", obs_expect.size(), 0);

        // random traffic with resets
        obs_run(30000, 70, 10, 1);
        obs_run(10000, 95, 30, 0);
        o_valid = 1'b0;
        obs_run(400, 0, 0, 0);
        check("obs.all_written", obs_expect.size(), 0);
        $display("obs_in: %0d writes, %0d windows, %0d drops, %0d held beats (%0d frame ends), %0d sweeps",
                 obs_writes, obs_windows, obs_drops, obs_held_beats, obs_held_ends, obs_sweeps_done);
        check("obs.coverage", (obs_held_beats > 10) && (obs_held_ends > 0) && (obs_drops > 10) && (obs_sweeps_done > 2), 1);
    endtask

    // -----------------------------------------------------------------------
    // Pose link
    // -----------------------------------------------------------------------

    logic        p_rst = 1'b1;
    logic        p_valid = 1'b0;
    logic [63:0] p_data = '0;
    logic        p_hold = 1'b0;
    logic        p_win = 1'b0;
    logic        p_drop = 1'b0;
    wire         p_ready;
    wire         p_done;
    wire  [3:0]  p_tag;
    wire         p_we;
    wire  [1:0]  p_beat;
    wire  [53:0] p_wdata;

    tvu_pose_in pose (
        .clk        (clk),
        .rst        (p_rst),
        .pose_valid (p_valid),
        .pose_ready (p_ready),
        .pose_data  (p_data),
        .hold       (p_hold),
        .win_start  (p_win),
        .drop_pose  (p_drop),
        .pose_done  (p_done),
        .pose_tag   (p_tag),
        .pw_we      (p_we),
        .pw_beat    (p_beat),
        .pw_data    (p_wdata)
    );

    logic [55:0] pose_writes[$];
    logic [55:0] pose_front;
    logic [3:0]  pose_dones[$];
    bit          pose_partial;
    logic [1:0]  pose_expected;
    logic [3:0]  pose_tag_model;
    bit          pose_closed;
    int          pose_close_time;
    int          pose_good;
    int          pose_bad_number;
    int          pose_bad_tag;
    int          pose_restart;
    bit          pose_waiting;

    always @(posedge clk) begin
        if (p_rst) begin
            check("pose.ready_in_reset", p_ready, 0);
            pose_writes.delete();
            pose_dones.delete();
            pose_partial = 0;
            pose_closed = 0;
            pose_waiting = 0;
        end else begin
            if (p_hold)
                check("pose.ready_hold", p_ready, 0);
            if (pose_closed && cycle > pose_close_time)
                check("pose.ready_closed", p_ready, 0);
            if (p_valid && p_ready) begin
                logic [1:0] number;
                logic [3:0] tag;
                number = p_data[59:58];
                tag = p_data[57:54];
                if (number == 0) begin
                    if (pose_partial)
                        pose_restart++;
                    pose_partial = 1;
                    pose_expected = 1;
                    pose_tag_model = tag;
                    pose_writes.push_back({number, p_data[53:0]});
                end else if (pose_partial && number == pose_expected && tag == pose_tag_model) begin
                    pose_writes.push_back({number, p_data[53:0]});
                    pose_expected++;
                    if (number == 3) begin
                        pose_partial = 0;
                        pose_dones.push_back(pose_tag_model);
                        pose_closed = 1;
                        pose_close_time = cycle;
                        pose_good++;
                    end
                end else begin
                    if (pose_partial && number != pose_expected)
                        pose_bad_number++;
                    else if (pose_partial)
                        pose_bad_tag++;
                    pose_partial = 0;
                end
            end
            if (p_we) begin
                check("pose.write_expected", pose_writes.size() != 0, 1);
                if (pose_writes.size() != 0) begin
                    pose_front = pose_writes[0];
                    check("pose.write_beat", p_beat, pose_front[55:54]);
                    check("pose.write_data", p_wdata, pose_front[53:0]);
                    void'(pose_writes.pop_front());
                end
            end
            if (p_done) begin
                check("pose.done_expected", pose_dones.size() != 0, 1);
                if (pose_dones.size() != 0) begin
                    check("pose.done_tag", p_tag, pose_dones[0]);
                    void'(pose_dones.pop_front());
                end
                pose_waiting = 1;
            end
            if (p_win || p_drop) begin
                pose_closed = 0;
                pose_waiting = 0;
            end
        end
    end

    // source: poses, with bad beats now and then
    logic [63:0] pose_queue[$];

    task automatic pose_make(input int kind);
        logic [3:0] tag;
        tag = 4'($urandom);
        for (int b = 0; b < 4; b++) begin
            logic [1:0] number;
            logic [3:0] beat_tag;
            number = 2'(b);
            beat_tag = tag;
            if (kind == 1 && b == 2)
                number = 2'd3;
            if (kind == 2 && b == 2)
                beat_tag = tag + 4'd1;
            if (kind == 3 && b == 2)
                number = 2'd0;
            pose_queue.push_back({4'($urandom), number, beat_tag, 54'({$urandom, $urandom})});
        end
    endtask

    task automatic pose_run(input int cycles, input int valid_percent, input int reset_percent, input int hold_percent);
        int waiting_release = 0;
        for (int c = 0; c < cycles; c++) begin
            @(posedge clk);
            #0.1;
            if (p_valid && p_ready && !p_rst)
                p_valid = 1'b0;
            @(negedge clk);
            p_win = 1'b0;
            p_drop = 1'b0;
            p_rst = 1'b0;
            if (pose_waiting) begin
                if (waiting_release == 0)
                    waiting_release = 1 + $urandom_range(15);
                waiting_release--;
                if (waiting_release == 0) begin
                    if ($urandom_range(3) == 0)
                        p_drop = 1'b1;
                    else
                        p_win = 1'b1;
                end
            end
            if ($urandom_range(99) < hold_percent)
                p_hold = ~p_hold;
            if (pose_queue.size() == 0)
                pose_make($urandom_range(99) < 70 ? 0 : $urandom_range(1, 3));
            if (!p_valid && $urandom_range(99) < valid_percent) begin
                p_data = pose_queue.pop_front();
                p_valid = 1'b1;
            end
            if ($urandom_range(999) < reset_percent) begin
                p_rst = 1'b1;
                waiting_release = 0;
            end
        end
    endtask

    task automatic pose_test();
        // directed: one good pose, closed until the window starts
        p_rst = 1'b1;
        repeat (3) @(negedge clk);
        p_rst = 1'b0;
        @(negedge clk);
        pose_make(0);
        for (int b = 0; b < 4; b++) begin
            p_valid = 1'b1;
            p_data = pose_queue.pop_front();
            @(posedge clk);
            while (!p_ready)
                @(posedge clk);
            @(negedge clk);
        end
        p_valid = 1'b0;
        repeat (3) @(negedge clk);
        check("pose.done_directed", pose_waiting, 1);
        check("pose.closed_directed", p_ready, 0);
        p_win = 1'b1;
        @(negedge clk);
        p_win = 1'b0;
        @(negedge clk);
        check("pose.open_directed", p_ready, 1);

        pose_run(40000, 60, 1, 2);
        pose_run(10000, 100, 0, 0);
        p_valid = 1'b0;
        pose_run(50, 0, 0, 0);
        check("pose.all_written", pose_writes.size() + pose_dones.size(), 0);
        $display("pose_in: %0d good, %0d bad numbers, %0d tag changes, %0d restarts",
                 pose_good, pose_bad_number, pose_bad_tag, pose_restart);
        check("pose.coverage", (pose_good > 100) && (pose_bad_number > 10) && (pose_bad_tag > 10) && (pose_restart > 10), 1);
    endtask

    // -----------------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------------

    localparam LANES = 8;

    logic        b_rst = 1'b1;
    logic [3:0]  b_m = 4'd0;
    logic        lane_ce [0:LANES+1];
    logic        lane_we [0:LANES+1];
    logic [7:0]  lane_addr [0:LANES+1];
    logic [33:0] lane_wdata [0:LANES+1];
    logic [3:0]  lane_idx_a [0:LANES+1];
    logic [3:0]  lane_idx_b [0:LANES+1];
    logic        b_inc_we = 1'b0;
    logic [7:0]  b_inc_addr = '0;
    logic [33:0] b_inc_wdata = '0;
    logic        b_pw_we = 1'b0;
    logic [1:0]  b_pw_beat = '0;
    logic [53:0] b_pw_data = '0;
    logic        b_clr_we = 1'b0;
    logic [7:0]  b_clr_addr = '0;
    wire  [33:0] bank_rdata [0:LANES];
    wire  [17:0] bank_pose_a [0:LANES];
    wire  [17:0] bank_pose_b [0:LANES];

    // lane ports are 1-based here: entry L+1 is lane L, entries 0 and LANES+1 are tied off
    genvar g;
    generate
        for (g = 0; g <= LANES; g = g + 1) begin : bank
            tvu_bank #(.INDEX(g), .LANES(LANES)) unit (
                .clk           (clk),
                .rst           (b_rst),
                .scan_en       (1'b0),
                .m             (b_m),
                .lo_ce         (lane_ce[g+1]),
                .lo_we         (lane_we[g+1]),
                .lo_addr       (lane_addr[g+1]),
                .lo_wdata      (lane_wdata[g+1]),
                .lo_pose_idx_a (lane_idx_a[g+1]),
                .lo_pose_idx_b (lane_idx_b[g+1]),
                .hi_ce         (lane_ce[g]),
                .hi_we         (lane_we[g]),
                .hi_addr       (lane_addr[g]),
                .hi_wdata      (lane_wdata[g]),
                .hi_pose_idx_a (lane_idx_a[g]),
                .hi_pose_idx_b (lane_idx_b[g]),
                .inc_we        (b_inc_we),
                .inc_addr      (b_inc_addr),
                .inc_wdata     (b_inc_wdata),
                .pw_we         (b_pw_we),
                .pw_beat       (b_pw_beat),
                .pw_data       (b_pw_data),
                .clr_we        (b_clr_we),
                .clr_addr      (b_clr_addr),
                .rdata         (bank_rdata[g]),
                .pose_a        (bank_pose_a[g]),
                .pose_b        (bank_pose_b[g])
            );
        end
    endgenerate

    logic [33:0] bank_model [0:LANES][0:255];
    logic [17:0] pose_model [0:LANES][0:11];

    function automatic int lane_bank(input int lane, input int m);
        return (lane < m) ? lane : lane + 1;
    endfunction

    task automatic bank_idle();
        for (int l = 0; l <= LANES + 1; l++) begin
            lane_ce[l] = 1'b0;
            lane_we[l] = 1'b0;
            lane_addr[l] = '0;
            lane_wdata[l] = '0;
            lane_idx_a[l] = '0;
            lane_idx_b[l] = '0;
        end
        b_inc_we = 1'b0;
        b_pw_we = 1'b0;
        b_clr_we = 1'b0;
    endtask

    // One cycle of random traffic. Reads are checked in the next cycle.
    int          read_bank [0:LANES-1];
    logic [7:0]  read_addr [0:LANES-1];
    bit          read_pending [0:LANES-1];
    logic [3:0]  pose_index_a [0:LANES-1];
    logic [3:0]  pose_index_b [0:LANES-1];
    bit          pose_pending [0:LANES-1];
    int          bank_clears;

    function automatic logic [17:0] pose_entry(input int b, input logic [3:0] index);
        return (index < 12) ? pose_model[b][index] : 18'd0;
    endfunction

    task automatic bank_cycle(input int m, input int clear_percent);
        @(negedge clk);
        bank_idle();
        for (int l = 0; l < LANES; l++) begin
            lane_ce[l+1] = ($urandom_range(99) < 80);
            lane_we[l+1] = $urandom_range(1);
            lane_addr[l+1] = 8'($urandom_range(31));
            lane_wdata[l+1] = 34'({$urandom, $urandom});
            lane_idx_a[l+1] = 4'($urandom);
            lane_idx_b[l+1] = 4'($urandom);
        end
        b_inc_we = ($urandom_range(99) < 50);
        b_inc_addr = 8'($urandom_range(31));
        b_inc_wdata = 34'({$urandom, $urandom});
        b_pw_we = ($urandom_range(99) < 30);
        b_pw_beat = 2'($urandom);
        b_pw_data = 54'({$urandom, $urandom});
        b_clr_we = ($urandom_range(99) < clear_percent);
        b_clr_addr = 8'($urandom_range(31));
        @(posedge clk);
        // read results of the previous cycle
        for (int l = 0; l < LANES; l++) begin
            if (read_pending[l])
                check("bank.read", bank_rdata[read_bank[l]], bank_model[read_bank[l]][read_addr[l]]);
            if (pose_pending[l]) begin
                check("bank.pose_a", bank_pose_a[read_bank[l]], pose_entry(read_bank[l], pose_index_a[l]));
                check("bank.pose_b", bank_pose_b[read_bank[l]], pose_entry(read_bank[l], pose_index_b[l]));
            end
            read_pending[l] = 0;
            pose_pending[l] = 1;
            read_bank[l] = lane_bank(l, m);
            pose_index_a[l] = lane_idx_a[l+1];
            pose_index_b[l] = lane_idx_b[l+1];
        end
        // model update at this edge
        if (b_clr_we) begin
            bank_clears++;
            for (int b = 0; b <= LANES; b++)
                bank_model[b][b_clr_addr] = 34'd0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (lane_ce[l+1] && !lane_we[l+1]) begin
                    read_pending[l] = 1;
                    read_addr[l] = lane_addr[l+1];
                end
                if (lane_ce[l+1] && lane_we[l+1])
                    bank_model[lane_bank(l, m)][lane_addr[l+1]] = lane_wdata[l+1];
            end
            if (b_inc_we)
                bank_model[m][b_inc_addr] = b_inc_wdata;
        end
        if (b_pw_we)
            for (int e = 0; e < 3; e++)
                pose_model[m][3 * b_pw_beat + e] = b_pw_data[18 * e +: 18];
    endtask

    task automatic bank_test();
        bank_idle();
        b_rst = 1'b1;
        b_m = 4'd0;
        repeat (3) @(negedge clk);
        for (int b = 0; b <= LANES; b++)
            for (int e = 0; e < 12; e++)
                pose_model[b][e] = 18'd0;
        // sweep every bank clear through the clear port
        for (int a = 0; a < 256; a++) begin
            @(negedge clk);
            b_rst = 1'b0;
            b_clr_we = 1'b1;
            b_clr_addr = 8'(a);
            for (int b = 0; b <= LANES; b++)
                bank_model[b][a] = 34'd0;
        end
        @(negedge clk);
        b_clr_we = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            read_pending[l] = 0;
            pose_pending[l] = 0;
        end
        // pose stores read zero after reset for every selection
        for (int m = 0; m <= LANES; m++) begin
            b_m = 4'(m);
            repeat (2) @(negedge clk);
            for (int n = 0; n < 20; n++) begin
                for (int l = 0; l < LANES; l++) begin
                    lane_idx_a[l+1] = 4'($urandom);
                    lane_idx_b[l+1] = 4'($urandom);
                end
                @(negedge clk);
                for (int l = 0; l < LANES; l++) begin
                    check("bank.pose_reset_a", bank_pose_a[lane_bank(l, m)], 0);
                    check("bank.pose_reset_b", bank_pose_b[lane_bank(l, m)], 0);
                end
            end
        end
        // every selection, random traffic, the clear now and then
        for (int round = 0; round < 6; round++) begin
            for (int m = 0; m <= LANES; m++) begin
                @(negedge clk);
                bank_idle();
                b_m = 4'(m);
                repeat (2) @(negedge clk);
                for (int l = 0; l < LANES; l++) begin
                    read_pending[l] = 0;
                    pose_pending[l] = 0;
                end
                for (int n = 0; n < 400; n++)
                    bank_cycle(m, 5);
            end
        end
        @(negedge clk);
        bank_idle();
        $display("bank: %0d clears under traffic", bank_clears);
    endtask

    // -----------------------------------------------------------------------
    // Record FIFO
    // -----------------------------------------------------------------------

    logic         f_rst = 1'b1;
    logic         f_rec_valid = 1'b0;
    logic [127:0] f_rec_data = '0;
    logic         f_trk_ready = 1'b0;
    wire  [4:0]   f_free;
    wire          f_trk_valid;
    wire  [127:0] f_trk_data;

    tvu_out out (
        .clk       (clk),
        .rst       (f_rst),
        .rec_valid (f_rec_valid),
        .rec_data  (f_rec_data),
        .free      (f_free),
        .trk_valid (f_trk_valid),
        .trk_ready (f_trk_ready),
        .trk_data  (f_trk_data)
    );

    logic [97:0] fifo_model[$];
    int          fifo_full_cycles;
    int          fifo_empty_cycles;
    int          fifo_sent;
    bit          fifo_stall;
    logic [127:0] fifo_stall_data;

    always @(posedge clk) begin
        if (f_rst) begin
            check("out.valid_in_reset", f_trk_valid, 0);
            fifo_model.delete();
            fifo_stall = 0;
        end else begin
            check("out.free", f_free, 16 - fifo_model.size());
            if (fifo_model.size() == 16)
                fifo_full_cycles++;
            if (fifo_model.size() == 0) begin
                fifo_empty_cycles++;
                check("out.empty_valid", f_trk_valid, 0);
            end
            if (fifo_stall) begin
                check("out.stall_valid", f_trk_valid, 1);
                check("out.stall_data", f_trk_data, fifo_stall_data);
            end
            fifo_stall = f_trk_valid && !f_trk_ready;
            fifo_stall_data = f_trk_data;
            if (f_trk_valid) begin
                check("out.data", f_trk_data, {30'd0, fifo_model[0]});
                if (f_trk_ready) begin
                    void'(fifo_model.pop_front());
                    fifo_sent++;
                end
            end
            if (f_rec_valid && fifo_model.size() + (f_trk_valid && f_trk_ready) < 17)
                if (f_free != 0)
                    fifo_model.push_back(f_rec_data[97:0]);
        end
    end

    task automatic out_run(input int cycles, input int push_percent, input int ready_percent, input int reset_percent);
        for (int c = 0; c < cycles; c++) begin
            @(negedge clk);
            f_rst = ($urandom_range(999) < reset_percent);
            f_rec_valid = ($urandom_range(99) < push_percent);
            f_rec_data = {$urandom, $urandom, $urandom, $urandom};
            f_trk_ready = ($urandom_range(99) < ready_percent);
        end
    endtask

    task automatic out_test();
        f_rst = 1'b1;
        repeat (3) @(negedge clk);
        f_rst = 1'b0;
        @(negedge clk);
        check("out.free_reset", f_free, 16);
        // fill completely, then one more, which is dropped
        for (int n = 0; n < 17; n++) begin
            f_rec_valid = 1'b1;
            f_rec_data = {$urandom, $urandom, $urandom, $urandom};
            @(negedge clk);
        end
        f_rec_valid = 1'b0;
        @(negedge clk);
        check("out.free_full", f_free, 0);
        // drain
        f_trk_ready = 1'b1;
        repeat (20) @(negedge clk);
        check("out.free_drained", f_free, 16);
        check("out.drained_valid", f_trk_valid, 0);
        out_run(20000, 30, 50, 1);
        out_run(5000, 80, 20, 0);
        out_run(5000, 20, 90, 0);
        $display("out: %0d records sent, %0d full cycles, %0d empty cycles", fifo_sent, fifo_full_cycles, fifo_empty_cycles);
        check("out.coverage", (fifo_full_cycles > 100) && (fifo_empty_cycles > 100), 1);
    endtask

    // -----------------------------------------------------------------------
    // APB registers
    // -----------------------------------------------------------------------

    logic        a_rst = 1'b1;
    logic [11:0] a_paddr = '0;
    logic        a_psel = 1'b0;
    logic        a_penable = 1'b0;
    logic        a_pwrite = 1'b0;
    logic [31:0] a_pwdata = '0;
    wire  [31:0] a_prdata;
    wire         a_pready;
    wire         a_pslverr;
    wire  [34:0] a_cfg_word;
    logic [87:0] a_status_word = '0;
    logic        a_status_load = 1'b0;

    tvu_apb apb (
        .pclk        (clk),
        .rst         (a_rst),
        .apb_paddr   (a_paddr),
        .apb_psel    (a_psel),
        .apb_penable (a_penable),
        .apb_pwrite  (a_pwrite),
        .apb_pwdata  (a_pwdata),
        .apb_prdata  (a_prdata),
        .apb_pready  (a_pready),
        .apb_pslverr (a_pslverr),
        .cfg_word    (a_cfg_word),
        .status_word (a_status_word),
        .status_load (a_status_load)
    );

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        @(negedge clk);
        a_psel = 1'b1;
        a_penable = 1'b0;
        a_pwrite = write;
        a_paddr = address;
        a_pwdata = data;
        @(negedge clk);
        a_penable = 1'b1;
        @(posedge clk);
        check("apb.pready", a_pready, 1);
        read_data = a_prdata;
        error = a_pslverr;
        @(negedge clk);
        a_psel = 1'b0;
        a_penable = 1'b0;
        check("apb.prdata_idle", a_prdata, 0);
        check("apb.pslverr_idle", a_pslverr, 0);
    endtask

    task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
        logic [31:0] value;
        logic        error;
        apb_access(1'b0, address, 32'd0, value, error);
        check("apb.read_data", value, expected);
        check("apb.read_error", error, expected_error);
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expected_error);
        logic [31:0] value;
        logic        error;
        apb_access(1'b1, address, data, value, error);
        check("apb.write_prdata", value, 0);
        check("apb.write_error", error, expected_error);
    endtask

    task automatic apb_test();
        logic [15:0] thresh;
        logic [15:0] depth;
        logic [2:0]  split;
        logic [87:0] status;
        a_rst = 1'b1;
        @(negedge clk);
        check("apb.pready_in_reset", a_pready, 0);
        a_psel = 1'b1;
        a_penable = 1'b1;
        @(negedge clk);
        check("apb.pready_in_reset", a_pready, 0);
        a_psel = 1'b0;
        a_penable = 1'b0;
        a_rst = 1'b0;

        // reset values
        apb_read(12'h000, 32'h54560802, 0);
        apb_read(12'h004, 32'h00000148, 0);
        apb_read(12'h008, 32'h00000100, 0);
        apb_read(12'h00C, 32'h00000002, 0);
        apb_read(12'h010, 32'h00000000, 0);
        apb_read(12'h014, 32'h00000000, 0);
        apb_read(12'h018, 32'h00000000, 0);
        apb_read(12'h003, 32'h54560802, 0);
        check("apb.cfg_reset", a_cfg_word, {3'd2, 16'h0100, 16'h0148});

        // errors change nothing
        apb_write(12'h000, 32'hFFFFFFFF, 1);
        apb_write(12'h010, 32'hFFFFFFFF, 1);
        apb_write(12'h014, 32'hFFFFFFFF, 1);
        apb_write(12'h018, 32'hFFFFFFFF, 1);
        apb_write(12'h01B, 32'hFFFFFFFF, 1);
        apb_write(12'h01C, 32'hFFFFFFFF, 1);
        apb_write(12'h404, 32'hFFFFFFFF, 1);
        apb_read(12'h018, 32'd0, 0);
        apb_read(12'h01C, 32'd0, 1);
        apb_read(12'h418, 32'd0, 1);
        apb_read(12'hFFC, 32'd0, 1);
        apb_read(12'h104, 32'd0, 1);
        check("apb.cfg_after_errors", a_cfg_word, {3'd2, 16'h0100, 16'h0148});

        // random writes and reads
        thresh = 16'h0148;
        depth = 16'h0100;
        split = 3'd2;
        status = '0;
        for (int n = 0; n < 2000; n++) begin
            logic [31:0] data;
            int          which;
            data = $urandom;
            which = $urandom_range(7);
            case (which)
                0: begin apb_write(12'h004 | 12'($urandom_range(3)), data, 0); thresh = data[15:0]; end
                1: begin apb_write(12'h008, data, 0); depth = data[15:0]; end
                2: begin apb_write(12'h00C, data, 0); split = data[2:0]; end
                3: apb_read(12'h004, {16'd0, thresh}, 0);
                4: apb_read(12'h008, {16'd0, depth}, 0);
                5: apb_read(12'h00C, {29'd0, split}, 0);
                6: begin
                    @(negedge clk);
                    status = {$urandom, $urandom, $urandom};
                    status[7:4] = 4'd0;
                    a_status_word = status;
                    a_status_load = 1'b1;
                    @(negedge clk);
                    a_status_load = 1'b0;
                    a_status_word = {$urandom, $urandom, $urandom};
                end
                default: begin
                    apb_read(12'h010, {8'd0, status[23:0]}, 0);
                    apb_read(12'h014, status[55:24], 0);
                    apb_read(12'h018 | 12'($urandom_range(3)), status[87:56], 0);
                end
            endcase
            check("apb.cfg_word", a_cfg_word, {split, depth, thresh});
        end

        // reset returns the reset values
        @(negedge clk);
        a_rst = 1'b1;
        @(negedge clk);
        a_rst = 1'b0;
        apb_read(12'h010, 32'd0, 0);
        apb_read(12'h018, 32'd0, 0);
        check("apb.cfg_after_reset", a_cfg_word, {3'd2, 16'h0100, 16'h0148});
    endtask

    // -----------------------------------------------------------------------
    // Reset synchronizer
    // -----------------------------------------------------------------------

    logic r_reset_n = 1'b0;
    wire  r_rst;

    tvu_reset_sync reset_sync (
        .clk     (clk),
        .reset_n (r_reset_n),
        .rst     (r_rst)
    );

    logic [2:0] reset_history = 3'b111;
    always @(posedge clk) begin
        reset_history <= {reset_history[1:0], ~r_reset_n};
        if (cycle > 4)
            check("reset_sync.delay", r_rst, reset_history[1]);
    end

    initial begin
        forever begin
            @(negedge clk);
            r_reset_n = ($urandom_range(3) != 0);
        end
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    bit obs_done;
    bit pose_done_flag;
    bit out_done;
    bit apb_done;
    bit bank_done;

    initial begin #1; obs_test();  obs_done = 1; end
    initial begin #1; pose_test(); pose_done_flag = 1; end
    initial begin #1; out_test();  out_done = 1; end
    initial begin #1; apb_test();  apb_done = 1; end
    initial begin #1; bank_test(); bank_done = 1; end

    initial begin
        if (!$value$plusargs("mutate=%s", mutate))
            mutate = "";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        bank_idle();
        wait (obs_done && pose_done_flag && out_done && apb_done && bank_done);
        repeat (5) @(negedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
