include = "signoff/badile_mtc_140.limits.toml"
design = "build/grade16/design.json"
name = "badile_mtc_16_extra_drc"

# The 140 MHz grade's filled GDS under the kit's DRC deck with its extra rules on. Only the drc check is
# run from this file (make grade16-extra-drc); the grade's own configuration, signoff/badile_mtc_16.toml,
# leaves the extra rules out, as a release run of over 10,000 cells does.
[files]
synth = "build/grade16/synth/badile_mtc.v"
def = "build/grade16/final.def"
gds = "build/grade16/filled.gds"

[decks]
extra_rules = true
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

