include = "signoff/csb_bank.limits.toml"
design = "designs/csb_bank.json"

[vars]
stage = "final"

[files]
synth = "build/csb_bank/synth.v"
def = "build/csb_bank/$stage.def"
gds = "build/csb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csb_bank.shift.sdc"]

# In mode func the scan ports carry only the chains' ends, which nothing
# captures, since the scan multiplexers pass functional data and the chip's
# test logic takes the outputs in mode shift alone: a quarter of the period
# outside, as the constraints derive it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# rst_n comes from the top's port without a register between, so the outside
# holds the chip's budget and the top's wire, and the partition keeps a
# quarter of the period to its reset register, as the constraints derive it
# from the period (constraints/csb_period.tcl).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port is registered at both ends: the logic at each end keeps 30% of
# the period and the outside takes 70%, as the constraints derive them from
# the period (constraints/csb_period.tcl). The ring keeps a quarter of its own.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*[13]"
modes = ["func"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.request*", "u_ring_station.flush_request*", "u_ring_station.acknowledge*", "u_ring_station.flush_acknowledge*"]
reason = "four-phase request and acknowledge of the ring station, and its flush after a ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.held_header*", "u_ring_station.held_body*", "u_ring_station.result_error*", "u_ring_station.result_rdata*"]
reason = "the ring word and the result are held by their sender until the synchronized request or acknowledge has been seen"

[[crossing]]
scheme = "static"
from = ["bank_id"]
reason = "the bank number is tied at the top, and the ring side takes its station number from it"

[[coverage.exclude]]
module = "csb_ring_station"
text = ["default: begin"]
reason = "ring_state leaves reset as RING_FLUSH_REQUEST and every arm assigns one of the six encoded states, so no input leads it to the codes 6 and 7 that its recovery arm, the only default item of the module, catches"

# Release 1.4 targets: power at the workload no higher than release 1.1's
# (38.84 mW), and cell area without the spare cells (18 groups of 0.93312 um2) at most 5%
# above release 1.3's 3,454.42 um2, since the 833 ps grade buys speed with area.
# These replace the cut of release 1.2.
[[goal]]
figure = "power_mw"
max = 38.84

[[goal]]
figure = "cell_area_without_spares_um2"
value = "cell_area_um2 - 16.80"
max = 3627.1
