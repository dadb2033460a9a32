include = "signoff/badile_mtc_sp.limits.toml"
design = "build/lowpower/design.json"
name = "badile_mtc_sp_extra_drc"

# The spare-cell part's filled GDS under the kit's DRC deck with its extra rules on. Only the drc check is
# run from this file (make spare-extra-drc); the part's own configuration, signoff/badile_mtc_sp.toml,
# leaves the extra rules out, as a release run of over 10,000 cells does.
[files]
synth = "build/spare/synth/badile_mtc.v"
def = "build/spare/final.def"
gds = "build/spare/filled.gds"

[decks]
extra_rules = true
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

