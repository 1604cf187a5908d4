# eaves-dhr build
#
#   make eaves_recon-place     partition through synthesis, floorplan and placement
#   make eaves_recon-abstract  partition LEF and timing views for the top
#   make eaves_dhr-place       top through placement, on the partition's views
#   make check-eaves_recon     floorplan and scan targets on the placed partition
#   make ci                    what continuous integration runs
#
# A stage runs again when the content of one of its inputs changes (scripts,
# RTL, constraints, kit views or tool versions), not when only its date does.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS := 4
export FLOW := flow
export THREADS
export TMPDIR := /tmp

LEVELS := eaves_recon eaves_dhr

# Sources
rtl_eaves_recon := $(sort $(wildcard rtl/common/*.sv rtl/recon/*.sv))
rtl_eaves_dhr := $(sort $(wildcard rtl/common/*.sv rtl/recon/*.sv rtl/top/*.sv))

# The flow times the functional mode. Every file of the level's constraints
# folder counts as an input, since the mode files source the shared ones.
sdc_eaves_recon := constraints/eaves_recon/func.sdc
sdc_eaves_dhr := constraints/eaves_dhr/func.sdc
sdc_files = $(sort $(wildcard $(dir $(sdc_$(1)))*.sdc $(dir $(sdc_$(1)))*.tcl) \
  $(sdc_$(1)) $(wildcard /opt/signoff/sdc.tcl))

# Kit views
kit_ref := $(PDK_ROOT)/ihp-sg13g2/libs.ref
sram := RM_IHPSG13_1P_1024x32_c2_bm_bist
kit_files := $(kit_ref)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(kit_ref)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(kit_ref)/sg13g2_sram/lef/$(sram).lef \
  $(wildcard $(kit_ref)/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p*V_*C.lib) \
  $(wildcard $(kit_ref)/sg13g2_sram/lib/$(sram)_*.lib)

flow_common := $(FLOW)/kit.tcl $(FLOW)/stage.tcl

# The partition's views that the top reads
views := $(BUILD)/eaves_recon/abstract
export ABSTRACT_SOURCE := place

# Content stamps: a stage's .inputs file holds the hashes of its inputs and
# is rewritten only when they change, so make sees a new date only then.
.PHONY: FORCE
FORCE:

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); yosys -V; openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run time and peak memory of a step, where GNU time is installed
timed = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "$(1) %e s %M kB" -o $(2))

# Run one OpenROAD stage of a level, with its log, run time and peak memory
define openroad
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@LEVEL=$(1) BUILD=$(BUILD)/$(1) SDC=$(sdc_$(1)) PARTITION_VIEWS=$(if $(filter eaves_dhr,$(1)),$(views)) \
	  $(call timed,$(2),$(BUILD)/$(1)/logs/$(2).time) \
	  openroad -no_splash -exit $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h "FLW-" $(BUILD)/$(1)/logs/$(2).log || true
	@cat $(BUILD)/$(1)/logs/$(2).time 2>/dev/null || true
endef

define level_rules
$(BUILD)/$(1)/synth.inputs: FORCE
	$$(call stamp,$(rtl_$(1)) $(FLOW)/synth.tcl $(FLOW)/synth.abc $(FLOW)/kit.tcl $(FLOW)/$(1)/settings.tcl $(kit_files))

$(BUILD)/$(1)/link.inputs: FORCE
	$$(call stamp,$(FLOW)/link.tcl $(flow_common) $(FLOW)/$(1)/settings.tcl $(call sdc_files,$(1)) $(kit_files))

$(BUILD)/$(1)/floorplan.inputs: FORCE
	$$(call stamp,$(FLOW)/$(1)/floorplan.tcl $(flow_common) $(FLOW)/$(1)/settings.tcl $(call sdc_files,$(1)) $(kit_files))

$(BUILD)/$(1)/place.inputs: FORCE
	$$(call stamp,$(FLOW)/place.tcl $(flow_common) $(FLOW)/$(1)/settings.tcl $(call sdc_files,$(1)) $(kit_files))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): synth"
	@LEVEL=$(1) BUILD=$(BUILD)/$(1) RTL="$(rtl_$(1))" \
	  $$(call timed,synth,$(BUILD)/$(1)/logs/synth.time) \
	  yosys -c $(FLOW)/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -A3 "Chip area for module" $(BUILD)/$(1)/reports/synth_cells.txt
	@cat $(BUILD)/$(1)/logs/synth.time 2>/dev/null || true

$(BUILD)/$(1)/synth.odb: $(BUILD)/$(1)/link.inputs $(BUILD)/$(1)/synth.v $(if $(filter eaves_dhr,$(1)),$(views)/views.done)
	$$(call openroad,$(1),link,$(FLOW)/link.tcl)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs $(BUILD)/$(1)/synth.odb
	$$(call openroad,$(1),floorplan,$(FLOW)/$(1)/floorplan.tcl)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs $(BUILD)/$(1)/floorplan.odb
	$$(call openroad,$(1),place,$(FLOW)/place.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place check-$(1)
$(1)-synth: $(BUILD)/$(1)/synth.odb
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb

check-$(1): $(BUILD)/$(1)/place.odb
	LEVEL=$(1) BUILD=$(BUILD)/$(1) PARTITION_VIEWS=$(if $(filter eaves_dhr,$(1)),$(views)) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views: the abstract LEF in one session and each corner's
# timing view in a session of its own
$(BUILD)/eaves_recon/abstract.inputs: FORCE
	$(call stamp,$(FLOW)/eaves_recon/abstract.tcl $(flow_common) $(FLOW)/eaves_recon/settings.tcl $(call sdc_files,eaves_recon) $(kit_files))

$(views)/views.done: $(BUILD)/eaves_recon/abstract.inputs $(BUILD)/eaves_recon/$(ABSTRACT_SOURCE).odb
	@mkdir -p $(views)
	$(call openroad,eaves_recon,abstract,$(FLOW)/eaves_recon/abstract.tcl)
	$(call openroad_corner,slow)
	$(call openroad_corner,fast)
	$(call openroad_corner,typ)
	@touch $@

define openroad_corner
	@echo "eaves_recon: abstract $(1)"
	@CORNER=$(1) LEVEL=eaves_recon BUILD=$(BUILD)/eaves_recon SDC=$(sdc_eaves_recon) \
	  $(call timed,abstract_$(1),$(BUILD)/eaves_recon/logs/abstract_$(1).time) \
	  openroad -no_splash -exit $(FLOW)/eaves_recon/abstract.tcl > $(BUILD)/eaves_recon/logs/abstract_$(1).log 2>&1 \
	  || { tail -40 $(BUILD)/eaves_recon/logs/abstract_$(1).log; exit 1; }
	@cat $(BUILD)/eaves_recon/logs/abstract_$(1).time 2>/dev/null || true
endef

.PHONY: eaves_recon-abstract
eaves_recon-abstract: $(views)/views.done

# Continuous integration: sign-off's quick groups, the partition through
# placement with its floorplan checks, and the early constraint checks
.PHONY: ci
ci:
	python3 model/check_model.py
	python3 scripts/crop_buffer_bound.py
	signoff run signoff/eaves_dhr.toml --only lock,design,bench,mutants
	signoff run signoff/eaves_recon.toml --only lock,design,bench,mutants
	$(MAKE) eaves_recon-place
	$(MAKE) check-eaves_recon
	signoff run signoff/eaves_recon.toml --early $(BUILD)/eaves_recon/place.odb
	$(MAKE) $(BUILD)/eaves_dhr/synth.v
	signoff run signoff/eaves_dhr.toml --early $(BUILD)/eaves_dhr/synth.v

.PHONY: clean
clean:
	rm -rf $(BUILD)/eaves_recon $(BUILD)/eaves_dhr
