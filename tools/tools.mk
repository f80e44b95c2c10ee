# Tool commands, included by the root Makefile. Other make files use only these variables:
#   SYNTH, SYNTH_THREADS, synthesize   synthesis (gatesyn)
#   PNR, PNR_THREADS, PNR_RUN          place and route (laypnr, OpenROAD's Tcl)
#   SIM, SIM_RUN                       simulation (poppy)
#   EQUIV, EQUIV_WALL_S, prove_equal   equivalence (eqcheck)

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 3

# $(call synthesize,TOP,OUT,SDC,SOURCES,LIBERTY,LEF,BLACKBOXES,DEFINES) writes OUT/netlist.v,
# OUT/stages and the reports; DEFINES are NAME=VALUE words for the sources
define synthesize
@mkdir -p $(2)
@echo "synthesis of $(1) into $(2)"
@$(SYNTH) tools/synth.tcl top $(1) out $(2) sdc $(3) threads $(SYNTH_THREADS) \
  files '$(4)' libs '$(5)' lefs '$(6)' blackboxes '$(7)' defines '$(8)' > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
@grep -E '^Note: \[FLOW-04[0-2]\]' $(2)/synth.log || true
endef

# Place and route: flow scripts run as $(PNR_RUN) [-log FILE] SCRIPT
PNR := laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# Hooks of the router's own commands, which every stage sources (flow/lib/stage.tcl)
PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation: $(SIM_RUN) -f FILES.f --top TOP --seed N
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV := eqcheck
EQUIV_WALL_S ?= 1800

# $(call prove_equal,TOP,NETLIST,STAGES,WORK,SOURCES,LIBERTY,CLOCKS,OPTIONS,DEFINES) exits 0 only
# on a proof; OPTIONS may hold --scan (scan stitched, scan_en held at 0) and --ignore CELL for
# physical cells, and DEFINES are NAME=VALUE words for the sources
prove_equal = tools/equiv.sh --top $(1) --netlist $(2) --stages $(3) --work $(4) \
  $(addprefix --clock ,$(7)) $(addprefix --lib ,$(6)) --wall $(EQUIV_WALL_S) $(8) $(addprefix --define ,$(9)) -- $(5)

# Own simulations beside sign-off (reset check, scan shift). They run the simulator with
# its compile and run threads capped, because the simulator otherwise takes every core.
SIM_THREADS ?= 4
SIM_CAPPED = $(SIM_RUN) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
