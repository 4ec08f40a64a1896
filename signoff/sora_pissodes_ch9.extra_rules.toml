# ----------------------------------------------------------------------------
# sora_pissodes_ch9.extra_rules.toml : the nine-channel chip with the kit's
# extra DRC rules
# ----------------------------------------------------------------------------
# The same design as signoff/sora_pissodes_ch9.toml, for one DRC run with the
# kit's extra rules, which its full sign-off leaves out as release 1.0's
# does. make LEVEL=sora_pissodes_ch9 drc-extra-rules runs only its drc
# check, in a folder of its own.
name    = "sora_pissodes_ch9"
include = ["signoff/sora_pissodes_ch9.limits.toml", "signoff/sora_pissodes.setup.toml"]
design  = "designs/sora_pissodes_ch9.json"

# The same time-outs as its full sign-off (see signoff/sora_pissodes_ch9.toml)
patience = 4

[decks]
extra_rules = true

[files]
synth = "build/sora_pissodes_ch9/flow/synth/sora_pissodes.v"
def   = "build/sora_pissodes_ch9/flow/5_final.def"
gds   = "build/sora_pissodes_ch9/flow/sora_pissodes_ch9.gds"

# The outline goal of its full sign-off
[[goal]]
figure = "die_area_um2"
max    = 7612081
