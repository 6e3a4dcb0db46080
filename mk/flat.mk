# Flat timing of dq_quant with the engine netlists inside, in OpenSTA

FLAT_DIR ?= $(BUILD)/flat
# A session takes 5 to 8 minutes and 2.7 GB on the final databases, so the four
# run side by side in about 8 minutes.
FLAT_JOBS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_ENGINES := u_engine0 u_engine1 u_engine2 u_engine3

# Final databases and their parasitics by default, where % stands for the corner.
# With FLAT_STAGE=placed the placed databases are timed with ideal clocks and no parasitics.
FLAT_STAGE ?= final
FLAT_ENGINE_DB ?= $(BUILD)/dq_engine/$(FLAT_STAGE).odb
FLAT_TOP_DB ?= $(BUILD)/dq_quant/$(FLAT_STAGE).odb
# The parasitics are those that sign-off extracts, one file per kit corner.
ifeq ($(FLAT_STAGE),final)
FLAT_ENGINE_SPEF ?= $(BUILD)/signoff/dq_engine/parasitics/%.spef
FLAT_TOP_SPEF ?= $(BUILD)/signoff/dq_quant/parasitics/%.spef
FLAT_CLOCK_TREE_BUILT ?= 1
else
FLAT_ENGINE_SPEF ?=
FLAT_TOP_SPEF ?=
FLAT_CLOCK_TREE_BUILT ?= 0
endif

# Set to 10 to shorten every clock tenfold.
FLAT_PERIOD_DIVISOR ?= 1

# The port delays count from the mean clock arrival at the top's own flops, as in
# sign-off. With every, the engines' flops count too, for the broken-input test.
FLAT_PORT_REFERENCE ?= top

# Liberty as the flow reads it: the platform's list of each corner for the
# flow's flavors, and the macros' typical views, which the constraints derate.
FLAT_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLAT_FLAVORS = $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/common.mk)
flat_platform_list = $(shell printf 'include $$(PLATFORM_DIR)/config.mk\nlist:\n\t@echo $$($(1))\n' | \
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory -f - \
	PLATFORM_DIR=$(FLAT_PLATFORM) ASAP7_USE_VT="$(FLAT_FLAVORS)" list)
