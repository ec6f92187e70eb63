# ----------------------------------------------------------------------------
# Makefile  Synthesis and layout of the SpGEMM tile and its PE
# ----------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

BUILD        := build
SIGNOFF_HOME := /opt/signoff
empty        :=
space        := $(empty) $(empty)
comma        := ,

# ---- Kit ----
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VTS          := RVT LVT
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
TIE_HIGH     := TIEHIx1_ASAP7_75t_R H
TIE_LOW      := TIELOx1_ASAP7_75t_R L
CORNERS      := SS TT FF

# The kit's cell libraries of one corner (SS, TT or FF), every Vt in use.
cell_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(call cell_libs,SS)

# Macro views come from the kit unless MACRO_LIB and MACRO_LEF name others,
# as for a hardened partition. The fakeram views exist at one corner only,
# which every corner reads.
kit_macro_libs = $(foreach macro,$($(1)_MACROS),$(or $($(macro)_LIB),$(LIB_DIR)/$(macro).lib))
kit_macro_lefs = $(foreach macro,$($(1)_MACROS),$(or $($(macro)_LEF),$(LEF_DIR)/$(macro).lef))
macro_libs     = $(call kit_macro_libs,$(1))
macro_lefs     = $(call kit_macro_lefs,$(1))

# Fractional-drive cells crowd the pin tracks, scan flops and clock gates
# come from the layout or the RTL, and the Q-output flops have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export PLATFORM_DIR TECH_LEF
export FLOW_SCRIPTS := flow/scripts

include tools/tools.mk
-include tools/gatesim.mk

# ---- Levels ----
LEVELS := spgemm_pe

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

spgemm_pe_SHORT      := pe
spgemm_pe_TOP        := spgemm_pe
spgemm_pe_RTL        := $(call design_files,designs/spgemm_pe.json)
spgemm_pe_PARAMETERS :=
spgemm_pe_RESETS     := rst_n
spgemm_pe_CLOCK_GATE := ICGx4_ASAP7_75t_R
spgemm_pe_MACROS     := fakeram_256x64
spgemm_pe_SDC        := constraints/spgemm_pe_func.sdc
spgemm_pe_MODE_SDC   := constraints/spgemm_pe_shift.sdc
spgemm_pe_ROUTED     := 8_drt

-include flow/spgemm_tile/tile.mk
include flow/checks/checks.mk
include flow/checks/flat.mk
include flow/gds.mk
include flow/signoff.mk

# ---- Fingerprints ----
# A stage is redone when the content of its inputs or its command changes,
# not their dates: each stage depends on a file of input hashes that is
# rewritten only when it differs.
# $(call fingerprint,FILE,INPUTS,WORDS)
define fingerprint
	@mkdir -p $(dir $(1))
	@{ printf '%s\n' '$(subst ','"'"',$(3))'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ---- Stages of one level ----
# Each stage reads the database of the one before and writes an .odb and a
# DEF under build/LEVEL/, with its log in logs/ and its reports in reports/.
ABSTRACT_FROM ?= 5_place
CLOCK_FROM    ?= 6_cts

# $(call level_rules,LEVEL)
define level_rules
$(1)_LAYOUT_SCRIPTS := flow/scripts/flow.tcl flow/$(1)/settings.tcl

synth-$($(1)_SHORT):     $(BUILD)/$(1)/1_synth.v
floorplan-$($(1)_SHORT): $(BUILD)/$(1)/2_floorplan.odb
pdn-$($(1)_SHORT):       $(BUILD)/$(1)/3_pdn.odb
scan-$($(1)_SHORT):      $(BUILD)/$(1)/4_scan.odb
place-$($(1)_SHORT):     $(BUILD)/$(1)/5_place.odb $(BUILD)/$(1)/5_place.modes
lef-$($(1)_SHORT):       $(BUILD)/$(1)/$(1).lef
abstract-$($(1)_SHORT):  $(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
cts-$($(1)_SHORT):       $(BUILD)/$(1)/6_cts.odb $(BUILD)/$(1)/reports/6_cts_clock.txt
clock-$($(1)_SHORT):     $(BUILD)/$(1)/reports/$$(CLOCK_FROM)_clock.txt
grt-$($(1)_SHORT):       $(BUILD)/$(1)/7_grt.odb
drt-$($(1)_SHORT):       $(BUILD)/$(1)/8_drt.odb
.PHONY: synth-$($(1)_SHORT) floorplan-$($(1)_SHORT) pdn-$($(1)_SHORT) scan-$($(1)_SHORT) place-$($(1)_SHORT) \
        lef-$($(1)_SHORT) abstract-$($(1)_SHORT) equiv-$($(1)_SHORT) equiv-place-$($(1)_SHORT) lanes-$($(1)_SHORT) clean-$($(1)_SHORT) \
        cts-$($(1)_SHORT) clock-$($(1)_SHORT) grt-$($(1)_SHORT) drt-$($(1)_SHORT)

# synthesis
$(BUILD)/$(1)/1_synth.hash: $$($(1)_RTL) tools/synth.tcl $$($(1)_SDC) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$(call synthesis_words,$(1)) $$($(1)_PARAMETERS))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	@$$(call synthesize,$(1),$$@,$(BUILD)/$(1)/reports/synth,$(BUILD)/$(1)/synth_stages,$$($(1)_PARAMETERS))

# floorplan
$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v $$($(1)_LAYOUT_SCRIPTS) flow/scripts/floorplan.tcl \
    flow/$(1)/floorplan.tcl $$($(1)_SDC) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$(call layout_words,$(1)))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	@$$(call layout,$(1),2_floorplan,floorplan,$(BUILD)/$(1)/1_synth.v)

