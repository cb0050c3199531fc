# Detector partition, 950 MHz speed grade: release 1.0's configuration with the grade's limits,
# design description and build folder; every mode reads the constraints with MLSE_GRADE = 950.
include = "signoff/mlse_detector_950.limits.toml"
design = "designs/mlse_detector_950.json"

[files]
synth = "build/grade_950/mlse_detector/synth.v"
def = "build/grade_950/mlse_detector/final.def"
gds = "build/grade_950/mlse_detector/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_detector_func.sdc"]
vars = { MLSE_GRADE = "950" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_detector_shift.sdc"]
vars = { MLSE_GRADE = "950" }

# Every partition port is registered inside and at the neighbouring top stage, so each side takes half the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# In scan shift the same split holds against the 10 ns shift clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes a synchronous reset from the top, so test mode selects nothing inside it; the port keeps the scan interface alike at both levels"
