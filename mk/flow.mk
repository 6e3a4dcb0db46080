# Physical flow of dq_engine and dq_quant through placement, with ORFS on ASAP7

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

ENGINE_SDC ?= constraints/dq_engine_func.sdc
TOP_SDC ?= constraints/dq_quant_func.sdc

# Extra ORFS variables for both levels, for trials only (say SYNTH_ARGS=...).
FLOW_ARGS ?=

# The platform overwrites DONT_USE_CELLS in its own file, so it is set here.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ENGINE_DIR := $(BUILD)/dq_engine
TOP_DIR := $(BUILD)/dq_quant
ENGINE_RESULTS := $(ENGINE_DIR)/results/asap7/dq_engine/base
TOP_RESULTS := $(TOP_DIR)/results/asap7/dq_quant/base
VIEWS_PLACED := $(ENGINE_DIR)/views-placed
VIEWS_FINAL := $(ENGINE_DIR)/views
# The final engine's views as committed. The top is built on them, so that its
# build runs beside the engine's and need not wait for it. A build of the engine
# writes its own in $(VIEWS_FINAL), and check-engine-views fails unless they
# equal the committed ones byte for byte; engine-views-commit copies them over.
ENGINE_VIEWS_COMMITTED := views/dq_engine
ENGINE_VIEW_FILES := dq_engine.lef dq_engine_slow.lib dq_engine_typical.lib dq_engine_fast.lib \
	dq_engine_slow.mean dq_engine_fast.mean
# The top's tree may be built on other views, such as those of the globally
# routed engine (TOP_VIEWS=$(ENGINE_DIR)/views-grt) or of the engine just built
# (TOP_VIEWS=$(VIEWS_FINAL)). Sign-off reads the built final views whatever.
TOP_VIEWS ?= $(ENGINE_VIEWS_COMMITTED)
# The top reads the final engine's abstract from its floorplan on, since that
# abstract leaves the band outside the engine's core free on the layers above
# its pins but for the engine's own shapes there (flow/abstract_lef.tcl). CI,
# which does not route the engine, places the top on the placed engine's
# abstract, which obstructs every layer up to the die edge.
TOP_ENGINE_LEF ?= $(TOP_VIEWS)/dq_engine.lef

CELL_LEFS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# $(call orfs,LEVEL,SDC,VIEWS) runs the ORFS makefile for one level, the top on the
# engine views in VIEWS (those of the placed engine by default)
orfs = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(ROOT)/$(BUILD)/$(1) \
	SDC_FILE=$(abspath $(2)) \
	NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(filter dq_quant,$(1)),DQ_ENGINE_VIEWS=$(ROOT)/$(or $(3),$(VIEWS_PLACED)) DQ_ENGINE_LEF=$(ROOT)/$(TOP_ENGINE_LEF)) \
	$(FLOW_ARGS)

# Synthesis, floorplan and placement run on 4 threads whatever THREADS says, as in
# CI, so that a full build places exactly as CI does. Global placement took
# twice the CPU time on 8 threads as on 4 and finished no sooner.
PLACE_THREADS := 4
orfs_place = $(call orfs,$(1),$(2)) NUM_CORES=$(PLACE_THREADS)

# $(call stamp,LEVEL,SDC,STAGE,FILES,SKIP) rewrites a stage's manifest when its inputs change.
# The files that an SDC sources lie beside it and count as inputs too.
stamp = $(PYTHON) flow/stamp.py --stage $(3) --output $@ --input $(4) $(sdc_files) --skip $(5) $(level_skip) -- $(call orfs,$(1),$(2))
sdc_files = $(if $(filter-out synth,$(3)),$(wildcard $(dir $(2))$(1)_*))

# The engine's stages leave out the top's floorplan numbers, and floorplan.mk as a
# file, whose engine numbers they hold one by one, so that a change to the top's
# floorplan does not rebuild the engine.
ENGINE_STAMP_SKIP := DQ_FLOORPLAN DQ_TOP_* DQ_CONTEXT_CHANNEL DQ_TARGET_UTILIZATION DQ_ENGINE_VIEWS
level_skip = $(if $(filter dq_engine,$(1)),$(foreach name,$(ENGINE_STAMP_SKIP),'$(name)'))

