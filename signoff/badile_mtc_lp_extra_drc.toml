include = "signoff/badile_mtc_lp.limits.toml"
design = "build/lowpower/design.json"
name = "badile_mtc_lp_extra_drc"

# The low-power part's filled GDS under the kit's DRC deck with its extra rules on. Only the drc check is
# run from this file (make lowpower-extra-drc); the part's own configuration, signoff/badile_mtc_lp.toml,
# leaves the extra rules out, as a release run of over 10,000 cells does.
[files]
synth = "build/lowpower/synth/badile_mtc.v"
def = "build/lowpower/final.def"
gds = "build/lowpower/filled.gds"

[decks]
extra_rules = true
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

