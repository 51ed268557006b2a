# Yreka-ADF build: synthesis and physical flow of the bank partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

# The thread count reaches the tools through the environment, so changing it reruns nothing.
export THREADS ?= 6
OPENROAD := openroad -exit -no_init -threads $$THREADS
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui -threads $$THREADS
YOSYS := yosys -c

LEVELS := adf_bank yreka_adf
CORNERS := SS TT FF

# RTL lists, kept once in the sign-off design files
design_file_adf_bank := designs/adf_bank.json
design_file_yreka_adf := design.json
rtl_files = $(shell jq -r '.files[]' $(design_file_$(1)))
blackboxes_yreka_adf := adf_bank

# Inputs shared by every OpenROAD stage of a level, the top's including the bank's views.
# The top is placed with the placed bank's views, which have the routed bank's outline and
# pins, so that it can start while the bank routes. Its tree, routing, ECO and finish read the
# routed bank's views, as sign-off and flat timing do: the clock stage's views put the bank's
# mean clock insertion 30.5 ps later at SS and 34.3 ps later at FF than the routed bank's
# (bank of 68785a2), so a tree balanced to them clocks every bank early against the top.
# Every bank view covers the whole die with its obstructions, so the LEFs of the stages agree.
# The floorplan and power stages also read the level's own script.
flow_lib := $(wildcard flow/lib/*.tcl)
bank_views = build/adf_bank/$(1)/adf_bank.lef \
  $(foreach corner,$(CORNERS),build/adf_bank/$(1)/adf_bank_$(corner).lib)
front_views_yreka_adf := $(call bank_views,abstract_place)
tree_views_yreka_adf := $(call bank_views,abstract)
views_yreka_adf := $(call bank_views,abstract)
empty :=
front_env_yreka_adf := $(empty) BANK_VIEWS=abstract_place
tree_env_yreka_adf :=
back_env_yreka_adf :=
front_inputs = $(flow_lib) flow/$(1)/setup.tcl constraints/$(1).func.sdc $(front_views_$(1))
tree_inputs = $(flow_lib) flow/$(1)/setup.tcl constraints/$(1).func.sdc $(tree_views_$(1))
level_inputs = $(flow_lib) flow/$(1)/setup.tcl constraints/$(1).func.sdc $(views_$(1))

# $(call stage,LEVEL,NAME,OUTPUTS,INPUTS,COMMAND) runs COMMAND, logged to
# build/LEVEL/logs/NAME.log, unless every output exists and the hash of COMMAND and of the
# content of INPUTS equals the one stored when NAME last succeeded.
define stage
	@mkdir -p build/$(1)/stamps build/$(1)/logs
	@for input in $(4); do test -e $$input || { echo "$(2)-$(1): missing $$input"; exit 1; }; done
	@hash=$$( { echo '$(5)'; cat $(4); } | sha256sum | cut -d' ' -f1 ); \
	built=1; for output in $(3); do test -e $$output || built=0; done; \
	if [ $$built = 1 ] && [ "$$hash" = "$$(cat build/$(1)/stamps/$(2) 2>/dev/null)" ]; then \
	  echo "$(2)-$(1): up to date"; \
	else \
	  rm -f build/$(1)/stamps/$(2); \
	  echo '$(2)-$(1): $(5)'; \
	  start=$$(date +%s); \
	  if ! $(5) > build/$(1)/logs/$(2).log 2>&1; then \
	    tail -n 30 build/$(1)/logs/$(2).log; echo "$(2)-$(1): failed"; exit 1; \
	  fi; \
	  echo "$(2)-$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$hash" > build/$(1)/stamps/$(2); \
	fi
endef

# Stage targets are not declared phony, since make looks up no pattern rule for a phony
# target. No file carries their names, so they are always checked.
.PHONY: place ci-place abstract-adf_bank abstract-place-adf_bank abstract-clock-adf_bank clean-flow
.SECONDARY:

place: place-adf_bank abstract-adf_bank place-yreka_adf

# Synthesis
# The design file's RTL list is in the command, so its bench settings don't rerun synthesis.
synth-%:
	@test -n "$(call rtl_files,$*)" || { echo "synth-$*: no RTL list in $(design_file_$*)"; exit 1; }
	$(call stage,$*,1_synth,build/$*/1_synth.v,flow/synth.tcl flow/lib/kit.tcl $(call rtl_files,$*),\
	  LEVEL=$* SYNTH_FILES="$(call rtl_files,$*)" SYNTH_BLACKBOXES="$(blackboxes_$*)" $(YOSYS) flow/synth.tcl)

# Floorplan, power grid and placement
# The top's floorplan reads the bank's abstract, so it waits for it.
floorplan-yreka_adf: abstract-place-adf_bank

floorplan-%: synth-%
	$(call stage,$*,2_floorplan,build/$*/2_floorplan.odb,\
	  flow/stages/floorplan.tcl flow/$*/floorplan.tcl build/$*/1_synth.v $(call front_inputs,$*),\
	  LEVEL=$*$(front_env_$*) $(OPENROAD) flow/stages/floorplan.tcl)

power-%: floorplan-%
	$(call stage,$*,3_power,build/$*/3_power.odb,\
	  flow/stages/power.tcl flow/$*/power.tcl build/$*/2_floorplan.odb $(call front_inputs,$*),\
	  LEVEL=$*$(front_env_$*) $(OPENROAD) flow/stages/power.tcl)

place-%: power-%
	$(call stage,$*,4_place,build/$*/4_place.odb,\
	  flow/stages/place.tcl build/$*/3_power.odb $(call front_inputs,$*),\
	  LEVEL=$*$(front_env_$*) $(OPENROAD) flow/stages/place.tcl)
	$(call stage,$*,4_place_image,build/$*/reports/4_place.png,\
	  flow/stages/image.tcl build/$*/4_place.odb,\
	  LEVEL=$* STAGE=4_place $(OPENROAD_GUI) flow/stages/image.tcl)

