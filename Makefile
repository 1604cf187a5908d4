# eaves-dhr build
#
#   make eaves_recon-place     partition through synthesis, floorplan and placement
#   make eaves_recon-finish    partition on through scan, tree, routing and ECO to its GDS
#   make eaves_recon-abstract  partition LEF and timing views for the top
#   make eaves_dhr-place       top through placement, on the partition's views
#   make eaves_dhr-eco         top on through routing and the ECO on its routed database
#   make eaves_dhr-finish      top on through scan, tree, routing and ECO to its GDS
#   make check-eaves_recon     floorplan and scan targets on the placed partition
#   make handoff               GDS, LEF, Liberty, netlist, SPEF, SDC and manifest of both levels
#   make doc-tables            tables of the test and integration notes, from the final results
#   make decap-report          count, area and places of the decap cells of both levels
#   make results-tables RUN=.. timing, clock, power and IR tables from both sign-off runs
#   make sim-final             scan and memory BIST simulations of the final netlists
#   make sim-final-sdf         the same with each corner's SDF (after sim-final)
#   make signoff               everything from the sources, the sign-off runs and own checks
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
# From scan on, the partition is timed with its test pins free
sdc_late_eaves_recon := constraints/eaves_recon/flow.sdc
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
flow_late := $(flow_common) $(FLOW)/closure.tcl

# The partition's views that the top reads
views := $(BUILD)/eaves_recon/abstract
export ABSTRACT_SOURCE ?= final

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
# (a fourth argument names other constraints than the level's own)
define openroad
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@LEVEL=$(1) BUILD=$(BUILD)/$(1) SDC=$(or $(4),$(sdc_$(1))) PARTITION_VIEWS=$(if $(filter eaves_dhr,$(1)),$(views)) \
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

# A netlist that comes out unchanged keeps its date, so that a new RTL file
# that this level does not use does not start its later stages again.
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): synth"
	@if [ -f $$@ ]; then cp -p $$@ $$@.previous; fi
	@LEVEL=$(1) BUILD=$(BUILD)/$(1) RTL="$(rtl_$(1))" \
	  $$(call timed,synth,$(BUILD)/$(1)/logs/synth.time) \
	  yosys -c $(FLOW)/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@if [ -f $$@.previous ] && cmp -s $$@ $$@.previous; then \
	  touch -r $$@.previous $$@ $$<; echo "$(1): netlist unchanged"; fi; rm -f $$@.previous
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

# From placement to GDS: scan chains, clock tree, routing, the ECO on the
# routed database, and the final database, GDS and picture. The top's GDS
# takes the partition's in place of its abstract.
sdc_late_eaves_dhr := constraints/eaves_dhr/flow.sdc
late_inputs = $(flow_late) $(FLOW)/$(1)/settings.tcl $(call sdc_files,$(1)) \
  $(sdc_late_$(1)) $(kit_files)
gds_macros_eaves_dhr = --macro $(views)/eaves_recon.lef $(BUILD)/eaves_recon/final.gds
# The spare cells are marked in red. The top's TopMetal2 straps, 30 um wide,
# would hide the rest of its picture.
picture_options_eaves_dhr = -rd lefs=$(views)/eaves_recon.lef -rd hide=TopMetal2

define late_rules
$(BUILD)/$(1)/scan.inputs: FORCE
	$$(call stamp,$(FLOW)/scan.tcl $$(call late_inputs,$(1)))

$(BUILD)/$(1)/cts.inputs: FORCE
	$$(call stamp,$(FLOW)/cts.tcl $$(call late_inputs,$(1)))

$(BUILD)/$(1)/route.inputs: FORCE
	$$(call stamp,$(FLOW)/route.tcl $$(call late_inputs,$(1)))

$(BUILD)/$(1)/eco.inputs: FORCE
	$$(call stamp,$(FLOW)/eco.tcl $$(call late_inputs,$(1)) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules)

