# Sign-off configuration of the released design: the frozen RTL of release 1.2 with the patches
# of eco/, laid out by the whole flow
include = "signoff/bhc.limits.toml"
design = "eco/design.json"
name = "bhc_eco"

[vars]
results = "build/eco/flow/results"
stage = "6_final"

[files]
synth = "$results/1_synth.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# The runs that the patched testbench adds, beside the twelve of design.json: the floor, register
# accesses held through rst_n, and a beam of 65,536 hits
[[extra_bench]]
top = "bhc_tb"
files = ["build/eco/src/tb/bhc_tb.sv"]
plusargs = ["+test=floor +seed=13", "+test=floor_split +seed=14",
  "+test=floor_reset +seed=15 +verilator+rand+reset+2 +verilator+seed+15", "+test=floor_split +seed=16",
  "+test=cfg_rst_hold +seed=17", "+test=cfg_rst_hold +seed=18 +verilator+rand+reset+2 +verilator+seed+18",
  "+test=cfg_rst_hold +seed=19", "+test=count_wrap +seed=20"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bhc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhc_shift.sdc"]

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted after synthesis"

# Resets and the register-port handshake
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["main_reset.first_stage", "main_reset.reset_out_n"]
reason = "rst_n clears the clk domain's reset synchronizer asynchronously"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["port_reset.first_stage", "port_reset.reset_out_n"]
reason = "reg_rst_n clears the reg_clk domain's reset synchronizer asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["main_reset.reset_out_n", "port_reset.reset_out_n"]
reason = "each domain's reset reaches the other domain's handshake through a two-flop synchronizer on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["regs.request_level", "regs.acknowledge_level"]
reason = "the request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["regs.request_write", "regs.request_address", "regs.request_data"]
to = ["regs.stage_write", "regs.stage_address", "regs.stage_data"]
reason = "the request fields are held while the synchronized request level is up and are staged only on it"

[[crossing]]
scheme = "qualified"
from = ["regs.read_hold"]
to = ["regs.cfg_rdata"]
reason = "read data is held until the synchronized acknowledge level loads it into cfg_rdata"

# Reserved and unused port bits
[[allow]]
what = "unread_input"
names = ["box_data[80]", "box_data[81]", "box_data[82]", "box_data[83]",
  "box_data[84]", "box_data[85]", "box_data[86]", "hit_data[36]",
  "hit_data[37]", "hit_data[38]", "hit_data[43]", "hit_data[44]",
  "hit_data[45]", "hit_data[46]", "hit_data[47]", "hit_data[48]",
  "hit_data[49]", "hit_data[50]", "hit_data[51]", "hit_data[52]",
  "hit_data[53]", "hit_data[54]", "hit_data[55]", "hit_data[56]",
  "hit_data[57]", "hit_data[58]", "hit_data[59]", "hit_data[60]",
  "hit_data[61]", "hit_data[62]", "hit_data[63]", "hit_data[64]",
  "hit_data[65]", "hit_data[66]", "hit_data[67]", "hit_data[68]",
  "hit_data[69]", "hit_data[70]", "hit_data[71]", "hit_data[72]",
  "hit_data[73]", "hit_data[74]", "hit_data[75]", "hit_data[76]",
  "hit_data[77]", "hit_data[78]", "hit_data[79]", "hit_data[80]",
  "hit_data[81]", "hit_data[82]", "hit_data[83]", "hit_data[84]",
  "hit_data[85]", "hit_data[86]", "hit_data[87]", "hit_data[88]",
  "hit_data[89]", "hit_data[90]", "hit_data[91]", "hit_data[92]",
  "hit_data[93]", "hit_data[94]", "hit_data[95]"]
reason = "reserved bits of the box result and hit formats, and the hit's ray, which the list does not keep"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
  "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
  "cfg_wdata[31]"]
reason = "WINDOW has 24 bits, so the upper write data bits carry nothing"

