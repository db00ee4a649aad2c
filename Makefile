include tools/tools.mk
include tools/equiv.mk
include flow/settings/kit.mk

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
SHELL := /bin/bash

LEVELS := raster_slice scarab_rast
SLICE := $(BUILD)/raster_slice
TOP := $(BUILD)/scarab_rast

# one level's setting from flow/settings/LEVEL.mk, which scripts/check_floorplan.py reads too
setting = $(shell sed -n 's/^$(2) *= *//p' flow/settings/$(1).mk)

WRAPPERS := $(sort $(wildcard rtl/wrap/*.sv))
SLICE_RTL := rtl/raster_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := rtl/raster_pkg.sv rtl/top/geom_pkg.sv $(WRAPPERS) \
  $(filter-out rtl/top/geom_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) rtl/slice/raster_slice.sv

raster_slice_RTL := $(SLICE_RTL)
scarab_rast_RTL := $(TOP_RTL)
raster_slice_BLACKBOXES :=
scarab_rast_BLACKBOXES := raster_slice
raster_slice_RESETS := rst_n
scarab_rast_RESETS := rst_n reg_rst_n
raster_slice_BLOCK_LEFS :=
scarab_rast_BLOCK_LEFS := $(SLICE)/raster_slice.lef
raster_slice_BLOCK_LIBS :=
scarab_rast_BLOCK_LIBS := $(SLICE)/raster_slice_slow.lib
raster_slice_BLOCK_CHAINS :=
scarab_rast_BLOCK_CHAINS := $(SLICE)/scan_chains.tsv
raster_slice_BLOCK_GDS :=
scarab_rast_BLOCK_GDS := $(SLICE)/final.gds
raster_slice_UNITS := slice_input pixel_lane line_tags conflict_check line_mover bank_port
scarab_rast_UNITS := clock_control register_port flush_control prim_queue edge_setup arc_stepper span_distributor fill_evict

SCAN_MAP := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1,sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2,sg13g2_dfrbp_1:sg13g2_sdfrbp_1,sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sighold
THREADS := 4

FLOW_COMMON := flow/common.tcl flow/settings/common.tcl flow/stamp.py tools/tools.mk $(wildcard tools/hooks/*.tcl) flow/settings/kit.mk \
  $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

.PHONY: all ci signoff synth units floorplan place views pictures congestion clean FORCE formal model model-test \
  raster_slice-equiv scarab_rast-equiv slice-equiv top-equiv equiv equiv-test slice-scan-shift top-scan-shift scan-shift four-state four-state-netlist pipeline-asserts pipeline-asserts-test gate-enable-test register-port-test \
  slice-units top-units slice-synth slice-floorplan slice-scan-swap slice-grid slice-global-place slice-spares slice-stitch slice-place slice-clock-tree slice-global-route slice-route slice-eco slice-final slice-views slice-picture slice-congestion slice-ir-sources \
  top-synth top-floorplan top-scan-swap top-grid top-global-place top-spares top-stitch top-place top-picture top-floorplan-picture top-congestion top-clock-tree top-global-route top-route top-eco top-final top-routed-picture

all: place

$(SLICE) $(TOP):
	mkdir -p $@

# stage environment for one level
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=constraints/$(1).func.sdc FLOW_SHIFT_SDC=constraints/$(1).shift.sdc \
  MIN_ROUTING_LAYER=$(call setting,$(1),MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,$(1),MAX_ROUTING_LAYER) \
  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" BLOCK_CHAINS="$($(1)_BLOCK_CHAINS)"

define level_rules
# synthesis
$(BUILD)/$(1)/synth.inputs: $$($(1)_RTL) constraints/$(1).func.sdc $(SYNTH_SCRIPT) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(FLOW_COMMON) FORCE | $(BUILD)/$(1)
	@$(PYTHON) flow/stamp.py $$@ --value "$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $$($(1)_BLACKBOXES) $$($(1)_RESETS)" $$(filter-out FORCE,$$^)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	printf '%s\n' $$($(1)_RTL) > $(BUILD)/$(1)/synth_files.txt
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	  SYNTH_KEEP= SYNTH_FILES=$(BUILD)/$(1)/synth_files.txt SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_RESETS="$$($(1)_RESETS)" \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_SDC=constraints/$(1).func.sdc SYNTH_CLOCK_GATE=sg13g2_lgcp_1 SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/1_synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/1_synth.log; exit 1)

# cells by unit, from a second synthesis that keeps the units' modules apart; for the report only
$(BUILD)/$(1)/units.txt: $(BUILD)/$(1)/synth.inputs flow/cell_counts.py
	mkdir -p $(BUILD)/$(1)/units
	printf '%s\n' $$($(1)_RTL) > $(BUILD)/$(1)/units/synth_files.txt
	SYNTH_KEEP="$$($(1)_UNITS)" SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/units SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	  SYNTH_FILES=$(BUILD)/$(1)/units/synth_files.txt SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_RESETS="$$($(1)_RESETS)" \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_SDC=constraints/$(1).func.sdc SYNTH_CLOCK_GATE=sg13g2_lgcp_1 SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/units/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/units/synth.log; exit 1)
	$(PYTHON) flow/cell_counts.py --netlist $(BUILD)/$(1)/units/synth.v --top $(1) --liberty $(CELL_LIB_SLOW) --out $$@

# floorplan: macro and pin places from the data flow, then the outline
$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.v $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) flow/floorplan.tcl flow/macro_place.py \
    flow/pin_place.py flow/design_data.py flow/settings/$(1).tcl flow/settings/$(1).mk constraints/$(1).func.sdc $(FLOW_COMMON) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^)
$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$(PYTHON) flow/macro_place.py $(1) --netlist $(BUILD)/$(1)/synth.v --lef $(SRAM_LEF) $$(addprefix --lef ,$$($(1)_BLOCK_LEFS)) \
	  --liberty $(CELL_LIB_SLOW) --sram-cell $(SRAM_CELL) --scan-map $(SCAN_MAP) \
	  --halo $$(word 1,$$(call setting,$(1),MACRO_PLACE_HALO)) $$(call setting,$(1),FLOORPLAN_ARGS) \
	  --tcl $(BUILD)/$(1)/2_1_macros.tcl --json $(BUILD)/$(1)/2_1_floorplan.json
	$(PYTHON) flow/pin_place.py --netlist $(BUILD)/$(1)/synth.v --floorplan $(BUILD)/$(1)/2_1_floorplan.json \
	  $$(call setting,$(1),PIN_ARGS) --tcl $(BUILD)/$(1)/2_1_pins.tcl
	$$(call stage_env,$(1)) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/$(1)/2_1_floorplan.log 2>&1 || (tail -20 $(BUILD)/$(1)/2_1_floorplan.log; exit 1)

# later stages: each reads the stage before it
$(call layout_stage,$(1),2_2_scan_swap,scan_swap,2_1_floorplan)
$(call layout_stage,$(1),2_3_power_grid,power_grid,2_2_scan_swap,flow/grid_$(1).tcl)
$(call layout_stage,$(1),3_1_global_place,global_place,2_3_power_grid)
$(call layout_stage,$(1),3_2_spare_cells,spare_cells,3_1_global_place)
$(call layout_stage,$(1),3_3_scan_stitch,scan_stitch,3_2_spare_cells,$$($(1)_BLOCK_CHAINS))
$(call layout_stage,$(1),3_4_detail_place,detail_place,3_3_scan_stitch,flow/scan_enable_tree.tcl)
$(call layout_stage,$(1),4_1_clock_tree,clock_tree,3_4_detail_place,constraints/$(1).shift.sdc)
$(call layout_stage,$(1),5_1_global_route,global_route,4_1_clock_tree,constraints/$(1).shift.sdc)
$(call layout_stage,$(1),5_2_detail_route,detail_route,5_1_global_route,constraints/$(1).shift.sdc)
$(call layout_stage,$(1),5_3_eco,eco,5_2_detail_route,constraints/$(1).shift.sdc)

# the ECO stage's database is the final one; netlist, parasitics and the last checks come from it
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/5_3_eco.odb
	cp $(BUILD)/$(1)/5_3_eco.odb $(BUILD)/$(1)/final.odb
	cp $(BUILD)/$(1)/5_3_eco.def $$@
$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.def flow/finish.tcl
	$$(call stage_env,$(1)) $(PNR_RUN) flow/finish.tcl > $(BUILD)/$(1)/6_1_finish.log 2>&1 || (tail -20 $(BUILD)/$(1)/6_1_finish.log; exit 1)

# GDS from the final DEF with the kit's layouts of cells and macros
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/merge_gds.py $$($(1)_BLOCK_GDS)
	$(PYTHON) flow/merge_gds.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(LAYOUT_TECH) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) $$(addprefix --lef ,$$($(1)_BLOCK_LEFS)) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) $$(addprefix --gds ,$$($(1)_BLOCK_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $(BUILD)/$(1)/6_2_gds.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/6_2_gds.log; exit 1)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/3_4_detail_place.odb
	cp $(BUILD)/$(1)/3_4_detail_place.def $$@

# congestion from a trial global route of the placed design
$(BUILD)/$(1)/congestion.rpt: $(BUILD)/$(1)/3_4_detail_place.odb flow/congestion.tcl
	$$(call stage_env,$(1)) $(PNR_RUN) flow/congestion.tcl > $(BUILD)/$(1)/congestion.log 2>&1 || (tail -20 $(BUILD)/$(1)/congestion.log; exit 1)

# picture of a stage's layout, drawn by OpenROAD from its DEF
$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def flow/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" PICTURE_DEF=$$< PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || (tail -20 $(BUILD)/$(1)/picture.log; exit 1)
endef

# $(1) level, $(2) output, $(3) script, $(4) stage before, $(5) further inputs
define layout_stage
$(BUILD)/$(1)/$(3).inputs: $(BUILD)/$(1)/$(4).odb flow/$(3).tcl flow/settings/$(1).tcl flow/settings/$(1).mk constraints/$(1).func.sdc $(5) $(FLOW_COMMON) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(3).inputs
	$$(call stage_env,$(1)) $(PNR_RUN) flow/$(3).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the last netlist of a level's flow, proved equal to its RTL with scan_en held low and the scan outputs off
define equiv_rules
$(1)-equiv: | $(BUILD)/$(1)
	printf '%s\n' $$($(1)_RTL) > $(BUILD)/$(1)/equiv_files.txt
	BUILD_DIR=$(BUILD)/$(1) RTL_FILES=$(BUILD)/$(1)/equiv_files.txt BLACKBOXES="$$($(1)_BLACKBOXES)" RESETS="$$($(1)_RESETS)" \
	  LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" FLOW_SDC=constraints/$(1).func.sdc SCAN_ENABLE=scan_en SCAN_OUT=scan_out \
	  BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" EQUIV_RUN="$(EQUIV_RUN)" PNR_RUN="$(PNR_RUN)" scripts/equivalence.sh $(1)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# planted faults that the equivalence job must catch, on both levels' last netlists
equiv-test:
	BUILD=$(BUILD) bash scripts/test_equivalence.sh

slice-equiv: raster_slice-equiv
top-equiv: scarab_rast-equiv
equiv: slice-equiv top-equiv

# scan shift through every chain of a level's last database; SCAN_STAGE=3_4_detail_place etc. for an earlier one
SCAN_STAGE ?= final
SIM_CELLS = $(addprefix --cells ,$(SIM_MODELS))
$(BUILD)/%/scan_netlist.v: $(BUILD)/%/$(SCAN_STAGE).odb scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ BLOCK_LEFS="$($*_BLOCK_LEFS)" $(PNR_RUN) scripts/write_netlist.tcl > $(BUILD)/$*/scan_netlist.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/scan_netlist.log; exit 1)

slice-scan-shift: $(SLICE)/scan_netlist.v $(SLICE)/scan_chains.tsv
	$(PYTHON) scripts/scan_shift.py --level raster_slice --netlist $(SLICE)/scan_netlist.v --chains $(SLICE)/scan_chains.tsv \
	  $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(SLICE)/scan_shift
	$(PYTHON) scripts/test_scan_shift.py --level raster_slice --netlist $(SLICE)/scan_netlist.v --chains $(SLICE)/scan_chains.tsv \
	  $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(SLICE)/scan_shift_test

# the top's netlist with the slice's below it; the top's chain file lists the slices' chains as 4 to 15
top-scan-shift: $(TOP)/scan_netlist.v $(SLICE)/scan_netlist.v $(TOP)/scan_chains.tsv
	$(PYTHON) scripts/scan_shift.py --level scarab_rast --netlist $(TOP)/scan_netlist.v --netlist $(SLICE)/scan_netlist.v \
	  --chains $(TOP)/scan_chains.tsv $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(TOP)/scan_shift
	$(PYTHON) scripts/test_scan_shift.py --level scarab_rast --netlist $(TOP)/scan_netlist.v --netlist $(SLICE)/scan_netlist.v \
	  --chains $(TOP)/scan_chains.tsv $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(TOP)/scan_shift_test

scan-shift: slice-scan-shift top-scan-shift

# control outputs known after reset, on the RTL and on the synthesized netlists
four-state:
	$(PYTHON) scripts/four_state.py $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(TOP)/four_state_rtl
	$(PYTHON) scripts/test_four_state.py $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(TOP)/four_state_rtl_test
four-state-netlist: $(TOP)/synth.v $(SLICE)/synth.v
	$(PYTHON) scripts/four_state.py --netlist $(TOP)/synth.v --netlist $(SLICE)/synth.v $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(TOP)/four_state_netlist
	$(PYTHON) scripts/test_four_state.py --netlist $(TOP)/synth.v --netlist $(SLICE)/synth.v $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(TOP)/four_state_netlist_test

# no line move starts beside a pixel group leaving L1, asserted in the bench's runs that flush in traffic
PIPELINE_RUNS := --run "+test=ordering +seed=2" --run "+test=stress +seed=8"
pipeline-asserts:
	$(PYTHON) scripts/pipeline_assertions.py $(SIM_CELLS) --simulate "$(SIM_RUN)" $(PIPELINE_RUNS) --out $(SLICE)/pipeline_asserts
pipeline-asserts-test:
	$(PYTHON) tests/assert/test_pipeline_assertions.py $(SIM_CELLS) --simulate "$(SIM_RUN)" $(PIPELINE_RUNS) --out $(SLICE)/pipeline_asserts_test

# fill_evict's gate-enable assertion, seen to fail the bench on two planted faults in the enable
gate-enable-test:
	$(PYTHON) tests/assert/test_gate_enable.py $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(TOP)/gate_enable_test

# register_port alone, with the skew of a reset tree: a port reset that cuts a write held behind
# a flush, and a core reset on the acknowledge edge
register-port-test:
	$(PYTHON) tests/port/run.py $(SIM_CELLS) --simulate "$(SIM_RUN)" --out $(TOP)/register_port_test

# the shift sequencer's proof, which the shift-mode multicycle on scan_en rests on
formal:
	BUILD=$(BUILD) bash tests/formal/run.sh

# the reference model's own test
model-test:
	$(PYTHON) tests/test_model.py

# protocol models of the line fill and the pixel pipeline, outside CI
model:
	$(MAKE) -C model model

# the slice's abstract and timing views for the top, written from the routed slice, one corner to a session;
# the views leave out the input driver, which the top's own cells replace, and the functional mode's constants
# on test_mode, scan_en and scan_in, so that the scan ports keep their arcs for the top's shift mode
VIEWS_SDC_DROP := set_driving_cell set_case_analysis
$(SLICE)/views.inputs: $(SLICE)/5_3_eco.odb flow/write_views.tcl constraints/raster_slice.func.sdc $(FLOW_COMMON) FORCE
	@$(PYTHON) flow/stamp.py $@ --value "$(VIEWS_SDC_DROP)" $(filter-out FORCE,$^)
$(SLICE)/raster_slice.lef $(SLICE)/raster_slice_slow.lib $(SLICE)/raster_slice_typ.lib $(SLICE)/raster_slice_fast.lib &: $(SLICE)/views.inputs
	grep -v $(addprefix -e ,$(VIEWS_SDC_DROP)) constraints/raster_slice.func.sdc > $(SLICE)/views.sdc
	for corner in slow typ fast; do \
	  $(call stage_env,raster_slice) FLOW_SDC=$(SLICE)/views.sdc CORNER=$$corner $(PNR_RUN) flow/write_views.tcl \
	    > $(SLICE)/views_$$corner.log 2>&1 || { tail -20 $(SLICE)/views_$$corner.log; exit 1; }; \
	done

# the top's abstract and timing views for the hand-off, written like the slice's from the routed top,
# one corner to a session
$(TOP)/views.inputs: $(TOP)/5_3_eco.odb flow/write_views.tcl constraints/scarab_rast.func.sdc $(SLICE)/raster_slice.lef \
  $(SLICE)/raster_slice_slow.lib $(SLICE)/raster_slice_fast.lib $(FLOW_COMMON) FORCE
	@$(PYTHON) flow/stamp.py $@ --value "$(VIEWS_SDC_DROP)" $(filter-out FORCE,$^)
$(TOP)/scarab_rast.lef $(TOP)/scarab_rast_slow.lib $(TOP)/scarab_rast_fast.lib &: $(TOP)/views.inputs
	grep -v $(addprefix -e ,$(VIEWS_SDC_DROP)) constraints/scarab_rast.func.sdc > $(TOP)/views.sdc
	for corner in slow fast; do \
	  $(call stage_env,scarab_rast) FLOW_SDC=$(TOP)/views.sdc CORNER=$$corner $(PNR_RUN) flow/write_views.tcl \
	    > $(TOP)/views_$$corner.log 2>&1 || { tail -20 $(TOP)/views_$$corner.log; exit 1; }; \
	done

slice-synth: $(SLICE)/synth.v
slice-units: $(SLICE)/units.txt
slice-floorplan: $(SLICE)/2_1_floorplan.odb
slice-scan-swap: $(SLICE)/2_2_scan_swap.odb
slice-grid: $(SLICE)/2_3_power_grid.odb
slice-global-place: $(SLICE)/3_1_global_place.odb
slice-spares: $(SLICE)/3_2_spare_cells.odb
slice-stitch: $(SLICE)/3_3_scan_stitch.odb
slice-place: $(SLICE)/placed.def
slice-clock-tree: $(SLICE)/4_1_clock_tree.odb
slice-global-route: $(SLICE)/5_1_global_route.odb
slice-route: $(SLICE)/5_2_detail_route.odb
slice-eco: $(SLICE)/5_3_eco.odb
slice-final: $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.gds
slice-views: $(SLICE)/raster_slice.lef
slice-picture: $(SLICE)/placed.png
slice-congestion: $(SLICE)/congestion.rpt

# the slice's ir sources in its sign-off configuration, where the top's TopMetal2 straps land on the slice
slice-ir-sources: $(SLICE)/2_1_floorplan.odb
	$(PYTHON) scripts/ir_sources.py --lef $(TECH_LEF)

top-synth: $(TOP)/synth.v
top-units: $(TOP)/units.txt
top-floorplan: $(TOP)/2_1_floorplan.odb
top-scan-swap: $(TOP)/2_2_scan_swap.odb
top-grid: $(TOP)/2_3_power_grid.odb
top-global-place: $(TOP)/3_1_global_place.odb
top-spares: $(TOP)/3_2_spare_cells.odb
top-stitch: $(TOP)/3_3_scan_stitch.odb
top-place: $(TOP)/placed.def
top-picture: $(TOP)/placed.png
top-floorplan-picture: $(TOP)/2_3_power_grid.png
top-congestion: $(TOP)/congestion.rpt
top-clock-tree: $(TOP)/4_1_clock_tree.odb
top-global-route: $(TOP)/5_1_global_route.odb
top-route: $(TOP)/5_2_detail_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds
top-routed-picture: $(TOP)/final.png

synth: slice-synth top-synth
units: slice-units top-units
floorplan: slice-floorplan top-floorplan
place: slice-place top-place
views: slice-views
pictures: slice-picture top-picture
congestion: slice-congestion top-congestion

# the project's own timing checks: flat timing over both levels' netlists and parasitics at both corners
# and in every mode, skew within each shift group and the stagger between groups, clock-tree slew, and the
# share of hold buffers
TIMING := $(BUILD)/timing_checks
TIMING_MODES := func shift capture
TIMING_CORNERS := slow fast
TIMING_SLICE ?= $(SLICE)
TIMING_TOP_STAGE ?= $(TOP)/4_1_clock_tree
scarab_rast_ROUTED ?= yes

raster_slice_TIMING_NETLISTS = $(TIMING_SLICE)/final.v
raster_slice_TIMING_SPEF = $(TIMING_SLICE)/final_CORNER.spef
raster_slice_TIMING_BLOCKS =
raster_slice_TIMING_NOTE = routed slice, the flow's extraction with sign-off's capacitance scale for the corner
raster_slice_TIMING_LEFS = --lef $(CELL_LEF) --lef $(SRAM_LEF)
scarab_rast_TIMING_NETLISTS = $(if $(scarab_rast_ROUTED),$(TOP)/final.v,$(TIMING)/scarab_rast/placed.v) $(TIMING_SLICE)/final.v
scarab_rast_TIMING_SPEF = $(if $(scarab_rast_ROUTED),$(TOP)/final_CORNER.spef,$(TIMING)/scarab_rast/placed_fallback.spef $(TIMING)/scarab_rast/placed.spef)
scarab_rast_TIMING_BLOCKS = $(foreach slice,0 1 2 3,u_slice$(slice) $(TIMING_SLICE)/final_CORNER.spef)
scarab_rast_TIMING_NOTE = $(if $(scarab_rast_ROUTED),routed top,top not routed: $(notdir $(TIMING_TOP_STAGE)) with the placer's placement estimates (OpenROAD's where the placer gives none)) \
  and the routed slice's extraction in each copy, with sign-off's capacitance scale for the corner$(if $(scarab_rast_ROUTED),, (the top's estimates unscaled))
scarab_rast_TIMING_LEFS = --lef $(CELL_LEF) --lef $(SRAM_LEF) --lef $(TIMING_SLICE)/raster_slice.lef

# the specification's shift-group limits, in ns
GROUP_SKEW := 0.8
GROUP_STAGGER := 5.0
SHIFT_CYCLE := 40
raster_slice_GROUPS := --group slice=clk
scarab_rast_GROUPS := $(foreach slice,0 1 2 3,--group slice$(slice)=shift_slice$(slice)) --group top=shift_top \
  --min-stagger $(GROUP_STAGGER) --period $(SHIFT_CYCLE)
HOLD_BUFFER_SHARE := 2.0

# the top's wires estimated from its placement, by the placer and again by OpenROAD for the nets that the placer leaves out
placed_env = LEVEL=scarab_rast BUILD_DIR=$(dir $(TIMING_TOP_STAGE)) FLOW_SDC=constraints/scarab_rast.func.sdc \
  MIN_ROUTING_LAYER=$(call setting,scarab_rast,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,scarab_rast,MAX_ROUTING_LAYER) \
  BLOCK_LEFS=$(TIMING_SLICE)/raster_slice.lef BLOCK_LIBS=$(TIMING_SLICE)/raster_slice_slow.lib TIMING_DEF=$(TIMING_TOP_STAGE).def
$(TIMING)/scarab_rast/placed.v $(TIMING)/scarab_rast/placed.spef $(TIMING)/scarab_rast/placed_fallback.spef &: $(TIMING_TOP_STAGE).odb \
    $(TIMING_SLICE)/raster_slice.lef scripts/placed_parasitics.tcl constraints/scarab_rast.func.sdc $(FLOW_COMMON)
	mkdir -p $(TIMING)/scarab_rast
	$(placed_env) TIMING_SPEF_OUT=$(TIMING)/scarab_rast/placed.spef TIMING_NETLIST_OUT=$(TIMING)/scarab_rast/placed.v \
	  $(PNR_RUN) scripts/placed_parasitics.tcl > $(TIMING)/scarab_rast/placed.log 2>&1 || (tail -20 $(TIMING)/scarab_rast/placed.log; exit 1)
	$(placed_env) FLOW_HOOKS= TIMING_SPEF_OUT=$(TIMING)/scarab_rast/placed_fallback.spef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/placed_parasitics.tcl > $(TIMING)/scarab_rast/placed_fallback.log 2>&1 \
	  || (tail -20 $(TIMING)/scarab_rast/placed_fallback.log; exit 1)

# a routed level's extraction is read at its corner's scale: final_CORNER.spef stands for final_slow.spef or final_fast.spef
corner_spef = $(subst _CORNER.spef,_$(2).spef,$(1))
define timing_session
$(TIMING)/$(1)/$(2)_$(3).tsv: $$($(1)_TIMING_NETLISTS) $$(call corner_spef,$$($(1)_TIMING_SPEF),$(3)) constraints/$(1).$(2).sdc scripts/flat_timing.tcl
	mkdir -p $(TIMING)/$(1)
	TIMING_TOP=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_SDC=constraints/$(1).$(2).sdc TIMING_THREADS=$(THREADS) \
	  TIMING_NETLISTS="$$($(1)_TIMING_NETLISTS)" TIMING_SPEF="$$(call corner_spef,$$($(1)_TIMING_SPEF),$(3))" \
	  TIMING_BLOCK_SPEFS="$$(call corner_spef,$$($(1)_TIMING_BLOCKS),$(3))" \
	  TIMING_NOTE="$$($(1)_TIMING_NOTE)" TIMING_OUT=$(TIMING)/$(1)/$(2)_$(3) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(TIMING)/$(1)/$(2)_$(3).log 2>&1 || (tail -20 $(TIMING)/$(1)/$(2)_$(3).log; exit 1)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call timing_session,$(level),$(mode),$(corner))))))
