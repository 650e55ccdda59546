include = "signoff/gunnel_rc.common.toml"
design = "design.json"

[files]
synth = "build/synth/gunnel_rc.v"
odb = "build/final/gunnel_rc.odb"
gds = "build/final/gunnel_rc.gds"
