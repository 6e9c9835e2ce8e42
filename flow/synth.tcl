# ===========================================================================
# synth.tcl : stock synthesis with an OpenSTA-readable netlist
# ===========================================================================

# ---------------------------------------------------------------------------
# Equal registers of the solver
# ---------------------------------------------------------------------------

# Each group holds the same value every cycle: a load strobe and the pick
# bits of the same phase, Booth digit 12's one and digit 11's sign, and the
# low bit of the reciprocal seed and of its square. Synthesis would merge
# every group into one flip-flop under one of the names, so the other
# registers lose their partner in the RTL comparison. Each member is kept
# after the first coarse pass, once the registers are cells.
set equal_registers {
    tvu_solver {
        product_0_load product_1_load product_2_load product_3_load
        product_4_load product_5_load product_6_load
        multiply_a_pick multiply_b_pick subtract_a_pick subtract_b_pick
        recip_input_pick convert_point_pick
        operand_one operand_negative
    }
    tvu_recip {seed_value seed_square}
}

proc keep_equal_registers {args} {
    # The seed table is a ROM, and its read register becomes flip-flops only
    # when the ROM is mapped, right before the fine pass merges them. Map it
    # here instead, and let its constant bits go first.
    memory_map tvu_recip
    opt -fast tvu_recip

    foreach {module registers} $::equal_registers {
        foreach register $registers {
            setattr -set keep 1 $module/w:$register %ci1:+\[Q\] t:\$*dff* %i
        }
    }
    trace remove execution synth leave keep_equal_registers
}

yosys -import
trace add execution synth leave keep_equal_registers

# ---------------------------------------------------------------------------
# Stock script
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth.tcl

# OpenSTA's netlist reader rejects signed port declarations, which a
# hierarchical netlist keeps on the multiplier's ports. Connections are equal
# in width, so the keyword carries no meaning in the mapped netlist.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
exec sed -i -E {s/^(\s*(input|output|inout|wire|reg))\s+signed\s/\1 /} $netlist
