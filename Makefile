# Callicarpa-HJE build

include tools/tools.mk

BUILD := build

# Configuration: the released engine at three ways by default, or with DERIVATIVE=4way the
# four-way derivative, built from the same RTL and constraints with the define of its design
# descriptions, in build folders and sign-off configurations of its own. FILES_SUFFIX keeps
# the derivative's own checks apart from the base's.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),)
SLICE_CFG := hje_slice
TOP_CFG := hje
CFG_SUFFIX :=
else ifeq ($(DERIVATIVE),4way)
SLICE_CFG := hje_4way_slice
TOP_CFG := hje_4way
CFG_SUFFIX := _4way
else
$(error DERIVATIVE is empty or 4way, not $(DERIVATIVE))
endif
# Table macros in each slice: two tables of WAYS ways
TABLES := $(if $(filter 4way,$(DERIVATIVE)),8,6)
# Level folder of each module under $(BUILD)
CFG_hje_slice := $(SLICE_CFG)
CFG_hje := $(TOP_CFG)
SLVT_MAX_PCT := 35
SIGNOFF_JOBS ?= 3
SIGNOFF := signoff run -j $(SIGNOFF_JOBS)

.DELETE_ON_ERROR:
.PHONY: all synth-slice synth-top equiv-slice equiv-slice-placed test test-model bench-top bench-slice \
  mutants mutants-top mutants-slice coverage coverage-top coverage-slice check-placed-slice \
  check-floorplan-slice early-slice early-top equiv-top ci signoff handoff FORCE

all: synth-slice synth-top

# ASAP7 kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# $(call cell_libs,CORNER): LVT first, with the flops, then SLVT without flops
cell_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(foreach vt,LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib.gz)))

SLOW_LIBS := $(call cell_libs,SS)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
RAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
RAM_LEF := $(LEF_DIR)/fakeram_256x128.lef
REGFILE_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
REGFILE_LEF := $(LEF_DIR)/fakeregfile_64x64.lef

include flow/flow.mk
include eco/eco.mk

