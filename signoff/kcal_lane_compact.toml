# Kinglet-CAL lane partition, releases 2.0 and 2.1 (compact outline)
include = "signoff/kcal_lane_compact.limits.toml"
name = "kcal_lane-compact"
design = "build/compact/src/kcal_lane.json"

[files]
synth = "build/kcal_lane_compact/results/ihp-sg13g2/kcal_lane/base/1_2_yosys.v"
odb = "build/kcal_lane_compact/results/ihp-sg13g2/kcal_lane/eco/6_final.odb"
gds = "build/kcal_lane_compact/results/ihp-sg13g2/kcal_lane/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kcal_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kcal_lane_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kcal_lane_mbist.sdc"]

# Kit SRAMs, by the same model as at the top. It wraps the kit's behavioural
# core, can invert one read bit for the BIST run, and spoils a two-port read
# that meets a write of the same word, whose result the kit leaves undefined.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco1/src/tb/kcal_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["build/eco1/src/tb/kcal_sram_models.sv"]

# Partition boundary, registered on both sides
[[timing.port]]
name = ["in_*", "cfg_*", "clk_en", "up_valid", "up_we", "up_table", "up_addr", "up_quarter", "up_wdata", "up_clear",
        "bist_valid", "bist_write", "bist_addr", "bist_data", "bist_checker", "bist_clear"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["out_*", "up_ack", "up_rdata", "up_busy", "up_clear_busy", "bist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Reset, mode and scan ports, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20
# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches three chains by placement"

# Power workload, a run of the top's bench and the window of its FIGURE
# lines. Give -D workload=idle -D seed=2 or -D workload=one_lane -D seed=1
# for the other two.
[vars]
workload = "workload"
seed = "1"

# Power over the full-load burst of the top's workload run
[power]
workload = "+test=$workload +seed=$seed"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"

# Lane-level bench of the lane port contract
[[extra_bench]]
top = "kcal_lane_tb"
files = ["build/eco1/src/tb/kcal_fault_pkg.sv", "build/eco1/src/model/kcal_model.sv", "build/eco1/src/tb/kcal_lane_tb.sv"]
plusargs = ["+test=bist +seed=1", "+test=upload +seed=2", "+test=samples +seed=3"]
