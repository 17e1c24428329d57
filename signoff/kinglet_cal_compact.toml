# Kinglet-CAL top level, release 2.1 (compact outline)
include = "signoff/kinglet_cal_compact.limits.toml"
name = "kinglet_cal-compact"
design = "build/compact/src/design.json"

# Lane views, from the lane's routed database. Point lane_views at another
# folder with -D lane_views=... to judge the top against other views.
[vars]
lane_views = "build/kcal_lane_compact/views"

# The lane run whose verdict and power the top takes. Sign-off takes a
# lane's power only from a passing run, so the workloads' power runs keep it.
lane_report = "build/signoff/kcal_lane-compact/report.json"

# Power workload, the plusargs of a bench run and the window of its FIGURE
# lines. Give -D workload=idle -D seed=2 or -D workload=one_lane -D seed=1
# for the other two.
workload = "workload"
seed = "1"

# The top's final database, from its timing ECO. Give -D final_odb=... to judge an earlier stage.
final_odb = "build/kinglet_cal_compact/results/ihp-sg13g2/kinglet_cal/eco/6_final.odb"

# Synthesis of the patched RTL, and the final layout
[files]
synth = "build/kinglet_cal_compact/results/ihp-sg13g2/kinglet_cal/base/1_2_yosys.v"
odb = "$final_odb"
gds = "build/kinglet_cal_compact/results/ihp-sg13g2/kinglet_cal/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kinglet_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kinglet_cal_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kinglet_cal_mbist.sdc"]

# Lane partition, hardened
[[macro]]
name = "kcal_lane"
lef = "$lane_views/kcal_lane.lef"
gds = "build/kcal_lane_compact/results/ihp-sg13g2/kcal_lane/eco/6_final.gds"
lib = { slow = "$lane_views/kcal_lane_slow.lib", typical = "$lane_views/kcal_lane_typ.lib", fast = "$lane_views/kcal_lane_fast.lib" }
report = "$lane_report"

# Kit SRAMs of the lanes. Their model wraps the kit's behavioural core and
# can invert one read bit, so that the BIST run sees its fail flags rise.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/compact/src/tb/kcal_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["build/compact/src/tb/kcal_sram_models.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the top's three chains by placement"

# Register-port crossing, reg_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.forward_request"]
reason = "the forwarded request enters the core domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_ack"]
stages = 3
reason = "the core acknowledge enters the register-port domain through two synchronizer stages and the retiming register ack_seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_idle"]
reason = "the core idle level enters the register-port domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr", "u_regport.held_wdata"]
gated_by = ["u_control.u_request_sync.stage2"]
reason = "the held fields stay still from the request until its acknowledge, and the core takes them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.core_rdata"]
gated_by = ["u_regport.ack_seen"]
reason = "the core read data is held with the acknowledge, and reg_rdata takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset pin is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core_reset.chain"]
to = ["u_regport.u_ack_sync.*", "u_regport.u_idle_sync.*", "u_regport.core_running"]
reason = "the core reset clears the acknowledge and idle synchronizers and core_running at once, so an access that the core reset cut short is never answered. Each register that these clears reach through logic takes one of them alone (forward_request the idle level, reg_ack core_running), and the acknowledge stage reaches only the register ack_seen, so the port's registers never split an answer. The acknowledge and idle inputs are 0 when the core reset ends, so its release cannot make a synchronizer stage metastable. core_running's input is 1, so its release can make core_running metastable. reg_ack takes core_running only with answer, and answer is 0 on the reg_clk edge after the one that takes the release, because on that edge ack_seen copies the acknowledge synchronizer's output, which the reset still held at 0. core_running therefore settles for a whole reg_clk cycle before any edge reads it with answer high."

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en", "mbist_en"]
reason = "mode pins change only while the design is idle, and a core reset follows each change"

# Register write data above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds data above bit 15"

# Output bits that the interface fixes at 0
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[14]", "m_axis_tuser[15]", "m_axis_tuser[30]", "m_axis_tuser[31]",
         "m_axis_tuser[46]", "m_axis_tuser[47]", "m_axis_tuser[62]", "m_axis_tuser[63]"]
reason = "the top two bits of each 16-bit tuser quarter are 0 by the interface"

[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]",
         "reg_rdata[26]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register of the map has a field at these bits, so they read 0"

# Power over the workload's window of the bench. Each net is fed at its five
# TopMetal2 taps at the die edge. The tap places lie at 1/6, 1/2 and 5/6 of
# the die width on the north edge and at 1/3 and 2/3 on the south edge, with
# the VDD and the VSS tap 10 to 15 um either side of each place, where the
# grid script found room for the VSS finger.
[power]
workload = "+test=$workload +seed=$seed"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"
sources.VDD = [["TopMetal2", 569.92, 1509.54], ["TopMetal2", 1729.76, 1509.54], ["TopMetal2", 2909.60, 1509.54],
               ["TopMetal2", 1149.84, 6.24], ["TopMetal2", 2334.68, 6.24]]
sources.VSS = [["TopMetal2", 589.92, 1509.54], ["TopMetal2", 1749.76, 1509.54], ["TopMetal2", 2889.60, 1509.54],
               ["TopMetal2", 1169.84, 6.24], ["TopMetal2", 2304.68, 6.24]]
