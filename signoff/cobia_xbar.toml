# ============================================================================
# cobia_xbar.toml : sign-off of the top level
# ============================================================================

include = ["signoff/cobia_xbar.limits.toml", "signoff/cobia_xbar_power.toml"]
design  = "design.json"

[files]
synth = "build/cobia_xbar/1_synth.v"
odb   = "build/cobia_xbar/6_final.odb"
gds   = "build/cobia_xbar/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cobia_xbar.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cobia_xbar.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Shift keeps the functional budgets, so no port is left untimed there.
[[timing.port]]
name      = ["clu_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["slc_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The tester drives the chains at a quarter of the shift period each way.
# In func the chain ends are functional registers, held as the cluster ports.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "xbar_ingress"
lef  = "build/xbar_ingress/xbar_ingress.lef"
gds  = "build/xbar_ingress/6_final.gds"
lib  = { slow = "build/xbar_ingress/xbar_ingress_slow.lib", fast = "build/xbar_ingress/xbar_ingress_fast.lib", typical = "build/xbar_ingress/xbar_ingress_typical.lib" }

[[macro]]
name = "xbar_switch"
lef  = "build/xbar_switch/xbar_switch.lef"
gds  = "build/xbar_switch/6_final.gds"
lib  = { slow = "build/xbar_switch/xbar_switch_slow.lib", fast = "build/xbar_switch/xbar_switch_fast.lib", typical = "build/xbar_switch/xbar_switch_typical.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized once at the top by xbar_sync"
