# Hand-off views: each level's final GDS and netlist, LEF and Liberty by corner, SPEF by corner
# and SDC by mode, in build/views/LEVEL/ with a manifest

.PHONY: views views-readback pin-map abstract-yreka_adf

views: views-adf_bank views-yreka_adf

# Top abstract, one corner a session from the routed and extracted top, as the bank's is
abstract-yreka_adf: $(foreach corner,$(CORNERS),abstract-yreka_adf-$(corner))

abstract-yreka_adf-%: finish-yreka_adf
	$(call stage,yreka_adf,abstract_$*,build/yreka_adf/abstract/yreka_adf_$*.lib $(if $(filter SS,$*),build/yreka_adf/abstract/yreka_adf.lef),\
	  flow/stages/abstract.tcl flow/stages/view_slew_tables.py build/yreka_adf/6_final.odb build/yreka_adf/6_final.spef $(call level_inputs,yreka_adf),\
	  LEVEL=yreka_adf CORNER=$* ABSTRACT_SOURCE=6_final TIMING_VIEWS=1 $(OPENROAD) flow/stages/abstract.tcl)

# Views folders
# The top's folder also holds the bank's views that the top was closed with, which are the
# routed bank's abstract that its back end read (views_yreka_adf in the Makefile).
view_sources = build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.spef \
  build/$(1)/abstract/$(1).lef $(foreach corner,$(CORNERS),build/$(1)/abstract/$(1)_$(corner).lib) \
  signoff/$(1).toml $(wildcard constraints/$(1).*.sdc)
view_blocks_yreka_adf := adf_bank

views-adf_bank: finish-adf_bank abstract-adf_bank
views-yreka_adf: finish-yreka_adf abstract-yreka_adf abstract-adf_bank

views-%:
	$(call stage,$*,views,build/views/$*/manifest.txt build/views/$*/SHA256SUMS,\
	  scripts/views_manifest.py $(call view_sources,$*) $(foreach block,$(view_blocks_$*),$(call view_sources,$(block))),\
	  scripts/views_manifest.py --level $* --out build/views/$* $(foreach block,$(view_blocks_$*),--block $(block)))
	@tail -n 1 build/$*/logs/views.log

# Read-back of the views as chip integration reads them: LEF and Liberty, the netlist linked
# against them, one corner's SPEF and each mode's SDC in OpenROAD, the GDS in KLayout. It reads
# build/views/ only, so it always runs.
PYTHON_EXE ?= python3

views-readback: $(foreach level,$(LEVELS),views-readback-$(level))

views-readback-%: views-%
	@mkdir -p build/views/readback
	VIEWS_LEVEL=$* $(PHYS_OPENROAD) scripts/views_readback.tcl 2>&1 | tee build/views/readback/$*.log
	$(PYTHON_EXE) scripts/views_gds.py build/views/$* $* 2>&1 | tee -a build/views/readback/$*.log

# Pin map of each level's final database, included by doc/integration.rst
pin-map: $(foreach level,$(LEVELS),pin-map-$(level))

pin-map-%: finish-%
	$(call stage,$*,pin_map,doc/generated/pins_$*.rst,\
	  scripts/pin_map.tcl build/$*/6_final.odb,\
	  LEVEL=$* PIN_MAP_OUTPUT=doc/generated/pins_$*.rst $(PHYS_OPENROAD) scripts/pin_map.tcl)