$(BUILD)/$(1)/finish.inputs: FORCE
	$$(call stamp,$(FLOW)/finish.tcl $(FLOW)/stream_gds.py scripts/layout_picture.py $$(call late_inputs,$(1)) \
	  $(kit_ref)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(kit_ref)/sg13g2_sram/gds/$(sram).gds \
	  $(if $(filter eaves_dhr,$(1)),$(BUILD)/eaves_recon/final.gds))

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.inputs $(BUILD)/$(1)/place.odb
	$$(call openroad,$(1),scan,$(FLOW)/scan.tcl,$(sdc_late_$(1)))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs $(BUILD)/$(1)/scan.odb
	$$(call openroad,$(1),cts,$(FLOW)/cts.tcl,$(sdc_late_$(1)))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.inputs $(BUILD)/$(1)/cts.odb
	$$(call openroad,$(1),route,$(FLOW)/route.tcl,$(sdc_late_$(1)))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.inputs $(BUILD)/$(1)/route.odb
	$$(call openroad,$(1),eco,$(FLOW)/eco.tcl,$(sdc_late_$(1)))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.inputs $(BUILD)/$(1)/eco.odb
	$$(call openroad,$(1),finish,$(FLOW)/finish.tcl,$(sdc_late_$(1)))
	@echo "$(1): gds"
	@$$(call timed,gds,$(BUILD)/$(1)/logs/gds.time) $$(PYTHON_EXE) $(FLOW)/stream_gds.py \
	  $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(gds_macros_$(1)) > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { rm -f $(BUILD)/$(1)/final.odb; tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/logs/gds.log
	@klayout -zz -r scripts/layout_picture.py -rd layout=$(BUILD)/$(1)/final.def \
	  -rd png=$(BUILD)/$(1)/$(1).png -rd mark=spare_ $(picture_options_$(1)) > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { rm -f $(BUILD)/$(1)/final.odb; tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

.PHONY: $(1)-scan $(1)-cts $(1)-route $(1)-eco $(1)-finish
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-finish: $(BUILD)/$(1)/final.odb
endef

$(foreach level,$(LEVELS),$(eval $(call late_rules,$(level))))
eaves_recon-finish: $(views)/views.done

# The top's hand-off and checks take its own final databases
top_final := $(BUILD)/eaves_dhr
top_signoff := eaves_dhr

# Hand-off views of both levels in build/handoff: GDS, abstract LEF,
# Liberty for each corner, netlist, parasitics for each corner, the
# constraints of every mode as the timing tool writes them, and a manifest
handoff := $(BUILD)/handoff
top_views := $(top_final)/views
handoff_modes := func shift capture mbist
final_eaves_recon := $(BUILD)/eaves_recon
final_eaves_dhr := $(top_final)
# A level's folder of final products, in a shell loop over LEVEL
final_of = $$([ $(1) = eaves_dhr ] && echo $(top_final) || echo $(BUILD)/$(1))

$(top_final)/views.inputs: FORCE
	$(call stamp,$(FLOW)/eaves_dhr/views.tcl $(flow_common) $(FLOW)/eaves_dhr/settings.tcl $(call sdc_files,eaves_dhr) $(kit_files))

$(top_views)/views.done: $(top_final)/final.odb $(top_final)/views.inputs
	@mkdir -p $(top_views) $(top_final)/logs
	@for view in abstract slow fast typ; do echo "eaves_dhr: views $$view"; \
	  env $$([ $$view = abstract ] || echo CORNER=$$view) LEVEL=eaves_dhr BUILD=$(top_final) SDC=$(sdc_eaves_dhr) \
	    PARTITION_VIEWS=$(views) openroad -no_splash -exit $(FLOW)/eaves_dhr/views.tcl > $(top_final)/logs/views_$$view.log 2>&1 \
	  || { tail -20 $(top_final)/logs/views_$$view.log; exit 1; }; done
	@touch $@

$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/handoff.inputs: FORCE ; \
  $$(call stamp,scripts/handoff_sdc.tcl $(flow_late) $(FLOW)/$(level)/settings.tcl $(call sdc_files,$(level)) $(kit_files))))

