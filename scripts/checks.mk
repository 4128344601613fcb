# PROJECT'S OWN CHECKS
# Each reads a level's final views as they stand, and a missing one fails the check. FINAL_<level>
# may name another folder of 6_final.odb, .spef and .v, for work ahead of the routed levels.
# The scripts' development runs without extracted parasitics are never made here. Logs and reports
# go to build/checks.
CHECKS := build/checks
FINAL_lxc_slice ?= build/flow/lxc_slice
FINAL_lxc ?= build/flow/lxc
SIGNOFF_lxc ?= build/signoff/lxc
CHECK_OPENROAD := openroad -no_init -exit -threads 4
CHECK_STA := sta -no_init -no_splash -exit -threads 4
RUN_CHECK := scripts/run_check.sh

.PHONY: own-checks
own-checks: clock-slew-lxc_slice clock-slew-lxc trunk-report-lxc_slice trunk-report-lxc \
	slvt-share-lxc_slice slvt-share-lxc floorplan-figures flat-timing drc-standin-lxc

# CLOCK SLEW
# One corner a session, since with several loaded the latencies mix.
.PHONY: clock-slew-lxc_slice clock-slew-lxc clock-slew-refuses-damage
clock-slew-lxc_slice clock-slew-lxc: clock-slew-%:
	failed=0; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    BLOCK=$* CORNER=$$corner MODE=$$mode PARASITICS=extracted ODB=$(FINAL_$*)/6_final.odb SPEF=$(FINAL_$*)/6_final.spef OUT=$(CHECKS)/$* \
	      $(RUN_CHECK) clock_slew $(CHECKS)/$*/clock_slew_$${corner}_$$mode.log \
	      $(CHECK_OPENROAD) scripts/clock_slew.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

# The damaged copy has one register leaf buffer shrunk to BUFx2, whose pin must be reported. A run
# without the SPEF must fail too.
clock-slew-refuses-damage:
	! BLOCK=lxc_slice CORNER=SS MODE=func PARASITICS=extracted ODB=$(FINAL_lxc_slice)/6_final.odb SPEF=$(FINAL_lxc_slice)/6_final.spef \
	  OUT=$(CHECKS)/damaged DAMAGE=tests/cases/clock_slew_damage.tcl \
	  $(RUN_CHECK) clock_slew $(CHECKS)/damaged/clock_slew.log $(CHECK_OPENROAD) scripts/clock_slew.tcl
	buffer=$$(sed -n 's/^damage: \(clkbuf_leaf_[^ ]*\) is now BUFx2.*/\1/p' $(CHECKS)/damaged/clock_slew.log); \
	  test -n "$$buffer" && awk -v pin="$$buffer/Y" '$$3 == pin && $$1 > 40 { found = 1 } END { exit !found }' \
	  $(CHECKS)/damaged/clock_slew_SS_func.txt || { echo "clock_slew missed the shrunk leaf buffer"; exit 1; }
	grep -q "^FAIL .* clock-tree pins over 40 ps at lxc_slice SS func" $(CHECKS)/damaged/clock_slew.log
	! BLOCK=lxc_slice CORNER=SS MODE=func PARASITICS=extracted ODB=$(FINAL_lxc_slice)/6_final.odb SPEF=$(CHECKS)/damaged/absent.spef OUT=$(CHECKS)/damaged \
	  $(RUN_CHECK) clock_slew $(CHECKS)/damaged/clock_slew_no_spef.log $(CHECK_OPENROAD) scripts/clock_slew.tcl
	grep -q "^FAIL $(CHECKS)/damaged/absent.spef is missing" $(CHECKS)/damaged/clock_slew_no_spef.log

# TRUNK-LAYER REPORT
# build/checks/NAME/trunk_report.txt is handed over with the databases.
.PHONY: trunk-report-lxc_slice trunk-report-lxc trunk-report-refuses-damage
trunk-report-lxc_slice trunk-report-lxc: trunk-report-%:
	BLOCK=$* ODB=$(FINAL_$*)/6_final.odb OUT=$(CHECKS)/$* \
	  $(RUN_CHECK) trunk_report $(CHECKS)/$*/trunk_report.log $(CHECK_OPENROAD) scripts/trunk_report.tcl

