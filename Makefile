DESIGN       := mcv
BUILD_DIR    := build/$(DESIGN)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# thread counts are pinned so that placement, repair and routing repeat
# exactly; detailed routing and the ECO's routes take 12 of 15 cores
THREADS      ?= 4
ROUTE_THREADS ?= 12
CHECK_LANES  ?= 8

RTL_FILES    := rtl/mcv_pkg.sv $(filter-out rtl/mcv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES    := $(sort $(wildcard constraints/*.sdc))
COMMON       := flow/common.tcl flow/layer_rc.tcl

# synthesis
ABC_SCRIPT   ?= abc_speed
ABC_DELAY    ?= 889

# floorplan
UTILIZATION  ?= 53
ASPECT       ?= 1.5

# set once scan chains are stitched
SCAN_STITCHED ?= 0

export FLOW_HOME PLATFORM_DIR BUILD_DIR THREADS ROUTE_THREADS CHECK_LANES RTL_FILES ABC_SCRIPT ABC_DELAY UTILIZATION ASPECT

# pictures are drawn without a display
ifeq ($(DISPLAY),)
export QT_QPA_PLATFORM ?= offscreen
endif

OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
TOOLS        := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# A stage reruns when the digest of its inputs' contents and settings differs
# from the one stored beside its output; file dates are not used.
# Arguments: stage, input files, settings, command, output.
define run_stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@digest=$$( { md5sum $(2) | cut -c1-32; echo '$(3) $(TOOLS)'; } | md5sum | cut -c1-32 ); \
	if [ -f $(5) ] && [ -f $(BUILD_DIR)/$(1).stamp ] && [ "$$(cat $(BUILD_DIR)/$(1).stamp)" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).stamp $(BUILD_DIR)/digests/$(1).md5; \
	  echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(BUILD_DIR)/logs/$(1).log 2>&1; then tail -n 40 $(BUILD_DIR)/logs/$(1).log; echo "$(1): failed"; exit 1; fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/logs/$(1).log; \
	  echo "$$digest" > $(BUILD_DIR)/$(1).stamp; \
	fi
	$(if $(6),@$(call stage_digest,$(1),$(6)))
endef

# Digest of what a stage wrote, for comparing two builds of one commit
# (scripts/compare_builds.sh): the netlist itself, or a database as DEF.
define stage_digest
	mkdir -p $(BUILD_DIR)/digests; \
	[ -s $(BUILD_DIR)/digests/$(1).md5 ] || case "$(2)" in \
	  *.v) md5sum $(2) | sed 's|  .*/| |' > $(BUILD_DIR)/digests/$(1).md5 ;; \
	  *.odb) DIGEST_STAGE=$(basename $(notdir $(2))) DIGEST_NAME=$(1) $(OPENROAD) flow/digest.tcl > $(BUILD_DIR)/logs/$(1)_digest.log 2>&1 \
	    || { tail -n 5 $(BUILD_DIR)/logs/$(1)_digest.log; echo "$(1): no digest"; exit 1; } ;; \
	  *) echo "$(1): nothing to digest"; exit 1 ;; \
	esac
endef

.PHONY: all synth floorplan pdn place scan cts global_route route eco finish views signoff ci ci-flow check-floorplan early picture clean

all: place

$(BUILD_DIR):
	@mkdir -p build
	@mkdir -p $(BUILD_DIR)

synth: | $(BUILD_DIR)
	$(call run_stage,synth,$(RTL_FILES) flow/synth.tcl,CHECK_LANES=$(CHECK_LANES) ABC_SCRIPT=$(ABC_SCRIPT) ABC_DELAY=$(ABC_DELAY),yosys -c flow/synth.tcl,$(BUILD_DIR)/synth.v,$(BUILD_DIR)/synth.v)

floorplan: synth
	$(call run_stage,floorplan,$(BUILD_DIR)/synth.v $(COMMON) flow/floorplan.tcl,UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) THREADS=$(THREADS),$(OPENROAD) flow/floorplan.tcl,$(BUILD_DIR)/floorplan.odb,$(BUILD_DIR)/floorplan.odb)

pdn: floorplan
	$(call run_stage,pdn,$(BUILD_DIR)/floorplan.odb $(COMMON) flow/pdn.tcl flow/bump_sources.tcl,THREADS=$(THREADS),$(OPENROAD) flow/pdn.tcl,$(BUILD_DIR)/pdn.odb,$(BUILD_DIR)/pdn.odb)

place: pdn
	$(call run_stage,place,$(BUILD_DIR)/pdn.odb $(SDC_FILES) $(COMMON) flow/place.tcl flow/spares.tcl flow/report.tcl,THREADS=$(THREADS),$(OPENROAD) flow/place.tcl && STAGE=place $(OPENROAD) flow/report.tcl,$(BUILD_DIR)/place.odb,$(BUILD_DIR)/place.odb)

scan: place
	$(call run_stage,scan,$(BUILD_DIR)/place.odb $(SDC_FILES) $(COMMON) flow/scan.tcl flow/report.tcl,THREADS=$(THREADS),$(OPENROAD) flow/scan.tcl && STAGE=scan $(OPENROAD) flow/report.tcl,$(BUILD_DIR)/scan.odb,$(BUILD_DIR)/scan.odb)

cts: scan
	$(call run_stage,cts,$(BUILD_DIR)/scan.odb $(SDC_FILES) $(COMMON) flow/corners.tcl flow/cts.tcl,THREADS=$(THREADS),$(OPENROAD) flow/cts.tcl,$(BUILD_DIR)/cts.odb,$(BUILD_DIR)/cts.odb)

global_route: cts
	$(call run_stage,global_route,$(BUILD_DIR)/cts.odb $(SDC_FILES) $(COMMON) flow/corners.tcl flow/global_route.tcl,THREADS=$(THREADS),$(OPENROAD) flow/global_route.tcl,$(BUILD_DIR)/route_global.odb,$(BUILD_DIR)/route_global.odb)

route: global_route
	$(call run_stage,route,$(BUILD_DIR)/route_global.odb $(SDC_FILES) $(COMMON) flow/corners.tcl flow/route.tcl,THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS),$(OPENROAD) flow/route.tcl,$(BUILD_DIR)/route.odb,$(BUILD_DIR)/route.odb)

# KLayout reads the LEFs named in its technology file relative to the
# DEF's folder, so the file is written beside the DEF.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KLAYOUT_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
STREAM       := python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) --lef-files $(KLAYOUT_LEFS) && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$$(realpath $(BUILD_DIR))/final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file= -rd out_file=$(BUILD_DIR)/final.gds \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# timing ECO on parasitics extracted from the routed database, then fill
eco: route
	$(call run_stage,eco,$(BUILD_DIR)/route.odb $(SDC_FILES) $(COMMON) flow/corners.tcl flow/extract.tcl flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_markers.tcl flow/eco_fill.tcl,THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS),flow/eco.sh,$(BUILD_DIR)/eco.odb,$(BUILD_DIR)/eco.odb)

