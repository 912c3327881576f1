include = "signoff/samoa_roi.limits.toml"
design = "design.json"

[files]
synth = "build/samoa_roi/synth.v"
odb = "build/samoa_roi/final.odb"
gds = "build/samoa_roi/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
