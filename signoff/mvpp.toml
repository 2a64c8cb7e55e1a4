# mvpp: sign-off configuration of the top level
include = "signoff/mvpp.limits.toml"
design  = "design.json"

# The kit's extra DRC rules had not finished one part (extra4) on the top
# after 180 minutes (patience 3) in run rebuild-8, while the other parts took
# up to 103 minutes; a time-out of 300 minutes lets the check end.
patience = 5

# The routed top is the variant of the fourth ECO round, final. The base
# and earlier ECO variants are extracted alone (top_results set on the
# command line) for the round after each.
[vars]
tile_views  = "build/tile-flow/views"
top_results = "build/top-flow/results/ihp-sg13g2/mvpp/final"

[files]
synth = "build/top-flow/results/ihp-sg13g2/mvpp/base/1_2_yosys.v"
odb   = "$top_results/6_final.odb"
gds   = "$top_results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/top/mvpp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top/mvpp_shift.sdc"]

# ----------------------------------------------------------------------------
# Functional ports in shift mode
# ----------------------------------------------------------------------------

# The interfaces keep their functional budgets while the chains shift, so
# that every port stays timed; the 40 ns period meets them with room.
[[timing.port]]
name      = "cand_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "vec_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In functional mode the scan ports carry no data. They keep 2.5 ns each
# way, since chain 3 starts on a falling-edge register and chains 10 and 11
# pass three tile feedthroughs.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In shift mode each side of the macro gets 40% of the 40 ns period, the
# share that the candidate stream has of the core period. The longest path
# inside, through three tile feedthroughs, takes about 3 ns.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "mvpp_tile"
lef  = "$tile_views/mvpp_tile.lef"
gds  = "$tile_views/mvpp_tile.gds"
lib  = { slow = "$tile_views/mvpp_tile_slow.lib", typical = "$tile_views/mvpp_tile_typ.lib", fast = "$tile_views/mvpp_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-stage mvpp_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs/request", "u_regs/acknowledge"]
reason = "request and acknowledge of the four-phase configuration handshake, each taken into the other domain by mvpp_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_loader/framing_error", "u_sequencer/busy"]
reason = "STATUS levels from the core, taken into the pclk domain by mvpp_sync"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs/holding_lambda", "u_regs/holding_threshold", "u_regs/holding_sweeps"]
gated_by = ["u_regs/u_request_sync/*"]
reason   = "holding registers load only while request and acknowledge are both low, and the core captures them when its synchronized request rises, so they are stable for at least two core cycles before and during the capture"

# ----------------------------------------------------------------------------
# Constant and unread ports
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]",
          "vec_tdata[20]", "vec_tdata[21]", "vec_tdata[22]", "vec_tdata[23]", "vec_tdata[24]", "vec_tdata[25]", "vec_tdata[26]", "vec_tdata[27]", "vec_tdata[28]", "vec_tdata[29]", "vec_tdata[30]", "vec_tdata[31]"]
reason = "every register field lies in bits 9 to 0, so read data bits 31 to 10 are 0, and bits 31 to 20 of a vector word are zero by the word format"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register field lies in bits 9 to 0, so write data bits 31 to 10 are not stored"

# ----------------------------------------------------------------------------
# Scan insertion
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched in the flow after synthesis; the RTL ties scan_out[3:0] low and leaves scan_in[3:0] unread"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"            # the macro with its four tiles, on the workload at the typical corner
max = 123.5                    # 10% below release 1.2's 137.24 mW
