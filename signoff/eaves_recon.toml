# eaves_recon, the reconstruction partition, as it is built
include = "signoff/eaves_recon.limits.toml"
design = "designs/eaves_recon.json"

[files]
synth = "build/eaves_recon/synth.v"
odb = "build/eaves_recon/final.odb"
def = "build/eaves_recon/final.def"
gds = "build/eaves_recon/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/eaves_recon/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eaves_recon/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eaves_recon/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eaves_recon/mbist.sdc"]

# Port budgets: 6.0 ns of the 10 ns cycle outside and 4.0 ns inside, kept
# as shares of the period in shift. A chain output leaves its lockup latch
# half a cycle late, so the partition keeps 70% of the period for it.
[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

# Banks
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
# own bench model, which can plant a stuck-at cell for the BIST run
model = ["tb/eaves_sram_model.sv"]

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and lockup latches are added after global placement, and the RTL ties scan_out low."

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "Each scan chain ends in a lockup latch that is open while the clock is low, so the chain output holds across the clock skew to the top's comparator."

[[allow]]
what = "constant_output"
names = ["phase_data[0]", "phase_data[16]"]
reason = "With 10 CORDIC iterations the quadrant offset and every angle step add or take an even sum, so bit 0 of each phase is always 0."

# Power: the activity of the top's workload run at this copy
[power]
workload = "test=workload"

# Release 2.0's own target: power within 2% of release 1.2 (15.60 mW at the
# workload, run release-7) plus the leakage of the decap cells in the fill
# (21,782 sg13g2_decap_8 and 5,086 sg13g2_decap_4, 0.019 mW at the typical
# corner)
[[goal]]
figure = "power_mw"
max = 15.93
