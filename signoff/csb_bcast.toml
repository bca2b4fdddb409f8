include = "signoff/csb_bcast.limits.toml"
design = "designs/csb_bcast.json"

[vars]
stage = "final"

[files]
synth = "build/csb_bcast/synth.v"
def = "build/csb_bcast/$stage.def"
gds = "build/csb_bcast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csb_bcast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csb_bcast.shift.sdc"]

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
name = "scan_*[7]"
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
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_station.request*", "u_station.flush_request*", "u_station.acknowledge*", "u_station.flush_acknowledge*"]
reason = "four-phase request and acknowledge of the ring station, and its flush after a ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_station.held_header*", "u_station.held_body*", "u_station.result_error*", "u_station.result_rdata*"]
reason = "the ring word and the result are held by their sender until the synchronized request or acknowledge has been seen"

[[coverage.exclude]]
module = "csb_ring_station"
text = ["default: begin"]
reason = "ring_state leaves reset as RING_FLUSH_REQUEST and every arm assigns one of the six encoded states, so no input leads it to the codes 6 and 7 that its recovery arm, the only default item of the module, catches"

[[allow]]
what = "constant_output"
names = ["flit_data[16]", "flit_data[17]", "flit_data[18]", "flit_data[19]", "flit_data[20]", "flit_data[21]", "flit_data[22]", "flit_data[23]", "flit_data[24]", "flit_data[25]", "flit_data[26]", "flit_data[27]", "flit_data[28]", "flit_data[29]", "flit_data[30]", "flit_data[31]", "flit_data[32]", "flit_data[33]", "flit_data[34]", "flit_data[35]", "flit_data[36]", "flit_data[37]", "flit_data[38]", "flit_data[39]", "flit_data[40]", "flit_data[41]", "flit_data[42]", "flit_data[43]", "flit_data[44]", "flit_data[45]", "flit_data[46]"]
reason = "a flit carries one record of at most 72 bits from bit 118 down, so bits 46 to 16 are always zero and are driven as constants"

# Release 1.4 targets: power at the workload no higher than release 1.1's
# (33.55 mW), and cell area without the spare cells (7 groups of 0.93312 um2) at most 5%
# above release 1.3's 1,615.52 um2, since the 833 ps grade buys speed with area.
# These replace the cut of release 1.2.
[[goal]]
figure = "power_mw"
max = 33.55

[[goal]]
figure = "cell_area_without_spares_um2"
value = "cell_area_um2 - 6.53"
max = 1696.3
