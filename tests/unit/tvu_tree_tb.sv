// ===========================================================================
// tvu_tree_tb.sv : random check of the masked term sums
// ===========================================================================

`timescale 1ns / 1ps

module tvu_tree_tb;

  localparam LANES = 8;
  localparam COUNT = 20000;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.5 clk = ~clk;

  reg  [LANES*37-1:0] term       = '0;
  reg  [LANES-1:0]    mask_a     = '0;
  reg  [LANES-1:0]    mask_b     = '0;
  reg                 term_valid = 1'b0;
  reg  [3:0]          term_k     = 4'd0;
  reg                 term_pass2 = 1'b0;
  wire                sum_valid;
  wire [3:0]          sum_k;
  wire                sum_pass2;
  wire [39:0]         sum_a;
  wire [39:0]         sum_b;

  tvu_tree #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst        (rst),
    .term       (term),
    .mask_a     (mask_a),
    .mask_b     (mask_b),
    .term_valid (term_valid),
    .term_k     (term_k),
    .term_pass2 (term_pass2),
    .sum_valid  (sum_valid),
    .sum_k      (sum_k),
    .sum_pass2  (sum_pass2),
    .sum_a      (sum_a),
    .sum_b      (sum_b)
  );

  // expected outputs by the cycle they are due
  reg [39:0] due_a     [0:3];
  reg [39:0] due_b     [0:3];
  reg [3:0]  due_k     [0:3];
  reg        due_pass2 [0:3];
  reg        due_valid [0:3];

  integer cycle;
  integer lane;
  integer passed;
  integer failed;
  integer reported;
  integer stage;
  reg     bad;
  reg signed [39:0] total_a;
  reg signed [39:0] total_b;
  reg [36:0] value;

  function [36:0] random_term;
    input integer pick;
    begin
      case (pick % 8)
        0:       random_term = 37'h1000000000;
        1:       random_term = 37'h0FFFFFFFFF;
        2:       random_term = 37'd0;
        3:       random_term = 37'h1FFFFFFFFF;
        default: random_term = {$urandom, $urandom};
      endcase
    end
  endfunction

  task automatic check(input reg condition, input [8*16-1:0] name);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (reported < 20) begin
          reported = reported + 1;
          $display("FAIL cycle %0d: %0s", cycle, name);
        end
      end
    end
  endtask

  initial begin
    bad      = $test$plusargs("bad");
    passed   = 0;
    failed   = 0;
    reported = 0;
    for (stage = 0; stage < 4; stage = stage + 1) begin
      due_valid[stage] = 1'b0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (cycle = 0; cycle < COUNT; cycle = cycle + 1) begin
      @(negedge clk);

      for (stage = 3; stage > 0; stage = stage - 1) begin
        due_a[stage]     = due_a[stage-1];
        due_b[stage]     = due_b[stage-1];
        due_k[stage]     = due_k[stage-1];
        due_pass2[stage] = due_pass2[stage-1];
        due_valid[stage] = due_valid[stage-1];
      end

      // outputs due now
      check(sum_valid === due_valid[3], "sum_valid");
      if (due_valid[3]) begin
        check(sum_k === due_k[3] && sum_pass2 === due_pass2[3], "sum_k/pass2");
        check(sum_a === due_a[3], "sum_a");
        check(sum_b === due_b[3], "sum_b");
      end

      // new inputs, junk in the cycles between terms
      term_valid = ($urandom % 3) != 0;
      term_k     = $urandom % 9;
      term_pass2 = $urandom % 2;
      mask_a     = ($urandom % 8 == 0) ? {LANES{1'b1}} : $urandom;
      mask_b     = ($urandom % 8 == 0) ? {LANES{1'b1}} : $urandom;
      total_a    = 40'sd0;
      total_b    = 40'sd0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        value = random_term(($urandom % 4 == 0) ? cycle + lane : 7);
        if (cycle % 97 < 3) begin
          value = (cycle % 97 == 0) ? 37'h1000000000 : (cycle % 97 == 1) ? 37'h0FFFFFFFFF : 37'h1FFFFFFFFF;
        end
        term[37*lane +: 37] = value;
        if (mask_a[lane]) begin
          total_a = total_a + {{3{value[36]}}, value};
        end
        if (mask_b[lane] && !(bad && lane == LANES - 1)) begin
          total_b = total_b + {{3{value[36]}}, value};
        end
      end
      due_a[0]     = total_a;
      due_b[0]     = total_b;
      due_k[0]     = term_k;
      due_pass2[0] = term_pass2;
      due_valid[0] = term_valid;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
