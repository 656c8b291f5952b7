# ============================================================================
# sum_enable.ys : row sum 2 enable held high against the interpolator
# ============================================================================

# Clock gate cell as a black box, the same in both copies
read_verilog -lib <<EOT
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOT
read_slang --ignore-assertions --ignore-initial \
  rtl/partition/bicubic_interpolator.sv rtl/common/dfe_clock_gate.sv tests/formal/spaced_interpolator.sv \
  --top spaced_interpolator
hierarchy -top spaced_interpolator
proc
flatten
opt_clean

# The first select of the enable's mux chain, which pair_phase[8] drives for
# lane 0 at issue 7, must still be the cell that the mutant names
select -assert-count 1 spaced_interpolator/$procmux$585 spaced_interpolator/t:$mux %i spaced_interpolator/a:src=*bicubic_interpolator.sv:388.* %i w:u_interpolator.g_sum[2].u_gate_sum.enable %ci*:-$dff,$aldff %i

# Original against the copy with that select stuck at 1
copy spaced_interpolator mutant
rename spaced_interpolator original
mutate -mode const1 -module mutant -cell $procmux$585 -port S -portbit 0

# Unreachable arms of the procedure muxes, the same in both copies
opt_expr -mux_undef
opt_clean
