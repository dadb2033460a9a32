include = "signoff/badile_mtc_140.limits.toml"
design = "build/grade140/design.json"
name = "badile_mtc_140_extra_drc"

# The 140 MHz grade's filled GDS under the kit's DRC deck with its extra rules on. Only the drc check is
# run from this file (make grade140-extra-drc); the grade's own configuration, signoff/badile_mtc_140.toml,
# leaves the extra rules out, as a release run of over 10,000 cells does.
[files]
synth = "build/grade140/synth/badile_mtc.v"
def = "build/grade140/final.def"
gds = "build/grade140/filled.gds"

[decks]
extra_rules = true
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

