SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := build/flow
KIT := $(BUILD)/kit/.unpacked
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# DESIGN FILES
design_file_lxc_slice := designs/lxc_slice.json
design_file_lxc := design.json
# Each level's views come from its final database.
abstract_source_lxc_slice := 6_final.odb
abstract_source_lxc := 6_final.odb
# DESIGN_FILE_<block> may name a stand-in file list with the same ports, for work ahead of the RTL.
design_file = $(or $(DESIGN_FILE_$(1)),$(design_file_$(1)))
sources = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))

.PHONY: all
all: place-lxc_slice synth-lxc

# TECHNOLOGY SET-UP
.PHONY: tech tech-check tech-refuses-loose
tech:
	tclsh tech/longlife.tcl tech/policy.tcl tech

tech-check:
	tclsh tech/longlife.tcl tech/policy.tcl $(BUILD)/tech
	for file in $(BUILD)/tech/*; do diff -u tech/$$(basename $$file) $$file; done

# The loose policy must be refused for both its derate and its transition limit.
tech-refuses-loose:
	mkdir -p $(BUILD)
	! tclsh tech/longlife.tcl tests/cases/longlife_loose.tcl $(BUILD)/tech-loose 2> $(BUILD)/tech-loose.log
	grep -q "late derate 0.98 is below 1" $(BUILD)/tech-loose.log
	grep -q "tighter than our 400 ps" $(BUILD)/tech-loose.log
	test ! -e $(BUILD)/tech-loose

$(KIT):
	flow/unpack_kit.sh $(BUILD)/kit

# FLOW STAGES
# Each stage depends on a signature of its inputs that changes only with their content.
define block_stages
$(BUILD)/$(1)/synth.sig: FORCE
	flow/signature.sh $$@ flow/synth.tcl flow/kit.tcl flow/$(1)/setup.tcl $(call design_file,$(1)) $(call sources,$(1))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sig $(KIT)
	BLOCK=$(1) DESIGN_FILE=$(call design_file,$(1)) yosys -q -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl

$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.sig FORCE
	flow/signature.sh $$@ $$(filter %.sig,$$^) flow/floorplan.tcl flow/open.tcl flow/scan.tcl flow/$(1)/floorplan.tcl flow/$(1)/power.tcl \
		constraints/$(1).*.sdc tech/$(1).*

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sig $(BUILD)/$(1)/1_synth.v
	BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/floorplan.log flow/floorplan.tcl

$(BUILD)/$(1)/place.sig: $(BUILD)/$(1)/floorplan.sig FORCE
	flow/signature.sh $$@ $$< flow/place.tcl flow/$(1)/pins.tcl flow/$(1)/clock.tcl

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.sig $(BUILD)/$(1)/2_floorplan.odb
	BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/place.log flow/place.tcl

$(BUILD)/$(1)/abstract.sig: FORCE
	flow/signature.sh $$@ flow/abstract.tcl

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(or $(abstract_source_$(1)),3_place.odb) $(BUILD)/$(1)/abstract.sig
	for corner in SS TT FF; do \
	  BLOCK=$(1) CORNER=$$$$corner SOURCE=$$< $(OPENROAD) -log $(BUILD)/$(1)/abstract_$$$$corner.log flow/abstract.tcl; \
	done

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
endef
$(foreach block,lxc_slice lxc,$(eval $(call block_stages,$(block))))

# CLOCK TREE AND ROUTING
# Both levels go on to the tree, routing, an ECO and GDS. Routing stops after global route when it
# overflows or misses setup by more than 20 ps.
# The last slew and hold misses are repaired on the routed database, and the ECO writes the final views.
# At the top, a repair round comes first: nets that its router leaves marked are routed again from
# fresh guides, and delay cells at the input ports become plain buffers where hold allows. The
# slice's own round added buffers across its crowded bands until the router gave up (DRT-1231 on
# untouched nets), so the slice takes its routed views, a hold repair on them that adds only the
# buffers of the endpoints under its margin, and the last step. That step, at both levels, repairs
# the drivers of the nets left near the slew limits, most of them by their SLVT twins. Router
# markers that a step leaves are routed again from fresh guides. Those nets can come out over the
# slew limit (a channel input delay cell at 67.6 ps in run make_signoff_r12), so the slice's slew
# step runs once more after them. A step that runs again logs under its name and its place in the list.
eco_steps_lxc := eco eco_reroute eco_hold_cells eco_slew eco_reroute
eco_steps_lxc_slice := eco_hold eco_slew eco_reroute eco_slew eco_reroute

define routed_stages
$(BUILD)/$(1)/cts.sig: $(BUILD)/$(1)/place.sig FORCE
	flow/signature.sh $$@ $$< flow/cts.tcl flow/corners.tcl $(wildcard flow/$(1)/tree.tcl flow/$(1)/cts_steps.tcl)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.sig $(BUILD)/$(1)/3_place.odb
	BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/cts.log flow/cts.tcl

$(BUILD)/$(1)/route.sig: $(BUILD)/$(1)/cts.sig FORCE
	flow/signature.sh $$@ $$< flow/route.tcl $(wildcard flow/$(1)/route_guides.tcl flow/$(1)/route_steps.tcl)

$(BUILD)/$(1)/5_routed.odb $(BUILD)/$(1)/5_routed.spef &: $(BUILD)/$(1)/route.sig $(BUILD)/$(1)/4_cts.odb
	BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/route.log flow/route.tcl

# The ECO's steps are listed above the stages.
$(BUILD)/$(1)/eco.sig: $(BUILD)/$(1)/route.sig FORCE
	flow/signature.sh $$@ $$< flow/eco_route.tcl flow/eco_setup.tcl $(foreach step,$(sort $(eco_steps_$(1))),flow/$(step).tcl)

# A level named in NO_ECO takes its routed views as the final ones, for a route whose ECO does not converge.
ifneq ($(filter $(1),$(NO_ECO)),)
$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def &: $(BUILD)/$(1)/5_routed.odb $(BUILD)/$(1)/5_routed.spef
	for view in odb def v spef; do cp $(BUILD)/$(1)/5_routed.$$$$view $(BUILD)/$(1)/6_final.$$$$view; done
else
$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def &: $(BUILD)/$(1)/eco.sig $(BUILD)/$(1)/5_routed.odb
	$(if $(filter eco,$(eco_steps_$(1))),,for view in odb def v spef; do cp $(BUILD)/$(1)/5_routed.$$$$view $(BUILD)/$(1)/6_final.$$$$view; done)
	position=0; ran=; for step in $(eco_steps_$(1)); do \
	  position=$$$$((position + 1)); log=$$$$step; \
	  case " $$$$ran " in *" $$$$step "*) log=$$$${step}_$$$$position;; esac; \
	  ran="$$$$ran $$$$step"; \
	  BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/$$$$log.log flow/$$$$step.tcl || exit 1; \
	done
endif

# The klayout technology finds its LEFs from the DEF's folder, so it is written there at run time.
$(BUILD)/$(1)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--reference-dir $(BUILD)/$(1) --lef-files $(ASAP7_LEFS) $(extra_lefs_$(1))

# The tile-buffer macros have no GDS, so their cells stay empty.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/klayout.lyt
	GDS_ALLOW_EMPTY='$(gds_allow_empty_$(1))' klayout -zz -rd design_name=$(1) -rd in_def=$$< -rd in_files="$(ASAP7_GDS) $(extra_gds_$(1))" \
		-rd seal_file= -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/gds.log 2>&1

.PHONY: cts-$(1) route-$(1)
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/6_final.gds
endef
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeregfile_32x46.lef
ASAP7_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
gds_allow_empty_lxc_slice := fakeregfile.*
$(eval $(call routed_stages,lxc_slice))

# The top streams the slice's GDS as it stands, and fails without one. It is no prerequisite, so
# the top never reroutes the slice. The format-table macros have no GDS. SLICE_VIEWS may name
# another folder of the slice's views, as in the top's set-up.
slice_views := $(or $(SLICE_VIEWS),$(BUILD)/lxc_slice)
extra_lefs_lxc := $(ASAP7)/lef/fakeram7_128x64.lef $(slice_views)/lxc_slice.lef
extra_gds_lxc := $(slice_views)/6_final.gds
gds_allow_empty_lxc := (fakeregfile|fakeram7).*
$(eval $(call routed_stages,lxc))

# The top floorplan starts from the slice's abstract.
$(BUILD)/lxc/floorplan.sig: $(BUILD)/lxc_slice/place.sig
$(BUILD)/lxc/2_floorplan.odb: $(BUILD)/lxc_slice/lxc_slice.lef

# POWER SOURCES
# The chip's bumps over the top, as the drop analysis' sources, from the floorplan's M8 and M9 straps.
signoff/lxc.bumps.toml: $(BUILD)/lxc/2_floorplan.odb flow/lxc/bumps.tcl
	ODB=$< TOML=$@ $(OPENROAD) -log $(BUILD)/lxc/bumps.log flow/lxc/bumps.tcl

# HAND-OFF VIEWS
# Each level hands over its routed database (ODB and DEF), GDS, abstract, timing views at three
# corners, netlist, parasitics and the mode constraints as the final tree resolves them. The kit's
# extraction rules have one corner, so one SPEF serves SS, TT and FF.
define handoff_views
.PHONY: handoff-$(1)
handoff-$(1): $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/$(1).lef
	mkdir -p build/handoff/$(1)
	for mode in func shift; do \
	  BLOCK=$(1) MODE=$$$$mode HANDOFF=build/handoff/$(1) $(OPENROAD) -log $(BUILD)/$(1)/handoff_$$$$mode.log flow/handoff.tcl || exit 1; \
	done
	scripts/handoff_sdc.sh $(1) build/handoff/$(1)
	cp $(BUILD)/$(1)/6_final.odb build/handoff/$(1)/$(1).odb
	cp $(BUILD)/$(1)/6_final.def build/handoff/$(1)/$(1).def
	cp $(BUILD)/$(1)/6_final.gds build/handoff/$(1)/$(1).gds
	cp $(BUILD)/$(1)/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/$(1)_$(corner).lib) build/handoff/$(1)/
	cp $(BUILD)/$(1)/6_final.v build/handoff/$(1)/$(1).v
	cp $(BUILD)/$(1)/6_final.spef build/handoff/$(1)/$(1).spef
endef
$(foreach block,lxc_slice lxc,$(eval $(call handoff_views,$(block))))
.PHONY: handoff
handoff: handoff-lxc_slice handoff-lxc

# The damaged copy is the slice's shift file with the functional false paths on its scan ports
# written after it, as a session that reads both modes writes it.
.PHONY: handoff-sdc-refuses-damage
handoff-sdc-refuses-damage:
	rm -rf build/handoff/damaged
	mkdir -p build/handoff/damaged
	cp build/handoff/lxc_slice/lxc_slice.func.sdc build/handoff/damaged/
	cat build/handoff/lxc_slice/lxc_slice.shift.sdc tests/cases/shift_false_paths.sdc > build/handoff/damaged/lxc_slice.shift.sdc
	! scripts/handoff_sdc.sh lxc_slice build/handoff/damaged > build/handoff/damaged.log
	grep -q "^FAIL lxc_slice.shift.sdc has 2 false paths on scan ports" build/handoff/damaged.log

# FLOORPLAN AND SCAN CHECK
.PHONY: check-floorplan-lxc_slice check-floorplan-lxc check-floorplan-refuses-damage
check-floorplan-lxc_slice check-floorplan-lxc: check-floorplan-%: $(BUILD)/%/3_place.odb
	for mode in func shift; do \
	  BLOCK=$* MODE=$$mode $(OPENROAD) -log $(BUILD)/$*/check_floorplan_$$mode.log scripts/check_floorplan.tcl; \
	done