FLAT_MACRO_LIBS = $(FLAT_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(FLAT_PLATFORM)/lib/NLDM/fakeram_256x64.lib
FLAT_MACRO_CELLS = $(basename $(notdir $(FLAT_MACRO_LIBS)))
FLAT_LIBS_slow = $(call flat_platform_list,WC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast = $(call flat_platform_list,BC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)

# Physical-only cells have no Liberty view and no timing, so they stay out of the netlists.
FLAT_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# Set by the caller of flat-run.
FLAT_OUT ?= $(FLAT_DIR)

.PHONY: flat-timing flat-timing-broken flat-broken-periods flat-broken-reference flat-run flat-netlists $(addprefix flat-session-,$(FLAT_SESSIONS))

flat-timing: ## flat setup and hold of dq_quant with the engine netlists, both modes at both corners
	@$(MAKE) --no-print-directory flat-run FLAT_OUT=$(FLAT_DIR)

# Every session of a broken run must run and fail its check, so a crash does not
# count as the expected failure. The first run makes every clock ten times faster
# and must fail setup. The second counts the port delays from the mean over every
# register, the engines' flops among them, and must fail hold on a path from an
# input port. The engine's own hold misses at FF do not count for it.
flat_expect_failure = status=$$?; caught=0; \
	for report in $(addprefix $(1)/,$(addsuffix .rpt,$(FLAT_SESSIONS))); do \
	  grep -q '^FAIL .* $(2): worst slack' $$report 2>/dev/null || continue; \
	  $(if $(4),awk '/^10 worst $(2) paths$$/ { found = 1; next } found && /^Startpoint:/ { print; exit }' $$report | grep -q '$(4)' || continue;) \
	  caught=$$((caught + 1)); \
	done; \
	if [ $$status -ne 0 ] && [ $$caught -eq $(words $(FLAT_SESSIONS)) ]; then \
	  echo "flat-timing-broken: $(3), every session failed $(2), as it must"; \
	else \
	  echo "flat-timing-broken: $(3), exit $$status, $(2) failed in $$caught of $(words $(FLAT_SESSIONS)) sessions"; exit 1; \
	fi

flat-timing-broken: ## flat timing must fail with every clock ten times faster, and with the port reference over every register
	@$(MAKE) --no-print-directory flat-broken-periods
	@$(MAKE) --no-print-directory flat-broken-reference

flat-broken-periods:
	@$(MAKE) --no-print-directory flat-run FLAT_OUT=$(FLAT_DIR)/broken FLAT_PERIOD_DIVISOR=10; \
	$(call flat_expect_failure,$(FLAT_DIR)/broken,setup,clocks ten times faster)

flat-broken-reference:
	@$(MAKE) --no-print-directory flat-run FLAT_OUT=$(FLAT_DIR)/broken_reference FLAT_PORT_REFERENCE=every; \
	$(call flat_expect_failure,$(FLAT_DIR)/broken_reference,hold,reference over every register,input port)

flat-run:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	$(MAKE) --no-print-directory flat-netlists
	$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS)) || true
	@for session in $(FLAT_SESSIONS); do \
	  if [ -s $(FLAT_OUT)/$$session.line ] && [ -s $(FLAT_OUT)/$$session.rpt ]; then cat $(FLAT_OUT)/$$session.line; \
	  else echo "FAIL $${session/_/ } did not finish, see $(FLAT_OUT)/$$session.log"; fi; \
	done > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@grep -h '^FAIL' $(FLAT_OUT)/*.rpt 2>/dev/null || true
	@! grep -q '^FAIL' $(FLAT_OUT)/summary.txt

flat-netlists:
	@for db in $(FLAT_ENGINE_DB) $(FLAT_TOP_DB); do test -f $$db || { echo "flat: no database at $$db"; exit 1; }; done
	printf 'read_db $(FLAT_ENGINE_DB)\nwrite_verilog -remove_cells {$(FLAT_PHYSICAL_CELLS)} $(FLAT_OUT)/dq_engine.v\n' | \
		openroad -no_splash -exit /dev/stdin > $(FLAT_OUT)/netlists.log
	printf 'read_db $(FLAT_TOP_DB)\nwrite_verilog -remove_cells {$(FLAT_PHYSICAL_CELLS)} $(FLAT_OUT)/dq_quant.v\n' | \
		openroad -no_splash -exit /dev/stdin >> $(FLAT_OUT)/netlists.log

# One sta session for each mode and corner, since several corners in one session mix clock latencies.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_kit_corner = $(if $(filter slow,$(1)),SS,FF)

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@echo "flat: $* session"
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" \
	FLAT_ENGINE_NETLIST=$(FLAT_OUT)/dq_engine.v FLAT_TOP_NETLIST=$(FLAT_OUT)/dq_quant.v \
	FLAT_ENGINE_SPEF=$(subst %,$(call flat_kit_corner,$(call flat_corner,$*)),$(FLAT_ENGINE_SPEF)) \
	FLAT_TOP_SPEF=$(subst %,$(call flat_kit_corner,$(call flat_corner,$*)),$(FLAT_TOP_SPEF)) \
	FLAT_SDC=constraints/dq_quant_$(call flat_mode,$*).sdc FLAT_ENGINES="$(FLAT_ENGINES)" \
	FLAT_CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) FLAT_PERIOD_DIVISOR=$(FLAT_PERIOD_DIVISOR) \
	FLAT_PORT_REFERENCE=$(FLAT_PORT_REFERENCE) FLAT_MACRO_CELLS="$(FLAT_MACRO_CELLS)" \
	FLAT_REPORT=$(FLAT_OUT)/$*.rpt FLAT_SUMMARY=$(FLAT_OUT)/$*.line \
	sta -no_init -no_splash -threads 1 -exit flow/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	|| { rm -f $(FLAT_OUT)/$*.line; echo "flat: $* stopped, see $(FLAT_OUT)/$*.log"; exit 1; }