need_sdc = @test -f $(1) || { echo "flow: no SDC at $(1)"; exit 1; }

.PHONY: synth-engine synth-top place-engine place-top views-engine \
	check-floorplan check-floorplan-broken check-final pictures floorplan-numbers FORCE

FORCE:

# ---------------------------------------------------------------- dq_engine

synth-engine: $(ENGINE_DIR)/synth.v ## synthesize dq_engine and count its cells by unit

$(ENGINE_DIR)/stamps/synth: FORCE
	$(call need_sdc,$(ENGINE_SDC))
	@$(call stamp,dq_engine,$(ENGINE_SDC),synth,,SDC_FILE ADDITIONAL_LEFS POST_SYNTH_TCL)

$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/stamps/synth
	rm -f $@
	$(call orfs_place,dq_engine,$(ENGINE_SDC)) do-yosys-canonicalize do-yosys
	$(PYTHON) flow/units.py $(ENGINE_RESULTS)/1_2_yosys.v dq_engine \
		--lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
		--json $(ENGINE_DIR)/units.json | tee $(ENGINE_DIR)/units.txt
	cp $(ENGINE_RESULTS)/1_2_yosys.v $@

$(ENGINE_DIR)/stamps/floorplan: $(ENGINE_DIR)/synth.v FORCE
	@$(call stamp,dq_engine,$(ENGINE_SDC),floorplan,$(ENGINE_DIR)/synth.v flow/scan_swap.tcl)

# The netlist is linked again from here on, so a new SDC does not resynthesize.
# It is linked without constraints, and the scan swap reads the SDC after it.
$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_DIR)/stamps/floorplan
	echo "# read after the scan swap" > $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call orfs_place,dq_engine,$(ENGINE_SDC)) do-1_synth do-floorplan

$(ENGINE_DIR)/stamps/place: $(ENGINE_RESULTS)/2_floorplan.odb FORCE
	@$(call stamp,dq_engine,$(ENGINE_SDC),place,$(ENGINE_DIR)/stamps/floorplan)

place-engine: $(ENGINE_DIR)/placed.odb ## place dq_engine through detailed placement, checked after global placement

$(ENGINE_DIR)/placed.odb: $(ENGINE_DIR)/stamps/place
	rm -f $@
	$(call orfs_place,dq_engine,$(ENGINE_SDC)) do-3_1_place_gp_skip_io do-3_2_place_iop \
		do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ENGINE_RESULTS)/3_place.odb $@

# The top is placed with ideal clocks on views of the placed engine, whose
# clock-tree paths are zeroed, and built from its clock tree on with views of
# the final engine. CI, which does not route the engine, needs only the first.
VIEW_CORNERS := lef slow typical fast

# $(call engine_views,FOLDER,DATABASE,SOURCE)
define engine_views
$(1)/stamp: $(2) FORCE
	mkdir -p $(1)
	sha256sum $(2) flow/write_views.tcl flow/abstract_lef.tcl flow/model_checks.tcl flow/model_margins.py flow/model_wires.py $$(wildcard $$(dir $$(ENGINE_SDC))dq_engine_*) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Each Liberty view is written in a session of its own: with several corners
