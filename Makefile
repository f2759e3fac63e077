# ===========================================================================
# Makefile   Verdin-DDC implementation flow
# ===========================================================================

FLOW_OUT  ?= build/flow
THREADS   ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC       ?= constraints/flow.sdc

YOSYS     ?= yosys
OPENROAD  ?= openroad
KLAYOUT   ?= klayout
PYTHON    ?= $(or $(PYTHON_EXE),python3)

export FLOW_OUT THREADS RTL_FILES SDC

LIBRARY   := flow/common.tcl
ROUTE     := $(OPENROAD) -exit -no_init -no_splash

.PHONY: synth floorplan pdn place scan cts grt route eco eco2 eco3 fill final signoff clean-flow FORCE
.DELETE_ON_ERROR:

synth:     $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
pdn:       $(FLOW_OUT)/pdn.odb
place:     $(FLOW_OUT)/place.odb
scan:      $(FLOW_OUT)/scan.odb
cts:       $(FLOW_OUT)/cts.odb
grt:       $(FLOW_OUT)/grt.odb
route:     $(FLOW_OUT)/route.odb
eco:       $(FLOW_OUT)/eco.odb
eco2:      $(FLOW_OUT)/eco2.odb
eco3:      $(FLOW_OUT)/eco3.odb
fill:      $(FLOW_OUT)/fill.odb
final:     $(FLOW_OUT)/final.gds

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# Each stamp holds a hash of a stage's input files and settings. It is
# rewritten only when that hash changes, so a stage runs again when the
# content of its inputs changes and never for a new file date alone.
define stamp
	@mkdir -p $(FLOW_OUT)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# settings.tcl is laid out by stage, so a stage hashes only the sections
# up to its own and a later stage's setting never reruns an earlier stage.
settings_before = $(shell sed '/^\# $(1)$$/,$$d' flow/settings.tcl | sha256sum | cut -c1-64)
settings_all    = $(shell sha256sum < flow/settings.tcl | cut -c1-64)

# The flow's constraints source the environment and the crossings.
SDC_FILES        := $(SDC) constraints/environment.sdc constraints/crossings.sdc

SYNTH_INPUTS     := flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := $(LIBRARY) flow/floorplan.tcl $(FLOW_OUT)/synth.v $(FLOW_OUT)/synth_modules.txt $(SDC_FILES)
PDN_INPUTS       := $(LIBRARY) flow/pdn.tcl $(FLOW_OUT)/floorplan.odb
PLACE_INPUTS     := $(LIBRARY) flow/place.tcl $(FLOW_OUT)/pdn.odb $(SDC_FILES)
SCAN_INPUTS      := $(LIBRARY) flow/scan_stitch.tcl $(FLOW_OUT)/place.odb $(SDC_FILES)
CTS_INPUTS       := $(LIBRARY) flow/routing.tcl flow/cts.tcl $(FLOW_OUT)/scan.odb $(SDC_FILES)
GRT_INPUTS       := $(LIBRARY) flow/grt.tcl $(FLOW_OUT)/cts.odb $(SDC_FILES)
ROUTE_INPUTS     := $(LIBRARY) flow/routing.tcl flow/route.tcl $(FLOW_OUT)/grt.odb $(SDC_FILES)
ECO_INPUTS       := $(LIBRARY) flow/routing.tcl flow/repair.tcl flow/eco.tcl $(FLOW_OUT)/route.odb $(SDC_FILES)
ECO2_INPUTS      := $(LIBRARY) flow/routing.tcl flow/repair.tcl flow/eco2.tcl $(FLOW_OUT)/eco.odb $(SDC_FILES)
ECO3_INPUTS      := $(LIBRARY) flow/routing.tcl flow/repair.tcl flow/eco3.tcl $(FLOW_OUT)/eco2.odb $(SDC_FILES) \
                    constraints/capture.sdc
FILL_INPUTS      := $(LIBRARY) flow/fill.tcl $(FLOW_OUT)/eco3.odb $(SDC_FILES)
FINAL_INPUTS     := $(LIBRARY) flow/final.tcl $(FLOW_OUT)/fill.odb $(SDC_FILES)

$(FLOW_OUT)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES) $(call settings_before,Floorplan))

