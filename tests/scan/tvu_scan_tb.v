// ===========================================================================
// tvu_scan_tb.v : scan shift testbench for the placed netlist
// ===========================================================================

`timescale 1ps / 1ps

module tvu_scan_tb;

  parameter CYCLES = 2700;

  localparam HALF        = 5000;
  localparam CHAINS      = 8;
  localparam MIN_COMPARE = 256;

  // -------------------------------------------------------------------------
  // Clocks and device
  // -------------------------------------------------------------------------

  reg clk  = 1'b0;
  reg pclk = 1'b0;

  always #HALF clk = ~clk;

  // pclk runs a quarter period behind clk.
  initial begin
    #(HALF / 2);
    forever #HALF pclk = ~pclk;
  end

  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wire         obs_ready;
  wire         pose_ready;
  wire         trk_valid;
  wire [127:0] trk_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  tvu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .obs_valid   (1'b0),
    .obs_ready   (obs_ready),
    .obs_data    (48'd0),
    .pose_valid  (1'b0),
    .pose_ready  (pose_ready),
    .pose_data   (64'd0),
    .trk_valid   (trk_valid),
    .trk_ready   (1'b1),
    .trk_data    (trk_data),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Pattern and capture
  // -------------------------------------------------------------------------

  // One 32-bit Galois LFSR per chain, each from its own seed
  reg [31:0]       lfsr [0:CHAINS-1];
  reg [CYCLES-1:0] sent [0:CHAINS-1];
  reg [CYCLES-1:0] seen [0:CHAINS-1];

  integer core_cycle = 0;
  integer apb_cycle  = 0;
  integer chain;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 32'h1234_5679 * (chain + 1);
  end

  function [31:0] lfsr_next;
    input [31:0] state;
    begin
      lfsr_next = {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'd0);
    end
  endfunction

  // The output is taken ahead of the new input, so a chain of n flops shows
  // the bit sent at cycle k at cycle k + n.
  always @(negedge clk) begin : shift_core
    integer index;
    if (core_cycle < CYCLES) begin
      for (index = 0; index < CHAINS - 1; index = index + 1) begin
        seen[index][core_cycle] = scan_out[index];
        sent[index][core_cycle] = lfsr[index][0];
        scan_in[index]          = lfsr[index][0];
        lfsr[index]             = lfsr_next(lfsr[index]);
      end
    end
    core_cycle = core_cycle + 1;
  end

  always @(negedge pclk) begin
    if (apb_cycle < CYCLES) begin
      seen[CHAINS-1][apb_cycle] = scan_out[CHAINS-1];
      sent[CHAINS-1][apb_cycle] = lfsr[CHAINS-1][0];
      scan_in[CHAINS-1]         = lfsr[CHAINS-1][0];
      lfsr[CHAINS-1]            = lfsr_next(lfsr[CHAINS-1]);
    end
    apb_cycle = apb_cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Delay and polarity per chain
  // -------------------------------------------------------------------------

  integer expected_length [0:CHAINS-1];
  integer expected_parity [0:CHAINS-1];

  // Returns the smallest delay at which the output equals the input,
  // inverted or not, over the rest of the stream, or -1.
  integer found_parity;

  function integer measure;
    input integer which;
    integer delay;
    integer bit_index;
    integer polarity;
    integer matched;
    begin
      measure = -1;
      for (delay = 0; delay <= CYCLES - MIN_COMPARE && measure < 0; delay = delay + 1) begin
        polarity = seen[which][delay] ^ sent[which][0];
        matched  = 1;
        for (bit_index = delay; bit_index < CYCLES && matched == 1; bit_index = bit_index + 1)
          if ((seen[which][bit_index] ^ sent[which][bit_index - delay]) !== polarity[0])
            matched = 0;
        if (matched == 1) begin
          measure      = delay;
          found_parity = polarity;
        end
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Result
  // -------------------------------------------------------------------------

  integer passed = 0;
  integer failed = 0;
  integer length;
  integer file;
  integer fields;
  integer number;
  reg [8*256-1:0] chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("no +chains= file given");
      $display("0 passed, 1 failed");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("cannot open %0s", chain_file);
      $display("0 passed, 1 failed");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(file, "%d %d %d\n", number, expected_length[chain], expected_parity[chain]);
      if (fields != 3 || number != chain) begin
        $display("bad line for chain %0d in %0s", chain, chain_file);
        expected_length[chain] = -1;
      end
    end
    $fclose(file);

    wait (core_cycle > CYCLES && apb_cycle > CYCLES);
    $display("%0d cycles shifted per chain", CYCLES);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found_parity = 0;
      length = measure(chain);
      if (length < 0) begin
        failed = failed + 1;
        $display("FAIL chain %0d: no delay matches, database %0d flops", chain, expected_length[chain]);
      end else if (length != expected_length[chain] || found_parity != expected_parity[chain]) begin
        failed = failed + 1;
        $display("FAIL chain %0d: length %0d inverted %0d, database %0d flops inverted %0d",
                 chain, length, found_parity, expected_length[chain], expected_parity[chain]);
      end else begin
        passed = passed + 1;
        $display("PASS chain %0d: length %0d inverted %0d, database %0d flops inverted %0d",
                 chain, length, found_parity, expected_length[chain], expected_parity[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
