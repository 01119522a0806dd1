include = "signoff/nlpt_tile.limits.toml"
design = "designs/nlpt_tile.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
