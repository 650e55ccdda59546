NUM_LANES ?= 12
THREADS ?= 8
RUN ?= the current build
BUILD ?= build
PLACE_DENSITY ?= 0.55

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export NUM_LANES THREADS PLACE_DENSITY

# yosys-abc hangs where TMPDIR is long and TERM unset, as in CI
export TMPDIR := /tmp

RTL_FILES := $(sort $(wildcard rtl/*.sv))
CLOCK_PERIOD := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/func.sdc)
export RTL_FILES CLOCK_PERIOD

OPENROAD = openroad -no_init -no_splash -exit
LIBERTY = flow/liberty.tcl

.PHONY: latency-check all synth scan floorplan pdn place cts groute route eco final gds views signoff own-checks scan-shift reset-x clock-report power-targets pad-order docs pad-loss ir-map pad-drive workload-activity clock-power handoff antenna-strict image congestion check early ci sources model-test cases clean FORCE
all: place

# a stage's stamp changes only when the content of its inputs does, so make redoes exactly the stages
# whose inputs changed, whatever the files' dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: build/synth/gunnel_rc.v
build/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,NUM_LANES=$(NUM_LANES) CLOCK_PERIOD=$(CLOCK_PERIOD))
build/synth/gunnel_rc.v: build/synth/inputs.sha
	yosys -q -l build/synth/log.txt -c flow/synth.tcl

scan: build/scan/gunnel_rc.odb
build/scan/inputs.sha: build/synth/gunnel_rc.v FORCE
	$(call stamp,build/synth/gunnel_rc.v flow/scan.tcl $(LIBERTY))
build/scan/gunnel_rc.odb: build/scan/inputs.sha
	$(OPENROAD) -log build/scan/log.txt flow/scan.tcl

floorplan: build/floorplan/gunnel_rc.odb
build/floorplan/inputs.sha: build/scan/gunnel_rc.odb FORCE
	$(call stamp,build/scan/gunnel_rc.odb flow/floorplan.tcl flow/pads.tcl flow/macros.tcl $(LIBERTY))
build/floorplan/gunnel_rc.odb: build/floorplan/inputs.sha
	$(OPENROAD) -log build/floorplan/log.txt flow/floorplan.tcl
	@cat build/floorplan/utilization.txt

pdn: build/pdn/gunnel_rc.odb
build/pdn/inputs.sha: build/floorplan/gunnel_rc.odb FORCE
	$(call stamp,build/floorplan/gunnel_rc.odb flow/pdn.tcl)
build/pdn/gunnel_rc.odb: build/pdn/inputs.sha
	$(OPENROAD) -log build/pdn/log.txt flow/pdn.tcl

# a constraint that names nothing only warns in the timer, so its warnings fail the stage
place: build/place/gunnel_rc.odb
build/place/inputs.sha: build/pdn/gunnel_rc.odb FORCE
	$(call stamp,build/pdn/gunnel_rc.odb flow/place.tcl flow/repair.tcl flow/stitch.tcl flow/reset_tree.tcl flow/rc.tcl $(LIBERTY) constraints/func.sdc constraints/shift.sdc,PLACE_DENSITY=$(PLACE_DENSITY))
build/place/gunnel_rc.odb: build/place/inputs.sha
	rm -f $@
	$(OPENROAD) -log build/place/log.txt flow/place.tcl
	@if grep -E 'STA-03(49|51|61|63|66)' build/place/log.txt; then rm $@; exit 1; fi

# the tree is built with the slow corner alone, because the builder fails with a second corner loaded,
# and the repairs run in a session of their own that reads both corners before any scene
cts: build/cts/gunnel_rc.odb
build/cts/tree.sha: build/place/gunnel_rc.odb FORCE
	$(call stamp,build/place/gunnel_rc.odb flow/cts.tcl flow/clock_cells.tcl flow/fence.tcl flow/rc.tcl $(LIBERTY) constraints/func.sdc constraints/shift.sdc)
build/cts/tree.odb: build/cts/tree.sha
	rm -f $@
	$(OPENROAD) -log build/cts/tree.log flow/cts.tcl
build/cts/repair.sha: build/cts/tree.odb FORCE
	$(call stamp,build/cts/tree.odb flow/cts_repair.tcl flow/repair.tcl flow/clock_cells.tcl flow/fence.tcl flow/rc.tcl $(LIBERTY) constraints/func.sdc constraints/shift.sdc)
build/cts/gunnel_rc.odb: build/cts/repair.sha
	rm -f $@
	$(OPENROAD) -log build/cts/repair.log flow/cts_repair.tcl

# global route with repair at both corners, and antenna diodes
groute: build/groute/gunnel_rc.odb
build/groute/inputs.sha: build/cts/gunnel_rc.odb FORCE
	$(call stamp,build/cts/gunnel_rc.odb flow/groute.tcl flow/repair.tcl flow/fence.tcl flow/rc.tcl $(LIBERTY) constraints/func.sdc constraints/shift.sdc)
build/groute/gunnel_rc.odb: build/groute/inputs.sha
	rm -f $@
	$(OPENROAD) -log build/groute/log.txt flow/groute.tcl

# detailed route, antenna repair and fill cells
route: build/route/gunnel_rc.odb
build/route/inputs.sha: build/groute/gunnel_rc.odb FORCE
	$(call stamp,build/groute/gunnel_rc.odb build/groute/gunnel_rc.guide flow/droute.tcl)
build/route/gunnel_rc.odb: build/route/inputs.sha
	rm -f $@
	$(OPENROAD) -log build/route/log.txt flow/droute.tcl

# post-route repair on the extracted layout, then routing of what changed: a repair pass at the slow
# corner and one at the fast corner, each with that corner alone, then a sizing pass at the slow corner
# and a hold pass at the fast one that adds delay cells only where slow setup has room, and two last
# sizing passes that also buffer slow stages whose driver has no stronger size, the second for the paths
# that the first one's new routes slow down (a bank read path from +0.19 to -0.09 ns in run 48); each database is
# extracted and judged in a session of its own; the first slow pass judges the nets that its repair adds
# on placement estimates, and the later passes size cells, or add buffers of a strength fixed by rule,
# and size no buffer on a net without parasitics (a second round of repair passes put a sg13g2_buf_1 on
# a net that the first had left without parasitics: 0.51 pF, setup -2.69 ns)
eco_extract = ECO_DATABASE=build/eco/$(1).odb ECO_CORNER=$(2) ECO_NAME=$(1)_$(2) $(OPENROAD) -log build/eco/$(1)_$(2).log flow/eco_extract.tcl
eco_pass = ECO_INPUT=build/eco/$(1).odb ECO_CORNER=$(2) ECO_SPEF=build/eco/$(1)_$(2).spef ECO_OUTPUT=build/eco/$(3).odb ECO_EDITS=$(4) \
	ECO_KIND=$(or $(5),repair) ECO_SETUP=build/eco/$(1)_slow/setup_endpoints.rpt $(OPENROAD) -log build/eco/$(3).log flow/eco.tcl
eco: build/eco/gunnel_rc.odb
build/eco/inputs.sha: build/route/gunnel_rc.odb FORCE
	$(call stamp,build/route/gunnel_rc.odb flow/eco.tcl flow/eco_edits.tcl flow/eco_extract.tcl flow/rc.tcl $(LIBERTY) constraints/func.sdc constraints/shift.sdc)
build/eco/gunnel_rc.odb: build/eco/inputs.sha
	rm -f $@ build/eco/*.odb
	ln -s ../route/gunnel_rc.odb build/eco/route.odb
	$(call eco_extract,route,slow)
	$(call eco_pass,route,slow,slow_1,1)
	$(call eco_extract,slow_1,slow)
	$(call eco_extract,slow_1,fast)
	$(call eco_pass,slow_1,fast,fast_1,0)
	$(call eco_extract,fast_1,fast)
	$(call eco_extract,fast_1,slow)
	$(call eco_pass,fast_1,slow,slow_2,0,size)
	$(call eco_extract,slow_2,slow)
	$(call eco_extract,slow_2,fast)
	$(call eco_pass,slow_2,fast,fast_2,0,hold)
	$(call eco_extract,fast_2,fast)
	$(call eco_extract,fast_2,slow)
	$(call eco_pass,fast_2,slow,slow_3,0,stages)
	$(call eco_extract,slow_3,slow)
	$(call eco_extract,slow_3,fast)
	$(call eco_pass,slow_3,slow,slow_4,0,stages)
	$(call eco_extract,slow_4,slow)
	$(call eco_extract,slow_4,fast)
	cp build/eco/slow_4.odb $@

# the database, DEF and netlists that sign-off and the GDS read
final: build/final/gunnel_rc.odb
build/final/inputs.sha: build/eco/gunnel_rc.odb FORCE
	$(call stamp,build/eco/gunnel_rc.odb flow/final.tcl)
build/final/gunnel_rc.odb: build/final/inputs.sha
	rm -f $@
	$(OPENROAD) -log build/final/log.txt flow/final.tcl
build/final/gunnel_rc.def build/final/gunnel_rc.v: build/final/gunnel_rc.odb ;

# final layout: the kit's cell layouts, the seal ring and fill
gds: build/final/gunnel_rc.gds
build/final/gds.sha: build/final/gunnel_rc.def FORCE
	$(call stamp,build/final/gunnel_rc.def flow/gds.py)
build/final/gunnel_rc.gds: build/final/gds.sha
	rm -f $@
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r flow/gds.py -rd def_file=build/final/gunnel_rc.def -rd gds_file=$@

# hand-off views: abstract, timing models and parasitics for each corner, netlist and constraints
views: build/views/gunnel_rc.lef
build/views/inputs.sha: build/final/gunnel_rc.odb FORCE
	$(call stamp,build/final/gunnel_rc.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc)
build/views/gunnel_rc.lef: build/views/inputs.sha
	for corner in slow fast typ; do \
		CORNER=$$corner $(OPENROAD) -log build/views/$$corner.log flow/views.tcl || exit 1; \
	done
	cp constraints/shift.sdc build/views/gunnel_rc_shift.sdc

# sign-off: the command's whole run on the final build, then the project's own checks, which all run
signoff: build/final/gunnel_rc.odb build/final/gunnel_rc.gds build/views/gunnel_rc.lef
	status=0; \
	signoff run signoff/gunnel_rc.toml -j $(THREADS) || status=1; \
	$(MAKE) -k own-checks POWER_TARGETS=build/signoff/gunnel_rc/power_targets.txt || status=1; \
	exit $$status

own-checks: scan-shift reset-x clock-report power-targets pad-order latency-check

# the pad table and the scan map, generated from the final database, and the pad order held to the
# specification's pin orders
docs: doc/pad_table.rst doc/scan_map.rst
doc/pad_table.rst: build/final/gunnel_rc.odb runs/power_targets.txt scripts/pad_table.py
	openroad -python -no_splash -exit scripts/pad_table.py
doc/scan_map.rst: build/final/gunnel_rc.odb scripts/scan_map.py
	$(MAKE) scan-shift
	openroad -python -no_splash -exit scripts/scan_map.py

pad-order:
	python3 -B scripts/check_pad_order.py

# hand-off figures from the final sign-off run: the drop with each core supply pad lost in turn, a map
# of each rail's drop, and the output pads' delay at the board load
pad-loss: build/final/gunnel_rc.odb
	openroad -python -no_splash -exit -threads 4 scripts/pad_loss.py runs/pad_loss.txt

ir-map:
	python3 -B scripts/ir_map.py

pad-drive:
	python3 -B scripts/pad_drive.py runs/pad_drive.txt

# the power grid's result tables, from the sign-off run's power targets and pad loss
doc/power_grid_results.rst: runs/power_targets.txt runs/pad_loss.txt runs/ir_places.txt scripts/power_grid_results.py
	python3 -B scripts/power_grid_results.py --out $@ --run "$(RUN)"

# each SRAM's and lane's share of the workload, from the simulation that the power check annotates
workload-activity:
	python3 -B scripts/workload_activity.py --out runs/workload_activity.txt --run "$(RUN)"

# the clock network's power by part, its gating and the core tree, from a build's sign-off power table
# and final database
CLOCK_POWER ?= runs/clock_power.rst
clock-power:
	openroad -python -no_splash -exit -threads 4 scripts/clock_power.py --build $(BUILD) --out $(CLOCK_POWER) --run "$(RUN)"

handoff: views docs pad-loss ir-map pad-drive workload-activity
	$(MAKE) doc/power_grid_results.rst

# the kit's antenna deck with a diode counted only on a gate's own net, on the final GDS; it takes over twenty minutes, and a ratio up to 220 may stand;
# a relative report path counts from the GDS's folder, where the deck could not write it, so the path
# is absolute
FINAL ?= build/final
antenna-strict: $(FINAL)/gunnel_rc.gds
	deck=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks; \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$$deck'|" $$deck/antenna.drc > $(FINAL)/antenna_strict.drc
	klayout -b -r $(FINAL)/antenna_strict.drc -rd input=$(FINAL)/gunnel_rc.gds -rd topcell=gunnel_rc \
		-rd report=$(abspath $(FINAL)/antenna_strict.lyrdb) > $(FINAL)/antenna_strict.log
	python3 -B scripts/antenna_strict.py $(FINAL)/antenna_strict.lyrdb runs/antenna_strict.txt --run "$(RUN)"

scan-shift: build/final/gunnel_rc.v
	python3 -B scripts/scan_shift.py --netlist build/final/gunnel_rc.v --work build/scan_shift

reset-x:
	python3 -B scripts/reset_x.py --work build/reset_x

# one session per corner, on sign-off's own parasitics
clock-report: build/final/gunnel_rc.odb
	status=0; \
	for corner in slow fast; do \
		CLOCK_CORNER=$$corner CLOCK_DATABASE=build/final/gunnel_rc.odb $(OPENROAD) -log build/final/clock_$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# drop, current density and pad currents at 1.25 times the workload's power, from sign-off's grid analysis
POWER_TARGETS ?= runs/power_targets.txt
power-targets: build/final/gunnel_rc.odb
	openroad -python -no_splash -exit -threads 4 scripts/power_targets.py $(POWER_TARGETS)

# pictures of the placed and the routed die, and of the core clock tree
image: runs/placed.png runs/routed.png runs/clock_tree.png runs/clock_trunk.png
runs/clock_tree.png: build/final/gunnel_rc.odb scripts/clock_image.py scripts/ir_map.py
	openroad -python -no_splash -exit scripts/clock_image.py --odb build/final/gunnel_rc.odb --out $@
runs/clock_trunk.png: build/final/gunnel_rc.odb scripts/clock_image.py scripts/ir_map.py
	openroad -python -no_splash -exit scripts/clock_image.py --trunk --odb build/final/gunnel_rc.odb --out $@
runs/placed.png: build/place/gunnel_rc.odb scripts/layout_image.py
	$(OPENROAD) -log build/place/def.log scripts/write_def.tcl
	klayout -zz -r scripts/layout_image.py -rd def_file=build/place/gunnel_rc.def -rd image=$@
runs/routed.png: build/final/gunnel_rc.def scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def_file=build/final/gunnel_rc.def -rd image=$@

# trial global route of the placed design, for its overflow
congestion: build/place/gunnel_rc.odb
	$(OPENROAD) -log build/place/congestion.log scripts/congestion.tcl

check: build/place/gunnel_rc.odb
	$(OPENROAD) -log build/place/check.log scripts/check_floorplan.tcl

early: build/place/gunnel_rc.odb
	signoff run signoff/gunnel_rc.toml --early build/place/gunnel_rc.odb -j $(THREADS)

# threshold latency of every precinct in the bench's workload and case runs, and in a case of precincts
# without code-blocks that only this check plays, counted by a probe bound into the bench; at most 8 cycles
latency-check:
	python3 -B scripts/latency_check.py --design design.json --work build/latency_check --report runs/latency_check.txt

# the reference model's own tests, and the bench's cases written again from it
model-test:
	python3 tests/model/test_model.py

cases:
	python3 model/make_cases.py

# sources: lock, design.json, the bench on the RTL, coverage and mutants
sources:
	signoff run signoff/gunnel_rc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/sources

# what CI runs: the sources, the flow through placement with its checks, and the early sign-off run
ci: model-test sources place check pad-order
	signoff run signoff/gunnel_rc.toml --early build/place/gunnel_rc.odb -j $(THREADS) --out build/signoff/early

clean:
	rm -rf build/synth build/scan build/floorplan build/pdn build/place build/cts build/groute build/route build/eco build/final

FORCE:

.DELETE_ON_ERROR:
