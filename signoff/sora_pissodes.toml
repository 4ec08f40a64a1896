# ----------------------------------------------------------------------------
# sora_pissodes.toml : sign-off configuration of the flat chip
# ----------------------------------------------------------------------------
include = ["signoff/sora_pissodes.limits.toml", "signoff/sora_pissodes.setup.toml"]
design  = "design.json"

# Time-outs. The extraction of the top cell for LVS ran past its 60-minute
# time-out in a clean-checkout sign-off of release 1.0 on an idle 15-core
# machine (run r24), while the whole LVS item took 1,976 to 4,537 s in runs
# r11 to r22: the extraction sits near its time-out on every machine. Patience
# 3 gives every tool three times its time-out, 180 minutes for the extraction,
# 2.4 times the longest LVS item seen, for a machine twice as slow as the
# slowest seen or shared with another run. The check, the GDS and the design
# are unchanged.
patience = 3

# The kit's extra rules alone took most of the 52 minutes of DRC on r05; a
# release leaves them out at this size too. They run on their own in
# signoff/sora_pissodes.extra_rules.toml (make drc-extra-rules).
[decks]
extra_rules = false

[files]
synth = "build/flow/synth/sora_pissodes.v"
def   = "build/flow/5_final.def"
gds   = "build/flow/sora_pissodes.gds"

