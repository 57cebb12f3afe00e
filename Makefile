# BLOCK SETTINGS
# What a block sets, beside its RTL (design.json), its constraints and the
# floorplan scripts flow/floorplan.tcl, flow/macros.tcl and flow/pins.tcl.
DESIGN ?= me_transform
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CLOCK_PERIOD_PS = 8474
FLOW_SDC = constraints/me_transform_flow.sdc
SDC_FILES = constraints/me_transform.sdc constraints/me_transform_flow.sdc \
  constraints/me_transform_func.sdc constraints/me_transform_shift.sdc

# TOOLS AND FOLDERS
BUILD ?= build/$(DESIGN)
SETUP ?= build/setup
# Every stage's hash takes the thread count, since results repeat only at a
# fixed count, so a target run with another count rebuilds from floorplan.
NUM_THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

DESIGN_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_area.script

STAGE_ENV = DESIGN=$(DESIGN) RESULTS=$(BUILD) SETUP_DIR=$(SETUP) SDC=$(FLOW_SDC) MACROS="$(MACROS)"
RUN_OPENROAD = $(STAGE_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_THREADS)

SETUP_FILES = $(SETUP)/sg13g2_tech.lef $(SETUP)/tracks.tcl $(SETUP)/dont_use.txt \
  $(SETUP)/clock_cells.txt $(SETUP)/logic_cells.txt $(SETUP)/layer_rc.tcl $(SETUP)/layer_rc_global_route.tcl \
  $(foreach corner,slow fast,$(SETUP)/layer_rc_$(corner).tcl $(SETUP)/layer_rc_global_route_$(corner).tcl)
VIEW_INPUTS = flow/read_views.tcl $(SETUP_FILES)

# A stage reruns when the content of its inputs, or a setting it takes, changes.
# Its .sha file keeps its date while the hash holds, so make skips the stage.
define content_hash
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: setup synth floorplan pdn global_place place image ci-flow ci check-setup check-setup-fails \
  check-floorplan check-floorplan-fails cts global_route route eco final gds final-image check-clock check-clock-fails \
  views power-sources signoff check-antennas check-antennas-fails hold-buffers release-record full-picture routed-context clean FORCE

