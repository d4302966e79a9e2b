# =============================================================================
# btrx.toml  sign-off configuration of the btrx block
# =============================================================================

include = "signoff/btrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/synth.v"
odb   = "build/flow/results/final.odb"
gds   = "build/flow/results/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and their behavioural models
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# -----------------------------------------------------------------------------
# Scan, added by the flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the eight chains are stitched after placement"