timing_sessions = $(foreach mode,$(2),$(foreach corner,$(TIMING_CORNERS),$(TIMING)/$(1)/$(mode)_$(corner).tsv))

.PHONY: flat-timing group-skew clock-slew hold-buffers timing-checks timing-checks-test

flat-timing: $(foreach level,$(LEVELS),$(call timing_sessions,$(level),$(TIMING_MODES)))
	@failed=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_flat_timing.py --level $$level --data $(TIMING)/$$level --modes $(TIMING_MODES) \
	    --corners $(TIMING_CORNERS) --pending signoff/pending || failed=1; \
	done; exit $$failed

group-skew: $(foreach level,$(LEVELS),$(call timing_sessions,$(level),shift))
	@failed=0; for level in $(LEVELS); do \
	  groups="$(raster_slice_GROUPS)"; [ $$level = scarab_rast ] && groups="$(scarab_rast_GROUPS)"; \
	  $(PYTHON) scripts/check_group_skew.py --level $$level --data $(TIMING)/$$level --corners $(TIMING_CORNERS) \
	    --max-skew $(GROUP_SKEW) $$groups || failed=1; \
	done; exit $$failed

clock-slew: $(foreach level,$(LEVELS),$(call timing_sessions,$(level),$(TIMING_MODES)))
	@failed=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_clock_slew.py --level $$level --data $(TIMING)/$$level --corners $(TIMING_CORNERS) \
	    $(foreach mode,$(TIMING_MODES),--sdc $(mode)=constraints/$$level.$(mode).sdc) || failed=1; \
	done; exit $$failed

