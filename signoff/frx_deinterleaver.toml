# ----------------------------------------------------------------------------
# frx_deinterleaver.toml   sign-off configuration of the deinterleaver
# ----------------------------------------------------------------------------

include = ["signoff/frx_deinterleaver.limits.toml", "signoff/frx_deinterleaver.timing.toml",
           "signoff/frx_deinterleaver.power.toml"]
design  = "design.json"

# About 124,000 placed instances, over twice the size that the tools'
# time-outs were set for
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The layout is the ECO's (make eco), which equals the routed base database
# when there is nothing left to repair.
# A run on another variant's final database, before or without the ECO,
# sets it with -D final=VARIANT; make signoff reads the ECO's.
[vars]
final = "eco"

[files]
synth = "build/flow/results/asap7/frx_deinterleaver/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/frx_deinterleaver/$final/6_final.odb"
gds   = "build/flow/results/asap7/frx_deinterleaver/$final/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x34"
