include = ["signoff/nlpt.limits.toml", "signoff/nlpt.checks.toml", "signoff/nlpt.models.toml", "signoff/nlpt.views.toml", "signoff/nlpt.bumps.toml"]
design = "designs/nlpt.json"
patience = 2

# targets of the top's own placed cells, at most release 1.3's count, and of
# the macro's power at TT on the workload (the hold and repair buffers and
# the macro's placed cells are counted by make checks)
[[goal]]
figure = "placed_cells"
max = 42172

[[goal]]
figure = "power_mw"
max = 290

[files]
synth = "build/nlpt/1_synth/netlist.v"
def = "build/nlpt/final.def"
gds = "build/nlpt/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "nlpt_tile"
lef = "build/nlpt_tile/abstract/nlpt_tile.lef"
gds = "build/nlpt_tile/final.gds"
lib = { slow = "build/nlpt_tile/abstract/nlpt_tile_SS.lib", typical = "build/nlpt_tile/abstract/nlpt_tile_TT.lib", fast = "build/nlpt_tile/abstract/nlpt_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/nlpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlpt_shift.sdc"]

# The flops become scan flops and are stitched into nine chains in the
# layout, through the tiles' own chains. The RTL declares the scan ports,
# leaves scan_in unread and ties scan_out and the tiles' scan_in low.
[[inserted]]
hold = { scan_en = 0, "nlpt_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the chains are added after synthesis"

# The APB address's byte bits are ignored, and a TAP write ignores bits 31
# to 24 of its data (interface, APB).
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB address bits 1:0 and the write data bits above a tap's 24 are read by nothing"

# Each reset enters its own domain and the other through two-flop
# synchronizers (specification, Resets).
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flops in both domains"

# The configuration handshake: the request toggle and its acknowledge cross
# through two-flop synchronizers, and CONTROL, the tap index, the tap value,
# the TAP write flag and the hold register are held while a transfer is open
# (interface, Transfer sequence).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req*", "u_config_sync.req_seen*"]
reason = "request toggle and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.control*", "u_apb_regs.freeze_long*", "u_apb_regs.index*", "u_apb_regs.tap_value*", "u_apb_regs.tap_write*",
        "u_config_sync.hold*"]
reason = "words held while the handshake's request is open, taken after its synchronizer"

# port budgets of the interfaces in the mode that the limits leave out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.190]
output_ns = [0.0, 0.190]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "north_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "south_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Each committed view equals the one just built: the bumps' feed points on
# the straps under their pads (the [power] table, included above).
[[rebuilt]]
committed = "signoff/nlpt.bumps.toml"
built = "build/nlpt/bumps.toml"