hold-buffers: $(foreach level,$(LEVELS),$(firstword $($(level)_TIMING_NETLISTS)))
	@failed=0; \
	$(PYTHON) scripts/check_hold_buffers.py --level raster_slice --netlist $(firstword $(raster_slice_TIMING_NETLISTS)) \
	  $(raster_slice_TIMING_LEFS) --max-share $(HOLD_BUFFER_SHARE) || failed=1; \
	$(PYTHON) scripts/check_hold_buffers.py --level scarab_rast --netlist $(firstword $(scarab_rast_TIMING_NETLISTS)) \
	  $(scarab_rast_TIMING_LEFS) --max-share $(HOLD_BUFFER_SHARE) || failed=1; \
	exit $$failed

timing-checks-test:
	PNR_RUN="$(PNR_RUN)" bash scripts/test_timing_checks.sh

timing-checks:
	@failed=""; \
	for target in timing-checks-test flat-timing group-skew clock-slew hold-buffers; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# spare cells on each level's final layout, against the insertion list of the stage that placed them:
# share of the standard-cell area, reach of every logic cell, and the ID register's own ties at the top
SPARE_SHARE := --min-share 1.0 --max-share 2.0
SPARE_DISTANCE := 150
SPARE_ID := --id-ties 'u_register_port\.g_id_bit\[[0-9]+\]\.u_tie\..*' --id-count 32 --id-near 'u_register_port\..*' \
  --id-max-distance 250