# The damaged copy has a trunk net without wire, one without the rule, a register clock net with it, and an M2
# detour on a trunk net so long that less than 10% of the trunk stays on its layers.
trunk-report-refuses-damage:
	! BLOCK=lxc_slice ODB=$(FINAL_lxc_slice)/6_final.odb OUT=$(CHECKS)/damaged DAMAGE=tests/cases/trunk_damage.tcl \
	  $(RUN_CHECK) trunk_report $(CHECKS)/damaged/trunk_report.log $(CHECK_OPENROAD) scripts/trunk_report.tcl
	for fault in "no routed wire" "lacks the trunk rule" "has the trunk rule but loads other"; do \
	  grep -q "^FAIL .*$$fault" $(CHECKS)/damaged/trunk_report.log || { echo "trunk_report missed: $$fault"; exit 1; }; \
	done
	grep -q "^FAIL [0-9]\.[0-9]% of the trunk wire is on M5 and M6, below 95%" $(CHECKS)/damaged/trunk_report.log
	grep -q "^Result: FAILED" $(CHECKS)/damaged/trunk_report.txt

# SLVT SHARE
.PHONY: slvt-share-lxc_slice slvt-share-lxc slvt-share-refuses-damage
slvt-share-lxc_slice slvt-share-lxc: slvt-share-%:
	BLOCK=$* ODB=$(FINAL_$*)/6_final.odb $(RUN_CHECK) slvt_share $(CHECKS)/$*/slvt_share.log $(CHECK_OPENROAD) scripts/slvt_share.tcl

# The damaged copy has 45% of its cells moved to their SLVT twins.
slvt-share-refuses-damage:
	! BLOCK=lxc_slice ODB=$(FINAL_lxc_slice)/6_final.odb DAMAGE=tests/cases/slvt_share_damage.tcl \
	  $(RUN_CHECK) slvt_share $(CHECKS)/damaged/slvt_share.log $(CHECK_OPENROAD) scripts/slvt_share.tcl
	grep -q "^FAIL SLVT is 45\.[0-9]% of the cells of lxc_slice, above 32%" $(CHECKS)/damaged/slvt_share.log

# SLICE UTILIZATION AND CHANNELS
# The slice's utilization is read from its own database, the channels from the top's.
.PHONY: floorplan-figures floorplan-figures-refuses-damage
floorplan-figures:
	failed=0; \
	BLOCK=lxc_slice ODB=$(FINAL_lxc_slice)/6_final.odb $(RUN_CHECK) floorplan_figures $(CHECKS)/lxc_slice/floorplan_figures.log \
	  $(CHECK_OPENROAD) scripts/floorplan_figures.tcl || failed=1; \
	BLOCK=lxc ODB=$(FINAL_lxc)/6_final.odb $(RUN_CHECK) floorplan_figures $(CHECKS)/lxc/floorplan_figures.log \
	  $(CHECK_OPENROAD) scripts/floorplan_figures.tcl || failed=1; \
	exit $$failed

# The damaged slice's core ends at 40% of its height, so it is over 100% full. In the damaged top
# slice 0 stands 20 um from slice 1, and slice 3 overlaps slice 2.
floorplan-figures-refuses-damage:
	! BLOCK=lxc_slice ODB=$(FINAL_lxc_slice)/6_final.odb DAMAGE=tests/cases/floorplan_damage.tcl \
	  $(RUN_CHECK) floorplan_figures $(CHECKS)/damaged/floorplan_figures_lxc_slice.log $(CHECK_OPENROAD) scripts/floorplan_figures.tcl
	grep -q "^FAIL slice utilization [0-9][0-9][0-9]\.[0-9]% is not within 2 points of 52%" $(CHECKS)/damaged/floorplan_figures_lxc_slice.log
	! BLOCK=lxc ODB=$(FINAL_lxc)/6_final.odb DAMAGE=tests/cases/floorplan_damage.tcl \
	  $(RUN_CHECK) floorplan_figures $(CHECKS)/damaged/floorplan_figures_lxc.log $(CHECK_OPENROAD) scripts/floorplan_figures.tcl
	grep -q "^FAIL the channel between u_slice0 and u_slice1 is 20.00 um, above 12 um" $(CHECKS)/damaged/floorplan_figures_lxc.log
	grep -q "^FAIL slices u_slice2 and u_slice3 overlap by 2.00 um" $(CHECKS)/damaged/floorplan_figures_lxc.log

