# Physical stages of both levels, included by the root Makefile after tools/tools.mk.
# Each stage reads the database of the one before and writes its own folder under
# $(BUILD)/LEVEL, so make restarts from the stage whose inputs changed.

.PHONY: floorplan-slice place-slice repair-slice clock-slice groute-slice route-slice eco-slice final-slice \
  abstract-slice floorplan-top place-top repair-top clock-top groute-top route-top eco-top final-top abstract-top \
  check-floorplan pictures

FLOW_LIB := flow/lib/stage.tcl flow/lib/common.tcl flow/lib/scan_chains.tcl flow/lib/clock_tree.tcl

# $(call run_stage,MODULE,STAGE,NETLIST,SDC) runs the stage in the module's level folder
# $(BUILD)/$(CFG_MODULE), with the configuration's flow/CONFIG/STAGE.tcl, else the
# module's flow/MODULE/STAGE.tcl, else flow/lib/STAGE.tcl
define run_stage
@mkdir -p $(BUILD)/$(CFG_$(1))/$(2)
FLOW_DESIGN=$(1) FLOW_CONFIG=$(CFG_$(1)) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD)/$(CFG_$(1)) FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_HOOKS=$(PNR_HOOKS) \
  $(PNR_RUN) -log $(BUILD)/$(CFG_$(1))/$(2)/stage.log flow/lib/stage.tcl > /dev/null \
  || { tail -20 $(BUILD)/$(CFG_$(1))/$(2)/stage.log; exit 1; }
@cat $(BUILD)/$(CFG_$(1))/$(2)/summary.txt
endef

# $(call stream_gds,DEF,GDS,MACRO_LEFS,BLOCK_GDS) merges the routed DEF with the cells' layouts.
# The kit's fake memories have no layout and stay empty cells.
define stream_gds
klayout -zz -r flow/lib/stream_gds.py -rd design_def=$(1) -rd gds=$(2) \
  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs='$(KIT_LEFS) $(3)' \
  -rd layouts='$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)' -rd blocks='$(4)' \
  -rd empty='fake.*' > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
@tail -3 $(2).log
endef

# Slice
SLICE_FLOW := $(BUILD)/$(SLICE_CFG)
SLICE_SDC := constraints/hje_slice_func.sdc
SLICE_NETLIST := $(SLICE_FLOW)/synth/netlist.v
SLICE_SETUP := $(sort flow/hje_slice/setup.tcl flow/$(SLICE_CFG)/setup.tcl) $(FLOW_LIB)

$(SLICE_FLOW)/floorplan/hje_slice.odb: $(SLICE_NETLIST) $(SLICE_SDC) flow/hje_slice/floorplan.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,floorplan,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/scan/hje_slice.odb: $(SLICE_FLOW)/floorplan/hje_slice.odb flow/lib/scan.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,scan,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/pdn/hje_slice.odb: $(SLICE_FLOW)/scan/hje_slice.odb flow/hje_slice/pdn.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,pdn,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/place/hje_slice.odb: $(SLICE_FLOW)/pdn/hje_slice.odb flow/hje_slice/place.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,place,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/repair/hje_slice.odb: $(SLICE_FLOW)/place/hje_slice.odb flow/lib/repair.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,repair,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/clock/hje_slice.odb: $(SLICE_FLOW)/repair/hje_slice.odb flow/hje_slice/clock.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,clock,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/groute/hje_slice.odb: $(SLICE_FLOW)/clock/hje_slice.odb flow/lib/groute.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,groute,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/route/hje_slice.odb: $(SLICE_FLOW)/groute/hje_slice.odb flow/lib/route.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,route,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/eco/hje_slice.odb: $(SLICE_FLOW)/route/hje_slice.odb flow/lib/eco.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,eco,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/final/hje_slice.odb: $(SLICE_FLOW)/eco/hje_slice.odb flow/lib/final.tcl $(SLICE_SETUP)
	$(call run_stage,hje_slice,final,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_FLOW)/final/hje_slice.gds: $(SLICE_FLOW)/final/hje_slice.def flow/lib/stream_gds.py
	$(call stream_gds,$<,$@,$(PLATFORM_DIR)/lef/fakeram_256x128.lef,)

$(SLICE_FLOW)/place/hje_slice.def $(SLICE_FLOW)/place/hje_slice.v: $(SLICE_FLOW)/place/hje_slice.odb
$(SLICE_FLOW)/final/hje_slice.def $(SLICE_FLOW)/final/hje_slice.v: $(SLICE_FLOW)/final/hje_slice.odb

# The slice's abstract for the top: a LEF, and one timing model for each corner, each
# written in a session of its own from an SDC without the port drivers.
SLICE_ABSTRACT := $(SLICE_FLOW)/abstract
SLICE_MODEL_SDC := $(SLICE_ABSTRACT)/model.sdc
SLICE_VIEWS := $(SLICE_ABSTRACT)/hje_slice.lef $(SLICE_ABSTRACT)/hje_slice_slow.lib \
  $(SLICE_ABSTRACT)/hje_slice_fast.lib $(SLICE_ABSTRACT)/hje_slice_typical.lib