# loaded, the fast view got the slow corner's clock-to-output. The sessions run
# side by side, and their output is printed in order once all have ended.
$(1)/dq_engine.lef: $(1)/stamp
	jobs=""; \
	for view in $$(VIEW_CORNERS); do \
		case $$$$view in lef) output=$(1)/dq_engine.lef ;; *) output=$(1)/dq_engine_$$$$view.lib ;; esac; \
		$$(call orfs,dq_engine,$$(ENGINE_SDC)) run RUN_SCRIPT=$$(ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$(3)_$$$$view CORNERS=$$$$([ $$$$view = lef ] && echo slow || echo $$$$view) \
			DQ_VIEW=$$$$view DQ_VIEW_DB=$$(ROOT)/$(2) DQ_VIEW_SOURCE=$(3) \
			DQ_VIEW_SDC=$$(abspath $$(ENGINE_SDC)) DQ_VIEW_OUTPUT=$$(ROOT)/$$$$output > $(1)/write_$$$$view.log 2>&1 & \
		jobs="$$$$jobs $$$$!"; \
	done; \
	status=0; \
	for job in $$$$jobs; do wait $$$$job || status=1; done; \
	for view in $$(VIEW_CORNERS); do cat $(1)/write_$$$$view.log; done; \
	exit $$$$status
endef

$(eval $(call engine_views,$(VIEWS_PLACED),$(ENGINE_DIR)/placed.odb,placed))
$(eval $(call engine_views,$(VIEWS_FINAL),$(ENGINE_DIR)/final.odb,final))
$(eval $(call engine_views,$(ENGINE_DIR)/views-grt,$(ENGINE_DIR)/grt.odb,grt))

.PHONY: views-engine-placed check-engine-views check-engine-views-broken engine-views-commit
views-engine-placed: $(VIEWS_PLACED)/dq_engine.lef ## abstract LEF and Liberty per corner of the placed engine
views-engine: $(VIEWS_FINAL)/dq_engine.lef ## abstract LEF and Liberty per corner of the final engine

VIEWS_MATCH = $(PYTHON) flow/views_match.py

check-engine-views: $(VIEWS_FINAL)/dq_engine.lef ## the final engine's views as built must equal those that the top is built on
	$(VIEWS_MATCH) $(VIEWS_FINAL) $(ENGINE_VIEWS_COMMITTED) $(ENGINE_VIEW_FILES)

# The broken copy changes one figure of the slow model.
check-engine-views-broken: $(VIEWS_FINAL)/dq_engine.lef ## the views check must fail on a committed copy with one changed figure
	rm -rf $(BUILD)/engine-views-broken
	cp -r $(ENGINE_VIEWS_COMMITTED) $(BUILD)/engine-views-broken
	sed -i '0,/values("/s/values("\([0-9]\)/values("9\1/' $(BUILD)/engine-views-broken/dq_engine_slow.lib
	@if cmp -s $(ENGINE_VIEWS_COMMITTED)/dq_engine_slow.lib $(BUILD)/engine-views-broken/dq_engine_slow.lib; then \
	  echo "check-engine-views-broken: the copy was not changed"; exit 1; fi
	@$(VIEWS_MATCH) $(VIEWS_FINAL) $(BUILD)/engine-views-broken $(ENGINE_VIEW_FILES); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-engine-views-broken: the check failed, as it must"; \
	else echo "check-engine-views-broken: expected a failure, got exit $$status"; exit 1; fi

engine-views-commit: $(VIEWS_FINAL)/dq_engine.lef ## copy the final engine's views as built to the committed ones, then build the top on them
	$(VIEWS_MATCH) $(VIEWS_FINAL) $(ENGINE_VIEWS_COMMITTED) $(ENGINE_VIEW_FILES) --commit

# ---------------------------------------------------------------- dq_quant

synth-top: $(TOP_DIR)/synth.v ## synthesize dq_quant with the engines as black boxes

# read by the clock-tree hooks only, so placement does not rerun for them
TOP_CTS_ONLY := DQ_ENGINE_CLOCK_MEAN

$(TOP_DIR)/stamps/synth: FORCE
	$(call need_sdc,$(TOP_SDC))
	@$(call stamp,dq_quant,$(TOP_SDC),synth,,SDC_FILE ADDITIONAL_LEFS POST_SYNTH_TCL)

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth
	rm -f $@
	$(call orfs_place,dq_quant,$(TOP_SDC)) do-yosys-canonicalize do-yosys
	$(PYTHON) flow/units.py $(TOP_RESULTS)/1_2_yosys.v dq_quant \
		--lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		--json $(TOP_DIR)/units.json | tee $(TOP_DIR)/units.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/synth.v $(VIEWS_PLACED)/dq_engine.lef $(TOP_ENGINE_LEF) FORCE
	@$(call stamp,dq_quant,$(TOP_SDC),floorplan,$(TOP_DIR)/synth.v flow/scan_swap.tcl,$(TOP_CTS_ONLY))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	echo "# read after the scan swap" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs_place,dq_quant,$(TOP_SDC)) do-1_synth do-floorplan

