include = ["signoff/gunnel_rc.common.toml", "signoff/gunnel_rc_eco.frozen.toml"]
name = "gunnel_rc_eco"
design = "build/eco_latency/design.json"

# the threshold-latency ECO on Release 1.1's routed database, whose own build tree lies under
# build/eco_latency; the [frozen] table and its list of the ECO's changes are generated from that
# build by scripts/eco_except.py (make eco-except)
[files]
synth = "build/eco_latency/build/synth/gunnel_rc_named.v"
odb = "build/eco_latency/build/final/gunnel_rc.odb"
gds = "build/eco_latency/build/final/gunnel_rc.gds"