[[allow]]
what = "constant_output"
names = ["node_data[32]", "node_data[33]", "node_data[34]",
  "node_data[35]", "node_data[36]", "node_data[37]", "node_data[38]",
  "node_data[39]", "node_data[40]", "node_data[41]", "node_data[42]",
  "node_data[43]", "node_data[44]", "node_data[45]", "node_data[46]",
  "node_data[47]", "node_data[48]", "node_data[49]", "node_data[50]",
  "node_data[51]", "node_data[52]", "node_data[53]", "node_data[54]",
  "node_data[63]"]
reason = "reserved request bits and the upper kind bit of a request, since kinds 2 and 3 are never sent"

[[allow]]
what = "constant_output"
names = ["node_data[61]"]
reason = "the top bit of the slot number, which is 0 while BEAMS is 8 or less"

# The block's own hold margin: the worst hold slack after sign-off extraction, in both modes,
# with the 8 ps hold uncertainty in (specification, sizes and margins)
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# The SRAM power estimates come from the locked limits (macro_mw). The sources
# lines are generated by flow/scripts/power_sources.tcl (make final) from the final
# layout: the assumed crossings of the chip's M8 straps with the M7 pins.
[power]
sources.VDD = [["M7", 284.236, 10.000], ["M7", 284.236, 30.000], ["M7", 284.236, 50.000], ["M7", 284.236, 70.000], ["M7", 273.436, 10.000], ["M7", 273.436, 30.000], ["M7", 273.436, 50.000], ["M7", 273.436, 70.000], ["M7", 262.636, 10.000], ["M7", 262.636, 30.000], ["M7", 262.636, 50.000], ["M7", 262.636, 70.000], ["M7", 251.836, 10.000], ["M7", 251.836, 30.000], ["M7", 251.836, 50.000], ["M7", 251.836, 70.000], ["M7", 241.036, 10.000], ["M7", 241.036, 30.000], ["M7", 241.036, 50.000], ["M7", 241.036, 70.000], ["M7", 230.236, 10.000], ["M7", 230.236, 30.000], ["M7", 230.236, 50.000], ["M7", 230.236, 70.000], ["M7", 219.436, 10.000], ["M7", 219.436, 30.000], ["M7", 219.436, 50.000], ["M7", 219.436, 70.000], ["M7", 208.636, 10.000], ["M7", 208.636, 30.000], ["M7", 208.636, 50.000], ["M7", 208.636, 70.000], ["M7", 197.836, 10.000], ["M7", 197.836, 30.000], ["M7", 197.836, 50.000], ["M7", 197.836, 70.000], ["M7", 187.036, 10.000], ["M7", 187.036, 30.000], ["M7", 187.036, 50.000], ["M7", 187.036, 70.000], ["M7", 176.236, 10.000], ["M7", 176.236, 30.000], ["M7", 176.236, 50.000], ["M7", 176.236, 70.000], ["M7", 165.436, 10.000], ["M7", 165.436, 30.000], ["M7", 165.436, 50.000], ["M7", 165.436, 70.000], ["M7", 154.636, 10.000], ["M7", 154.636, 30.000], ["M7", 154.636, 50.000], ["M7", 154.636, 70.000], ["M7", 143.836, 10.000], ["M7", 143.836, 30.000], ["M7", 143.836, 50.000], ["M7", 143.836, 70.000], ["M7", 133.036, 10.000], ["M7", 133.036, 30.000], ["M7", 133.036, 50.000], ["M7", 133.036, 70.000], ["M7", 122.236, 10.000], ["M7", 122.236, 30.000], ["M7", 122.236, 50.000], ["M7", 122.236, 70.000], ["M7", 111.436, 10.000], ["M7", 111.436, 30.000], ["M7", 111.436, 50.000], ["M7", 111.436, 70.000], ["M7", 100.636, 10.000], ["M7", 100.636, 30.000], ["M7", 100.636, 50.000], ["M7", 100.636, 70.000], ["M7", 89.836, 10.000], ["M7", 89.836, 30.000], ["M7", 89.836, 50.000], ["M7", 89.836, 70.000], ["M7", 79.036, 10.000], ["M7", 79.036, 30.000], ["M7", 79.036, 50.000], ["M7", 79.036, 70.000], ["M7", 68.236, 10.000], ["M7", 68.236, 30.000], ["M7", 68.236, 50.000], ["M7", 68.236, 70.000], ["M7", 57.436, 10.000], ["M7", 57.436, 30.000], ["M7", 57.436, 50.000], ["M7", 57.436, 70.000], ["M7", 46.636, 10.000], ["M7", 46.636, 30.000], ["M7", 46.636, 50.000], ["M7", 46.636, 70.000], ["M7", 35.836, 10.000], ["M7", 35.836, 30.000], ["M7", 35.836, 50.000], ["M7", 35.836, 70.000], ["M7", 25.036, 10.000], ["M7", 25.036, 30.000], ["M7", 25.036, 50.000], ["M7", 25.036, 70.000], ["M7", 14.236, 10.000], ["M7", 14.236, 30.000], ["M7", 14.236, 50.000], ["M7", 14.236, 70.000], ["M7", 3.436, 10.000], ["M7", 3.436, 30.000], ["M7", 3.436, 50.000], ["M7", 3.436, 70.000]]
sources.VSS = [["M7", 283.340, 20.000], ["M7", 283.340, 40.000], ["M7", 283.340, 60.000], ["M7", 272.540, 20.000], ["M7", 272.540, 40.000], ["M7", 272.540, 60.000], ["M7", 261.740, 20.000], ["M7", 261.740, 40.000], ["M7", 261.740, 60.000], ["M7", 250.940, 20.000], ["M7", 250.940, 40.000], ["M7", 250.940, 60.000], ["M7", 240.140, 20.000], ["M7", 240.140, 40.000], ["M7", 240.140, 60.000], ["M7", 229.340, 20.000], ["M7", 229.340, 40.000], ["M7", 229.340, 60.000], ["M7", 218.540, 20.000], ["M7", 218.540, 40.000], ["M7", 218.540, 60.000], ["M7", 207.740, 20.000], ["M7", 207.740, 40.000], ["M7", 207.740, 60.000], ["M7", 196.940, 20.000], ["M7", 196.940, 40.000], ["M7", 196.940, 60.000], ["M7", 186.140, 20.000], ["M7", 186.140, 40.000], ["M7", 186.140, 60.000], ["M7", 175.340, 20.000], ["M7", 175.340, 40.000], ["M7", 175.340, 60.000], ["M7", 164.540, 20.000], ["M7", 164.540, 40.000], ["M7", 164.540, 60.000], ["M7", 153.740, 20.000], ["M7", 153.740, 40.000], ["M7", 153.740, 60.000], ["M7", 142.940, 20.000], ["M7", 142.940, 40.000], ["M7", 142.940, 60.000], ["M7", 132.140, 20.000], ["M7", 132.140, 40.000], ["M7", 132.140, 60.000], ["M7", 121.340, 20.000], ["M7", 121.340, 40.000], ["M7", 121.340, 60.000], ["M7", 110.540, 20.000], ["M7", 110.540, 40.000], ["M7", 110.540, 60.000], ["M7", 99.740, 20.000], ["M7", 99.740, 40.000], ["M7", 99.740, 60.000], ["M7", 88.940, 20.000], ["M7", 88.940, 40.000], ["M7", 88.940, 60.000], ["M7", 78.140, 20.000], ["M7", 78.140, 40.000], ["M7", 78.140, 60.000], ["M7", 67.340, 20.000], ["M7", 67.340, 40.000], ["M7", 67.340, 60.000], ["M7", 56.540, 20.000], ["M7", 56.540, 40.000], ["M7", 56.540, 60.000], ["M7", 45.740, 20.000], ["M7", 45.740, 40.000], ["M7", 45.740, 60.000], ["M7", 34.940, 20.000], ["M7", 34.940, 40.000], ["M7", 34.940, 60.000], ["M7", 24.140, 20.000], ["M7", 24.140, 40.000], ["M7", 24.140, 60.000], ["M7", 13.340, 20.000], ["M7", 13.340, 40.000], ["M7", 13.340, 60.000], ["M7", 2.540, 20.000], ["M7", 2.540, 40.000], ["M7", 2.540, 60.000]]