$(TOP_DIR)/stamps/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(call stamp,dq_quant,$(TOP_SDC),place,$(TOP_DIR)/stamps/floorplan,$(TOP_CTS_ONLY))

place-top: $(TOP_DIR)/placed.odb ## place dq_quant on the engine views, checked after global placement

$(TOP_DIR)/placed.odb: $(TOP_DIR)/stamps/place
	rm -f $@
	$(call orfs_place,dq_quant,$(TOP_SDC)) do-3_1_place_gp_skip_io do-3_2_place_iop \
		do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@

# ---------------------------------------------------------------- floorplan

floorplan-numbers: $(ENGINE_DIR)/synth.v $(TOP_DIR)/synth.v ## derive flow/floorplan.mk from both synthesis counts
	$(PYTHON) flow/floorplan.py $(ENGINE_DIR)/units.json $(TOP_DIR)/units.json --output flow/floorplan.mk

CHECK_FLOORPLAN = openroad -no_splash -python -exit flow/check_floorplan.py \
	--engine $(ENGINE_DIR)/placed.odb --top $(TOP_DIR)/placed.odb

check-floorplan: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb ## check the floorplan rules on both placed databases
	$(CHECK_FLOORPLAN)

check-floorplan-broken: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb ## the floorplan check must fail on a broken copy
	$(CHECK_FLOORPLAN) --break $(BUILD)/floorplan-broken; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-floorplan-broken: the broken copy failed, as it must"; \
	else echo "check-floorplan-broken: expected a failure, got exit $$status"; exit 1; fi

check-final: $(ENGINE_DIR)/final.odb $(TOP_DIR)/final.odb ## floorplan rules, SLVT share, utilization and gated flops on both final databases
	openroad -no_splash -python -exit flow/check_floorplan.py --final --engine $(ENGINE_DIR)/final.odb --top $(TOP_DIR)/final.odb
	openroad -no_splash -python -exit flow/check_gating.py --engine $(ENGINE_DIR)/final.odb --top $(TOP_DIR)/final.odb

pictures: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb ## PNG of each placed level, and a small one for the README
	openroad -no_splash -python -exit flow/picture_dump.py $(ENGINE_DIR)/placed.odb $(ENGINE_DIR)/placed.json
	openroad -no_splash -python -exit flow/picture_dump.py $(TOP_DIR)/placed.odb $(TOP_DIR)/placed.json
	klayout -zz -r flow/picture_draw.py -rd engine_json=$(ENGINE_DIR)/placed.json -rd top_json=$(TOP_DIR)/placed.json \
		-rd engine_png=$(ENGINE_DIR)/placed.png -rd top_png=$(TOP_DIR)/placed.png -rd small_png=doc/floorplan.png

pictures-final: $(ENGINE_DIR)/final.odb $(TOP_DIR)/final.odb ## PNG of each final level, fill left out
	openroad -no_splash -python -exit flow/picture_dump.py $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.json
	openroad -no_splash -python -exit flow/picture_dump.py $(TOP_DIR)/final.odb $(TOP_DIR)/final.json
	klayout -zz -r flow/picture_draw.py -rd engine_json=$(ENGINE_DIR)/final.json -rd top_json=$(TOP_DIR)/final.json \
		-rd engine_png=$(ENGINE_DIR)/final.png -rd top_png=$(TOP_DIR)/final.png -rd small_png=$(TOP_DIR)/final_small.png

# ---------------------------------------------------------------- clock gating

CHECK_GATING = openroad -no_splash -python -exit flow/check_gating.py \
	--engine $(ENGINE_DIR)/placed.odb --top $(TOP_DIR)/placed.odb

.PHONY: check-gating check-gating-bypassed

check-gating: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb ## share of flops behind a clock gate, at least 90%
	$(CHECK_GATING)

check-gating-bypassed: $(ENGINE_DIR)/placed.odb $(TOP_DIR)/placed.odb ## the gating check must fail with every gate bypassed
	$(CHECK_GATING) --bypass; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-gating-bypassed: the check failed, as it must"; \
	else echo "check-gating-bypassed: the check returned $$status"; exit 1; fi

# ---------------------------------------------------------------- clock tree, routing, GDS

