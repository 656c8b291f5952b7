# ============================================================================
# aiger.ys : flattened check lowered to an and-inverter graph
# ============================================================================

# Nets left without a driver become free inputs.
setundef -undriven -expose
async2sync
dffunmap
techmap
opt -fast -purge
dffunmap
aigmap
opt_clean
