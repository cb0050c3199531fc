include = "signoff/mlse_bank.limits.toml"
design = "designs/mlse_bank.json"

[vars]
partition = "build/mlse_detector"

[files]
synth = "build/mlse_bank/synth.v"
def = "build/mlse_bank/final.def"
gds = "build/mlse_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_bank_shift.sdc"]

# the hardened partition, from its own layout run
[[macro]]
name = "mlse_detector"
lef = "$partition/mlse_detector.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/mlse_detector_slow.lib", typical = "$partition/mlse_detector_typical.lib", fast = "$partition/mlse_detector_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "raw resets, each sampled by a two-flop reset synchronizer in the core and in the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_q", "u_config_crossing.acknowledge_q", "u_status_crossing.request_q", "u_status_crossing.acknowledge_q"]
reason = "request and acknowledge toggles of the two handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.enable_q", "u_register_file.threshold_q*", "u_register_file.bin_target_q*", "u_register_file.final_q", "u_register_file.target_write_q", "u_register_file.target_subcarrier_q", "u_register_file.target_value_q"]
to = ["u_config_crossing.data_q"]
reason = "configuration held stable by the register file until acknowledged, captured when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.snapshot_q"]
to = ["u_status_crossing.data_q"]
reason = "status snapshot held until acknowledged, captured when the synchronized request arrives"
