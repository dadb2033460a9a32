include = "signoff/badile_mtc_sp.limits.toml"
design = "build/part15-source/design.json"
name = "badile_mtc_15_extra_drc"

# The filled GDS of release 1.5 under the kit's DRC deck with its extra rules on. Only the drc check is
# run from this file (make part15-extra-drc); the part's own configuration, signoff/badile_mtc_15.toml,
# leaves the extra rules out, as a release run of over 10,000 cells does.
[files]
synth = "build/part15/synth/badile_mtc.v"
def = "build/part15/final.def"
gds = "build/part15/filled.gds"

[decks]
extra_rules = true
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