setup: $(SETUP)/check.txt
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
global_route: $(BUILD)/7_grt.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# SETUP
$(SETUP)/setup.sha: FORCE
	$(call content_hash,flow/setup/*.py,$(PDK_ROOT))

$(SETUP_FILES) &: $(SETUP)/setup.sha
	cd flow/setup && $(PYTHON) make_tech.py $(abspath $(SETUP))
	cd flow/setup && $(PYTHON) make_cell_lists.py $(abspath $(SETUP))
	cd flow/setup && $(PYTHON) make_layer_rc.py $(abspath $(SETUP))

$(SETUP)/check.txt: $(SETUP_FILES)
	cd flow/setup && $(PYTHON) check_setup.py $(abspath $(SETUP)) > $(abspath $@)

check-setup: $(SETUP)/check.txt
	cat $<

# The loosened set-up must fail, or the check proves nothing.
check-setup-fails: $(SETUP_FILES)
	rm -rf build/setup_loosened
	cp -r tests/cases/setup_loosened build/setup_loosened
	sed 's/^\(  WIDTH\s*\)0\.20 ;/\10.18 ;/' $(SETUP)/sg13g2_tech.lef > build/setup_loosened/sg13g2_tech.lef
	cd flow/setup && ! $(PYTHON) check_setup.py $(abspath build/setup_loosened) > $(abspath build/setup_loosened/check.txt)
	grep -q 'FAIL dont_use.txt frees sg13g2_lgcp_1' build/setup_loosened/check.txt
	grep -q 'FAIL Metal2 WIDTH is 0.18' build/setup_loosened/check.txt

# SYNTHESIS
$(BUILD)/1_synth.sha: FORCE | $(SETUP_FILES)
	$(call content_hash,$(DESIGN_FILES) flow/synth.tcl $(SETUP)/dont_use.txt $(ABC_SCRIPT),$(DESIGN_FILES) $(ABC_SCRIPT) $(CLOCK_PERIOD_PS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha
	STAGE_DIR=$(BUILD) SETUP_DIR=$(SETUP) DESIGN=$(DESIGN) DESIGN_FILES="$(DESIGN_FILES)" MACROS="$(MACROS)" \
	  ABC_SCRIPT=$(ABC_SCRIPT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(YOSYS) -q -l $(BUILD)/1_synth.log -c flow/synth.tcl

# FLOORPLAN, MACROS, PINS AND SCAN REPLACEMENT
$(BUILD)/2_floorplan.sha: FORCE | $(BUILD)/1_synth.v
	$(call content_hash,$(BUILD)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(VIEW_INPUTS) $(SDC_FILES),$(NUM_THREADS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha
	$(RUN_OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

# POWER GRID
$(BUILD)/3_pdn.sha: FORCE | $(BUILD)/2_floorplan.odb
	$(call content_hash,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(VIEW_INPUTS),$(NUM_THREADS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha
	$(RUN_OPENROAD) -log $(BUILD)/3_pdn.log flow/pdn.tcl

# GLOBAL PLACEMENT AND SCAN STITCHING
$(BUILD)/4_gpl.sha: FORCE | $(BUILD)/3_pdn.odb
	$(call content_hash,$(BUILD)/3_pdn.odb flow/global_place.tcl flow/scan_chains.tcl $(VIEW_INPUTS) $(SDC_FILES),$(NUM_THREADS))

$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.sha
	$(RUN_OPENROAD) -log $(BUILD)/4_gpl.log flow/global_place.tcl

# DETAILED PLACEMENT WITH REPAIR
$(BUILD)/5_place.sha: FORCE | $(BUILD)/4_gpl.odb
	$(call content_hash,$(BUILD)/4_gpl.odb flow/place.tcl flow/clock_gates.tcl flow/macro_diodes.tcl $(VIEW_INPUTS) $(SDC_FILES),$(NUM_THREADS))

$(BUILD)/5_place.odb: $(BUILD)/5_place.sha
	$(RUN_OPENROAD) -log $(BUILD)/5_place.log flow/place.tcl

# CLOCK TREE WITH REPAIR
$(BUILD)/6_cts.sha: FORCE | $(BUILD)/5_place.odb
	$(call content_hash,$(BUILD)/5_place.odb flow/cts.tcl flow/scan_order.tcl flow/routing_layers.tcl $(VIEW_INPUTS) $(SDC_FILES),$(NUM_THREADS))

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.sha
	$(RUN_OPENROAD) -log $(BUILD)/6_cts.log flow/cts.tcl

# GLOBAL ROUTE WITH REPAIR AND ANTENNAS
$(BUILD)/7_grt.sha: FORCE | $(BUILD)/6_cts.odb
	$(call content_hash,$(BUILD)/6_cts.odb flow/global_route.tcl flow/global_route_leaves.tcl flow/clock_leaves.tcl flow/routing_layers.tcl flow/macro_diodes.tcl $(VIEW_INPUTS) $(SDC_FILES),$(NUM_THREADS))

$(BUILD)/7_grt.odb: $(BUILD)/7_grt.sha
	$(RUN_OPENROAD) -log $(BUILD)/7_grt_leaves.log flow/global_route_leaves.tcl
	$(RUN_OPENROAD) -log $(BUILD)/7_grt.log flow/global_route.tcl

# DETAILED ROUTE
$(BUILD)/8_route.sha: FORCE | $(BUILD)/7_grt.odb
	$(call content_hash,$(BUILD)/7_grt.odb flow/route.tcl $(VIEW_INPUTS) $(SDC_FILES),$(NUM_THREADS))

$(BUILD)/8_route.odb: $(BUILD)/8_route.sha
	$(RUN_OPENROAD) -log $(BUILD)/8_route.log flow/route.tcl

# ECO ON THE ROUTED DATABASE
$(BUILD)/9_eco.sha: FORCE | $(BUILD)/8_route.odb
	$(call content_hash,$(BUILD)/8_route.odb flow/extract.tcl flow/eco.tcl flow/eco_antennas.tcl flow/eco_extract.tcl flow/wires.tcl flow/macro_diodes.tcl flow/clock_leaves.tcl $(VIEW_INPUTS) $(SDC_FILES),$(NUM_THREADS))

# A second ECO pass runs only where the first copied a clock leaf. It
# repairs on the extraction of the first, in which the copy has its wires.
$(BUILD)/9_eco.odb: $(BUILD)/9_eco.sha
	EXTRACT_STAGE=8_route $(RUN_OPENROAD) -log $(BUILD)/8_route_extract.log flow/extract.tcl
	for pass in first second; do \
	  input=$$( [ $$pass = first ] && echo 8_route || echo 9_eco_first ); \
	  suffix=$$( [ $$pass = first ] && echo _first ); \
	  ECO_INPUT=$$input $(RUN_OPENROAD) -log $(BUILD)/9_eco$$suffix.log flow/eco.tcl || exit 1; \
	  cp $(BUILD)/9_eco_local.odb $(BUILD)/9_eco_antennas.odb; \
	  for round in 1 2 3; do \
	    $(RUN_OPENROAD) -log $(BUILD)/9_eco_antennas$${suffix}_$$round.log flow/eco_antennas.tcl || exit 1; \
	    if grep -q '^ECO antennas: none' $(BUILD)/9_eco_antennas$${suffix}_$$round.log; then break; fi; \
	  done; \
	  $(RUN_OPENROAD) -log $(BUILD)/9_eco_extract$$suffix.log flow/eco_extract.tcl || exit 1; \
	  if [ $$pass = first ]; then \
	    if grep -q '^ECO clock leaf copies: 0$$' $(BUILD)/9_eco_first.log; then break; fi; \
	    for file in .odb .spef _slow.spef _fast.spef; do cp $(BUILD)/9_eco$$file $(BUILD)/9_eco_first$$file; done; \
	  fi; \
	done

# FILL AND FINAL DATABASE
$(BUILD)/6_final.sha: FORCE | $(BUILD)/9_eco.odb
	$(call content_hash,$(BUILD)/9_eco.odb flow/final.tcl $(VIEW_INPUTS),$(NUM_THREADS))

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/6_final.sha
	$(RUN_OPENROAD) -log $(BUILD)/6_final.log flow/final.tcl

# GDS
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS = $(abspath $(SETUP)/sg13g2_tech.lef) $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

$(BUILD)/6_final.gds.sha: FORCE | $(BUILD)/6_final.def
	$(call content_hash,$(BUILD)/6_final.def flow/stream_gds.py $(SETUP)/sg13g2_tech.lef,$(PDK_ROOT))

$(BUILD)/6_final.gds: $(BUILD)/6_final.gds.sha
	rm -f $@
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(BUILD)/6_final.def -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd map_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  -rd gds_file=$@ -r flow/stream_gds.py > $(BUILD)/6_final_gds.log 2>&1

# CHECKS
# The SDC must match every object it names and leave no endpoint unconstrained.
# STA-1010 only notes that the two asynchronous clocks share no period.
$(BUILD)/ci_checks.txt: $(BUILD)/4_gpl.odb flow/ci_checks.tcl $(SDC_FILES)
	$(RUN_OPENROAD) -log $(BUILD)/ci_checks.log flow/ci_checks.tcl
	! grep -E '^\[(WARNING|ERROR) (STA|ORD|ODB)-[0-9]+\]' $(BUILD)/ci_checks.log | grep -v 'STA-1010'
	grep -q '^CI CHECKS PASS' $(BUILD)/ci_checks.log
	cp $(BUILD)/ci_checks.log $@

check-floorplan: $(BUILD)/4_gpl.odb
	$(STAGE_ENV) $(OPENROAD) -no_init -exit -python scripts/check_floorplan.py $(BUILD)/4_gpl.odb

# A macro moved out of its row and turned, and a die grown past the frozen
# outline, must fail the check.
check-floorplan-fails: $(BUILD)/4_gpl.odb
	$(STAGE_ENV) $(OPENROAD) -no_init -exit -python tests/cases/floorplan_broken.py $(BUILD)/4_gpl.odb build/floorplan_broken.odb
	! $(STAGE_ENV) $(OPENROAD) -no_init -exit -python scripts/check_floorplan.py build/floorplan_broken.odb \
	  $(BUILD)/2_floorplan.odb > build/floorplan_broken.txt
	grep -q 'FAIL u_win1.u_macro is turned to R90' build/floorplan_broken.txt
	grep -q 'FAIL die is 2370.72 x 1580.04 um, not the frozen' build/floorplan_broken.txt

# The specification limits core_clk skew and insertion delay at every corner, SRAM
# clock pins included. The routed design is judged on the parasitics that a
# sign-off run extracted, and the check fails without them. An SRAM clocked
# from the port must fail the check. That case is a clock-tree database with
# no extraction, so it asks for estimated parasitics.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
CLOCK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

check-clock: $(BUILD)/6_final.odb
	$(STAGE_ENV) $(OPENROAD) -no_init -exit -python scripts/clock_report.py $(BUILD)/6_final.odb $(CLOCK_SPEF)

check-clock-fails: $(BUILD)/6_cts.odb
	$(STAGE_ENV) $(OPENROAD) -no_init -exit -python tests/cases/clock_bypass.py $(BUILD)/6_cts.odb build/clock_bypass.odb
	! $(STAGE_ENV) $(OPENROAD) -no_init -exit -python scripts/clock_report.py build/clock_bypass.odb --estimate > build/clock_bypass.txt
	grep -q 'FAIL core_clk skew .* at the fast corner, from u_win0.u_macro/A_CLK' build/clock_bypass.txt

ci-flow: setup check-setup-fails $(BUILD)/ci_checks.txt check-floorplan check-floorplan-fails

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/ci
	$(MAKE) ci-flow
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_gpl.odb

# LAYOUT PICTURE
image: $(BUILD)/5_place.png

$(BUILD)/5_place.png: $(BUILD)/5_place.odb scripts/layout_boxes.py scripts/layout_image.py
	$(OPENROAD) -no_init -exit -python scripts/layout_boxes.py $(BUILD)/5_place.odb $(BUILD)/5_place.boxes
	klayout -zz -rd boxes_file=$(BUILD)/5_place.boxes -rd image_file=$@ -r scripts/layout_image.py

final-image: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.gds scripts/layout_image.py
	klayout -zz -rd gds_file=$< -rd layer_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  -rd image_file=$@ -r scripts/layout_image.py

# OWN CHECKS ON THE FINAL DATABASE
check-gating: $(BUILD)/6_final.odb
	$(OPENROAD) -no_init -exit -python scripts/check_gating.py $<

check-gating-fails: $(BUILD)/5_place.odb
	$(OPENROAD) -no_init -exit -python tests/cases/gating_bypassed.py $< build/gating_bypassed.odb
	! $(OPENROAD) -no_init -exit -python scripts/check_gating.py build/gating_bypassed.odb

check-cells: $(BUILD)/6_final.odb
	$(OPENROAD) -no_init -exit -python scripts/check_cell_lists.py $< $(SETUP)

check-cells-fails: $(BUILD)/5_place.odb
	$(OPENROAD) -no_init -exit -python tests/cases/cell_list_breach.py $< build/cells_breach.odb
	! $(OPENROAD) -no_init -exit -python scripts/check_cell_lists.py build/cells_breach.odb $(SETUP)

check-scan: $(BUILD)/6_final.odb
	scripts/scan_flush.sh $<

check-xcheck:
	tests/xcheck/run.sh

check-xcheck-fails:
	! tests/xcheck/run.sh +no_reset

# The final database has no parasitics of its own, so the check reads the
# typical-corner SPEF of a sign-off run and fails without it.
IDLE_POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef

check-idle-power: $(BUILD)/6_final.odb
	scripts/idle_power.sh $< $(IDLE_POWER_SPEF)

# A named SPEF that does not exist must fail the check before it builds.
check-idle-power-fails: $(BUILD)/6_final.odb
	! IDLE_POWER_DIR=build/idle_power_missing scripts/idle_power.sh $< build/missing/typ.spef > build/idle_power_missing.txt
	grep -q 'IDLE POWER FAIL build/missing/typ.spef not found' build/idle_power_missing.txt

check-rc: $(BUILD)/6_final.odb $(BUILD)/7_grt.odb
	$(STAGE_ENV) $(OPENROAD) -no_init -exit -python scripts/rc_correlation.py

# Metal3 taken 20% over its generated value must fail the layer target.
check-rc-fails: $(BUILD)/6_final.odb $(BUILD)/7_grt.odb
	$(PYTHON) tests/cases/layer_rc_scaled.py $(SETUP)/layer_rc.tcl Metal3 1.2 build/rc_scaled/layer_rc.tcl
	! LAYER_RC=build/rc_scaled/layer_rc.tcl REPORT=build/rc_scaled/rc_correlation.rpt \
	  $(STAGE_ENV) $(OPENROAD) -no_init -exit -python scripts/rc_correlation.py
	grep -q '^FAIL Metal3' build/rc_scaled/rc_correlation.rpt

# The routed context that make_layer_rc.py holds, measured on this build.
routed-context: $(BUILD)/6_final.odb
	$(STAGE_ENV) $(OPENROAD) -no_init -exit -python scripts/routed_context.py

check-margins: $(BUILD)/6_final.odb
	$(STAGE_ENV) $(PYTHON) scripts/stage_margins.py

# A clock-tree margin of zero must fail, since every run derives at least the guard.
check-margins-fails: $(BUILD)/6_final.odb
	$(PYTHON) tests/cases/margins_tightened.py doc/stage_margins.csv "clock tree" build/margins_tightened/stage_margins.csv
	! MARGINS=build/margins_tightened/stage_margins.csv REPORT=build/margins_tightened/stage_margins.rpt \
	  $(STAGE_ENV) $(PYTHON) scripts/stage_margins.py
	grep -q '^FAIL .*clock tree margin' build/margins_tightened/stage_margins.rpt

# ANTENNAS ON THE GDS
# check_antennas, and the sign-off command with it, see an SRAM only through
# its LEF, and the kit's deck passes a gate whose driver joins it only on a
# higher metal. The GDS is checked with a stricter copy of the kit's deck,
# written at run time. It takes over half an hour.
check-antennas: $(BUILD)/6_final.gds
	scripts/antenna_gds.sh $< $(DESIGN) build/antenna/$(DESIGN)

# A gate on 300 um of Metal2 whose driver joins only on Metal3 must fail.
check-antennas-fails:
	mkdir -p build/antenna_case
	klayout -zz -rd cells_gds=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds -rd out_gds=build/antenna_case/case.gds \
	  -r tests/cases/antenna_long_wire.py
	! scripts/antenna_gds.sh build/antenna_case/case.gds antenna_case build/antenna_case/run > build/antenna_case/report.txt
	grep -q '^ANTENNA FAIL Ant.b_Metal2 ratio 311 in antenna_case' build/antenna_case/report.txt

OWN_CHECKS = check-gating check-gating-fails check-cells check-cells-fails check-scan check-xcheck \
  check-xcheck-fails check-clock check-clock-fails check-idle-power check-idle-power-fails check-rc check-rc-fails check-margins check-margins-fails \
  check-views check-views-fails check-antennas check-antennas-fails

# SIGN-OFF
# The command runs first, so that the clock and idle-power checks read its
# parasitics. Every own check runs even when the command or an earlier check
# fails, and the target fails at the end if any of them failed.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_THREADS)

signoff: $(BUILD)/6_final.gds
	status=0; signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=$$?; \
	  $(MAKE) -k $(OWN_CHECKS) || status=1; \
	  exit $$status

# HOLD BUFFERS BY ENDPOINT CLASS
# Count, area and power of the hold buffers by the endpoint of the worst
# hold path through each, at the fast corner, read with the activity of the
# idle-power check and the parasitics of the sign-off run.
hold-buffers: $(BUILD)/6_final.odb
	DESIGN=$(DESIGN) RESULTS=$(BUILD) SETUP_DIR=$(SETUP) SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  FAST_SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  FULL_ACTIVITY=build/idle_power/$(DESIGN)-6_final/full.saif IDLE_ACTIVITY=build/idle_power/$(DESIGN)-6_final/idle.saif \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) scripts/hold_buffers.tcl > $(BUILD)/hold_buffers.rpt; \
	  status=$$?; cat $(BUILD)/hold_buffers.rpt; exit $$status

# RELEASE RECORD
# Written from what the build folder holds, so nothing is rebuilt first.
release-record:
	RESULTS=$(BUILD) VIEWS=$(VIEWS) scripts/release_record.sh

# IR FEED POINTS
# Where the chip's TopMetal2 straps cross the block's TopMetal1 straps. The
# file is committed, since the grid is fixed with the floorplan.
power-sources: $(BUILD)/3_pdn.odb scripts/power_sources.py
	$(STAGE_ENV) $(OPENROAD) -no_init -exit -python scripts/power_sources.py $< signoff/$(DESIGN).power.toml

# HAND-OFF VIEWS
# Each timing model is written in a session of its own, with one corner
# loaded and that corner's SPEF. VIEW_ODB may name another database, which
# make then takes as it stands. The session also writes the OCV shift of
# each input check, and add_model_ocv.py adds the shifts to the model's
# nominal setup and hold values.
VIEWS ?= build/views
VIEW_ODB ?= $(BUILD)/6_final.odb
VIEW_PARASITICS = $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
VIEW_MODELS = $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_PARASITICS) \
  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEW_MODELS)
RUN_VIEW = $(STAGE_ENV) VIEWS=$(VIEWS) VIEW_ODB=$(VIEW_ODB) $(OPENROAD) -no_init -exit -threads $(NUM_THREADS)

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_PARASITICS) &: $(VIEW_ODB) flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=abstract CORNERS=slow $(RUN_VIEW) -log $(VIEWS)/abstract.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_PARASITICS) $(SDC_FILES) flow/views.tcl
	VIEW=$* CORNERS="slow fast" $(RUN_VIEW) -log $(VIEWS)/$*_sdc.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(SDC_FILES) flow/views.tcl scripts/add_model_ocv.py
	VIEW=$* CORNERS=$* $(RUN_VIEW) -log $(VIEWS)/$*_lib.log flow/views.tcl
	$(PYTHON) scripts/add_model_ocv.py $(VIEWS)/ocv/$(DESIGN)_$*_nominal.lib $(VIEWS)/ocv/$(DESIGN)_$*_shifts.txt $@

# VIEW CHECK
# The abstract against the database, and each corner's model against the
# flat block at that corner.
.PHONY: check-views check-views-fails
CHECK_VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(VIEW_PARASITICS) $(VIEWS)/$(DESIGN)_func.sdc $(VIEW_MODELS)

check-views: $(CHECK_VIEW_FILES) $(VIEW_ODB)
	$(STAGE_ENV) VIEWS=$(VIEWS) VIEW_ODB=$(VIEW_ODB) NUM_THREADS=$(NUM_THREADS) \
	  $(OPENROAD) -no_init -exit -python scripts/check_views.py

# cmd_valid moved to the west edge of the LEF must fail the check, and so
# must a slow model with coef_valid's clock-to-output raised by a fifth and
# cmd_valid's setup values lowered by 0.1 ns.
VIEWS_BROKEN = build/views_broken

check-views-fails: $(CHECK_VIEW_FILES) $(VIEW_ODB)
	$(PYTHON) tests/cases/views_broken.py $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS_BROKEN)
	! LEF=$(VIEWS_BROKEN)/$(DESIGN).lef SLOW_LIB=$(VIEWS_BROKEN)/$(DESIGN)_slow.lib CORNERS=slow \
	  REPORT=$(VIEWS_BROKEN)/check_views.rpt $(STAGE_ENV) VIEWS=$(VIEWS) VIEW_ODB=$(VIEW_ODB) NUM_THREADS=$(NUM_THREADS) \
	  $(OPENROAD) -no_init -exit -python scripts/check_views.py > /dev/null
	grep -q '^FAIL pin cmd_valid is on the west edge in the LEF, east in the database' $(VIEWS_BROKEN)/check_views.rpt
	grep -q '^FAIL coef_valid clock-to-output at slow is .* ns in the model' $(VIEWS_BROKEN)/check_views.rpt
	grep -q '^FAIL cmd_valid setup slack at slow is .* ns in the model' $(VIEWS_BROKEN)/check_views.rpt

# FULL PICTURE
# One 720x576 B picture with two references and a low-delay P picture of
# three 45-macroblock rows, through the RTL against the model, outside CI.
# The bench is built for 45 x 36 macroblocks and reads these cases from the
# build folder, where they are generated.
FULL_PICTURE = build/full_picture
FULL_PICTURE_RUNS = full_picture full_lowdelay

# The low-delay case is a live source at 25 frames/s: the MACROBLOCK packets
# of each row come one row time (45 x 2,913 cycles) after those of the row
# before.
FULL_PICTURE_ARGS_full_lowdelay = +row_cycles=131085
FULL_PICTURE_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FULL_PICTURE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FULL_PICTURE_MODELS = tests/scan/sg13g2_slgcp_1.v $(FULL_PICTURE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(FULL_PICTURE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(foreach macro,$(MACROS),$(FULL_PICTURE_SRAM)/$(macro).v)

full-picture:
	@mkdir -p $(FULL_PICTURE)
	$(PYTHON) -m model.gen_cases --out $(FULL_PICTURE)/cases $(FULL_PICTURE_RUNS)
	verilator --binary --timing -O3 -j $(NUM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  -GWIDTH_LIMIT=45 -GHEIGHT_LIMIT=36 -GCOEF_LIMIT=419580 -GRECON_LIMIT=103680 \
	  --top-module me_transform_tb --Mdir $(FULL_PICTURE)/obj -o bench \
	  $(FULL_PICTURE_MODELS) $(DESIGN_FILES) $(FULL_PICTURE_BENCH) > $(FULL_PICTURE)/build.log 2>&1 \
	  || { tail -20 $(FULL_PICTURE)/build.log; exit 1; }
	$(foreach run,$(FULL_PICTURE_RUNS),$(FULL_PICTURE)/obj/bench +test=$(run) $(FULL_PICTURE_ARGS_$(run)) \
	  +cases=$(FULL_PICTURE)/cases > $(FULL_PICTURE)/$(run).log 2>&1 &) wait
	@status=0; for run in $(FULL_PICTURE_RUNS); do \
	  echo "$$run:"; grep -E '^(test|core_clk|checked|picture|latency|FIGURE|BENCH|- Verilator: \$$finish)' $(FULL_PICTURE)/$$run.log; \
	  grep -q '^BENCH PASS' $(FULL_PICTURE)/$$run.log && ! grep -q '^BENCH FAIL' $(FULL_PICTURE)/$$run.log || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD) $(SETUP)

FORCE:
