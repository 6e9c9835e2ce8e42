// ===========================================================================
// tvu_mul18.v : signed 18x18 Booth multiplier, two stages
// ===========================================================================

module tvu_mul18 (
  input                clk,
  input  signed [17:0] a,
  input  signed [17:0] b,
  output signed [35:0] p
);

  // Each row enters with its sign bit inverted, worth 2^(18+2i) too much. The
  // constant row takes the sum of those weights off again, modulo 2^36.
  localparam [35:0] SIGN_FIX = 36'hAAAAC0000;

  // carry-save adder, returns {carry, sum}
  function automatic [71:0] csa;
    input [35:0] x;
    input [35:0] y;
    input [35:0] z;
    begin
      csa = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    end
  endfunction

  // -------------------------------------------------------------------------
  // Stage 1: radix-4 Booth rows and carry-save reduction
  // -------------------------------------------------------------------------
  wire [18:0] a_one = {a[17], a};
  wire [18:0] a_two = {a, 1'b0};
  wire [18:0] b_pad = {b, 1'b0};

  wire [35:0] row [0:9];
  wire [8:0]  negate;

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : booth
      wire [2:0]  digit = b_pad[2*i+2:2*i];
      wire        one   = digit[1] ^ digit[0];
      wire        two   = (digit == 3'b011) | (digit == 3'b100);
      wire [18:0] pick  = ({19{one}} & a_one) | ({19{two}} & a_two);
      wire        minus = digit[2] & ~(digit[1] & digit[0]);
      wire [18:0] bits  = pick ^ {19{minus}};

      assign negate[i] = minus;

      // the negate bit of a row sits two places below the next row
      if (i == 0) begin : first
        assign row[0] = {17'd0, ~bits[18], bits[17:0]};
      end else begin : next
        assign row[i] = ({17'd0, ~bits[18], bits[17:0]} << (2 * i)) | ({35'd0, negate[i-1]} << (2 * i - 2));
      end
    end
  endgenerate

  // constant row, with the negate bit of the last row
  assign row[9] = SIGN_FIX | ({35'd0, negate[8]} << 16);

  // 10 -> 7
  wire [35:0] level1 [0:6];
  assign {level1[1], level1[0]} = csa(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = csa(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = csa(row[6], row[7], row[8]);
  assign level1[6] = row[9];

  // 7 -> 5
  wire [35:0] level2 [0:4];
  assign {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];

  // 5 -> 4
  wire [35:0] level3 [0:3];
  assign {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];

  // 4 -> 3
  wire [35:0] level4 [0:2];
  assign {level4[1], level4[0]} = csa(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // 3 -> 2
  wire [35:0] sum_next;
  wire [35:0] carry_next;
  assign {carry_next, sum_next} = csa(level4[0], level4[1], level4[2]);

  reg [35:0] sum_q;
  reg [35:0] carry_q;

  always @(posedge clk) begin
    sum_q   <= sum_next;
    carry_q <= carry_next;
  end

  // -------------------------------------------------------------------------
  // Stage 2: final adder
  // -------------------------------------------------------------------------
  reg [35:0] product;

  always @(posedge clk) begin
    product <= sum_q + carry_q;
  end

  assign p = product;

endmodule