# power grid
$(BUILD)/$(1)/3_pdn.hash: $(BUILD)/$(1)/2_floorplan.odb $$($(1)_LAYOUT_SCRIPTS) flow/scripts/pdn.tcl flow/$(1)/pdn.tcl FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$(call layout_words,$(1)))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.hash
	@$$(call layout,$(1),3_pdn,pdn,$(BUILD)/$(1)/2_floorplan.odb)

# scan flops
$(BUILD)/$(1)/4_scan.hash: $(BUILD)/$(1)/3_pdn.odb $$($(1)_LAYOUT_SCRIPTS) flow/scripts/scan.tcl \
    flow/scripts/scan_chains.tcl flow/$(1)/scan.tcl FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$(call layout_words,$(1)))

$(BUILD)/$(1)/4_scan.odb: $(BUILD)/$(1)/4_scan.hash
	@$$(call layout,$(1),4_scan,scan,$(BUILD)/$(1)/3_pdn.odb)

# placement, then the other modes' constraints on the placed design
$(BUILD)/$(1)/5_place.hash: $(BUILD)/$(1)/4_scan.odb $$($(1)_LAYOUT_SCRIPTS) flow/scripts/place.tcl \
    flow/scripts/scan_chains.tcl flow/scripts/spare_cells.tcl flow/$(1)/scan.tcl flow/$(1)/spares.tcl \
    flow/$(1)/place.tcl $$($(1)_SDC) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$(call layout_words,$(1)))

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.hash
	@$$(call layout,$(1),5_place,place,$(BUILD)/$(1)/4_scan.odb)

$(BUILD)/$(1)/5_place.modes: $(BUILD)/$(1)/5_place.odb $$($(1)_MODE_SDC) flow/scripts/flow.tcl flow/scripts/modes.tcl
	@$$(foreach sdc,$$($(1)_MODE_SDC),$$(call layout,$(1),5_place_$$(basename $$(notdir $$(sdc))),modes,$$<,FLOW_SDC='$$(sdc)');)
	sha256sum $$^ > $$@

# clock tree, then setup and hold repair at the slow and fast corners
$(BUILD)/$(1)/6_cts.hash: $(BUILD)/$(1)/5_place.odb $$($(1)_LAYOUT_SCRIPTS) flow/scripts/corners.tcl flow/scripts/cts.tcl \
    flow/$(1)/clock.tcl flow/$(1)/cts.tcl $$($(1)_SDC) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$(call corner_layout_words,$(1)))

$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/6_cts.hash
	@$$(call corner_layout,$(1),6_cts,cts,$(BUILD)/$(1)/5_place.odb)