# The damaged copy carries one fault of each kind, and every one must be reported.
check-floorplan-refuses-damage: $(BUILD)/lxc_slice/3_place.odb
	! BLOCK=lxc_slice DAMAGE=tests/cases/damaged_slice.tcl $(OPENROAD) -log $(BUILD)/lxc_slice/check_damaged.log scripts/check_floorplan.tcl
	for fault in "has its pins on the" "ch_wr_data.5. is on the top edge" "unconstrained endpoints" "SDC: .*not found" \
	             "breaks after" "is unconnected" "FAILED"; do \
	  grep -q "$$fault" $(BUILD)/lxc_slice/check_damaged.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done

# FOUR-STATE RESET SIMULATION
.PHONY: fourstate fourstate-refuses-damage
fourstate:
	scripts/fourstate.sh build/fourstate/run

# The damaged copy loses the reset of the slice's job register, which every case must report.
fourstate-refuses-damage:
	mkdir -p build/fourstate
	! scripts/fourstate.sh build/fourstate/damaged tests/cases/fourstate_damage.patch > build/fourstate/damaged.log
	for case in both core ring; do \
	  grep -q "^FAIL $$case: FOURSTATE END" build/fourstate/damaged.log || { echo "fourstate missed the damage in case $$case"; exit 1; }; \
	done
	grep -q "ch0_req_valid is x after reset" build/fourstate/damaged.log

