include = ["signoff/mallet_csb.limits.toml", "signoff/mallet_csb.power.toml"]
design = "design.json"

[vars]
stage = "eco"

[files]
synth = "build/mallet_csb/synth.v"
def = "build/mallet_csb/$stage.def"
gds = "build/mallet_csb/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/mallet_csb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mallet_csb.shift.sdc"]

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

[[timing.port]]
name = "scan_*[13]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*[27]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*[41]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*[55]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*[63]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*[79]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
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
name = "csb_bank"
lef = "build/csb_bank/csb_bank.lef"
gds = "build/csb_bank/final.gds"
lib = { slow = "build/csb_bank/csb_bank_slow.lib", typical = "build/csb_bank/csb_bank_typical.lib", fast = "build/csb_bank/csb_bank_fast.lib" }

[[macro]]
name = "csb_bcast"
lef = "build/csb_bcast/csb_bcast.lef"
gds = "build/csb_bcast/final.gds"
lib = { slow = "build/csb_bcast/csb_bcast_slow.lib", typical = "build/csb_bcast/csb_bcast_typical.lib", fast = "build/csb_bcast/csb_bcast_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, in every level"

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
names = ["upd0_flit[16]", "upd0_flit[17]", "upd0_flit[18]", "upd0_flit[19]", "upd0_flit[20]", "upd0_flit[21]", "upd0_flit[22]", "upd0_flit[23]", "upd0_flit[24]", "upd0_flit[25]", "upd0_flit[26]", "upd0_flit[27]", "upd0_flit[28]", "upd0_flit[29]", "upd0_flit[30]", "upd0_flit[31]", "upd0_flit[32]", "upd0_flit[33]", "upd0_flit[34]", "upd0_flit[35]", "upd0_flit[36]", "upd0_flit[37]", "upd0_flit[38]", "upd0_flit[39]", "upd0_flit[40]", "upd0_flit[41]", "upd0_flit[42]", "upd0_flit[43]", "upd0_flit[44]", "upd0_flit[45]", "upd0_flit[46]", "upd1_flit[16]", "upd1_flit[17]", "upd1_flit[18]", "upd1_flit[19]", "upd1_flit[20]", "upd1_flit[21]", "upd1_flit[22]", "upd1_flit[23]", "upd1_flit[24]", "upd1_flit[25]", "upd1_flit[26]", "upd1_flit[27]", "upd1_flit[28]", "upd1_flit[29]", "upd1_flit[30]", "upd1_flit[31]", "upd1_flit[32]", "upd1_flit[33]", "upd1_flit[34]", "upd1_flit[35]", "upd1_flit[36]", "upd1_flit[37]", "upd1_flit[38]", "upd1_flit[39]", "upd1_flit[40]", "upd1_flit[41]", "upd1_flit[42]", "upd1_flit[43]", "upd1_flit[44]", "upd1_flit[45]", "upd1_flit[46]", "upd2_flit[16]", "upd2_flit[17]", "upd2_flit[18]", "upd2_flit[19]", "upd2_flit[20]", "upd2_flit[21]", "upd2_flit[22]", "upd2_flit[23]", "upd2_flit[24]", "upd2_flit[25]", "upd2_flit[26]", "upd2_flit[27]", "upd2_flit[28]", "upd2_flit[29]", "upd2_flit[30]", "upd2_flit[31]", "upd2_flit[32]", "upd2_flit[33]", "upd2_flit[34]", "upd2_flit[35]", "upd2_flit[36]", "upd2_flit[37]", "upd2_flit[38]", "upd2_flit[39]", "upd2_flit[40]", "upd2_flit[41]", "upd2_flit[42]", "upd2_flit[43]", "upd2_flit[44]", "upd2_flit[45]", "upd2_flit[46]", "upd3_flit[16]", "upd3_flit[17]", "upd3_flit[18]", "upd3_flit[19]", "upd3_flit[20]", "upd3_flit[21]", "upd3_flit[22]", "upd3_flit[23]", "upd3_flit[24]", "upd3_flit[25]", "upd3_flit[26]", "upd3_flit[27]", "upd3_flit[28]", "upd3_flit[29]", "upd3_flit[30]", "upd3_flit[31]", "upd3_flit[32]", "upd3_flit[33]", "upd3_flit[34]", "upd3_flit[35]", "upd3_flit[36]", "upd3_flit[37]", "upd3_flit[38]", "upd3_flit[39]", "upd3_flit[40]", "upd3_flit[41]", "upd3_flit[42]", "upd3_flit[43]", "upd3_flit[44]", "upd3_flit[45]", "upd3_flit[46]"]
reason = "a flit carries one record of at most 72 bits from bit 118 down, so bits 46 to 16 of every update output are always zero and are driven as constants"

# Release 1.4 targets: power at the workload at most 150 mW at the top,
# partitions included, and cell area without the spare cells (78 groups of 0.93312 um2) at
# most 5% above release 1.3's 3,997.12 um2, since the 833 ps grade buys speed
# with area. These replace the cut of release 1.2.
[[goal]]
figure = "power_mw"
max = 150.0

[[goal]]
figure = "cell_area_without_spares_um2"
value = "cell_area_um2 - 72.78"
max = 4197.0
