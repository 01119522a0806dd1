include = ["signoff/nlpt_tile.limits.toml", "signoff/nlpt_tile.checks.toml"]
design = "designs/nlpt_tile.json"

[files]
synth = "build/nlpt_tile/1_synth/netlist.v"
def = "build/nlpt_tile/final.def"
gds = "build/nlpt_tile/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nlpt_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlpt_tile_shift.sdc"]

# The flops become scan flops and are stitched into one chain in the layout.
# The RTL declares the scan ports, leaves scan_in unread and ties scan_out
# low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are added after synthesis"

# The phase keeps bits 25 to 14 of the sum (mod 4096), so the tile adds
# only the low 26 bits of L and its four top bits change no output.
[[allow]]
what = "unread_input"
names = ["long_term[26]", "long_term[27]", "long_term[28]", "long_term[29]"]
reason = "bits of L above bit 25 can't change the phase mod 4096"

# port budgets against the registers' mean clock arrival, as the tile's
# constraints derive them from the top's floorplan
[[timing.port]]
name = "chain_*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.722]

# sym_in comes from the register file's read port, no sooner than 166 ps
# after the tile's mean clock arrival (constraints, hold)
[[timing.port]]
name = "sym_in*"
input_ns = [0.150, 0.350]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# fed at the M5 straps, which are the tile's supply pins
[power]
mode = "func"

# targets: the tile's placed cells, at most 20,000 and the 152 of its spare
# groups, its setup slack, and its power at TT on the workload (the hold
# buffers are counted by make checks)
[[goal]]
figure = "placed_cells"
max = 20152

[[goal]]
figure = "setup_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 12.7