spare_args = --level $(1) --def $(BUILD)/$(1)/final.def --list $(BUILD)/$(1)/spare_cells.tsv \
  --chains $(BUILD)/$(1)/scan_chains.tsv --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $($(1)_BLOCK_LEFS) \
  $(SPARE_SHARE) --max-distance $(SPARE_DISTANCE)
SPARE_TEST_TOP ?=

.PHONY: spare-cells spare-cells-test
spare-cells: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/spare_cells.tsv)
	@failed=0; \
	$(PYTHON) scripts/check_spare_cells.py $(call spare_args,raster_slice) || failed=1; \
	$(PYTHON) scripts/check_spare_cells.py $(call spare_args,scarab_rast) $(SPARE_ID) || failed=1; \
	exit $$failed

# planted faults that the spare-cell check must catch, on copies of the routed slice (and the top with SPARE_TEST_TOP=1)
spare-cells-test: $(SLICE)/final.def $(SLICE)/spare_cells.tsv
	$(PYTHON) scripts/test_check_spare_cells.py $(call spare_args,raster_slice) --out $(BUILD)/spare_cells_test \
	  $(if $(SPARE_TEST_TOP),--top scarab_rast --top-def $(TOP)/final.def --top-list $(TOP)/spare_cells.tsv \
	  --top-chains $(TOP)/scan_chains.tsv --top-lef $(scarab_rast_BLOCK_LEFS) $(SPARE_ID))

