// ===========================================================================
// icg_cell_model.v : behavioural clock gate cell for unit benches
// ===========================================================================

// Stands in for the kit's ICGx1_ASAP7_75t_L in unit benches only. The
// sign-off tool and gate-level runs take the cell from its Liberty view.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
