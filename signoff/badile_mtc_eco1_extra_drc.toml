include = "signoff/badile_mtc.limits.toml"
design = "build/eco/design.json"
name = "badile_mtc_eco1_extra_drc"

# Release 1.1's filled GDS under the kit's DRC deck with its extra rules on. Only the drc check is run
# from this file (make eco1-extra-drc); the release's own configuration, signoff/badile_mtc_eco1.toml,
# leaves the extra rules out, as a release run of over 10,000 cells does.
[files]
synth = "build/eco/synth/badile_mtc.v"
def = "build/eco/final.def"
gds = "build/eco/filled.gds"

[decks]
extra_rules = true
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