# power checks: idle power, each level's static drop in the shift workload, and the whole die's drop
# with both levels' grids; the top runs on its latest database, routed or not
POWER := $(BUILD)/power_checks
POWER_TOP_DEF ?= $(firstword $(wildcard $(TOP)/final.def $(TOP)/4_1_clock_tree.def $(TOP)/placed.def))
POWER_TOP_SPEF ?= $(wildcard $(TOP)/final.spef)
# for a top netlist older than the bench, e.g. --known-error 'mem_rd_data_ready 0 3 clk edges' --window-tolerance-ns 1000
POWER_TOP_ACTIVITY_ARGS ?=
POWER_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
POWER_LIBS := --lib $(CELL_LIB_TYP) --lib $(SRAM_LIB_TYP)
POWER_SLICE = --level raster_slice --def $(SLICE)/final.def --spef $(SLICE)/views_typ.spef $(POWER_LEFS) $(POWER_LIBS) \
  --rc-script $(RC_SCRIPT) --threads $(THREADS)
POWER_TOP = --level scarab_rast --def $(POWER_TOP_DEF) $(if $(POWER_TOP_SPEF),--spef $(POWER_TOP_SPEF)) $(POWER_LEFS) \
  --lef $(SLICE)/raster_slice.lef $(POWER_LIBS) --lib $(SLICE)/raster_slice_typ.lib --rc-script $(RC_SCRIPT) --threads $(THREADS)