# RTL of each level, as its design description lists it
design_files = $(filter rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))
SLICE_RTL := $(if $(wildcard designs/$(SLICE_CFG).json),$(call design_files,designs/$(SLICE_CFG).json),rtl/hje_pkg.sv $(filter-out rtl/hje_pkg.sv,$(wildcard rtl/*.sv)))
TOP_RTL := $(if $(wildcard designs/$(TOP_CFG).json),$(call design_files,designs/$(TOP_CFG).json),rtl/hje_pkg.sv $(filter-out rtl/hje_pkg.sv,$(wildcard rtl/*.sv)))
# Defines of a design description, as NAME=VALUE words (none in the base)
design_defines = $(shell python3 -c 'import json; print(" ".join("%s=%s" % item for item in json.load(open("$(1)")).get("defines", {}).items()))')
SLICE_DEFINES := $(call design_defines,designs/$(SLICE_CFG).json)
TOP_DEFINES := $(call design_defines,designs/$(TOP_CFG).json)

# A stage's stamp holds the checksums of its inputs and changes only when they do, so
# that the stage reruns on new content but not on a touched file.
define stamp_inputs
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Slice synthesis
SLICE_SYNTH := $(BUILD)/$(SLICE_CFG)/synth
SLICE_LIBS := $(SLOW_LIBS) $(RAM_LIB)
SLICE_SYNTH_INPUTS := $(SLICE_RTL) constraints/hje_slice_func.sdc tools/synth.tcl

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call stamp_inputs,$(SLICE_SYNTH_INPUTS),$(SLICE_LIBS)$(if $(SLICE_DEFINES), $(SLICE_DEFINES)))

$(SLICE_SYNTH)/netlist.v: $(SLICE_SYNTH)/inputs.sha256
	$(call synthesize,hje_slice,$(@D),constraints/hje_slice_func.sdc,$(SLICE_RTL),$(SLICE_LIBS),$(CELL_LEFS) $(RAM_LEF),,$(SLICE_DEFINES))

$(SLICE_SYNTH)/cell_mix.txt: $(SLICE_SYNTH)/netlist.v scripts/cell_mix.py
	python3 scripts/cell_mix.py $< --json $(@D)/cell_mix.json > $@
	cat $@
	python3 scripts/cell_mix.py $< --max-slvt $(SLVT_MAX_PCT) > /dev/null

synth-slice: $(SLICE_SYNTH)/cell_mix.txt

# Top synthesis, with each slice a black box timed by the slice's abstract once it exists
TOP_SYNTH := $(BUILD)/$(TOP_CFG)/synth
SLICE_ABSTRACT_LIB ?= $(BUILD)/$(SLICE_CFG)/abstract/hje_slice_slow.lib
SLICE_ABSTRACT_LEF ?= $(BUILD)/$(SLICE_CFG)/abstract/hje_slice.lef
TOP_LIBS = $(SLOW_LIBS) $(REGFILE_LIB) $(wildcard $(SLICE_ABSTRACT_LIB))
TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/hje_func.sdc tools/synth.tcl $(wildcard $(SLICE_ABSTRACT_LIB))

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp_inputs,$(TOP_SYNTH_INPUTS),$(TOP_LIBS)$(if $(TOP_DEFINES), $(TOP_DEFINES)))

$(TOP_SYNTH)/netlist.v: $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,hje,$(@D),constraints/hje_func.sdc,$(TOP_RTL),$(TOP_LIBS),$(CELL_LEFS) $(REGFILE_LEF) $(wildcard $(SLICE_ABSTRACT_LEF)),hje_slice,$(TOP_DEFINES))

$(TOP_SYNTH)/cell_mix.txt: $(TOP_SYNTH)/netlist.v scripts/cell_mix.py
	python3 scripts/cell_mix.py $< --json $(@D)/cell_mix.json > $@
	cat $@
	python3 scripts/cell_mix.py $< --max-slvt $(SLVT_MAX_PCT) > /dev/null

synth-top: $(TOP_SYNTH)/cell_mix.txt

# Slice equivalence, synthesized netlist against the RTL
SLICE_EQUIV := $(BUILD)/$(SLICE_CFG)/equiv

$(SLICE_EQUIV)/synth.pass: $(SLICE_SYNTH)/netlist.v $(SLICE_SYNTH)/inputs.sha256 tools/equiv.sh
	rm -f $@
	$(call prove_equal,hje_slice,$<,$(SLICE_SYNTH)/stages,$(SLICE_EQUIV)/synth,$(SLICE_RTL),$(SLICE_LIBS),clk,,$(SLICE_DEFINES))
	touch $@

equiv-slice: $(SLICE_EQUIV)/synth.pass

# Model tests and testbench on both levels
test: test-model bench-top bench-slice

test-model:
	python3 -m pytest -q tests

bench-top:
	$(SIGNOFF) signoff/$(TOP_CFG).toml --only lock,design,bench --out $(BUILD)/signoff_test/$(TOP_CFG)

bench-slice:
	$(SIGNOFF) signoff/$(SLICE_CFG).toml --only lock,design,bench --out $(BUILD)/signoff_test/$(SLICE_CFG)

mutants: mutants-top mutants-slice

# Coverage of the RTL by the bench at both levels, in CI since the RTL freeze
coverage: coverage-top coverage-slice

coverage-top:
	$(SIGNOFF) signoff/hje.toml --only coverage --out $(BUILD)/signoff_coverage/hje

coverage-slice:
	$(SIGNOFF) signoff/hje_slice.toml --only coverage --out $(BUILD)/signoff_coverage/hje_slice


mutants-top:
	$(SIGNOFF) signoff/hje.toml --only mutants --out $(BUILD)/signoff_mutants/hje

mutants-slice:
	$(SIGNOFF) signoff/hje_slice.toml --only mutants --out $(BUILD)/signoff_mutants/hje_slice

# Slice after global placement: constraints, macros and supplies, equivalence with the RTL
SLICE_PLACED ?= $(BUILD)/$(SLICE_CFG)/place/hje_slice
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL

check-placed-slice: $(SLICE_PLACED).odb
	CHECK_DB=$< CHECK_LIBS='$(SLICE_LIBS)' CHECK_SDC=constraints/hje_slice_func.sdc \
	  $(PNR_RUN) -log $(BUILD)/$(SLICE_CFG)/check_placed.log scripts/check_placed.tcl

equiv-slice-placed: $(SLICE_PLACED).v $(SLICE_SYNTH)/netlist.v
	$(call prove_equal,hje_slice,$<,$(SLICE_SYNTH)/stages,$(SLICE_EQUIV)/placed,$(SLICE_RTL),$(SLICE_LIBS),clk,--scan $(addprefix --ignore ,$(PHYSICAL_CELLS)),$(SLICE_DEFINES))

# Top equivalence, final netlist against the RTL, with each slice a box compared at its pins.
# The netlist is read where the layout left it. To see it fail, change one gate in a copy of
# the netlist (an XOR2 to an XNOR2, say) and run make equiv-top TOP_EQUIV_NETLIST=<copy>
# TOP_EQUIV=build/hje/equiv_fault, so that the real proof stays.
TOP_EQUIV ?= $(BUILD)/$(TOP_CFG)/equiv
TOP_EQUIV_LIBS := $(SLOW_LIBS) $(REGFILE_LIB)
FINAL_PHYSICAL_CELLS := $(PHYSICAL_CELLS) FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL
TOP_EQUIV_NETLIST ?= $(TOP_FINAL).v

equiv-top:
	$(call prove_equal,hje,$(TOP_EQUIV_NETLIST),$(TOP_SYNTH)/stages,$(TOP_EQUIV)/final,$(TOP_RTL),$(TOP_EQUIV_LIBS),clk pclk,--scan --blackbox hje_slice $(addprefix --ignore ,$(FINAL_PHYSICAL_CELLS)),$(TOP_DEFINES))

# Constraints and taps before routing
early-slice: $(SLICE_PLACED).def
	$(SIGNOFF) signoff/$(SLICE_CFG).toml --early $< --out $(BUILD)/signoff_early_$(SLICE_CFG)

early-top: $(TOP_SYNTH)/netlist.v
	$(SIGNOFF) signoff/$(TOP_CFG).toml --early $< --out $(BUILD)/signoff_early_$(TOP_CFG)

check-floorplan-slice: $(SLICE_PLACED).def
	python3 scripts/check_floorplan.py --level hje_slice --config $(SLICE_CFG) --tables $(TABLES) --def $< --lef $(CELL_LEFS) $(RAM_LEF)

ci: test mutants coverage synth-slice synth-top check-placed-slice equiv-slice-placed early-slice early-top check-floorplan-slice \
  ci-derivative

# The derivative's bench at both levels and the early sign-off of both its levels
.PHONY: ci-derivative
ci-derivative:
	$(MAKE) -k DERIVATIVE=4way bench-top bench-slice early-slice early-top

# Whole sign-off from a clean checkout: for the released engine and then the four-way
# derivative, the slice to its final layout and views and the top on those views, the
# engine's ECO revision, then every sign-off run and the project's own checks. The stages
# run one make call after another, so that the top's synthesis sees the slice's views.
# Every check runs even after one fails; each prints its verdict, and the target fails if
# any did.
SLICE_FINAL := $(BUILD)/$(SLICE_CFG)/final/hje_slice
TOP_FINAL := $(BUILD)/$(TOP_CFG)/final/hje
VERDICTS := $(BUILD)/verdicts

# $(call judge,NAME,COMMAND) runs COMMAND into VERDICTS/NAME.log and records its verdict.
# A sign-off run is judged by its last line, the rest by their exit status: only SIGNOFF
# PASS passes, and SIGNOFF OPEN (exit 0, misses all pending) stands as OPEN.
define judge
@mkdir -p $(VERDICTS)
@if $(2) > $(VERDICTS)/$(1).log 2>&1; then status=PASS; else status=FAIL; fi; \
  last=$$(tail -1 $(VERDICTS)/$(1).log); \
  case "$$last" in "SIGNOFF PASS"*) status="$$status ($$last)";; \
    SIGNOFF*) [ $$status = PASS ] && status=OPEN; status="$$status ($$last)";; esac; \
  echo "$(1): $$status" | tee -a $(VERDICTS)/all.txt
endef

signoff:
	$(MAKE) layouts
	$(MAKE) $(ECO_FINAL).def $(ECO_FINAL).gds
	$(MAKE) DERIVATIVE=4way layouts
	@rm -rf $(VERDICTS)
	$(MAKE) verdicts-levels
	$(MAKE) verdicts-eco
	$(MAKE) DERIVATIVE=4way verdicts-levels
	@echo "verdicts in $(VERDICTS)/all.txt"
	@! grep -qE ': (FAIL|OPEN)' $(VERDICTS)/all.txt

# Both levels of one configuration, to their final layouts and views
.PHONY: layouts verdicts-levels verdicts-eco
layouts:
	$(MAKE) synth-slice equiv-slice
	$(MAKE) $(SLICE_FINAL).def $(SLICE_FINAL).gds abstract-slice
	$(MAKE) synth-top
	$(MAKE) $(TOP_FINAL).def $(TOP_FINAL).gds

# Sign-off and own checks of one configuration's two levels; the derivative's own checks
# carry its suffix
verdicts-levels:
	$(call judge,signoff-$(SLICE_CFG),$(SIGNOFF) signoff/$(SLICE_CFG).toml --out $(BUILD)/signoff/$(SLICE_CFG))
	$(call judge,signoff-$(TOP_CFG),$(SIGNOFF) signoff/$(TOP_CFG).toml --out $(BUILD)/signoff/$(TOP_CFG))
	$(call judge,equiv-top$(CFG_SUFFIX),$(MAKE) equiv-top)
	$(call judge,check-floorplan$(CFG_SUFFIX),$(MAKE) check-floorplan CHECK_STAGE=final)
	$(call judge,reset-check$(CFG_SUFFIX),$(MAKE) reset-check)
	$(call judge,scan-shift-slice$(CFG_SUFFIX),$(MAKE) scan-shift-slice SCAN_STAGE=final)
	$(call judge,scan-shift-top$(CFG_SUFFIX),$(MAKE) scan-shift-top SCAN_STAGE=final)
	$(call judge,flat-timing$(CFG_SUFFIX),$(MAKE) flat-timing)
	$(call judge,engine-ir$(CFG_SUFFIX),$(MAKE) engine-ir)
	$(call judge,probe-latency$(CFG_SUFFIX),$(MAKE) probe-latency)
	$(call judge,targets$(CFG_SUFFIX),$(MAKE) targets)

verdicts-eco:
	$(call judge,signoff-hje_eco,$(SIGNOFF) signoff/hje_eco.toml --out $(BUILD)/signoff/hje_eco)
	$(call judge,equiv-eco,$(MAKE) equiv-eco)
	$(call judge,check-floorplan-eco,$(MAKE) check-floorplan-eco)
	$(call judge,flat-timing-eco,$(MAKE) flat-timing-eco)
	$(call judge,engine-ir-eco,$(MAKE) engine-ir-eco)
	$(call judge,targets-eco,$(MAKE) targets-eco)

# ECO revision: its proof against the RTL, its floorplan and pin targets, and its flat timing,
# each as for the base top
ECO_FINAL := $(BUILD)/hje_eco/final/hje
.PHONY: equiv-eco check-floorplan-eco flat-timing-eco targets-eco

equiv-eco:
	$(MAKE) equiv-top TOP_EQUIV_NETLIST=$(ECO_FINAL).v TOP_EQUIV=$(BUILD)/hje_eco/equiv

check-floorplan-eco:
	python3 scripts/check_floorplan.py --level hje --revision eco --def $(ECO_FINAL).def \
	  --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_ABSTRACT)/hje_slice.lef

flat-timing-eco:
	$(MAKE) flat-timing FLAT=$(BUILD)/flat_eco FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_TOP_SPEF=$(ECO_FINAL).spef \
	  FLAT_SDC_func=constraints/hje_eco_func.sdc FLAT_SDC_shift=constraints/hje_eco_shift.sdc \
	  FLAT_LIMITS=signoff/hje_eco.limits.toml

targets-eco:
	$(MAKE) targets TARGETS=$(BUILD)/targets_eco TARGETS_TOP_SIGNOFF=$(BUILD)/signoff/hje_eco \
	  TARGETS_TOP_DEF=$(ECO_FINAL).def TARGETS_FLAT=$(BUILD)/flat_eco/summary.txt

# Views handed to the chip: each revision's GDS, LEF, Liberty for each corner, netlist, SPEF,
# constraints of both modes and pin order (the revision's with the pins that moved), and the
# slice's views for flat analysis, which serve both revisions.
HANDOFF := $(BUILD)/handoff

# $(call check_lef_m7,LEF,DEF) fails when an M7 obstruction of the LEF covers a reserved stripe
# of the DEF or a pin, or comes nearer a reserved track than M7's spacing. To see it fail,
# pass the covered LEF that the abstract step keeps (hje_cover.lef).
check_lef_m7 = python3 scripts/check_lef_m7.py --lef $(1) --def $(2) --tech-lef $(TECH_LEF)

handoff: $(TOP_FINAL).gds $(TOP_FINAL).v abstract-top abstract-slice $(SLICE_FINAL).gds $(SLICE_FINAL).v \
  $(ECO_FINAL).gds $(ECO_FINAL).v abstract-eco
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/hje $(HANDOFF)/hje_eco $(HANDOFF)/hje_slice
	cp $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).spef $(TOP_VIEWS) constraints/hje_func.sdc \
	  constraints/hje_shift.sdc $(HANDOFF)/hje/
	cp $(SLICE_FINAL).gds $(SLICE_FINAL).v $(SLICE_FINAL).spef $(SLICE_VIEWS) constraints/hje_slice_func.sdc \
	  constraints/hje_slice_shift.sdc $(HANDOFF)/hje_slice/
	cp $(ECO_FINAL).gds $(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_VIEWS) constraints/hje_eco_func.sdc \
	  constraints/hje_eco_shift.sdc $(HANDOFF)/hje_eco/
	python3 scripts/pin_order.py --def $(TOP_FINAL).def --out $(HANDOFF)/hje/hje_pins.txt
	python3 scripts/pin_order.py --def $(ECO_FINAL).def --base $(TOP_FINAL).def --out $(HANDOFF)/hje_eco/hje_pins.txt
	$(call check_lef_m7,$(HANDOFF)/hje/hje.lef,$(TOP_FINAL).def)
	$(call check_lef_m7,$(HANDOFF)/hje_eco/hje.lef,$(ECO_FINAL).def)
	@ls $(HANDOFF)/hje $(HANDOFF)/hje_eco $(HANDOFF)/hje_slice
	$(MAKE) DERIVATIVE=4way handoff-derivative

# The derivative's views, as the base's: both levels, no revision
.PHONY: handoff-derivative
handoff-derivative: $(TOP_FINAL).gds $(TOP_FINAL).v abstract-top abstract-slice $(SLICE_FINAL).gds $(SLICE_FINAL).v
	@rm -rf $(HANDOFF)/$(TOP_CFG) $(HANDOFF)/$(SLICE_CFG)
	@mkdir -p $(HANDOFF)/$(TOP_CFG) $(HANDOFF)/$(SLICE_CFG)
	cp $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).spef $(TOP_VIEWS) constraints/hje_func.sdc \
	  constraints/hje_shift.sdc $(HANDOFF)/$(TOP_CFG)/
	cp $(SLICE_FINAL).gds $(SLICE_FINAL).v $(SLICE_FINAL).spef $(SLICE_VIEWS) constraints/hje_slice_func.sdc \
	  constraints/hje_slice_shift.sdc $(HANDOFF)/$(SLICE_CFG)/
	python3 scripts/pin_order.py --def $(TOP_FINAL).def --out $(HANDOFF)/$(TOP_CFG)/hje_pins.txt
	$(call check_lef_m7,$(HANDOFF)/$(TOP_CFG)/hje.lef,$(TOP_FINAL).def)
	@ls $(HANDOFF)/$(TOP_CFG) $(HANDOFF)/$(SLICE_CFG)

# Own checks beside sign-off: the four-state reset check of the top RTL and the scan shift
# through every chain of the stitched netlists. To see the reset check fail, copy rtl/ into
# build/ver/, drop the reset of s_axis_tready in the copy's hje_ingest.sv and run
# make reset-check RESET_CHECK_RTL=<copy>. To see a scan shift fail, tie one flop's SI to
# 1'b0 in a copy of a netlist and pass the copy as SCAN_SLICE_NETLIST or SCAN_TOP_NETLIST.
.PHONY: reset-check scan-shift-slice scan-shift-top

VER := $(BUILD)/ver$(CFG_SUFFIX)
RESET_CHECK_RTL ?= rtl
RESET_CHECK_SEEDS ?= 1 2 3

reset-check:
	python3 scripts/reset_check.py --design designs/$(TOP_CFG).json --rtl $(RESET_CHECK_RTL) --out $(VER)/reset_check
	@for seed in $(RESET_CHECK_SEEDS); do \
	  log=$(VER)/reset_check/seed_$$seed.log; \
	  $(SIM_CAPPED) -f $(VER)/reset_check/files.f --top hje_reset_check_tb --seed $$seed > $$log 2>&1; \
	  status=$$?; \
	  echo "seed $$seed:"; \
	  grep -E '^reset check' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET CHECK PASS' $$log; then \
	    echo "reset check failed, see $$log"; \
	    exit 1; \
	  fi; \
	done

# The netlists are read where the physical flow left them and are not make prerequisites,
# so that these targets never start a layout run. Chains are stitched by location at
# placement and again by clock leaf once the tree is built, so the chain reports come from
# the placement stage for its own netlist and from the clock stage for every later one.
SCAN_STAGE ?= place
SCAN_CHAIN_STAGE = $(if $(filter floorplan scan pdn place repair,$(SCAN_STAGE)),place,clock)
SCAN_SLICE_NETLIST ?= $(BUILD)/$(SLICE_CFG)/$(SCAN_STAGE)/hje_slice.v
SCAN_TOP_NETLIST ?= $(BUILD)/$(TOP_CFG)/$(SCAN_STAGE)/hje.v
SCAN_SLICE_CHAINS ?= $(BUILD)/$(SLICE_CFG)/$(SCAN_CHAIN_STAGE)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/$(TOP_CFG)/$(SCAN_CHAIN_STAGE)/scan_chains.txt

scan-shift-slice:
	python3 scripts/scan_shift.py --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --bench tb/hje_scan_slice_tb.sv --top hje_scan_slice_tb --out $(VER)/scan_slice \
	  --simulator '$(SIM_CAPPED)'

scan-shift-top:
	python3 scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --block-netlist $(SCAN_SLICE_NETLIST) --block-chains $(SCAN_SLICE_CHAINS) \
	  --bench tb/hje_scan_top_tb.sv --top hje_scan_top_tb --out $(VER)/scan_top \
	  --simulator '$(SIM_CAPPED)'

# Hold of every scan chain link in shift mode at FF, read on the tree before hold repair
# (the clock stage saves it as the tree stage), with the clock arrivals, clock-to-output,
# wire, hold time and uncertainty of each link and the links split by what their clock
# pins share. SCAN_LINKS_CHAINS_STAGE names the stage whose chain report matches that
# database: clock for this flow, place for a flow that stitches only at placement.
.PHONY: scan-links
SCAN_LINKS := $(BUILD)/scan_links
SCAN_LINKS_CHAINS_STAGE ?= clock
SCAN_LINKS_MARGIN_hje_slice := 8
SCAN_LINKS_MARGIN_hje := 4

scan-links:
	@mkdir -p $(SCAN_LINKS)
	@for level in hje_slice hje; do for derate in 1 0; do \
	  FLOW_DESIGN=$$level FLOW_BUILD=$(BUILD)/$$level SCAN_LINKS_DB=$(BUILD)/$$level/tree/$$level.odb \
	    SCAN_LINKS_CHAINS=$(BUILD)/$$level/$(SCAN_LINKS_CHAINS_STAGE)/scan_chains.txt \
	    SCAN_LINKS_SDC=constraints/$${level}_shift.sdc SCAN_LINKS_DERATE=$$derate \
	    SCAN_LINKS_OUT=$(SCAN_LINKS)/$${level}_derate$$derate.jsonl \
	    $(PNR_RUN) -log $(SCAN_LINKS)/$${level}_derate$$derate.log scripts/scan_links.tcl > /dev/null \
	    || { tail -20 $(SCAN_LINKS)/$${level}_derate$$derate.log; exit 1; }; \
	done; done
	@for level in hje_slice hje; do \
	  case $$level in hje_slice) margin=$(SCAN_LINKS_MARGIN_hje_slice);; *) margin=$(SCAN_LINKS_MARGIN_hje);; esac; \
	  python3 scripts/scan_links.py $(SCAN_LINKS)/$${level}_derate1.jsonl \
	    --underated $(SCAN_LINKS)/$${level}_derate0.jsonl --margin $$margin \
	    --label $$level > $(SCAN_LINKS)/$$level.txt || exit 1; \
	  head -8 $(SCAN_LINKS)/$$level.txt; \
	done

# Flat timing of the engine: both final netlists, the slice's parasitics on each slice
# instance and the top's on its own nets, in one session for each mode and corner.
# To see it fail, give it a copy of an input under build/flat/, for example an SDC with a
# shorter period (FLAT_SDC_func=...), an SDC with a false path through the slice pins, which
# leaves no crossing endpoint, or a slice SPEF with nets taken out (FLAT_SLICE_SPEF=...),
# with FLAT=build/flat/NAME so that the real summary stays.
.PHONY: flat-timing

FLAT ?= $(BUILD)/flat$(CFG_SUFFIX)
FLAT_THREADS ?= 3
FLAT_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TOP_SPEF ?= $(TOP_FINAL).spef
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL).v
FLAT_SLICE_SPEF ?= $(SLICE_FINAL).spef
FLAT_LIMITS ?= signoff/$(TOP_CFG).limits.toml
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff
FLAT_SDC_func ?= constraints/hje_func.sdc
FLAT_SDC_shift ?= constraints/hje_shift.sdc
FLAT_SLICES := 4
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)))

# $(call flat_libs,CORNER): every cell library of both levels, then the macros' typical views
FLAT_TAG_ss := SS
FLAT_TAG_ff := FF
flat_libs = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(FLAT_TAG_$(1))_nldm_*.lib*))) $(REGFILE_LIB) $(RAM_LIB)

flat-timing: PNR_THREADS = $(FLAT_THREADS)
flat-timing:
	@rm -rf $(FLAT)/summary.txt $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)))
	@mkdir -p $(FLAT)
	@for mode in $(FLAT_MODES); do \
	  python3 scripts/flat_timing.py uncertainty --limits $(FLAT_LIMITS) --mode $$mode \
	    --out $(FLAT)/uncertainty_$$mode.tcl || exit 1; \
	done
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  echo "flat timing, $(mode) at $(corner)"; \
	  FLAT_OUT=$(FLAT)/$(mode)_$(corner) \
	  FLAT_LIBS='$(call flat_libs,$(corner))' \
	  FLAT_TOP=hje FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_MODULE=hje_slice FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_SDC=$(FLAT_SDC_$(mode)) FLAT_UNCERTAINTY=$(FLAT)/uncertainty_$(mode).tcl \
	  FLAT_TYPICAL_MACROS='fakeregfile_64x64 fakeram_256x128' \
	  $(PNR_RUN) -log $(FLAT)/$(mode)_$(corner).log scripts/flat_timing.tcl > /dev/null \
	  || grep -E '^(\[ERROR|Error)' $(FLAT)/$(mode)_$(corner).log;))
	python3 scripts/flat_timing.py summary --dir $(FLAT) --slices $(FLAT_SLICES) --inputs $(FLAT_INPUTS) \
	  --sessions $(foreach corner,$(FLAT_CORNERS),$(addsuffix _$(corner),$(FLAT_MODES)))

# Static drop of the whole engine per rail (the specification's 3%, at the typical corner's
# 0.70 V): one analysis of the top with each slice's cells, macros and supply wiring in
# place of the slice instance, fed along the top's M7 supply pins, with each instance at the
# power that sign-off's power reports of the same layouts give it (four slice copies at the
# slice's own run) and the specification's macro powers added. The layer and cut
# resistances are the kit's (its setRC.tcl), as the flow's databases carry them. The final
# layouts and sign-off folders are read where they lie and are not prerequisites. To see
# it fail, give it a copy of an input, for example a top DEF without the V6 cuts onto the
# slices (ENGINE_IR_TOP_DEF=...) or a slice power report with an instance taken out, with
# ENGINE_IR=build/engine_ir/NAME so that the real summary stays.
.PHONY: engine-ir engine-ir-eco
ENGINE_IR ?= $(BUILD)/engine_ir$(CFG_SUFFIX)
ENGINE_IR_TOP_DEF ?= $(TOP_FINAL).def
ENGINE_IR_SLICE_DEF ?= $(SLICE_FINAL).def
ENGINE_IR_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_CFG)
ENGINE_IR_SLICE_SIGNOFF ?= $(BUILD)/signoff/$(SLICE_CFG)
ENGINE_IR_LIMITS ?= signoff/$(SLICE_CFG).limits.toml signoff/$(TOP_CFG).limits.toml
ENGINE_IR_SUPPLY := 0.70
ENGINE_IR_LIMIT_PCT := 3
ENGINE_IR_CUT := u_slice1

engine-ir:
	@rm -rf $(ENGINE_IR)
	@mkdir -p $(ENGINE_IR)
	python3 scripts/engine_ir.py flatten --top-def $(ENGINE_IR_TOP_DEF) --slice-def $(ENGINE_IR_SLICE_DEF) \
	  --out $(ENGINE_IR)/engine.def
	python3 scripts/engine_ir.py powers --top-tsv $(ENGINE_IR_TOP_SIGNOFF)/power/instances.tsv \
	  --slice-tsv $(ENGINE_IR_SLICE_SIGNOFF)/power/instances.tsv --slices-file $(ENGINE_IR)/engine.def.slices \
	  $(addprefix --limits ,$(ENGINE_IR_LIMITS)) --out $(ENGINE_IR)/powers.tsv
	python3 scripts/engine_ir.py sources --def $(ENGINE_IR)/engine.def --net VDD --layer M7 \
	  --volts $(ENGINE_IR_SUPPLY) --out $(ENGINE_IR)/VDD.sources
	python3 scripts/engine_ir.py sources --def $(ENGINE_IR)/engine.def --net VSS --layer M7 \
	  --volts 0 --out $(ENGINE_IR)/VSS.sources
	IR_LEFS='$(CELL_LEFS) $(RAM_LEF) $(REGFILE_LEF)' IR_LIBS=$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
	  IR_RC=$(PLATFORM_DIR)/setRC.tcl \
	  IR_DEF=$(ENGINE_IR)/engine.def IR_POWERS=$(ENGINE_IR)/powers.tsv IR_NETS='VDD VSS' \
	  IR_SOURCES_VDD=$(ENGINE_IR)/VDD.sources IR_SOURCES_VSS=$(ENGINE_IR)/VSS.sources \
	  IR_SUPPLY=$(ENGINE_IR_SUPPLY) IR_OUT=$(ENGINE_IR) \
	  $(PNR_RUN) -log $(ENGINE_IR)/analysis.log scripts/engine_ir.tcl > /dev/null \
	  || { grep -E '^(\[ERROR|Error)' $(ENGINE_IR)/analysis.log; exit 1; }
	python3 scripts/engine_ir.py summary --def $(ENGINE_IR)/engine.def --slices-file $(ENGINE_IR)/engine.def.slices \
	  --rail VDD:power:$(ENGINE_IR)/VDD.voltage.csv --rail VSS:ground:$(ENGINE_IR)/VSS.voltage.csv \
	  --supply $(ENGINE_IR_SUPPLY) --limit-pct $(ENGINE_IR_LIMIT_PCT) --cut $(ENGINE_IR_CUT) \
	  --map $(ENGINE_IR)/drop_map.png --lef $(RAM_LEF) $(REGFILE_LEF) --out $(ENGINE_IR)/summary.txt

# The same analysis of the slice alone, fed along its M6 pins, where sign-off's own IR check
# sees the same thing: the method's check against sign-off's figures (runs/engine-drop.rst)
.PHONY: engine-ir-slice
engine-ir-slice:
	@rm -rf $(ENGINE_IR)_slice
	@mkdir -p $(ENGINE_IR)_slice
	@: > $(ENGINE_IR)_slice/none.slices
	python3 scripts/engine_ir.py powers --top-tsv $(ENGINE_IR_SLICE_SIGNOFF)/power/instances.tsv \
	  --slices-file $(ENGINE_IR)_slice/none.slices --limits signoff/$(SLICE_CFG).limits.toml \
	  --out $(ENGINE_IR)_slice/powers.tsv
	python3 scripts/engine_ir.py sources --def $(ENGINE_IR_SLICE_DEF) --net VDD --layer M6 \
	  --volts $(ENGINE_IR_SUPPLY) --out $(ENGINE_IR)_slice/VDD.sources
	python3 scripts/engine_ir.py sources --def $(ENGINE_IR_SLICE_DEF) --net VSS --layer M6 \
	  --volts 0 --out $(ENGINE_IR)_slice/VSS.sources
	IR_LEFS='$(CELL_LEFS) $(RAM_LEF) $(REGFILE_LEF)' IR_LIBS=$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
	  IR_RC=$(PLATFORM_DIR)/setRC.tcl \
	  IR_DEF=$(ENGINE_IR_SLICE_DEF) IR_POWERS=$(ENGINE_IR)_slice/powers.tsv IR_NETS='VDD VSS' \
	  IR_SOURCES_VDD=$(ENGINE_IR)_slice/VDD.sources IR_SOURCES_VSS=$(ENGINE_IR)_slice/VSS.sources \
	  IR_SUPPLY=$(ENGINE_IR_SUPPLY) IR_OUT=$(ENGINE_IR)_slice \
	  $(PNR_RUN) -log $(ENGINE_IR)_slice/analysis.log scripts/engine_ir.tcl > /dev/null \
	  || { grep -E '^(\[ERROR|Error)' $(ENGINE_IR)_slice/analysis.log; exit 1; }
	python3 scripts/engine_ir.py summary --def $(ENGINE_IR_SLICE_DEF) \
	  --rail VDD:power:$(ENGINE_IR)_slice/VDD.voltage.csv --rail VSS:ground:$(ENGINE_IR)_slice/VSS.voltage.csv \
	  --supply $(ENGINE_IR_SUPPLY) --limit-pct 2 --map $(ENGINE_IR)_slice/drop_map.png --lef $(RAM_LEF) \
	  --out $(ENGINE_IR)_slice/summary.txt

engine-ir-eco:
	$(MAKE) engine-ir ENGINE_IR=$(BUILD)/engine_ir_eco ENGINE_IR_TOP_DEF=$(ECO_FINAL).def \
	  ENGINE_IR_TOP_SIGNOFF=$(BUILD)/signoff/hje_eco ENGINE_IR_LIMITS='signoff/hje_slice.limits.toml signoff/hje_eco.limits.toml'

# The base top's final layout against an earlier release's, whose final hje.def and hje.v
# lie in BASE_REF (for example a clean checkout's build/hje/final): outline, rows,
# placement, blockages, signal wiring and netlist must be the same. Supply wiring and pins
# may differ.
.PHONY: compare-base
compare-base:
	@test -n "$(BASE_REF)" || { echo "compare-base: give BASE_REF"; exit 1; }
	python3 scripts/compare_layouts.py --def $(BASE_REF)/hje.def $(TOP_FINAL).def \
	  --netlist $(BASE_REF)/hje.v $(TOP_FINAL).v --same DIEAREA ROWS COMPONENTS BLOCKAGES NETS netlist

# Engine targets that sign-off does not measure. The sign-off folders, final layouts and
# flat-timing summary are read where they lie and are not prerequisites, so that this
# target never starts a layout or sign-off run.
.PHONY: targets

TARGETS := $(BUILD)/targets$(CFG_SUFFIX)
TARGETS_SLICE_SIGNOFF ?= $(BUILD)/signoff/$(SLICE_CFG)
TARGETS_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_CFG)
TARGETS_SLICE_DEF ?= $(SLICE_FINAL).def
TARGETS_TOP_DEF ?= $(TOP_FINAL).def
TARGETS_FLAT ?= $(FLAT)/summary.txt

targets:
	python3 scripts/targets.py --slice-signoff $(TARGETS_SLICE_SIGNOFF) --top-signoff $(TARGETS_TOP_SIGNOFF) \
	  --slice-def $(TARGETS_SLICE_DEF) --slice-lef $(KIT_LEFS) $(RAM_LEF) \
	  --top-def $(TARGETS_TOP_DEF) --top-lef $(KIT_LEFS) $(REGFILE_LEF) $(SLICE_ABSTRACT)/hje_slice.lef \
	  --flat $(TARGETS_FLAT) --latency-log $(LATENCY_LOG) --out $(TARGETS)/targets.txt

# Probe latency, from the pop in a pick to the first record at its slice port, in a short
# simulation of the top RTL with one probe for each slice. The targets check reads its log.
# To see it fail, copy rtl/ into build/latency/late/rtl/, delay probe_valid, probe_stream,
# probe_tuple and probe_bucket by two more flops ahead of the input register in the copy's
# hje_slice.sv, and run make probe-latency LATENCY_RTL=build/latency/late/rtl
# LATENCY=build/latency/late, so that the real log stays. The bench then measures 9 cycles
# and prints LATENCY FAIL. The slice's issue_from_input_register assertion fires as well,
# and with that assertion taken out of the copy the bench alone still fails the run.
.PHONY: probe-latency

LATENCY ?= $(BUILD)/latency$(CFG_SUFFIX)
LATENCY_RTL ?= rtl
LATENCY_LOG = $(LATENCY)/probe_latency.log

probe-latency: SIM_THREADS = 2
probe-latency:
	python3 scripts/reset_check.py --design designs/$(TOP_CFG).json --rtl $(LATENCY_RTL) \
	  --bench tb/hje_latency_tb.sv --out $(LATENCY)
	@$(SIM_CAPPED) -f $(LATENCY)/files.f --top hje_latency_tb --seed 1 > $(LATENCY_LOG) 2>&1; \
	  status=$$?; \
	  grep -E '^(latency|FIGURE|LATENCY)' $(LATENCY_LOG); \
	  if [ $$status -ne 0 ] || ! grep -q '^LATENCY PASS' $(LATENCY_LOG); then \
	    echo "probe latency failed, see $(LATENCY_LOG)"; \
	    exit 1; \
	  fi