$(SLICE_MODEL_SDC): $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(SLICE_VIEWS) &: $(SLICE_FLOW)/final/hje_slice.odb $(SLICE_MODEL_SDC) flow/lib/abstract.tcl $(SLICE_SETUP)
	for corner in ss ff tt; do \
	  FLOW_CORNER=$$corner FLOW_DESIGN=hje_slice FLOW_CONFIG=$(SLICE_CFG) FLOW_STAGE=abstract FLOW_BUILD=$(SLICE_FLOW) \
	    FLOW_NETLIST=$(SLICE_NETLIST) FLOW_SDC=$(SLICE_MODEL_SDC) \
	    $(PNR_RUN) -log $(SLICE_ABSTRACT)/$$corner.log flow/lib/stage.tcl > /dev/null \
	    || { tail -20 $(SLICE_ABSTRACT)/$$corner.log; exit 1; }; \
	done

floorplan-slice: $(SLICE_FLOW)/floorplan/hje_slice.odb
place-slice: $(SLICE_FLOW)/place/hje_slice.odb
repair-slice: $(SLICE_FLOW)/repair/hje_slice.odb
clock-slice: $(SLICE_FLOW)/clock/hje_slice.odb
groute-slice: $(SLICE_FLOW)/groute/hje_slice.odb
route-slice: $(SLICE_FLOW)/route/hje_slice.odb
eco-slice: $(SLICE_FLOW)/eco/hje_slice.odb
final-slice: $(SLICE_FLOW)/final/hje_slice.odb $(SLICE_FLOW)/final/hje_slice.gds
abstract-slice: $(SLICE_VIEWS)

# Top
TOP_FLOW := $(BUILD)/$(TOP_CFG)
TOP_SDC := constraints/hje_func.sdc
TOP_NETLIST := $(TOP_FLOW)/synth/netlist.v
TOP_SETUP := $(sort flow/hje/setup.tcl flow/$(TOP_CFG)/setup.tcl) $(FLOW_LIB) $(SLICE_VIEWS)

