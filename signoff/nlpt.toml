include = "signoff/nlpt.limits.toml"
design = "designs/nlpt.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
