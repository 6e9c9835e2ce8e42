// ===========================================================================
// tvu_tree.v : two masked sums of the lanes' terms
// ===========================================================================

module tvu_tree #(
  parameter LANES = 8
) (
  input                  clk,
  input                  rst,
  input  [LANES*37-1:0]  term,
  input  [LANES-1:0]     mask_a,
  input  [LANES-1:0]     mask_b,
  input                  term_valid,
  input  [3:0]           term_k,
  input                  term_pass2,
  output reg             sum_valid,
  output reg [3:0]       sum_k,
  output reg             sum_pass2,
  output reg [39:0]      sum_a,
  output reg [39:0]      sum_b
);

  // rows left after each level of 3:2 compression
  function automatic integer rows_after;
    input integer rows;
    input integer levels;
    integer level;
    begin
      rows_after = rows;
      for (level = 0; level < levels; level = level + 1) begin
        if (rows_after > 2) begin
          rows_after = rows_after - rows_after / 3;
        end
      end
    end
  endfunction

  function automatic integer level_count;
    input integer rows;
    begin
      level_count = 0;
      while (rows_after(rows, level_count) > 2) begin
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(LANES);

  // -------------------------------------------------------------------------
  // Stage 1: input register at the centre
  // -------------------------------------------------------------------------
  // The lanes drive the term port from their accumulators, which change in
  // every cycle, so the term register loads only with term_valid to keep the
  // reduction quiet between terms.
  reg [LANES*37-1:0] term_q;
  reg [LANES-1:0]    mask_a_q;
  reg [LANES-1:0]    mask_b_q;
  reg                valid_q;
  reg [3:0]          k_q;
  reg                pass2_q;

  always @(posedge clk) begin
    if (term_valid) begin
      term_q   <= term;
      mask_a_q <= mask_a;
      mask_b_q <= mask_b;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= term_valid;
    end
    k_q     <= term_k;
    pass2_q <= term_pass2;
  end

  // -------------------------------------------------------------------------
  // Stage 2: masked terms reduced to carry-save form
  // -------------------------------------------------------------------------
  wire [LANES*40-1:0] rows_a [0:LEVELS];
  wire [LANES*40-1:0] rows_b [0:LEVELS];

  genvar lane;
  genvar level;
  genvar group;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : masked
      wire [36:0] value = term_q[37*lane +: 37];
      assign rows_a[0][40*lane +: 40] = mask_a_q[lane] ? {{3{value[36]}}, value} : 40'd0;
      assign rows_b[0][40*lane +: 40] = mask_b_q[lane] ? {{3{value[36]}}, value} : 40'd0;
    end

    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam ROWS   = rows_after(LANES, level);
      localparam GROUPS = ROWS / 3;
      localparam NEXT   = ROWS - GROUPS;

      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [39:0] xa = rows_a[level][40*(3*group)     +: 40];
        wire [39:0] ya = rows_a[level][40*(3*group + 1) +: 40];
        wire [39:0] za = rows_a[level][40*(3*group + 2) +: 40];
        wire [39:0] xb = rows_b[level][40*(3*group)     +: 40];
        wire [39:0] yb = rows_b[level][40*(3*group + 1) +: 40];
        wire [39:0] zb = rows_b[level][40*(3*group + 2) +: 40];
        wire [39:0] carry_a = (xa & ya) | (xa & za) | (ya & za);
        wire [39:0] carry_b = (xb & yb) | (xb & zb) | (yb & zb);

        assign rows_a[level+1][40*(2*group)     +: 40] = xa ^ ya ^ za;
        assign rows_a[level+1][40*(2*group + 1) +: 40] = {carry_a[38:0], 1'b0};
        assign rows_b[level+1][40*(2*group)     +: 40] = xb ^ yb ^ zb;
        assign rows_b[level+1][40*(2*group + 1) +: 40] = {carry_b[38:0], 1'b0};
      end

      // rows left over pass to the next level
      for (group = 3 * GROUPS; group < ROWS; group = group + 1) begin : pass
        assign rows_a[level+1][40*(group - GROUPS) +: 40] = rows_a[level][40*group +: 40];
        assign rows_b[level+1][40*(group - GROUPS) +: 40] = rows_b[level][40*group +: 40];
      end

      // unused upper rows are tied off
      if (NEXT < LANES) begin : unused
        assign rows_a[level+1][LANES*40-1:NEXT*40] = {(LANES-NEXT)*40{1'b0}};
        assign rows_b[level+1][LANES*40-1:NEXT*40] = {(LANES-NEXT)*40{1'b0}};
      end
    end
  endgenerate

  reg [39:0] save_a;
  reg [39:0] carry_a_q;
  reg [39:0] save_b;
  reg [39:0] carry_b_q;
  reg        valid_r;
  reg [3:0]  k_r;
  reg        pass2_r;

  // stage 1 holds between terms, so the later stages need no enable
  always @(posedge clk) begin
    save_a    <= rows_a[LEVELS][39:0];
    carry_a_q <= rows_a[LEVELS][79:40];
    save_b    <= rows_b[LEVELS][39:0];
    carry_b_q <= rows_b[LEVELS][79:40];
  end

  always @(posedge clk) begin
    if (rst) begin
      valid_r <= 1'b0;
    end else begin
      valid_r <= valid_q;
    end
    k_r     <= k_q;
    pass2_r <= pass2_q;
  end

  // -------------------------------------------------------------------------
  // Stage 3: final adders
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    sum_a <= save_a + carry_a_q;
    sum_b <= save_b + carry_b_q;
  end

  always @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_r;
    end
    sum_k     <= k_r;
    sum_pass2 <= pass2_r;
  end

endmodule
