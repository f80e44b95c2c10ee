# ECO revision of the top, included by the root Makefile after flow/flow.mk. It starts
# from the base's final top and writes its own folder, apart from the base's stages.

.PHONY: eco-pins eco-repair eco-final abstract-eco pictures-eco

ECO_FLOW := $(BUILD)/hje_eco
ECO_SDC := constraints/hje_eco_func.sdc
ECO_PIN_ORDER ?= eco/north_pins.txt
ECO_SETUP := eco/setup.tcl flow/hje/setup.tcl flow/lib/common.tcl $(SLICE_VIEWS)

# $(call run_eco,STEP) runs eco/STEP.tcl
define run_eco
@mkdir -p $(ECO_FLOW)/$(1)
FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(ECO_SDC) FLOW_HOOKS=$(PNR_HOOKS) ECO_BASE_DB=$(TOP_FLOW)/final/hje.odb \
  ECO_BASE_SPEF=$(TOP_FLOW)/final/hje.spef ECO_PIN_ORDER=$(ECO_PIN_ORDER) \
  $(PNR_RUN) -log $(ECO_FLOW)/$(1)/stage.log eco/$(1).tcl > /dev/null \
  || { tail -20 $(ECO_FLOW)/$(1)/stage.log; exit 1; }
@cat $(ECO_FLOW)/$(1)/summary.txt
endef

$(ECO_FLOW)/pins/hje.odb: $(TOP_FLOW)/final/hje.odb $(ECO_PIN_ORDER) $(ECO_SDC) eco/pins.tcl $(ECO_SETUP)
	$(call run_eco,pins)

$(ECO_FLOW)/repair/hje.odb: $(ECO_FLOW)/pins/hje.odb eco/repair.tcl $(ECO_SETUP) $(PNR_HOOKS)
	$(call run_eco,repair)

$(ECO_FLOW)/final/hje.odb: $(ECO_FLOW)/repair/hje.odb eco/final.tcl $(ECO_SETUP)
	$(call run_eco,final)

$(ECO_FLOW)/final/hje.def $(ECO_FLOW)/final/hje.v $(ECO_FLOW)/final/hje.spef: $(ECO_FLOW)/final/hje.odb

$(ECO_FLOW)/final/hje.gds: $(ECO_FLOW)/final/hje.def $(SLICE_FLOW)/final/hje_slice.gds flow/lib/stream_gds.py
	$(call stream_gds,$<,$@,$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_ABSTRACT)/hje_slice.lef,$(SLICE_FLOW)/final/hje_slice.gds)

eco-pins: $(ECO_FLOW)/pins/hje.odb
eco-repair: $(ECO_FLOW)/repair/hje.odb
eco-final: $(ECO_FLOW)/final/hje.odb $(ECO_FLOW)/final/hje.gds

# The revision's views for the chip, written as the base top's are: one corner a session,
# from constraints without the port drivers
ECO_ABSTRACT := $(ECO_FLOW)/abstract
ECO_MODEL_SDC := $(ECO_ABSTRACT)/model.sdc
ECO_VIEWS := $(ECO_ABSTRACT)/hje.lef $(ECO_ABSTRACT)/hje_slow.lib $(ECO_ABSTRACT)/hje_fast.lib \
  $(ECO_ABSTRACT)/hje_typical.lib

$(ECO_MODEL_SDC): $(ECO_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO_VIEWS) &: $(ECO_FLOW)/final/hje.odb $(ECO_FLOW)/final/hje.def $(ECO_MODEL_SDC) flow/lib/abstract.tcl \
  scripts/abstract_m7.py $(TOP_SETUP)
	for corner in ss ff tt; do \
	  FLOW_CORNER=$$corner FLOW_DESIGN=hje FLOW_STAGE=abstract FLOW_BUILD=$(ECO_FLOW) \
	    FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(ECO_MODEL_SDC) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR_RUN) -log $(ECO_ABSTRACT)/$$corner.log flow/lib/stage.tcl > /dev/null \
	    || { tail -20 $(ECO_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	$(call free_m7,$(ECO_ABSTRACT),$(ECO_FLOW)/final/hje.def)

abstract-eco: $(ECO_VIEWS)

# The revision's layout picture for runs/, drawn as the base's
pictures-eco:
	@mkdir -p $(BUILD)/pictures
	python3 scripts/layout_picture.py --def $(ECO_FLOW)/final/hje.def --png runs/hje_eco_final.png \
	  --width $(PICTURE_WIDTH) --log $(BUILD)/pictures/hje_eco.log \
	  --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_ABSTRACT)/hje_slice.lef