# Bank abstract for the top, one corner a session, from the SDC without a driving cell.
# The top is placed with the placed bank's views, which have the routed bank's outline and
# pins, and built from its tree on with the views of the bank's clock stage, so that it can
# go ahead while the bank routes. It is signed off with the routed bank's views. CI judges
# the top's constraints early with the placed bank's views.
abstract-adf_bank: $(foreach corner,$(CORNERS),abstract-adf_bank-$(corner))
abstract-place-adf_bank: $(foreach corner,$(CORNERS),abstract-place-adf_bank-$(corner))
abstract-clock-adf_bank: $(foreach corner,$(CORNERS),abstract-clock-adf_bank-$(corner))

abstract-adf_bank-%: finish-adf_bank
	$(call stage,adf_bank,abstract_$*,build/adf_bank/abstract/adf_bank_$*.lib $(if $(filter SS,$*),build/adf_bank/abstract/adf_bank.lef),\
	  flow/stages/abstract.tcl flow/stages/view_slew_tables.py build/adf_bank/6_final.odb build/adf_bank/6_final.spef $(call level_inputs,adf_bank),\
	  LEVEL=adf_bank CORNER=$* ABSTRACT_SOURCE=6_final TIMING_VIEWS=1 $(OPENROAD) flow/stages/abstract.tcl)

abstract-clock-adf_bank-%: clock-adf_bank
	$(call stage,adf_bank,abstract_clock_$*,build/adf_bank/abstract_clock/adf_bank_$*.lib $(if $(filter SS,$*),build/adf_bank/abstract_clock/adf_bank.lef),\
	  flow/stages/abstract.tcl flow/stages/view_slew_tables.py build/adf_bank/5_clock.odb $(call level_inputs,adf_bank),\
	  LEVEL=adf_bank CORNER=$* ABSTRACT_SOURCE=5_clock TIMING_VIEWS=1 $(OPENROAD) flow/stages/abstract.tcl)

abstract-place-adf_bank-%: place-adf_bank
	$(call stage,adf_bank,abstract_place_$*,build/adf_bank/abstract_place/adf_bank_$*.lib $(if $(filter SS,$*),build/adf_bank/abstract_place/adf_bank.lef),\
	  flow/stages/abstract.tcl flow/stages/view_slew_tables.py build/adf_bank/4_place.odb $(call level_inputs,adf_bank),\
	  LEVEL=adf_bank CORNER=$* ABSTRACT_SOURCE=4_place TIMING_VIEWS=1 $(OPENROAD) flow/stages/abstract.tcl)

# CI: the bank through global placement, failing on an unmatched constraint, an
# unconstrained endpoint, an illegal macro or an unconnected supply. It always runs.
ci-place: power-adf_bank
	@mkdir -p build/adf_bank/logs
	LEVEL=adf_bank $(OPENROAD) flow/stages/ci_place.tcl \
	  > build/adf_bank/logs/ci_place.log 2>&1 || { tail -n 40 build/adf_bank/logs/ci_place.log; exit 1; }
	@grep -h "^CI " build/adf_bank/logs/ci_place.log

clean-flow:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# Continuous integration, the README's test command. The function checks of both levels
# run beside the bank's flow; then the early sign-off of both levels and the floorplan
# targets on the bank placed by ci-place.
SIGNOFF_JOBS ?= 4
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

# The function targets stay off .PHONY, since make looks up no pattern rule for a phony target.
.PHONY: ci ci-early ci-checks

ci: ci-function-yreka_adf ci-function-adf_bank ci-early ci-checks

ci-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/ci/$*

ci-early: ci-place synth-yreka_adf abstract-place-adf_bank
	signoff run signoff/adf_bank.toml --early build/adf_bank/4_global.odb --out build/ci/adf_bank.early
	signoff run signoff/yreka_adf.toml -D bank_views=build/adf_bank/abstract_place \
	  --early build/yreka_adf/1_synth.v --out build/ci/yreka_adf.early
	LEVEL=adf_bank CHECK_ODB=build/adf_bank/4_global.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Project checks in CI: the four-state reset simulation, the testbench at 6 and 7 banks, and
# the bank's chains, stitched on the CI placement, traced and shifted
ci-checks: ci-place
	scripts/reset_xcheck.sh
	scripts/bank_count_sim.sh --work build/ci/bank_count_sim
	scripts/scan_shift_chains.py --top adf_bank $(scan_clocks_adf_bank) build/adf_bank/4_global.v
	scripts/scan_shift.py --top adf_bank $(scan_clocks_adf_bank) --jobs 2 \
	  --work build/ci/scan_shift build/adf_bank/4_global.v

# Project checks on the built levels
scan_clocks_adf_bank := --clock core_clk=0-3
scan_clocks_yreka_adf := --clock core_clk=0-38 --clock cfg_clk=39
scan_blocks_yreka_adf = build/adf_bank/$(1).v

.PHONY: reset-xcheck
reset-xcheck:
	scripts/reset_xcheck.sh

.PHONY: bank-count-sim
bank-count-sim:
	scripts/bank_count_sim.sh --work build/bank_count_sim

scan-chains-%: place-%
	scripts/scan_shift_chains.py --top $* $(scan_clocks_$*) build/$*/4_place.v $(call scan_blocks_$*,4_place)

scan-shift-%: finish-%
	scripts/scan_shift.py --top $* $(scan_clocks_$*) --jobs 2 build/$*/6_final.v $(call scan_blocks_$*,6_final)

# Back end: clock tree, routing and finish
-include flow/back_end.mk
include flow/views.mk
