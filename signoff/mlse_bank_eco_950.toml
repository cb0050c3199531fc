# Detector bank top, ECO revision of the 950 MHz speed grade, made by the same ECO stage on the grade's
# routed top: release 1.0's ECO configuration with the grade's limits, design description and build folder;
# every mode reads the constraints with MLSE_GRADE = 950.
include = "signoff/mlse_bank_950.limits.toml"
name = "mlse_bank_eco_950"
design = "designs/mlse_bank_950.json"

[vars]
partition = "build/grade_950/mlse_detector"

# The ECO changes no logic, so the base's synthesized netlist stays the reference.
[files]
synth = "build/grade_950/mlse_bank/synth.v"
def = "build/grade_950/mlse_bank_eco/final.def"
gds = "build/grade_950/mlse_bank_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_bank_eco_func.sdc"]
vars = { MLSE_GRADE = "950" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_bank_eco_shift.sdc"]
vars = { MLSE_GRADE = "950" }

# Equalizer samples, estimate link and FEC decisions: half the core period in the ECO revision
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_pct = [0, 50]

# The ECO starts from the base's routed top. The logic, the clock tree and the outline must stay
# as they were, and so must the ports. Placement is not kept, because the port buffers of the
# decision outputs move to the new pins and the stages' inverters beside their registers, and
# buffers that served only the old route are removed. Pins and their order are not kept, because
# the decision pins move from the south edge to the east edge.
[frozen]
start = "build/grade_950/mlse_bank/final.def"
keep = ["logic", "clock_tree", "outline", "ports"]
reason = "the decision pins move to the east edge, with their port buffers, and their paths are buffered anew"

# At most 2,000 top-level cells may be added, moved or resized in all. The three maxima below sum
# to 2,000, so that the three figures together cannot pass the bound, and their sum is bounded too.
# The grade's ECO also repairs the sample inputs within 15 ps of the clock, whose chains it resizes
# (961 resized, 443 added and 320 moved in its first passing layout), so the split differs from
# release 1.0's 800 / 600 / 600. On the partition with SRAM clock gates (e415bb2) the ECO's last
# hold repair pads about 250 sample and estimate inputs, and resizes few cells (650 added, 278
# moved, 164 resized at 511e5a4, run record area-1), so 100 of the resized share go to the added.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_moved"
max = 400

[[goal]]
figure = "cells_resized"
max = 900

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 2000

# the hardened partition, from its own layout run
[[macro]]
name = "mlse_detector"
lef = "$partition/mlse_detector.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/mlse_detector_slow.lib", typical = "$partition/mlse_detector_typical.lib", fast = "$partition/mlse_detector_fast.lib" }
# The grade's partition signs off under a name of its own, in the grade's folder.
report = "build/grade_950/signoff/mlse_detector_950/report.json"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, "mlse_detector/scan_in[0]" = 0, "mlse_detector/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so each partition's scan inputs are fed by the top flop before it on its chain, which the partition ignores while scan_en is 0"

# Each copy of the partition draws the power that the partition's own sign-off run of this grade
# gives for the workload, SRAMs included, because its timing view carries no power. The figure is
# written and checked by scripts/partition_power.py (make partition-power, partition-power-check).
[power]
macro_mw.mlse_detector = 32.34

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[14]", "hwdata[15]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only word accesses write, and no register field uses these write data bits; htrans[0] only tells sequential from non-sequential transfers"

[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[28]", "hrdata[29]", "hresp"]
reason = "these read data bits are 0 in every register, the ID register included, and hresp is always OKAY"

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
from = ["u_register_file.enable_q", "u_register_file.threshold_q*", "u_register_file.bin_target_q*", "u_register_file.final_q", "u_register_file.target_write_q", "u_register_file.target_subcarrier_q", "u_register_file.target_value_q", "u_register_file.held_q", "u_register_file.sent_q", "u_register_file.held_target_q*"]
to = ["u_config_crossing.data_q"]
reason = "configuration held stable by the register file until acknowledged, captured when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.snapshot_q"]
to = ["u_status_crossing.data_q", "u_register_file.table_valid_q*", "u_register_file.table_target_q*"]
reason = "status snapshot held until acknowledged, captured when the synchronized request arrives; the register file captures its table part on the same cycle"