# Each mode's constraints are written from the final database with the
# project's files read, and read back alone in a second session; the worst
# slacks of both sessions must agree.
.PHONY: handoff
handoff: $(views)/views.done $(top_views)/views.done $(foreach level,$(LEVELS),$(BUILD)/$(level)/handoff.inputs)
	@rm -rf $(handoff)
	@$(foreach level,$(LEVELS),mkdir -p $(handoff)/$(level)/sdc; \
	  cp $(final_$(level))/final.gds $(final_$(level))/final.v $(handoff)/$(level)/; \
	  for corner in slow fast typ; do cp $(final_$(level))/final_$$corner.spef $(handoff)/$(level)/; done;)
	cp $(views)/eaves_recon.lef $(views)/eaves_recon_*.lib $(handoff)/eaves_recon/
	cp $(top_views)/eaves_dhr.lef $(top_views)/eaves_dhr_*.lib $(handoff)/eaves_dhr/
	@for level in $(LEVELS); do for mode in $(handoff_modes); do echo $$level $$mode; done; done \
	  | xargs -P $(THREADS) -n 2 sh -c 'log=$(BUILD)/$$0/logs/handoff_sdc_$$1; \
	    export LEVEL=$$0 BUILD=$(call final_of,$$0) MODE=$$1 SDC=constraints/$$0/$$1.sdc SDC_OUT=$(handoff)/$$0/sdc/$$1.sdc \
	      PARTITION_VIEWS=$$([ $$0 = eaves_dhr ] && echo $(views)); \
	    openroad -no_splash -exit scripts/handoff_sdc.tcl > $$log.log 2>&1 \
	      || { tail -20 $$log.log; echo "handoff: $$0 $$1 constraints not written"; exit 1; }; \
	    SDC_CHECK=1 openroad -no_splash -exit scripts/handoff_sdc.tcl > $$log.check.log 2>&1 \
	      || { tail -20 $$log.check.log; echo "handoff: $$0 $$1 constraints do not read back"; exit 1; }; \
	    grep "^SDC " $$log.log > $$log.project; grep "^SDC " $$log.check.log > $$log.written; \
	    [ -s $$log.project ] && cmp -s $$log.project $$log.written \
	      || { diff $$log.project $$log.written; echo "handoff: $$0 $$1 slacks differ from the written constraints"; exit 1; }; \
	    cat $$log.written'
	python3 scripts/handoff_manifest.py --handoff $(handoff) --top-build $(top_final)
	@ls -l $(handoff)/*

# Scan chain tables of both levels, traced from the final netlists and
# committed beside the test notes
.PHONY: test-tables
test-tables:
	python3 scripts/test_tables.py --partition-netlist $(BUILD)/eaves_recon/final.v \
	  --top-netlist $(top_final)/final.v --out doc

# Floorplan tables of the integration notes, from both final databases
.PHONY: integration-tables doc-tables
integration-tables:
	TOP_BUILD=$(top_final) PARTITION_BUILD=$(BUILD)/eaves_recon TABLES_OUT=doc/integration_tables.rst \
	  openroad -no_splash -exit scripts/integration_tables.tcl

doc-tables: test-tables integration-tables

# Decap cells of both final databases: count, area, and where they stand
# against the clock tree's leaf buffers and the SRAMs' pin edges (the probe
# of run record decap-fill-1, here only reporting)
.PHONY: decap-report
decap-report:
	@for level in $(LEVELS); do mkdir -p $(CHECKS)/decaps/$$level; \
	  LEVEL=$$level BUILD=$(CHECKS)/decaps/$$level DECAP_START=$(call final_of,$$level)/final.odb DECAP_REFILL=0 \
	    openroad -no_splash -exit scripts/decap_probe.tcl > $(CHECKS)/decaps/$$level.log 2>&1 \
	    || { tail -20 $(CHECKS)/decaps/$$level.log; exit 1; }; \
	  cat $(CHECKS)/decaps/$$level/reports/decap_probe.txt; done

# Timing by mode and corner, clocks, power and IR of both levels, from their
# sign-off reports (RUN names the run in runs/runs.csv)
.PHONY: results-tables
results-tables:
	@[ -n "$(RUN)" ] || { echo "results-tables: name the run, RUN=..."; exit 1; }
	python3 scripts/results_tables.py --signoff $(BUILD)/signoff --run $(RUN) --top-run $(top_signoff) --out doc/results_tables.rst

# Sign-off: both levels from their sources to GDS, the command on the
# partition and then on the top, whose run takes the partition's LVS from
# the partition's report, the hand-off views, and the checks that the
# command does not make, the final-netlist simulations of the test
# procedures among them. Every step runs even when one before it fails, and
# the target fails at the end if any did. SIGNOFF_FLAGS=--record renews the
# figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) eaves_recon-finish eaves_dhr-finish || status=1; \
	signoff run signoff/eaves_recon.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/eaves_dhr.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) handoff decap-report || status=1; \
	for check in check-reset check-scan check-flat check-targets check-antenna sim-final; do \
	  $(MAKE) $$check || { echo "$$check FAILED"; status=1; }; done; \
	$(MAKE) check-sram-reset SRAM_RESET_NETLIST=$(top_final)/final.v || { echo "check-sram-reset FAILED"; status=1; }; \
	exit $$status

# Continuous integration: sign-off's quick groups, the partition through
# placement with its floorplan checks, and the early constraint checks
.PHONY: ci
ci:
	python3 model/check_model.py
	python3 scripts/crop_buffer_bound.py
	$(MAKE) check-reset-rtl
	signoff run signoff/eaves_dhr.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/eaves_recon.toml --only lock,design,bench,mutants,coverage
	$(MAKE) eaves_recon-place
	$(MAKE) check-eaves_recon
	signoff run signoff/eaves_recon.toml --early $(BUILD)/eaves_recon/place.odb
	$(MAKE) $(BUILD)/eaves_dhr/synth.v
	$(MAKE) check-sram-reset
	signoff run signoff/eaves_dhr.toml --early $(BUILD)/eaves_dhr/synth.v

.PHONY: clean
clean:
	rm -rf $(BUILD)/eaves_recon $(BUILD)/eaves_dhr

# ---------------------------------------------------------------------------
# Checks that the signoff command does not make
#
#   make check-reset    four-state reset simulation, RTL and netlists
#   make check-sram-reset  no asynchronous reset in the fan-in of the kernel
#                       SRAMs' pins, on the top's netlist
#   make check-scan     scan flush of the partition's chains, and the copies'
#                       comparison at the top
#   make check-flat     flat timing of the top with its four copies
#   make check-targets  hold buffers, scan wiring, clock tree and IR drop
#   make check-antenna  antenna ratios on each level's GDS, macros included

CHECKS := $(BUILD)/checks

.PHONY: check-reset check-reset-rtl check-reset-netlist
check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	python3 scripts/reset_x_check.py --work $(CHECKS)/reset_rtl

# The netlist runs read what the flow has written and never start a stage,
# so a missing netlist fails the check.
RESET_TOP_NETLIST ?= $(BUILD)/eaves_dhr/synth.v
RESET_PARTITION_NETLIST ?= $(BUILD)/eaves_recon/synth.v

check-reset-netlist:
	python3 scripts/reset_x_check.py --netlist --work $(CHECKS)/reset_netlist \
	  --top-netlist $(RESET_TOP_NETLIST) --partition-netlist $(RESET_PARTITION_NETLIST)

# The kernel SRAMs keep their words through a core reset, so the logic
# before their pins may start only at registers without a clear or preset
# and at ports other than the resets. The check reads the top's synthesized
# netlist unless SRAM_RESET_NETLIST names another (the final one, say), and
# never starts a stage.
SRAM_RESET_NETLIST ?= $(BUILD)/eaves_dhr/synth.v
SRAM_RESET_LIBERTY := $(kit_ref)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(kit_ref)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib

.PHONY: check-sram-reset
check-sram-reset:
	python3 scripts/sram_reset_check.py --netlist $(SRAM_RESET_NETLIST) --liberty $(SRAM_RESET_LIBERTY)

# Scan flush of the partition's chains, and the copies' comparison through
# the TAP at the top, on the hand-off netlists
SCAN_PARTITION_NETLIST ?= $(BUILD)/eaves_recon/final.v
SCAN_TOP_NETLIST ?= $(top_final)/final.v

.PHONY: check-scan check-scan-partition check-scan-top
check-scan: check-scan-partition check-scan-top

check-scan-partition:
	python3 scripts/scan_flush.py partition --work $(CHECKS)/scan_partition \
	  --partition-netlist $(SCAN_PARTITION_NETLIST)

check-scan-top:
	python3 scripts/scan_flush.py top --work $(CHECKS)/scan_top \
	  --top-netlist $(SCAN_TOP_NETLIST) --partition-netlist $(SCAN_PARTITION_NETLIST)

# Flat timing: one sta session for each mode and corner, on the netlists
# and parasitics of the sign-off runs unless these name others
FLAT_MODES := func shift capture mbist
FLAT_CORNERS := slow fast
# Setup at least 0.150 ns, and hold no worse than release 1.2's, whose
# worst path lies inside the partition
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/$(top_signoff)/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/$(top_signoff)/parasitics/*CORNER*.spef
FLAT_SETUP_MIN ?= 0.150
FLAT_HOLD_MIN ?= 0.022
export FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_IDEAL_CLOCKS \
  FLAT_SETUP_MIN FLAT_HOLD_MIN

.PHONY: check-flat check-flat-placed
check-flat:
	@mkdir -p $(CHECKS)/flat
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done \
	  | xargs -P $(THREADS) -n 2 sh -c 'log=$(CHECKS)/flat/$$0_$$1.log; \
	    FLAT_MODE=$$0 FLAT_CORNER=$$1 FLAT_REPORTS=$(CHECKS)/flat sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; grep -h "^FLAT [A-Z]" $$log || { echo "FLAT FAIL $$0 $$1: no verdict, see $$log"; exit 1; }; exit $$status'

# Before the sign-off runs: placed netlists, parasitics estimated from
# placement, and ideal clocks
check-flat-placed:
	@mkdir -p $(CHECKS)/flat_placed
	@for level in $(LEVELS); do \
	  printf '%s\n' 'source $$::env(FLOW)/stage.tcl' 'read_db $$build/place.odb' read_timing_views read_constraints \
	    set_wire_estimates "estimate_parasitics -placement -spef_file $(CHECKS)/flat_placed/$$level.spef" exit \
	  | LEVEL=$$level BUILD=$(BUILD)/$$level SDC=constraints/$$level/func.sdc \
	    PARTITION_VIEWS=$$([ $$level = eaves_dhr ] && echo $(views)) openroad -no_splash > $(CHECKS)/flat_placed/$$level.log 2>&1 \
	  || { tail -20 $(CHECKS)/flat_placed/$$level.log; exit 1; }; done
	$(MAKE) check-flat CHECKS=$(CHECKS)/flat_placed/run FLAT_IDEAL_CLOCKS=1 FLAT_SETUP_MIN=0 FLAT_HOLD_MIN=0 \
	  FLAT_TOP_NETLIST=$(BUILD)/eaves_dhr/place.v FLAT_PARTITION_NETLIST=$(BUILD)/eaves_recon/place.v \
	  FLAT_TOP_SPEF=$(CHECKS)/flat_placed/eaves_dhr_CORNER.spef FLAT_PARTITION_SPEF=$(CHECKS)/flat_placed/eaves_recon_CORNER.spef

# Hold buffers, scan-only wiring, clock insertion and skew, and IR drop at
# the larger load; needs both routed levels, their sign-off runs and
# check-flat
.PHONY: check-targets
check-targets:
	python3 scripts/check_targets.py --work $(CHECKS)/targets --flat $(CHECKS)/flat \
	  --top-build $(top_final) --top-signoff $(top_signoff)

# Antenna ratios on each level's final GDS, with the metal and gates inside
# the SRAMs and the partition, which check_antennas does not see. The kit's
# deck is changed at run time so that a diode or driver counts only from
# the metal that joins it.
.PHONY: check-antenna
check-antenna:
	@status=0; for level in $(LEVELS); do \
	  python3 scripts/antenna_gds.py --gds $(BUILD)/$$level/final.gds --top $$level \
	    --work $(CHECKS)/antenna/$$level --threads $(THREADS) || status=1; done; exit $$status

# ---------------------------------------------------------------------------
# Final-netlist simulations of the test procedures: the routed top with its
# four partitions, in Icarus with the kit's cell models
#
#   make sim-final        scan (flush of every chain, comparison patterns,
#                         a forced chain, port capture) and memory BIST
#                         (March C- on all 18 SRAMs, clean and with stuck
#                         cells), without delays
#   make sim-final-sdf    the same scan and BIST runs with each corner's
#                         SDF from the final databases

SIM_FINAL := $(BUILD)/sim_final
SIM_TOP_NETLIST ?= $(top_final)/final.v
SIM_PARTITION_NETLIST ?= $(BUILD)/eaves_recon/final.v
SIM_CORNERS := slow fast typ
SIM_SCAN_OPTIONS := --flush-copies 0123 --patterns 2 --flush-span 64 --jobs $(THREADS) \
  --top-netlist $(SIM_TOP_NETLIST) --partition-netlist $(SIM_PARTITION_NETLIST)
SIM_MBIST_OPTIONS := --jobs $(THREADS) --top-netlist $(SIM_TOP_NETLIST) --partition-netlist $(SIM_PARTITION_NETLIST)

.PHONY: sim-final sim-final-scan sim-final-mbist sim-final-sdf sim-final-sdf-files
sim-final: sim-final-scan sim-final-mbist

sim-final-scan:
	python3 scripts/scan_flush.py top --work $(SIM_FINAL)/scan $(SIM_SCAN_OPTIONS)

sim-final-mbist:
	python3 scripts/mbist_final.py --work $(SIM_FINAL)/mbist $(SIM_MBIST_OPTIONS)

# One SDF a level and corner, from the final database and that corner's
# parasitics
sim-final-sdf-files:
	@mkdir -p $(SIM_FINAL)/sdf
	@for level in $(LEVELS); do for corner in $(SIM_CORNERS); do echo $$level $$corner; done; done \
	  | xargs -P $(THREADS) -n 2 sh -c 'log=$(SIM_FINAL)/sdf/$$0_$$1.log; \
	    LEVEL=$$0 BUILD=$(call final_of,$$0) SDC=constraints/$$0/func.sdc CORNER=$$1 SDF_FILE=$(SIM_FINAL)/sdf/$$0_$$1.sdf \
	    PARTITION_VIEWS=$$([ $$0 = eaves_dhr ] && echo $(views)) \
	    openroad -no_splash -exit scripts/write_sdf.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; grep FLW- $$log'

# The annotated runs compare their unloads with the zero-delay scan run,
# which must have run first. Annotation takes most of their time (about
# three minutes a copy), so each corner runs one scan and one BIST
# simulation, and the corners run side by side.
SIM_SDF_SCAN_OPTIONS := --flush-copies 0123 --patterns 1 --flush-span 64 --timeout 5400 \
  --top-netlist $(SIM_TOP_NETLIST) --partition-netlist $(SIM_PARTITION_NETLIST)

sim-final-sdf: sim-final-sdf-files
	@for corner in $(SIM_CORNERS); do echo scan $$corner; echo mbist $$corner; done \
	  | xargs -P 6 -n 2 sh -c 'log=$(SIM_FINAL)/$$0_$$1.log; \
	    if [ $$0 = scan ]; then python3 scripts/scan_flush.py top --work $(SIM_FINAL)/scan_$$1 --sdf $$1 \
	      --sdf-dir $(SIM_FINAL)/sdf --reference $(SIM_FINAL)/scan $(SIM_SDF_SCAN_OPTIONS) > $$log 2>&1; \
	    else python3 scripts/mbist_final.py --work $(SIM_FINAL)/mbist_$$1 --sdf $$1 --sdf-dir $(SIM_FINAL)/sdf --timeout 5400 \
	      $(SIM_MBIST_OPTIONS) > $$log 2>&1; fi; status=$$?; \
	    grep -h "PASS\|FAIL\|unload against\|SDF messages" $$log; exit $$status'
