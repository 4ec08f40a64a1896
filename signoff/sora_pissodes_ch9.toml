# ----------------------------------------------------------------------------
# sora_pissodes_ch9.toml : sign-off configuration of the nine-channel
# derivative, a flat chip of its own beside release 1.0
# ----------------------------------------------------------------------------
# The same RTL, constraints, modes, corners, crossings, benches and faults as
# release 1.0 (signoff/sora_pissodes.setup.toml); its own locked limits,
# design description (the nine-channel size package), build folder and GDS.
# The GDS top cell carries the RTL top's name, by which the sign-off reads it;
# the hand-off views carry the level's name (make handoff).
include = ["signoff/sora_pissodes_ch9.limits.toml", "signoff/sora_pissodes.setup.toml"]
design  = "designs/sora_pissodes_ch9.json"

# Time-outs. Release 1.0 needs patience 3 for the LVS extraction of its top
# cell (signoff/sora_pissodes.toml). This die has about 14 % more area and
# 25 % more cells, so its extraction is taken to need up to a third more time:
# patience 4, 240 minutes for the extraction.
patience = 4

# The kit's extra rules run outside the full sign-off, as for release 1.0
[decks]
extra_rules = false

[files]
synth = "build/sora_pissodes_ch9/flow/synth/sora_pissodes.v"
def   = "build/sora_pissodes_ch9/flow/5_final.def"
gds   = "build/sora_pissodes_ch9/flow/sora_pissodes_ch9.gds"

# Outline from the first floorplan of this level: a core of 2,078.88 by
# 2,079.00 um at 52 % utilization of its own synthesis, and the 340 um ring,
# so a die of 2,759 um a side (run r26). It stays here until the locked
# limits carry it.
[[goal]]
figure = "die_area_um2"
max    = 7612081