# insertion delay and skew at the registers at SS; CLOCK_FROM names the stage
$(BUILD)/$(1)/reports/%_clock.txt: $(BUILD)/$(1)/%.odb flow/scripts/clock_tree.tcl flow/$(1)/clock.tcl $$($(1)_SDC)
	@$$(call layout,$(1),$$*_clock,clock_tree,$$<)

# global route, antennas and repair on the routes
$(BUILD)/$(1)/7_grt.hash: $(BUILD)/$(1)/6_cts.odb $$($(1)_LAYOUT_SCRIPTS) flow/scripts/corners.tcl flow/scripts/grt.tcl \
    flow/$(1)/clock.tcl flow/$(1)/grt.tcl $$($(1)_SDC) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$(call corner_layout_words,$(1)))

$(BUILD)/$(1)/7_grt.odb: $(BUILD)/$(1)/7_grt.hash
	@$$(call corner_layout,$(1),7_grt,grt,$(BUILD)/$(1)/6_cts.odb)

# detailed route, fillers, final DEF and netlist
$(BUILD)/$(1)/8_drt.hash: $(BUILD)/$(1)/7_grt.odb $$($(1)_LAYOUT_SCRIPTS) flow/scripts/corners.tcl flow/scripts/drt.tcl \
    flow/$(1)/clock.tcl flow/$(1)/drt.tcl $$($(1)_SDC) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$(call corner_layout_words,$(1)))

$(BUILD)/$(1)/8_drt.odb: $(BUILD)/$(1)/8_drt.hash
	@$$(call corner_layout,$(1),8_drt,drt,$(BUILD)/$(1)/7_grt.odb)

# abstract: LEF, and one timing view per corner, each in a session of its own
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$$(ABSTRACT_FROM).odb flow/scripts/abstract.tcl
	@$$(call layout,$(1),abstract_lef,abstract,$$<,FLOW_VIEW=lef FLOW_SDC=)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$$(ABSTRACT_FROM).odb $(BUILD)/$(1)/abstract.sdc flow/scripts/abstract.tcl
	@$$(call layout,$(1),abstract_$$*,abstract,$$<,FLOW_VIEW=$$* FLOW_SDC='$(BUILD)/$(1)/abstract.sdc' \
	  LIB_FILES='$$(call cell_libs,$$*) $$(call macro_libs,$(1))')

# equivalence: the synthesized netlist with the RTL, the placed with the synthesized
equiv-$($(1)_SHORT): $(BUILD)/$(1)/1_synth.v
	$$(call equivalence,$(1),$(BUILD)/$(1)/1_synth.v,$(BUILD)/$(1)/synth_stages)

equiv-place-$($(1)_SHORT): $(BUILD)/$(1)/5_place.odb
	$$(call netlist_equivalence,$(1),$(BUILD)/$(1)/1_synth.v,$(BUILD)/$(1)/5_place.v)

# cell counts at 1, 2 and 3 lanes, each a synthesis of its own
$(BUILD)/$(1)/lanes/%/1_synth.v: $$($(1)_RTL) tools/synth.tcl $$($(1)_SDC)
	@$$(call synthesize,$(1),$$@,$$(dir $$@)reports,$$(dir $$@)stages,LANES=$$*)

lanes-$($(1)_SHORT): $(foreach lanes,1 2 3,$(BUILD)/$(1)/lanes/$(lanes)/1_synth.v)
	@printf '%-6s %8s %10s %12s\n' LANES cells registers area_um2
	@$$(foreach lanes,1 2 3,awk -v lanes=$$(lanes) '/^cells/ {c = $$$$2} /^registers/ {r = $$$$2} /^area/ {a = $$$$2} \
	  END {printf "%-6s %8s %10s %12s\n", lanes, c, r, a}' $(BUILD)/$(1)/lanes/$$(lanes)/reports/results.txt;)

clean-$($(1)_SHORT):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---- Continuous integration ----
include ci.mk

# ---- ECO ----
include eco/eco.mk
include tb/throughput.mk

# ---- Hand-off ----
include flow/handoff.mk
