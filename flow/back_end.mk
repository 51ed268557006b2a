# Clock tree, routing and finish

clock-%: place-%
	$(call stage,$*,5_clock,build/$*/5_clock.odb,\
	  flow/stages/clock.tcl build/$*/4_place.odb $(call level_inputs,$*),\
	  LEVEL=$* $(OPENROAD) flow/stages/clock.tcl)

route-%: clock-%
	$(call stage,$*,6_route,build/$*/6_route.odb,\
	  flow/stages/route.tcl build/$*/5_clock.odb $(call level_inputs,$*),\
	  LEVEL=$* $(OPENROAD) flow/stages/route.tcl)

finish-%: route-%
	$(call stage,$*,6_final,build/$*/6_final.odb build/$*/6_final.gds build/$*/6_final.def build/$*/6_final.v,\
	  flow/stages/finish.tcl build/$*/6_route.odb $(call level_inputs,$*),\
	  LEVEL=$* $(OPENROAD) flow/stages/finish.tcl)
