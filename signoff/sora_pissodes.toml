# ----------------------------------------------------------------------------
# sora_pissodes.toml : sign-off configuration of the flat chip
# ----------------------------------------------------------------------------
include = ["signoff/sora_pissodes.limits.toml", "signoff/sora_pissodes.setup.toml"]

# The kit's extra rules alone took most of the 52 minutes of DRC on r05; a
# release leaves them out at this size too. They run on their own in
# signoff/sora_pissodes.extra_rules.toml (make drc-extra-rules).
[decks]
extra_rules = false