# MUTANT PROOFS
# A mutant that the mutant check leaves undecided is proved here against a patched copy of its RTL
# file. The register block's proof includes the core half of the ring handshake, which holds the
# access address from access_valid until the response.
MUTANT_PROOFS := build/mutant_proofs
.PHONY: mutant-proofs mutant-proofs-refuses-alone mutant-copies
mutant-copies:
	rm -rf $(MUTANT_PROOFS)/rtl
	mkdir -p $(MUTANT_PROOFS)/rtl
	cp rtl/lxc_registers.sv $(MUTANT_PROOFS)/rtl/
	patch -s --fuzz=0 -p1 -d $(MUTANT_PROOFS) < tests/cases/sel_irq_status_mutant.patch

mutant-proofs: mutant-copies
	sby -f --prefix $(MUTANT_PROOFS)/sel_irq_status tests/mutants/sel_irq_status.sby path
	grep -q "DONE (PASS, rc=0)" $(MUTANT_PROOFS)/sel_irq_status_path/logfile.txt

# The register block alone, with its access address free, must give a counterexample.
mutant-proofs-refuses-alone: mutant-copies
	! sby -f --prefix $(MUTANT_PROOFS)/sel_irq_status tests/mutants/sel_irq_status.sby alone
	grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOFS)/sel_irq_status_alone/logfile.txt
	test -s $(MUTANT_PROOFS)/sel_irq_status_alone/engine_0/trace.vcd