$(FLOW_OUT)/floorplan.hash: $(FLOW_OUT)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(SDC) $(THREADS) $(call settings_before,Power grid))

$(FLOW_OUT)/pdn.hash: $(FLOW_OUT)/floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS),$(THREADS) $(call settings_before,Placement))

$(FLOW_OUT)/place.hash: $(FLOW_OUT)/pdn.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(SDC) $(THREADS) $(call settings_before,Clock tree))

$(FLOW_OUT)/scan.hash: $(FLOW_OUT)/place.odb FORCE
	$(call stamp,$(SCAN_INPUTS),$(SDC) $(THREADS) $(call settings_before,Clock tree))

$(FLOW_OUT)/cts.hash: $(FLOW_OUT)/scan.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(SDC) $(THREADS) $(call settings_before,Routing))

$(FLOW_OUT)/grt.hash: $(FLOW_OUT)/cts.odb FORCE
	$(call stamp,$(GRT_INPUTS),$(SDC) $(THREADS) $(call settings_before,ECO))

$(FLOW_OUT)/route.hash: $(FLOW_OUT)/grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(SDC) $(THREADS) $(call settings_before,ECO))

$(FLOW_OUT)/eco.hash: $(FLOW_OUT)/route.odb FORCE
	$(call stamp,$(ECO_INPUTS),$(SDC) $(THREADS) $(call settings_before,Finishing))

$(FLOW_OUT)/eco2.hash: $(FLOW_OUT)/eco.odb FORCE
	$(call stamp,$(ECO2_INPUTS),$(SDC) $(THREADS) $(call settings_before,Finishing))

$(FLOW_OUT)/eco3.hash: $(FLOW_OUT)/eco2.odb FORCE
	$(call stamp,$(ECO3_INPUTS),$(SDC) $(THREADS) $(call settings_before,Finishing))

$(FLOW_OUT)/fill.hash: $(FLOW_OUT)/eco3.odb FORCE
	$(call stamp,$(FILL_INPUTS),$(SDC) $(THREADS) $(settings_all))

$(FLOW_OUT)/final.hash: $(FLOW_OUT)/fill.odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(SDC) $(THREADS) $(settings_all))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.hash
	$(YOSYS) -q -l $(FLOW_OUT)/synth.log -c flow/synth.tcl

$(FLOW_OUT)/synth_modules.txt: $(FLOW_OUT)/synth.v

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.hash
	$(ROUTE) -log $(FLOW_OUT)/floorplan.log flow/floorplan.tcl

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.hash
	$(ROUTE) -log $(FLOW_OUT)/pdn.log flow/pdn.tcl

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.hash
	$(ROUTE) -log $(FLOW_OUT)/place.log flow/place.tcl

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.hash
	$(ROUTE) -log $(FLOW_OUT)/scan.log flow/scan_stitch.tcl

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.hash
	$(ROUTE) -log $(FLOW_OUT)/cts.log flow/cts.tcl

$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.hash
	$(ROUTE) -log $(FLOW_OUT)/grt.log flow/grt.tcl

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.hash
	$(ROUTE) -log $(FLOW_OUT)/route.log flow/route.tcl

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.hash
	$(ROUTE) -log $(FLOW_OUT)/eco.log flow/eco.tcl

$(FLOW_OUT)/eco2.odb: $(FLOW_OUT)/eco2.hash
	$(ROUTE) -log $(FLOW_OUT)/eco2.log flow/eco2.tcl

$(FLOW_OUT)/eco3.odb: $(FLOW_OUT)/eco3.hash
	$(ROUTE) -log $(FLOW_OUT)/eco3.log flow/eco3.tcl

$(FLOW_OUT)/fill.odb: $(FLOW_OUT)/fill.hash
	$(ROUTE) -log $(FLOW_OUT)/fill.log flow/fill.tcl

