include = "signoff/mallet_csb.limits.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/mallet_csb/synth.v"
def = "build/mallet_csb/$stage.def"
gds = "build/mallet_csb/final.gds"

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

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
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

[[crossing]]
scheme = "static"
from = ["u_bcast.flit_data"]
reason = "bits 46 to 16 of the flit are always zero, since its one record of at most 72 bits lies above them, so the broadcaster's view gives them no arc"