$(TOP_FLOW)/floorplan/hje.odb: $(TOP_NETLIST) $(TOP_SDC) flow/hje/floorplan.tcl $(TOP_SETUP)
	$(call run_stage,hje,floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/scan/hje.odb: $(TOP_FLOW)/floorplan/hje.odb flow/lib/scan.tcl $(TOP_SETUP)
	$(call run_stage,hje,scan,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/pdn/hje.odb: $(TOP_FLOW)/scan/hje.odb flow/hje/pdn.tcl $(TOP_SETUP)
	$(call run_stage,hje,pdn,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/place/hje.odb: $(TOP_FLOW)/pdn/hje.odb flow/hje/place.tcl $(TOP_SETUP)
	$(call run_stage,hje,place,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/repair/hje.odb: $(TOP_FLOW)/place/hje.odb flow/lib/repair.tcl $(TOP_SETUP)
	$(call run_stage,hje,repair,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/clock/hje.odb: $(TOP_FLOW)/repair/hje.odb flow/hje/clock.tcl $(TOP_SETUP)
	$(call run_stage,hje,clock,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/groute/hje.odb: $(TOP_FLOW)/clock/hje.odb flow/lib/groute.tcl $(TOP_SETUP)
	$(call run_stage,hje,groute,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/route/hje.odb: $(TOP_FLOW)/groute/hje.odb flow/lib/route.tcl $(TOP_SETUP)
	$(call run_stage,hje,route,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/eco/hje.odb: $(TOP_FLOW)/route/hje.odb flow/lib/eco.tcl $(TOP_SETUP)
	$(call run_stage,hje,eco,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/final/hje.odb: $(TOP_FLOW)/eco/hje.odb flow/lib/final.tcl $(TOP_SETUP)
	$(call run_stage,hje,final,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_FLOW)/final/hje.def $(TOP_FLOW)/final/hje.v: $(TOP_FLOW)/final/hje.odb

$(TOP_FLOW)/final/hje.gds: $(TOP_FLOW)/final/hje.def $(SLICE_FLOW)/final/hje_slice.gds flow/lib/stream_gds.py
	$(call stream_gds,$<,$@,$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_ABSTRACT)/hje_slice.lef,$(SLICE_FLOW)/final/hje_slice.gds)

# The top's views for the chip, written as the slice's are. The LEF covers every layer that
# the top uses except M7, where it obstructs only the top's own tracks, so that the chip can
# route over the reserved stripes and reach the M7 pins.
# $(call free_m7,ABSTRACT,DEF) turns ABSTRACT/hje.lef, written with every layer covered, into
# that LEF and keeps the covered one as hje_cover.lef.
free_m7 = mv $(1)/hje.lef $(1)/hje_cover.lef && python3 scripts/abstract_m7.py --lef $(1)/hje_cover.lef \
  --def $(2) --tech-lef $(TECH_LEF) --out $(1)/hje.lef
TOP_ABSTRACT := $(TOP_FLOW)/abstract
TOP_MODEL_SDC := $(TOP_ABSTRACT)/model.sdc
TOP_VIEWS := $(TOP_ABSTRACT)/hje.lef $(TOP_ABSTRACT)/hje_slow.lib $(TOP_ABSTRACT)/hje_fast.lib \
  $(TOP_ABSTRACT)/hje_typical.lib

$(TOP_MODEL_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS) &: $(TOP_FLOW)/final/hje.odb $(TOP_FLOW)/final/hje.def $(TOP_MODEL_SDC) flow/lib/abstract.tcl \
  scripts/abstract_m7.py $(TOP_SETUP)
	for corner in ss ff tt; do \
	  FLOW_CORNER=$$corner FLOW_DESIGN=hje FLOW_CONFIG=$(TOP_CFG) FLOW_STAGE=abstract FLOW_BUILD=$(TOP_FLOW) \
	    FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_MODEL_SDC) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR_RUN) -log $(TOP_ABSTRACT)/$$corner.log flow/lib/stage.tcl > /dev/null \
	    || { tail -20 $(TOP_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	$(call free_m7,$(TOP_ABSTRACT),$(TOP_FLOW)/final/hje.def)

floorplan-top: $(TOP_FLOW)/floorplan/hje.odb
place-top: $(TOP_FLOW)/place/hje.odb
repair-top: $(TOP_FLOW)/repair/hje.odb
clock-top: $(TOP_FLOW)/clock/hje.odb
groute-top: $(TOP_FLOW)/groute/hje.odb
route-top: $(TOP_FLOW)/route/hje.odb
eco-top: $(TOP_FLOW)/eco/hje.odb
final-top: $(TOP_FLOW)/final/hje.odb $(TOP_FLOW)/final/hje.gds
abstract-top: $(TOP_VIEWS)

# Worst paths of each way's tables: into their inputs, from them into the capture flops and
# on through the compares, at the stages named (reports in $(SLICE_FLOW)/way_paths)
.PHONY: way-paths
WAY_PATHS_STAGES ?= place groute final

way-paths:
	@for stage in $(WAY_PATHS_STAGES); do \
	  WAY_PATHS_STAGE=$$stage FLOW_DESIGN=hje_slice FLOW_CONFIG=$(SLICE_CFG) FLOW_STAGE=way_paths \
	    FLOW_BUILD=$(SLICE_FLOW) FLOW_NETLIST=$(SLICE_NETLIST) FLOW_SDC=$(SLICE_SDC) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR_RUN) -log $(SLICE_FLOW)/way_paths/$$stage.log flow/lib/stage.tcl > /dev/null \
	    || { tail -20 $(SLICE_FLOW)/way_paths/$$stage.log; exit 1; }; \
	  echo "$$stage:"; cat $(SLICE_FLOW)/way_paths/$$stage.txt; \
	done

# Floorplan and scan targets of both levels at one stage (CI checks the placed slice alone)
CHECK_STAGE ?= clock
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

check-floorplan: $(SLICE_FLOW)/$(CHECK_STAGE)/hje_slice.odb $(TOP_FLOW)/$(CHECK_STAGE)/hje.odb
	python3 scripts/check_floorplan.py --level hje_slice --config $(SLICE_CFG) --tables $(TABLES) --def $(SLICE_FLOW)/$(CHECK_STAGE)/hje_slice.def \
	  --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	python3 scripts/check_floorplan.py --level hje --config $(TOP_CFG) --def $(TOP_FLOW)/$(CHECK_STAGE)/hje.def \
	  --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_ABSTRACT)/hje_slice.lef

# Layout pictures for runs/
PICTURE_WIDTH ?= 800

pictures:
	@mkdir -p $(BUILD)/pictures
	python3 scripts/layout_picture.py --def $(SLICE_FLOW)/$(CHECK_STAGE)/hje_slice.def --png runs/$(SLICE_CFG)_$(CHECK_STAGE).png \
	  --width $(PICTURE_WIDTH) --log $(BUILD)/pictures/$(SLICE_CFG).log \
	  --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	python3 scripts/layout_picture.py --def $(TOP_FLOW)/$(CHECK_STAGE)/hje.def --png runs/$(TOP_CFG)_$(CHECK_STAGE).png \
	  --width $(PICTURE_WIDTH) --log $(BUILD)/pictures/$(TOP_CFG).log \
	  --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_ABSTRACT)/hje_slice.lef