# The stream keeps the register files as empty cells, because the platform
# ships no layout for them. It reads the DEF through def_wire_ends.py, which
# restates a few router wire ends that KLayout would cut short.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.hash
	$(ROUTE) -log $(FLOW_OUT)/final.log flow/final.tcl
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_OUT)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --reference-dir $(abspath $(FLOW_OUT))
	$(PYTHON) flow/def_wire_ends.py $(FLOW_OUT)/final.def $(FLOW_OUT)/final_stream.def
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz \
	  -rd design_name=verdin_ddc \
	  -rd in_def=$(abspath $(FLOW_OUT))/final_stream.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" \
	  -rd out_file=$(abspath $(FLOW_OUT))/final.part.gds \
	  -rd tech_file=$(abspath $(FLOW_OUT))/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/gds.log 2>&1
	mv $(FLOW_OUT)/final.part.gds $@
	$(KLAYOUT) -zz -r flow/image.py -rd layout=$@ \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd picture=$(FLOW_OUT)/final.png

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEWS_OUT     ?= build/views
VIEWS_THREADS ?= 4
TCLSH         ?= tclsh

VIEWS_WORK    := $(VIEWS_OUT)/work
VIEWS_MODES   := func shift capture
VIEWS_CORNERS := SS TT FF
VIEWS_ROUTE   := VIEWS_OUT=$(VIEWS_OUT) THREADS=$(VIEWS_THREADS) $(ROUTE)

VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/verdin_ddc_$(corner).spef)
VIEWS_SDC     := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/verdin_ddc_$(mode)_$(corner).sdc))
VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/verdin_ddc_$(mode)_$(corner).lib \
                   $(VIEWS_OUT)/verdin_ddc_$(mode)_$(corner)_early.lib))
VIEWS_CHECKS  := $(VIEWS_WORK)/lef_check.txt \
                 $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/sdc_check_$(mode)_$(corner).txt))

.PHONY: views check-model

views: $(VIEWS_OUT)/verdin_ddc.gds $(VIEWS_OUT)/verdin_ddc.lef $(VIEWS_OUT)/verdin_ddc.v \
       $(VIEWS_OUT)/verdin_ddc_physical.v $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_CHECKS)

# The views are taken from the final database as it stands, and only make
# signoff builds the flow first. The stamp holds the content of the database
# and the stream, so a rerun of make final that changes neither keeps them.
$(VIEWS_WORK)/database.hash: $(if $(filter signoff,$(MAKECMDGOALS)),$(FLOW_OUT)/final.gds) FORCE
	@mkdir -p $(VIEWS_WORK)
	$(call stamp,$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds,)

$(VIEWS_OUT)/verdin_ddc.gds: $(VIEWS_WORK)/database.hash
	cp $(FLOW_OUT)/final.gds $@

$(VIEWS_OUT)/verdin_ddc.lef: $(VIEWS_WORK)/database.hash scripts/views/write_lef.tcl
	$(VIEWS_ROUTE) -log $(VIEWS_WORK)/lef.log scripts/views/write_lef.tcl

$(VIEWS_WORK)/lef_check.txt: $(VIEWS_OUT)/verdin_ddc.lef scripts/views/check_lef.tcl
	CHECK_LEF=$< $(VIEWS_ROUTE) -log $@.part scripts/views/check_lef.tcl
	mv $@.part $@

$(VIEWS_OUT)/verdin_ddc.v $(VIEWS_OUT)/verdin_ddc_physical.v &: $(VIEWS_WORK)/database.hash \
                                                               scripts/views/write_netlist.tcl
	$(VIEWS_ROUTE) -log $(VIEWS_WORK)/netlist.log scripts/views/write_netlist.tcl

# One extraction gives all three corners, because the platform's rules hold
# a single process corner.
$(VIEWS_SPEF) &: $(VIEWS_WORK)/database.hash scripts/views/extract.tcl
	$(VIEWS_ROUTE) -log $(VIEWS_WORK)/extract.log scripts/views/extract.tcl

# Each standalone SDC holds the clock arrivals of one corner, so every mode
# gets a file per corner. The rule of each mode takes the corner as its stem.
define standalone_sdc
$(VIEWS_OUT)/verdin_ddc_$(1)_%.sdc: $(VIEWS_OUT)/verdin_ddc_%.spef scripts/views/write_sdc.tcl scripts/corner_libs.tcl \
                                    constraints/$(1).sdc constraints/environment.sdc constraints/crossings.sdc
	VIEWS_MODE=$(1) VIEWS_CORNER=$$* $$(VIEWS_ROUTE) -log $$(VIEWS_WORK)/sdc_$(1)_$$*.log scripts/views/write_sdc.tcl
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call standalone_sdc,$(mode))))

