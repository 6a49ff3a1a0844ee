# ============================================================================
# xbar_switch.toml : sign-off of the switch partition
# ============================================================================

include = "signoff/xbar_switch.limits.toml"
design  = "designs/xbar_switch.json"

[files]
synth = "build/xbar_switch/1_synth.v"
odb   = "build/xbar_switch/6_final.odb"
gds   = "build/xbar_switch/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xbar_switch.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_switch.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Register to register across the top, 150 ps inside the partition. Request,
# flit and slice credit inputs keep 200 ps, and at least 10 ps of the
# launching register's clock-to-output.
[[timing.port]]
name      = ["in_*", "slc_credit_*"]
input_ns  = [0.010, 0.720]

[[timing.port]]
name      = ["out_*", "slc_flit_*", "slc_ready*", "rst_n", "scan_*"]
input_ns  = [0.0, 0.770]
output_ns = [0.0, 0.720]

# Ring inputs keep 1 ns for the node logic ahead of their register.
[[timing.port]]
name      = ["ring_*"]
input_ns  = [0.0, 3.920]
output_ns = [0.0, 4.720]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The testbench runs the ingresses around the switch on this model.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings of the ring node
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*u_link*request_q*"]
reason = "the commit request enters the core through xbar_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_link*acknowledge_q*", "*u_link*config_loaded*"]
reason = "the acknowledge and the loaded flag, whose low level is full_req, return to the ring through xbar_sync; synthesis of the switch names the flag's register after its output, config_loaded"

[[crossing]]
scheme = "qualified"
from   = ["*u_link*stage_full_q*", "*u_link*staged_data*"]
reason = "staged registers are held from the request onwards and loaded only while the synchronized request is high; synthesis of the switch names them after their output, staged_data"

[[crossing]]
scheme = "qualified"
from   = ["*u_counters*core_snapshot_q*", "*u_counters*core_loaded_q*"]
reason = "the snapshot is held from the acknowledge onwards and copied only once the synchronized acknowledge is high"