POWER_DIE = --top-def $(POWER_TOP_DEF) $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) --block-def $(SLICE)/final.def \
  --block-spef $(SLICE)/views_typ.spef $(POWER_LEFS) --lef $(SLICE)/raster_slice.lef $(POWER_LIBS) \
  --lib $(SLICE)/raster_slice_typ.lib --rc-script $(RC_SCRIPT) --threads $(THREADS)
ACTIVITY = $(PYTHON) scripts/power/activity.py $(SIM_CELLS) --build tools/activity.sh --threads $(THREADS)

$(POWER)/raster_slice/activity/%.saif: $(SLICE)/final.v tests/cases/%.txt
	$(ACTIVITY) --test $* --netlist $(SLICE)/final.v --out $(POWER)/raster_slice/activity

$(POWER)/scarab_rast/netlist.v: $(POWER_TOP_DEF) scripts/power/def_netlist.tcl
	mkdir -p $(@D)
	NETLIST_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLICE)/raster_slice.lef" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(OPENROAD) -no_splash -no_init -exit scripts/power/def_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -5 $(@D)/netlist.log; exit 1)

$(POWER)/scarab_rast/activity/%.saif: $(POWER)/scarab_rast/netlist.v $(SLICE)/final.v tests/cases/%.txt
	$(ACTIVITY) --test $* --netlist $< --netlist $(SLICE)/final.v $(POWER_TOP_ACTIVITY_ARGS) --out $(POWER)/scarab_rast/activity

power-activity: $(foreach level,raster_slice scarab_rast,$(POWER)/$(level)/activity/idle.saif $(POWER)/$(level)/activity/workload.saif)

idle-power: power-activity
	$(PYTHON) scripts/power/idle_power.py $(POWER_SLICE) --sdc constraints/raster_slice.func.sdc \
	  --idle-saif $(POWER)/raster_slice/activity/idle.saif --load-saif $(POWER)/raster_slice/activity/workload.saif \
	  --scope TOP/scarab_rast_tb/dut/u_slice0 --out $(POWER)/raster_slice/idle_power
	$(PYTHON) scripts/power/idle_power.py $(POWER_TOP) --sdc constraints/scarab_rast.func.sdc \
	  --idle-saif $(POWER)/scarab_rast/activity/idle.saif --load-saif $(POWER)/scarab_rast/activity/workload.saif \
	  --scope TOP/scarab_rast_tb/dut --out $(POWER)/scarab_rast/idle_power

shift-ir:
	$(PYTHON) scripts/power/shift_ir.py $(POWER_SLICE) --sdc constraints/raster_slice.shift.sdc --out $(POWER)/raster_slice/shift_ir
	$(PYTHON) scripts/power/shift_ir.py $(POWER_TOP) --sdc constraints/scarab_rast.shift.sdc \
	  --block-table $(POWER)/raster_slice/shift_ir/shift.power.tsv --out $(POWER)/scarab_rast/shift_ir

die-ir: $(POWER)/scarab_rast/activity/workload.saif
	$(PYTHON) scripts/power/die_ir.py --workload peak $(POWER_DIE) --top-sdc constraints/scarab_rast.func.sdc \
	  --block-sdc constraints/raster_slice.func.sdc --load-saif $< --out $(POWER)/die/peak
	$(PYTHON) scripts/power/die_ir.py --workload shift $(POWER_DIE) --top-sdc constraints/scarab_rast.shift.sdc \
	  --block-sdc constraints/raster_slice.shift.sdc --out $(POWER)/die/shift

# each check given bad inputs; --quick leaves out the two planted faults that need whole analyses
power-checks-test: $(POWER)/raster_slice/activity/idle.saif $(POWER)/raster_slice/activity/workload.saif
	$(PYTHON) scripts/power/test_power_checks.py --out $(POWER)/test \
	  --idle "$(PYTHON) scripts/power/idle_power.py $(POWER_SLICE) --sdc constraints/raster_slice.func.sdc --idle-saif $(POWER)/raster_slice/activity/idle.saif --load-saif $(POWER)/raster_slice/activity/workload.saif --scope TOP/scarab_rast_tb/dut/u_slice0 --out x" \
	  --shift "$(PYTHON) scripts/power/shift_ir.py $(POWER_SLICE) --sdc constraints/raster_slice.shift.sdc --out x" \
	  --shift-top "$(PYTHON) scripts/power/shift_ir.py $(POWER_TOP) --sdc constraints/scarab_rast.shift.sdc --block-table $(POWER)/raster_slice/shift_ir/shift.power.tsv --out x" \
	  --die "$(PYTHON) scripts/power/die_ir.py --workload shift $(POWER_DIE) --top-sdc constraints/scarab_rast.shift.sdc --block-sdc constraints/raster_slice.shift.sdc --out x"

.PHONY: power-activity idle-power shift-ir die-ir power-checks-test power-checks

power-checks:
	@failed=""; \
	for target in idle-power shift-ir die-ir power-checks-test; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Every level from a clean checkout to GDS, the sign-off command's whole run at each level, slice first, and