finish: eco
	$(call run_stage,finish,$(BUILD_DIR)/eco.odb $(SDC_FILES) $(COMMON) flow/corners.tcl flow/finish.tcl,THREADS=$(THREADS),$(OPENROAD) flow/finish.tcl && $(STREAM),$(BUILD_DIR)/final.gds,$(BUILD_DIR)/final.odb)

# hand-off views: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of
# every mode at SS and FF, and the routed database
views: finish
	$(call run_stage,views,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.gds $(SDC_FILES) $(COMMON) flow/views.tcl,THREADS=$(THREADS),rm -rf $(BUILD_DIR)/views && for corner in SS FF; do CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; for mode in func bist shift capture; do CORNER=$$corner MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; done; done && cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/mcv.gds && cp $(BUILD_DIR)/final.spef $(BUILD_DIR)/views/mcv.spef && cp $(BUILD_DIR)/final.odb $(BUILD_DIR)/views/mcv.odb,$(BUILD_DIR)/views/mcv.odb)

# The whole sign-off run, then the project's own checks of what the command
# does not measure. Every step runs; the target fails if any of them failed.
SIGNOFF_OUT  ?= build/signoff/full

signoff: views
	@failed=""; \
	tail -n +2 signoff/$(DESIGN).power.toml | cmp -s - $(BUILD_DIR)/reports/power_sources.toml || failed="$$failed power_sources"; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	python3 scripts/timing_table.py $(SIGNOFF_OUT) --out $(BUILD_DIR)/reports/timing_table.txt || failed="$$failed timing_table"; \
	openroad -python -exit scripts/check_floorplan.py --reference $(BUILD_DIR)/place.odb $(BUILD_DIR)/scan.odb || failed="$$failed floorplan"; \
	openroad -python -exit scripts/check_floorplan.py --reference $(BUILD_DIR)/place.odb $(BUILD_DIR)/final.odb || failed="$$failed spares_final"; \
	scripts/reset_4state.sh $(BUILD_DIR)/final.v || failed="$$failed reset_4state"; \
	scripts/scan_shift.sh $(BUILD_DIR)/final.v || failed="$$failed scan_shift"; \
	python3 scripts/power_ratios.py || failed="$$failed power_ratios"; \
	$(OPENROAD) scripts/ir_workloads.tcl || failed="$$failed ir_workloads"; \
	python3 scripts/design_figures.py || failed="$$failed design_figures"; \
	$(OPENROAD) scripts/clock_skew.tcl || failed="$$failed clock_skew"; \
	$(OPENROAD) scripts/integration_figures.tcl || failed="$$failed integration_figures"; \
	VIEWS_DIR=$(BUILD_DIR)/views $(OPENROAD) scripts/check_views.tcl || failed="$$failed check_views"; \
	scripts/bist_gate.sh || failed="$$failed bist_gate"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(if $(filter 1,$(SCAN_STITCHED)),,--before-scan) $(BUILD_DIR)/place.odb
	openroad -python -exit tests/spare_faults.py $(if $(filter 1,$(SCAN_STITCHED)),,--before-scan) $(BUILD_DIR)/place.odb

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.odb

