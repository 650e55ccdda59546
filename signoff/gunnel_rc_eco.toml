include = "signoff/gunnel_rc.common.toml"
name = "gunnel_rc_eco"
design = "build/eco_latency/design.json"

# the threshold-latency ECO on Release 1.1's routed database, whose own build tree lies under
# build/eco_latency
[files]
synth = "build/eco_latency/build/synth/gunnel_rc.v"
odb = "build/eco_latency/build/final/gunnel_rc.odb"
gds = "build/eco_latency/build/final/gunnel_rc.gds"

[frozen]
start = "build/final/gunnel_rc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on Release 1.1's signed-off layout"