# the project's own checks on the final databases. It runs outside CI; every step runs, and the target fails
# at the end if any did. Steps that share no files run side by side, each lane with its own log: the slice's
# sign-off run beside the top's flow, then the top's sign-off run beside the own checks and the power checks,
# and last the hand-off views (make handoff). The sign-off runs record their figures in runs/signoff.csv.
SIGNOFF_JOBS := 6
SIGNOFF_LOGS := $(BUILD)/signoff_logs
signoff:
	@logs=$(SIGNOFF_LOGS); rm -rf $$logs; mkdir -p $$logs; \
	step() { log=$$logs/$$1.log; shift; echo "== $$*" | tee -a $$log; \
	  if "$$@" >> $$log 2>&1; then echo "passed: $$*" | tee -a $$log; else echo "failed: $$*" | tee -a $$log; fi; }; \
	step 1_slice_flow $(MAKE) slice-final slice-views; \
	( step 2_slice_signoff signoff run -j $(SIGNOFF_JOBS) --record signoff/raster_slice.toml ) & slice_signoff=$$!; \
	step 2_top_flow $(MAKE) top-final top-routed-picture; \
	( step 3_checks $(MAKE) scan-shift; step 3_checks $(MAKE) equiv; step 3_checks $(MAKE) four-state four-state-netlist; \
	  step 3_checks $(MAKE) timing-checks; step 3_checks $(MAKE) formal pipeline-asserts; \
	  step 3_checks $(MAKE) register-port-test; \
	  step 3_checks $(MAKE) spare-cells ) & checks=$$!; \
	( step 3_power $(MAKE) power-checks ) & power=$$!; \
	wait $$slice_signoff; \
	step 3_top_signoff signoff run -j $(SIGNOFF_JOBS) --record signoff/scarab_rast.toml; \
	wait $$checks $$power; \
	step 4_handoff $(MAKE) handoff; \
	if grep -h '^failed: ' $$logs/*.log; then echo "logs in $$logs"; exit 1; fi; \
	echo "every step passed; logs in $$logs"

# what CI runs at every landing: the locked limits, the bench, the own checks' tests, the flow at full size
# through detailed routing and the ECO stage at both levels, the early sign-off of each level on its placed DEF (or its netlist
# where it is not placed), the floorplan and scan targets, router markers and negative slack of each routed
# level unless signoff/pending lists them, the slice's ir sources against its floorplan, and the spare cells of
# both routed levels with the planted faults of their check. Every step runs, and the target fails at the end
# if any did.
# the checks that need no layout run beside the flow, the sign-off command on four jobs
CI_SIGNOFF_JOBS := 4
raster_slice_CI_ROUTE := yes
scarab_rast_CI_ROUTE := yes
raster_slice_CHECK_LEFS :=
scarab_rast_CHECK_LEFS := --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --lef $(SRAM_LEF) --lef $(SLICE)/raster_slice.lef

ci_level = \
  run $(MAKE) $(BUILD)/$(1)/placed.def; \
  if [ -f $(BUILD)/$(1)/placed.def ]; then \
    run signoff run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def; \
    run $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/placed.def \
      --config flow/settings/$(1).mk --chains $(BUILD)/$(1)/scan_chains.tsv --pending signoff/pending $($(1)_CHECK_LEFS); \
    $(if $($(1)_CI_ROUTE),run $(MAKE) $(BUILD)/$(1)/final.v; \
      run $(PYTHON) scripts/check_route.py --level $(1) --checks $(BUILD)/$(1)/6_1_final_checks.rpt \
        --drc $(BUILD)/$(1)/6_1_route_drc.rpt --pending signoff/pending;) \
  else \
    run signoff run signoff/$(1).toml --early $(BUILD)/$(1)/synth.v; \
  fi;

ci:
	@failed=""; mkdir -p $(BUILD); \
	run() { echo "== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	( failed=""; \
	  for level in $(LEVELS); do run signoff run -j $(CI_SIGNOFF_JOBS) signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff_ci/$$level; done; \
	  run $(MAKE) model-test; \
	  run $(MAKE) formal; \
	  run $(MAKE) four-state; \
	  run $(MAKE) pipeline-asserts; \
	  run $(MAKE) pipeline-asserts-test; \
	  run $(MAKE) gate-enable-test; \
	  run $(MAKE) register-port-test; \
	  run $(MAKE) handoff-test; \
	  run $(MAKE) handoff-sdc-test; \
	  run bash scripts/test_check_floorplan.sh; \
	  run bash scripts/test_check_route.sh; \
	  run $(MAKE) timing-checks-test; \
	  if [ -n "$$failed" ]; then echo -e "failed:$$failed"; exit 1; fi ) > $(BUILD)/ci_checks.log 2>&1 & checks=$$!; \
	$(foreach level,$(LEVELS),$(call ci_level,$(level))) \
	run $(PYTHON) scripts/ir_sources.py --lef $(TECH_LEF) --check; \
	if [ -f $(SLICE)/final.odb ]; then run $(MAKE) slice-scan-shift; fi; \
	if [ -f $(SLICE)/final.def ] && [ -f $(TOP)/final.def ]; then run $(MAKE) spare-cells; run $(MAKE) spare-cells-test SPARE_TEST_TOP=1; fi; \
	for level in $(LEVELS); do run $(MAKE) $$level-equiv; done; \
	run $(MAKE) equiv-test; \
	wait $$checks || failed="$$failed\n  the checks lane"; \
	echo "== the checks lane, beside the flow:"; cat $(BUILD)/ci_checks.log; \
	if [ -n "$$failed" ]; then echo -e "failed:$$failed"; exit 1; fi

clean:
	rm -rf $(SLICE) $(TOP)

# antenna check with a diode counted only from the metal that joins it, on the routed top
# hand-off views of both levels from the final databases, one folder a level, checked by scripts/handoff.py:
# it fails on a missing or empty view and where the abstract, the Liberty models and the netlist list different
# ports. The SDC and SPEF views are the plain ones below, read back by their own check first. The drop reports are the sign-off runs' ir items and the power lane's drop lines of make signoff, so
# it runs after make signoff in the same build; the group skew and stagger reports come from the timing sessions
HANDOFF := $(BUILD)/handoff
handoff_common = --view $(1).v=$(BUILD)/$(1)/final.v --view $(1).lef=$(BUILD)/$(1)/$(1).lef \
  --view $(1)_slow.lib=$(BUILD)/$(1)/$(1)_slow.lib --view $(1)_fast.lib=$(BUILD)/$(1)/$(1)_fast.lib \
  $(foreach corner,$(HANDOFF_CORNERS),--view $(1)_$(corner).spef=$(HANDOFF_VIEWS)/$(1)/$(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),--view $(1).$(mode).$(corner).sdc=$(HANDOFF_VIEWS)/$(1)/$(1).$(mode).$(corner).sdc)) \
  --view spare_cells.tsv=$(BUILD)/$(1)/spare_cells.tsv --report handoff_sdc_check.txt=$(HANDOFF_CHECK)/$(1)/report.txt \
  --lef $(1).lef --lib $(1)_slow.lib --lib $(1)_fast.lib --netlist $(1).v --chains $(BUILD)/$(1)/scan_chains.tsv
.PHONY: handoff handoff-test
handoff: $(SLICE)/final.gds $(TOP)/final.gds $(TOP)/scarab_rast.lef $(TOP)/scarab_rast_slow.lib $(TOP)/scarab_rast_fast.lib \
  $(foreach level,$(LEVELS),$(call timing_sessions,$(level),shift))
	$(MAKE) --no-print-directory handoff-sdc
	mkdir -p $(HANDOFF)
	grep -h -e '^shift ir: ' -e '^die ir: ' $(SIGNOFF_LOGS)/3_power.log > $(HANDOFF)/ir_own_checks.txt
	groups="$(raster_slice_GROUPS)"; $(PYTHON) scripts/check_group_skew.py --level raster_slice --data $(TIMING)/raster_slice \
	  --corners $(TIMING_CORNERS) --max-skew $(GROUP_SKEW) $$groups > $(HANDOFF)/raster_slice_groups.txt
	groups="$(scarab_rast_GROUPS)"; $(PYTHON) scripts/check_group_skew.py --level scarab_rast --data $(TIMING)/scarab_rast \
	  --corners $(TIMING_CORNERS) --max-skew $(GROUP_SKEW) $$groups > $(HANDOFF)/scarab_rast_groups.txt
	$(PYTHON) scripts/handoff.py --level raster_slice --out $(HANDOFF)/raster_slice --view raster_slice.gds=$(SLICE)/final.gds \
	  $(call handoff_common,raster_slice) --report group_skew.txt=$(HANDOFF)/raster_slice_groups.txt \
	  --report ir_own_checks.txt=$(HANDOFF)/ir_own_checks.txt --signoff-report $(BUILD)/signoff/raster_slice/report.json
	$(PYTHON) scripts/handoff.py --level scarab_rast --out $(HANDOFF)/scarab_rast --view scarab_rast.gds=$(TOP)/final.gds \
	  $(call handoff_common,scarab_rast) --report stagger.tsv=$(TOP)/scan_stagger.tsv \
	  --report group_skew_and_stagger.txt=$(HANDOFF)/scarab_rast_groups.txt \
	  --report ir_own_checks.txt=$(HANDOFF)/ir_own_checks.txt --signoff-report $(BUILD)/signoff/scarab_rast/report.json

handoff-test:
	$(PYTHON) scripts/test_handoff.py --out $(BUILD)/handoff_test

# Plain SDC views of every mode and corner, with the clock arrival helper's reference pins written out, and
# SPEF views whose capacitances carry their corner's scale in a plain unit. scripts/check_handoff_sdc.py then
# times each plain SDC against its constraints, and each SPEF view against the flow's corner copy, in the
# open timer. The routed files are read, not rebuilt, so the views can be made from a copy of a build.
HANDOFF_VIEWS := $(BUILD)/handoff_views
HANDOFF_CHECK := $(BUILD)/handoff_sdc
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow fast
raster_slice_HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
scarab_rast_HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLICE)/raster_slice.lef
handoff_corner = $(if $(filter slow,$(1)),SLOW,FAST)
handoff_libs = $(CELL_LIB_$(call handoff_corner,$(2))) $(SRAM_LIB_$(call handoff_corner,$(2))) \
  $(if $(filter scarab_rast,$(1)),$(SLICE)/raster_slice_$(2).lib)

define handoff_spef_view
$(HANDOFF_VIEWS)/$(1)/$(1)_$(2).spef: $(BUILD)/$(1)/final.spef scripts/scale_spef.py flow/settings/common.tcl
	mkdir -p $$(@D)
	$(PYTHON) scripts/scale_spef.py --spef $$< --corner $(2) --settings flow/settings/common.tcl --out $$@
$(HANDOFF_CHECK)/$(1)_$(2).inputs: FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/final.v $$(call handoff_libs,$(1),$(2)) $$($(1)_HANDOFF_LEFS) scripts/plain_sdc.tcl
endef

define handoff_sdc_view
$(HANDOFF_VIEWS)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_CHECK)/$(1)_$(3).inputs $(HANDOFF_VIEWS)/$(1)/$(1)_$(3).spef constraints/$(1).$(2).sdc
	HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_NETLIST=$(BUILD)/$(1)/final.v \
	  HANDOFF_LEFS="$$($(1)_HANDOFF_LEFS)" HANDOFF_LIBS="$$(call handoff_libs,$(1),$(3))" \
	  HANDOFF_SPEF=$(HANDOFF_VIEWS)/$(1)/$(1)_$(3).spef HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$$@.part \
	  $(OPENROAD) -no_init -no_splash -exit scripts/plain_sdc.tcl > $(HANDOFF_CHECK)/$(1).$(2).$(3).log 2>&1 \
	  || (tail -20 $(HANDOFF_CHECK)/$(1).$(2).$(3).log; exit 1)
	mv $$@.part $$@
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_view,$(level),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_view,$(level),$(mode),$(corner))))))
handoff_sdc_views = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(1)/$(1)_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/$(1)/$(1).$(mode).$(corner).sdc))

handoff_sdc_check = $(PYTHON) scripts/check_handoff_sdc.py --level $(1) --netlist $(BUILD)/$(1)/final.v \
  $(addprefix --lef ,$($(1)_HANDOFF_LEFS)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix --lib $(corner)=,$(call handoff_libs,$(1),$(corner))) --corner $(corner)) \
  $(foreach mode,$(HANDOFF_MODES),--constraints $(mode)=constraints/$(1).$(mode).sdc) \
  --plain $(HANDOFF_VIEWS)/$(1)/$(1).MODE.CORNER.sdc --handoff-spef $(HANDOFF_VIEWS)/$(1)/$(1)_CORNER.spef \
  --flow-spef $(BUILD)/$(1)/final_CORNER.spef --signoff-report $(BUILD)/signoff/$(1)/report.json \
  --openroad "$(OPENROAD)" --jobs $(THREADS) --out $(HANDOFF_CHECK)/$(1)

.PHONY: handoff-sdc handoff-sdc-test
handoff-sdc:
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach level,$(LEVELS),$(call handoff_sdc_views,$(level)))
	@failed=0; \
	$(call handoff_sdc_check,raster_slice) || failed=1; \
	$(call handoff_sdc_check,scarab_rast) || failed=1; \
	exit $$failed

# the check on a small block of its own, with planted faults; it needs no layout
handoff-sdc-test:
	$(PYTHON) scripts/test_handoff_sdc.py --lib $(CELL_LIB_SLOW) --lef $(TECH_LEF) --lef $(CELL_LEF) --openroad "$(OPENROAD)" \
	  --out $(BUILD)/handoff_sdc_test

.PHONY: antenna-strict antenna-strict-test
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py --gds $(TOP)/final.gds --top scarab_rast --out $(BUILD)/antenna_strict \
	  --pdk-root $(PDK_ROOT) --threads $(THREADS)
antenna-strict-test:
	$(PYTHON) scripts/test_antenna_strict.py --pdk-root $(PDK_ROOT) --cell-gds $(CELL_GDS) --out $(BUILD)/antenna_strict_test