ci-flow: place check-floorplan early

ci: | $(BUILD_DIR)
	python3 tests/test_model.py
	openroad -no_init -no_splash -exit tests/eco_markers.tcl
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-flow

# reduced copies of the placement and routed pictures for runs/
picture: finish
	@mkdir -p runs
	convert $(BUILD_DIR)/reports/place.png -resize 640x -colors 64 runs/place.png
	convert $(BUILD_DIR)/reports/final.png -resize 640x -colors 64 runs/final.png

# the project's own checks beside sign-off
.PHONY: power ir ir-placed reset-check scan-check figures clock-skew check-views bist-gate

power: finish
	python3 scripts/power_ratios.py

# idle, quarter and full load, and full load at 1.25 times its power
ir: finish
	python3 scripts/power_ratios.py --activity-only
	$(OPENROAD) scripts/ir_workloads.tcl

ir-placed: place
	python3 scripts/power_ratios.py --odb $(BUILD_DIR)/place.odb --activity-only
	$(OPENROAD) scripts/ir_placed.tcl

reset-check: synth
	scripts/reset_4state.sh

scan-check: scan
	scripts/scan_shift.sh

figures:
	python3 scripts/design_figures.py

# skew and insertion at SS, TT and FF on the final database's extracted wires
clock-skew:
	$(OPENROAD) scripts/clock_skew.tcl

check-views: views
	VIEWS_DIR=$(BUILD_DIR)/views $(OPENROAD) scripts/check_views.tcl

# memory BIST on the final netlist, passing and with a forced read-data fault
bist-gate: finish
	scripts/bist_gate.sh

clean:
	rm -rf $(BUILD_DIR)