# Repair margins from the clock tree on. Hold keeps 8 ps for the 4 to 6 ps that flat
# timing loses against a level timed alone.
LATE_ARGS := HOLD_SLACK_MARGIN=8 SETUP_SLACK_MARGIN=5

stamp_late = $(PYTHON) flow/stamp.py --stage $(3) --output $@ --input $(4) $(sdc_files) --skip $(level_skip) -- $(call orfs_late,$(1),$(2))
orfs_late = $(call orfs,$(1),$(2),$(TOP_VIEWS)) $(LATE_ARGS)

# $(call later_stages,LEVEL,DIR,RESULTS,SDC,NAME,GDS,VIEWS) writes the rules from placement to
# GDS, with the GDS and the final views of the level's hardened blocks.
define later_stages
.PHONY: cts-$(5) grt-$(5) route-$(5) eco-$(5) eco-timing-$(5) eco-power-$(5) final-$(5)
cts-$(5): $(2)/cts.odb ## clock tree of $(1), with repair on the built tree
grt-$(5): $(2)/grt.odb ## global route of $(1), with repair on its parasitics
route-$(5): $(2)/routed.odb ## detailed route of $(1)
eco-$(5): $(2)/eco.odb ## clock ECO on the routed $(1)
eco-timing-$(5): $(2)/timed.odb ## timing ECO on the clock ECO's database of $(1)
eco-power-$(5): $(2)/powered.odb ## threshold-voltage power recovery on the timing ECO's database of $(1)
final-$(5): $(2)/final.gds ## fill, final database, netlist and GDS of $(1)

$(2)/stamps/cts: $(2)/placed.odb $(7) FORCE
	@$$(call stamp_late,$(1),$(4),cts,$(2)/stamps/place flow/cts_pre.tcl flow/cts_post.tcl flow/macro_clock.tcl flow/leaf_split.tcl)

$(2)/cts.odb: $(2)/stamps/cts
	rm -f $$@
	$$(call orfs_late,$(1),$(4)) do-4_1_cts do-4_cts
	cp $(3)/4_cts.odb $$@

$(2)/stamps/grt: $(2)/cts.odb FORCE
	@$$(call stamp_late,$(1),$(4),grt,$(2)/stamps/cts)

$(2)/grt.odb: $(2)/stamps/grt
	rm -f $$@
	$$(call orfs_late,$(1),$(4)) do-5_1_grt
	cp $(3)/5_1_grt.odb $$@

$(2)/stamps/route: $(2)/grt.odb FORCE
	@$$(call stamp_late,$(1),$(4),route,$(2)/stamps/grt)