# FLAT TIMING
# Both final netlists linked flat, each slice copy with its own SPEF, one corner a session.
.PHONY: flat-timing flat-timing-refuses-damage
flat-timing:
	failed=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode PARASITICS=extracted TOP=$(FINAL_lxc) SLICE=$(FINAL_lxc_slice) OUT=$(CHECKS)/lxc \
	      $(RUN_CHECK) flat_timing $(CHECKS)/lxc/flat_timing_$${corner}_$$mode.log $(CHECK_STA) scripts/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

# The damaged copy puts 20 buffers ahead of slice 2's clock pin, so its registers lag the rest and
# its channel registers the top's mean, and the new nets have no parasitics.
flat-timing-refuses-damage:
	! CORNER=SS MODE=func PARASITICS=extracted TOP=$(FINAL_lxc) SLICE=$(FINAL_lxc_slice) OUT=$(CHECKS)/damaged DAMAGE=tests/cases/flat_timing_damage.tcl \
	  $(RUN_CHECK) flat_timing $(CHECKS)/damaged/flat_timing.log $(CHECK_STA) scripts/flat_timing.tcl
	grep -q "^FAIL core_clk skew .* over the late arrivals at SS func, above 100 ps" $(CHECKS)/damaged/flat_timing.log
	grep -q "^FAIL u_slice2 channel register .* from the top's mean at SS func, beyond 30 ps" $(CHECKS)/damaged/flat_timing.log
	grep -q "^FAIL .* drivers with loads have no parasitics: .*clock_delay" $(CHECKS)/damaged/flat_timing.log

# M4 VIA PADS OVER THE TILE-BUFFER MACROS
# The top's deck reads the slice's GDS, where the tile-buffer macros are empty cells, so the via pads
# of the slice's straps on their M4 supply pins stand alone and break M4.W.3. While that drc item
# stays open, this check takes the top's last sign-off run and allows no marker of a judged rule
# other than those pads.
drc_standin_inputs = SIGNOFF_OUT=$(SIGNOFF_lxc) TOP_ODB=$(FINAL_lxc)/6_final.odb SLICE_ODB=$(FINAL_lxc_slice)/6_final.odb
.PHONY: drc-standin-lxc drc-standin-refuses-damage
drc-standin-lxc:
	$(drc_standin_inputs) $(RUN_CHECK) drc_standin $(CHECKS)/lxc/drc_standin.log $(CHECK_OPENROAD) scripts/drc_standin.tcl

# The damaged list adds one M4.W.3 marker on a macro's VSS stripe in slice 2, between two of the
# slice's pads.
# A run without the list must fail too.
drc-standin-refuses-damage:
	mkdir -p $(CHECKS)/damaged
	cat $(SIGNOFF_lxc)/drc/violations.txt tests/cases/drc_standin_damage.txt > $(CHECKS)/damaged/violations.txt
	! $(drc_standin_inputs) MARKERS=$(CHECKS)/damaged/violations.txt \
	  $(RUN_CHECK) drc_standin $(CHECKS)/damaged/drc_standin.log $(CHECK_OPENROAD) scripts/drc_standin.tcl
	grep -q "^FAIL M4.W.3 marker at (380.5, 157.332, 380.5, 157.428) lies on no slice via pad" $(CHECKS)/damaged/drc_standin.log
	! $(drc_standin_inputs) MARKERS=$(CHECKS)/damaged/absent.txt \
	  $(RUN_CHECK) drc_standin $(CHECKS)/damaged/drc_standin_no_markers.log $(CHECK_OPENROAD) scripts/drc_standin.tcl
	grep -q "^FAIL $(CHECKS)/damaged/absent.txt is missing" $(CHECKS)/damaged/drc_standin_no_markers.log
