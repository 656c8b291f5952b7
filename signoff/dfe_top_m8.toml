# ============================================================================
# dfe_top_m8.toml : top level of the eight-multiplier grade
# ============================================================================
include = "signoff/dfe_top_m8.limits.toml"
design  = "designs/dfe_top_m8.json"

# The grade is built on the updated kit from synthesis on, and reads the
# grade partition's views.
[vars]
build     = "build/top_m8"
partition = "build/partition_m8/abstract"

[files]
synth = "$build/synth/dfe_top.v"
def   = "$build/final/dfe_top.def"
gds   = "$build/final/dfe_top.gds"

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
# The build writes the updated kit to build/kit_update (make kit-update).
# Its Liberty no longer holds the banned cells, so none can be mapped.
[platform]
lef = ["build/kit_update/platform/ihp-sg13g2/lef/sg13g2_tech.lef",
       "build/kit_update/platform/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib  = ["build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx  = "build/kit_update/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib  = ["build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx  = "build/kit_update/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = ["build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx  = "build/kit_update/openrcx/IHP_rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dfe_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfe_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The specification budgets the streams in func and the scan ports in shift.
# The other mode of each keeps the same 4.2 ns, and the reset pins act on the
# registers directly in shift, as tester inputs.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name     = ["in_valid", "in_data", "out_ready"]
modes    = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name      = ["in_ready", "out_valid", "out_data"]
modes     = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name     = ["rst_core_n", "rst_link_n"]
modes    = ["shift"]
input_ns = [0.0, 12.0]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as a release leaves them out above
# 10,000 cells, because on this 10.3 mm2 die they take over an hour.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Memories and the grade partition
# ----------------------------------------------------------------------------
# The partition's abstract and timing views are written from its routed
# database on the updated kit, each corner in a session of its own. Its own
# sign-off run is read for levels.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name   = "dfe_partition"
lef    = "$partition/dfe_partition.lef"
gds    = "build/partition_m8/final/dfe_partition.gds"
lib    = { slow = "$partition/dfe_partition_slow.lib", typical = "$partition/dfe_partition_typ.lib", fast = "$partition/dfe_partition_fast.lib" }
report = "build/signoff/dfe_partition_m8/report.json"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.write_gray", "u_link_fifo.read_gray"]
reason = "Gray pointers of the link FIFO, one bit changing in each step, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.link_epoch", "u_reset_control.link_cleared", "u_reset_control.link_stop",
          "u_reset_control.core_epoch", "u_reset_control.core_cleared", "u_reset_control.core_stop"]
reason = "status of the FIFO's combined reset handshake, each level held until the other side has answered it"

[[crossing]]
scheme = "qualified"
from   = ["u_link_fifo.g_entry[*].word"]
to     = ["u_link_fifo.head_word", "u_link_fifo.fourth_word"]
reason = "FIFO words, loaded by the core only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through a two-stage synchronizer in both clock domains"

# In shift the scan bypass lets the reset pins act on the registers directly.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["shift"]
reason = "the tester drives the reset pins through the scan bypass and holds them steady while it shifts"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

