# ----------------------------------------------------------------------------
# sora_pissodes.extra_rules.toml : the flat chip with the kit's extra DRC rules
# ----------------------------------------------------------------------------
# The same design as signoff/sora_pissodes.toml, for one DRC run with the
# kit's extra rules, which the full sign-off leaves out as a release does at
# this size. make drc-extra-rules runs only its drc check, in a folder of its
# own.
name    = "sora_pissodes"
include = ["signoff/sora_pissodes.limits.toml", "signoff/sora_pissodes.setup.toml"]
design  = "design.json"

# The same time-outs as the full sign-off (see signoff/sora_pissodes.toml)
patience = 3

[decks]
extra_rules = true

[files]
synth = "build/flow/synth/sora_pissodes.v"
def   = "build/flow/5_final.def"
gds   = "build/flow/sora_pissodes.gds"