# Each mode is timed at each corner once with its own constraints and once
# with the standalone file of that corner, and every slack and port arrival
# must agree.
$(VIEWS_WORK)/figures_%_original.txt: $(VIEWS_OUT)/verdin_ddc_%.sdc scripts/views/sdc_figures.tcl scripts/corner_libs.tcl
	VIEWS_CORNER=$(word 2,$(subst _, ,$*)) FIGURES_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc FIGURES_OUT=$@ \
	  $(VIEWS_ROUTE) -log $(VIEWS_WORK)/figures_$*_original.log scripts/views/sdc_figures.tcl

$(VIEWS_WORK)/figures_%_standalone.txt: $(VIEWS_OUT)/verdin_ddc_%.sdc scripts/views/sdc_figures.tcl scripts/corner_libs.tcl
	VIEWS_CORNER=$(word 2,$(subst _, ,$*)) FIGURES_SDC=$< FIGURES_OUT=$@ \
	  $(VIEWS_ROUTE) -log $(VIEWS_WORK)/figures_$*_standalone.log scripts/views/sdc_figures.tcl

.PRECIOUS: $(VIEWS_WORK)/figures_%_original.txt $(VIEWS_WORK)/figures_%_standalone.txt

$(VIEWS_WORK)/sdc_check_%.txt: $(VIEWS_WORK)/figures_%_original.txt $(VIEWS_WORK)/figures_%_standalone.txt \
                               scripts/views/compare_figures.tcl
	$(TCLSH) scripts/views/compare_figures.tcl $(VIEWS_WORK)/figures_$*_original.txt \
	  $(VIEWS_WORK)/figures_$*_standalone.txt $@.part
	mv $@.part $@

# write_timing_model gives the pins, the checks and the load indexes. It keeps
# the latest clock-to-output alone and reads it along a lumped port load, so
# the late and the early model each get their delay tables timed flat again
# per load point, for max and for min.
$(VIEWS_WORK)/verdin_ddc_%.lib: $(VIEWS_SPEF) $(VIEWS_OUT)/verdin_ddc_%.sdc scripts/views/write_liberty.tcl \
                               scripts/views/model_sdc.tcl scripts/corner_libs.tcl
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEWS_ROUTE) -log $(VIEWS_WORK)/liberty_$*.log scripts/views/write_liberty.tcl

.PRECIOUS: $(VIEWS_WORK)/verdin_ddc_%.lib

$(VIEWS_OUT)/verdin_ddc_%.lib: $(VIEWS_WORK)/verdin_ddc_%.lib scripts/views/write_tables.tcl scripts/views/model_sdc.tcl \
                               scripts/corner_libs.tcl
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_SIDE=max \
	  $(VIEWS_ROUTE) -log $(VIEWS_WORK)/late_$*.log scripts/views/write_tables.tcl

$(VIEWS_OUT)/verdin_ddc_%_early.lib: $(VIEWS_WORK)/verdin_ddc_%.lib scripts/views/write_tables.tcl scripts/views/model_sdc.tcl \
                               scripts/corner_libs.tcl
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_SIDE=min \
	  $(VIEWS_ROUTE) -log $(VIEWS_WORK)/early_$*.log scripts/views/write_tables.tcl

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off, the project's own checks and the timing model check
# all run, whatever the first gives, and the target fails if any fails.
signoff: $(FLOW_OUT)/final.gds views
	status=0; \
	signoff run signoff/verdin_ddc.toml -j 3 --record || status=1; \
	scripts/own_checks.sh $(FLOW_OUT)/final.odb || status=1; \
	$(MAKE) check-model || status=1; \
	exit $$status

# Each Liberty of the views against flat timing of the routed block
check-model: views
	MODEL_CHECK_DESIGN=$(FLOW_OUT)/final.odb MODEL_CHECK_VIEWS=$(VIEWS_OUT) \
	  MODEL_CHECK_WORK=$(VIEWS_WORK)/model_check THREADS=$(VIEWS_THREADS) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_timing_model.tcl

clean-flow:
	rm -rf $(FLOW_OUT)
