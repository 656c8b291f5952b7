# ============================================================================
# grid_sign.ys : sum_x bit 3 against the sign test of grid_locator
# ============================================================================

# Clock gate cell as a black box, the same in both copies
read_verilog -lib <<EOT
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOT
read_slang --ignore-assertions --ignore-initial rtl/partition/grid_locator.sv rtl/common/dfe_clock_gate.sv
hierarchy -top grid_locator
proc
flatten
opt_clean
async2sync

# The comparison 'sum_x < 0' must still be the cell that the mutant names
select -assert-count 1 grid_locator/$30 grid_locator/t:$lt %i grid_locator/a:src=*grid_locator.sv:185.9-185.18 %i

# Original against the copy with bit 3 of the comparison's input inverted
copy grid_locator mutant
rename grid_locator original
mutate -mode inv -module mutant -cell $30 -port A -portbit 3
equiv_make original mutant equivalence
hierarchy -top equivalence
equiv_simple
equiv_status -assert