# SCAN SHIFT
# The placed database and the unpacked kit are read as they stand, and a missing one fails the run.
.PHONY: scan-shift-lxc_slice scan-shift-lxc scan-shift-refuses-damage
scan-shift-lxc_slice scan-shift-lxc: scan-shift-%:
	scripts/scan_shift.sh $* build/scanshift/$*

# The damaged copy trades the scan inputs of two neighbours in chain 3 after the trace, which only that chain must report.
scan-shift-refuses-damage:
	mkdir -p build/scanshift
	! scripts/scan_shift.sh lxc_slice build/scanshift/damaged tests/cases/scan_shift_damage.tcl > build/scanshift/damaged.log
	grep -q "^SCAN FAIL chain 3 " build/scanshift/damaged.log
	grep -q "^SCAN END chains=8 errors=1$$" build/scanshift/damaged.log

# SIGN-OFF
.PHONY: function-lxc_slice function-lxc early-lxc_slice early-lxc
# Each level draws its own mutants, and gets its own out folder so that the runs can overlap.
function-lxc_slice function-lxc: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$*.function

early-lxc_slice: $(BUILD)/lxc_slice/3_place.odb
	signoff run signoff/lxc_slice.toml --early $<

early-lxc: $(BUILD)/lxc/1_synth.v
	signoff run signoff/lxc.toml --early $<

# FULL SIGN-OFF
# Every level is rebuilt to its hand-off views and judged by the command, then by the project's own
# scripts. Each step runs even when one before it failed, every own script runs even when another
# failed (-k), and the target fails unless the command passes outright at both levels and every own
# script passes.
SIGNOFF_STEPS := signoff-lxc_slice signoff-lxc own-checks "scan-shift-lxc_slice SCAN_STAGE=6_final" \
	"scan-shift-lxc SCAN_STAGE=6_final" fourstate
.PHONY: signoff signoff-lxc_slice signoff-lxc
# Each verdict's figures are added to runs/signoff.csv.
signoff-lxc_slice signoff-lxc: signoff-%: handoff-%
	mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(THREADS) --record --out build/signoff/$* | tee build/signoff/$*.out
	tail -n 1 build/signoff/$*.out | grep -q "^SIGNOFF PASS"

signoff:
	failed=""; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) -k --no-print-directory $$step || failed="$$failed $${step%% *}"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# CONTINUOUS INTEGRATION
# The slice's function run, about half of the time, goes beside the other checks, which run one
# after another since the scan and floorplan checks read the placed slice as it stands. Each side
# goes on past a failure, and the target fails if either side did.
CI_IN_ORDER := function-lxc tech-check tech-refuses-loose place-lxc_slice synth-lxc early-lxc_slice early-lxc \
	check-floorplan-lxc_slice check-floorplan-refuses-damage fourstate fourstate-refuses-damage \
	scan-shift-lxc_slice scan-shift-refuses-damage
.PHONY: ci ci-in-order
ci:
	$(MAKE) -k -j2 --no-print-directory function-lxc_slice ci-in-order

ci-in-order:
	$(MAKE) -k -j1 --no-print-directory $(CI_IN_ORDER)

# LAYOUT PICTURES
# KLayout reads a LEF path from the DEF's folder, so the slice's abstract is named by its full path.
runs/%_place.png: $(BUILD)/%/3_place.odb flow/picture.py
	ODB=$< DEF=$(BUILD)/$*/3_place.def $(OPENROAD) -log $(BUILD)/$*/picture.log flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/$*/3_place.def -rd png_file=$@ \
		-rd extra_lefs=$(if $(filter lxc,$*),$(abspath $(slice_views)/lxc_slice.lef),) -rd width=900 -rd height=$(if $(filter lxc,$*),600,1180)

runs/lxc_slice_final.png: $(BUILD)/lxc_slice/6_final.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd png_file=$@ -rd extra_lefs= -rd width=900 -rd height=1180

runs/lxc_final.png: $(BUILD)/lxc/6_final.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd png_file=$@ -rd extra_lefs=$(abspath $(slice_views)/lxc_slice.lef) -rd width=900 -rd height=600
include scripts/checks.mk