$(2)/routed.odb: $(2)/stamps/route
	rm -f $$@
	$$(call orfs_late,$(1),$(4)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(3)/5_route.odb $$@

# The clock ECO reads the routed database.
$(2)/stamps/eco: $(2)/routed.odb FORCE
	@$$(call stamp_late,$(1),$(4),eco,$(2)/stamps/route flow/eco.tcl flow/leaf_split.tcl flow/leaf_wire.tcl flow/eco_route.tcl) CORNERS=typical

$(2)/eco.odb: $(2)/stamps/eco
	rm -f $$@
	$$(call orfs_late,$(1),$(4)) CORNERS=typical run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		DQ_ECO_INPUT=$(ROOT)/$(2)/routed.odb DQ_ECO_OUTPUT=$(ROOT)/$$@

# Threshold-voltage twins for the last setup and hold misses, on the clock ECO's
# extraction, then a buffer for each hold miss that no twin lifted, with its
# two nets routed again and the database extracted anew.
$(2)/stamps/eco_timing: $(2)/eco.odb FORCE
	@$$(call stamp_late,$(1),$(4),eco_timing,$(2)/stamps/eco flow/eco_timing.tcl flow/eco_twins.tcl flow/eco_apply.py flow/eco_hold.tcl flow/eco_route.tcl)

$(2)/timed.odb: $(2)/stamps/eco_timing
	rm -f $$@ $(2)/timed.swaps $(2)/timed.hold $(2)/timed.swapped.odb $(2)/timed.tmp.odb $(3)/timed.spef
	$$(call orfs_late,$(1),$(4)) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_timing \
		DQ_ECO_INPUT=$(ROOT)/$(2)/eco.odb DQ_ECO_SPEF=$(ROOT)/$(3)/eco.spef DQ_ECO_SWAPS=$(ROOT)/$(2)/timed.swaps \
		DQ_ECO_HOLD=$(ROOT)/$(2)/timed.hold
	openroad -no_splash -python -exit flow/eco_apply.py $(2)/eco.odb $(2)/timed.swaps $(2)/timed.swapped.odb
	$$(call orfs_late,$(1),$(4)) run RUN_SCRIPT=$(ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
		DQ_ECO_INPUT=$(ROOT)/$(2)/timed.swapped.odb DQ_ECO_OUTPUT=$(ROOT)/$(2)/timed.tmp.odb \
		DQ_ECO_HOLD=$(ROOT)/$(2)/timed.hold DQ_ECO_SPEF=$(ROOT)/$(3)/eco.spef DQ_ECO_SPEF_OUT=$(ROOT)/$(3)/timed.spef
	test -s $(3)/timed.spef
	rm $(2)/timed.swapped.odb
	mv $(2)/timed.tmp.odb $$@

# Slower threshold-voltage twins where setup slack allows, on the timing ECO's
# extraction, and the flavour mix and leakage before and after at TT and SS.
$(2)/stamps/eco_power: $(2)/timed.odb FORCE
	@$$(call stamp_late,$(1),$(4),eco_power,$(2)/stamps/eco_timing flow/eco_power.tcl flow/eco_twins.tcl flow/eco_apply.py flow/vt_report.tcl)

$(2)/powered.odb: $(2)/stamps/eco_power
	rm -f $$@ $(2)/powered.swaps $(2)/powered.vt.txt
	$$(call orfs_late,$(1),$(4)) run RUN_SCRIPT=$(ROOT)/flow/eco_power.tcl RUN_LOG_NAME_STEM=5_6_eco_power \
		DQ_ECO_INPUT=$(ROOT)/$(2)/timed.odb DQ_ECO_SPEF=$(ROOT)/$(3)/timed.spef DQ_ECO_SWAPS=$(ROOT)/$(2)/powered.swaps
	openroad -no_splash -python -exit flow/eco_apply.py $(2)/timed.odb $(2)/powered.swaps $(2)/powered.tmp.odb
	for corner in TT SS; do \
		for db in timed powered.tmp; do \
			DQ_VT_DB=$(2)/$$$$db.odb DQ_VT_LABEL=$$$${db%.tmp} DQ_VT_CORNER=$$$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
				openroad -no_init -no_splash -exit flow/vt_report.tcl 2>&1 | grep '^vt report:' >> $(2)/powered.vt.txt || exit 1; \
		done; \
	done
	test $$$$(grep -c '^vt report:' $(2)/powered.vt.txt) -eq 4 || { echo "eco power: the threshold-voltage report is incomplete"; exit 1; }
	cat $(2)/powered.vt.txt
	mv $(2)/powered.tmp.odb $$@

$(2)/stamps/final: $(2)/powered.odb $(6) FORCE
	@$$(call stamp_late,$(1),$(4),final,$(2)/stamps/eco_power) $(if $(6),ADDITIONAL_GDS=$(ROOT)/$(6))

$(2)/final.gds: $(2)/stamps/final
	rm -f $$@
	cp $(2)/powered.odb $(3)/5_route.odb
	$$(call orfs_late,$(1),$(4)) $(if $(6),ADDITIONAL_GDS=$(ROOT)/$(6)) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(3)/6_final.odb $(2)/final.odb
	cp $(3)/6_final.v $(2)/final.v
	cp $(3)/6_final.gds $$@

$(2)/final.odb $(2)/final.v: $(2)/final.gds ;
endef

$(eval $(call later_stages,dq_engine,$(ENGINE_DIR),$(ENGINE_RESULTS),$(ENGINE_SDC),engine))
$(eval $(call later_stages,dq_quant,$(TOP_DIR),$(TOP_RESULTS),$(TOP_SDC),top,$(ENGINE_DIR)/final.gds,$(TOP_VIEWS)/dq_engine.lef))
