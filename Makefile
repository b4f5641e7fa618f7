export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/coniston
NUM_CORES ?= 4
SYNTH_CORES ?= 8
DOMAINS ?=
MUTANTS ?= 1

WORK := $(abspath $(BUILD))
RESULTS = $(WORK)/results/asap7/coniston/base
LOGS = $(WORK)/logs/asap7/coniston/base
REPORTS = $(WORK)/reports/asap7/coniston/base
STAMPS = $(WORK)/stamps
DONT_USE = $(WORK)/dont_use.txt

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(RTL_FILES)

.NOTPARALLEL:
.PHONY: all synth floorplan place place-global cts grt route eco final gds cell-list cell-list-test \
	cell-list-synth cell-list-final check-placed check-placed-test check-floorplan check-floorplan-final check-floorplan-test xcheck xcheck-test xcheck-synth xcheck-final mutant-proof mutant-proof-test scan-shift scan-shift-test picture paths views model signoff ci clean drop-estimate views-check views-check-test clock-groups clock-cells clock-cells-test FORCE
.DELETE_ON_ERROR:

all: final

# DON'T-USE SET
# The approved list comes from the kit's Liberty. DFFHQx4 is added as a flow
# choice: it is the only flop with a Q output, so it has no scan twin and the
# scan swap could not replace it.
FLOW_DONT_USE = DFFHQx4_ASAP7_75t_*

$(DONT_USE): scripts/cell_list.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/cell_list.tcl list > $@.new
	echo "$$(cat $@.new) $(FLOW_DONT_USE)" > $@.new
	mv $@.new $@

# ORFS DRIVER
# Stages run through the flow's unconditional do- targets. Whether a stage runs
# is decided here, from a hash of its inputs' content.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
	DONT_USE_CELLS="$$(cat $(DONT_USE))"

# A stage's hash file is rewritten only when the hash changes, so its date
# moves only with the content of the stage's inputs, and a missing input stops
# the build. The SDC files that the stages write list some commands in a
# different order from run to run (the macro derates), so their lines are
# hashed sorted.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ for file in $(2); do [ -f $$file ] || { echo "$(1): input $$file is missing" >&2; exit 1; }; \
		case $$file in \
		$(RESULTS)/*.sdc) echo "$$(LC_ALL=C sort $$file | sha256sum | cut -d ' ' -f 1)  $$file" ;; \
		*) sha256sum $$file ;; esac; done; echo "$(3)"; } > $@.inputs
	@sha256sum < $@.inputs > $@.new && rm $@.inputs
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

FLOW_TCL = $(wildcard flow/*.tcl)
PLACE_TCL = $(wildcard flow/scan_stitch.tcl flow/place*.tcl)
CTS_TCL = flow/post_cts.tcl flow/scan_order.tcl $(wildcard flow/cts*.tcl)
ROUTE_TCL = $(wildcard flow/route*.tcl flow/grt*.tcl flow/antenna*.tcl)
ECO_TCL = $(wildcard flow/eco*.tcl) flow/layer_rc.tcl
FINAL_TCL = $(wildcard flow/final*.tcl flow/layer_rc.tcl)
SYNTH_TCL = flow/synth.tcl
FLOORPLAN_TCL = $(filter-out $(SYNTH_TCL) $(PLACE_TCL) $(CTS_TCL) $(ROUTE_TCL) $(ECO_TCL) $(FINAL_TCL),$(FLOW_TCL))
# The stages read flow.sdc, which sources func.sdc. The sign-off's shift mode and the views read
# their own SDC files, which no stage reads, so they stay out of the stage hashes.
CONSTRAINTS = flow/constraints/flow.sdc flow/constraints/func.sdc
SETTINGS = flow/config.mk $(wildcard flow/floorplan.mk) $(CONSTRAINTS) $(DONT_USE)

# SYNTHESIS
# The netlist depends on the RTL and the settings only: ABC takes its clock
# period from flow/config.mk. The constraints join in the database step.
$(STAMPS)/netlist.hash: $(DONT_USE) FORCE
	$(call hash_inputs,netlist,design.json $(VERILOG_FILES) flow/config.mk $(SYNTH_TCL) flow/abc_area.script $(DONT_USE),DOMAINS=$(DOMAINS))

# Synthesis maps to RVT alone. LVT and SLVT are left to the repair steps, which
# swap Vt on critical cells only and so keep SLVT under its share.
SYNTH_DONT_USE = *_ASAP7_75t_L *_ASAP7_75t_SL

$(STAMPS)/netlist.done: $(STAMPS)/netlist.hash
	$(ORFS) clean_synth
	YOSYS_MAX_THREADS=$(SYNTH_CORES) $(ORFS) NUM_CORES=$(SYNTH_CORES) \
		DONT_USE_CELLS="$$(cat $(DONT_USE)) $(SYNTH_DONT_USE)" \
		do-yosys-canonicalize do-yosys
	touch $@

# The netlist step's clean removes this stage's database too, so a netlist that comes out the
# same still needs the stage run again. Its hash file is dropped then, which forces that.
$(STAMPS)/synth.hash: $(STAMPS)/netlist.done FORCE
	@[ -f $(RESULTS)/1_synth.odb ] && [ -f $(RESULTS)/1_synth.sdc ] || rm -f $@
	$(call hash_inputs,synth,$(RESULTS)/1_2_yosys.v flow/config.mk $(CONSTRAINTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	cp flow/constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) NUM_CORES=$(SYNTH_CORES) do-1_synth
	touch $@

synth: $(STAMPS)/synth.done

# FLOORPLAN
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,floorplan,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(SETTINGS) $(FLOORPLAN_TCL))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	touch $@

floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
# Global placement is a stage of its own, so CI can stop after it.
$(STAMPS)/place-global.hash: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,place-global,$(RESULTS)/2_floorplan.odb $(SETTINGS) $(PLACE_TCL))

$(STAMPS)/place-global.done: $(STAMPS)/place-global.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.hash: $(STAMPS)/place-global.done FORCE
	$(call hash_inputs,place,$(RESULTS)/3_3_place_gp.odb $(SETTINGS) $(PLACE_TCL))

$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

place-global: $(STAMPS)/place-global.done
place: $(STAMPS)/place.done

# CLOCK TREE
$(STAMPS)/cts.hash: $(STAMPS)/place.done FORCE
	$(call hash_inputs,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SETTINGS) $(CTS_TCL))

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	touch $@

cts: $(STAMPS)/cts.done

# GLOBAL ROUTE
# Global route, with its repair, is a stage of its own, so that detailed
# routing can restart from its database.
$(STAMPS)/grt.hash: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(SETTINGS) $(ROUTE_TCL))

$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	$(ORFS) do-5_1_grt
	touch $@

grt: $(STAMPS)/grt.done

# DETAILED ROUTE
# The router takes most of the memory of the flow (41 GB at 12 threads in run
# r6), so its thread count is set apart from the other stages'. DRT_ITERATIONS
# is the index of the last round the router may run (rounds count from 0); the
# default is the flow's own cap of 64, and the router stops as soon as a round
# leaves no violation. Run f1 capped it at 3 over the earlier power grid and
# left 709 violations; a cap below the default is only for experiments. Each
# antenna repair after routing runs the router again, up to
# DRT_ANTENNA_ROUNDS times (the flow's default is 5); the default 0 skips the
# repair after detailed routing, leaving the one after global route, and the
# antenna check counts what is left.
DRT_CORES ?= 12
DRT_ITERATIONS ?= 64
DRT_ANTENNA_ROUNDS ?= 0

$(STAMPS)/route.hash: $(STAMPS)/grt.done FORCE
	$(call hash_inputs,route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(SETTINGS),DRT_CORES=$(DRT_CORES) DRT_ITERATIONS=$(DRT_ITERATIONS) DRT_ANTENNA_ROUNDS=$(DRT_ANTENNA_ROUNDS))

$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(ORFS) NUM_CORES=$(DRT_CORES) DETAILED_ROUTE_END_ITERATION=$(DRT_ITERATIONS) \
		MAX_REPAIR_ANTENNAS_ITER_DRT=$(DRT_ANTENNA_ROUNDS) \
		SKIP_ANTENNA_REPAIR_POST_DRT=$(if $(filter 0,$(DRT_ANTENNA_ROUNDS)),1,0) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: $(STAMPS)/route.done

# ECO
# Setup misses left on the extracted routed database are repaired there by
# swapping cells on the worst paths to a faster threshold flavour, which
# changes no wire (flow/eco.tcl). Slew and capacitance are repaired again on
# the global routes, hold misses get a buffer each, only new and resized cells
# move, and only the nets that changed are routed again, with every net whose pin the router
# would now reach at another access point (flow/eco.tcl, pin access). The stage reads the router's filled database
# and writes 5_route.odb, which the final stage reads, with the misses it
# cannot mend written to its report. ECO=0 passes the routed database through
# unchanged, and says so in the stage's report. The stage first ran through on
# this design in run f4 (run record "Pin-edge clearance and late port
# registers"), and runs by default since.
ECO ?= 1
# The ECO's router has its own cap on rounds. The main route now runs to no
# violation, so the ECO's router may too, up to the flow's cap.
ECO_DRT_ITERATIONS ?= 64
# The ECO's detailed route is tried again, with more nets' wires taken off,
# while it stops on a pin without access point (flow/eco.tcl, route phase),
# up to this many attempts in a pass. The router names the pin only in its log,
# so the pin is read from there. The list of such pins is kept from pass to
# pass: the same pins stopped the route in later passes again
# (u_domain_state.domain[20].inverted[9] D in runs f4c and f4d,
# u_devq.g_entry[9].address[19] D in f4d and f4e).
# Every pin that an attempt names goes on the list (run r5's second pass named
# two before it stopped).
ECO_ROUTE_ATTEMPTS ?= 5
# From this attempt of a pass on, the ECO's route takes the wires off every
# signal net and routes the block again from the kept guides. That ends (run
# r5: 64 to 65 minutes), but it moves every wire, so the next pass finds new
# hold and slew misses (run r5's first pass: 25 hold endpoints and 45 slew
# pins), while a stop in round 0 costs about 6 minutes and one in round 2
# about 26 (run r5).
ECO_FULL_ROUTE_ATTEMPT ?= 5
# Signal nets with more pins than this lose their wires in the ECO's route and
# are routed again from their guides (flow/eco.tcl, large fan-out nets).
ECO_CLEAR_FANOUT ?= 16
# A pass chooses its hold buffers and swaps before its clock moves and
# re-route, which can leave new misses (run f4's first pass: hold -12.1 ps
# on 74 endpoints before, -20.1 ps on 28 after). Each further pass starts
# from the previous one's result, until one leaves no negative slack, up to
# this many passes. In run f4c the second pass first stopped in its apply
# phase, where repair_design could not build a net's tree from the first
# pass's global routes (RSZ-0074, 47 of 48 pins reached); the phase now falls
# back to placement estimates there (flow/eco.tcl). The passes also end once
# one leaves no hold or slew miss and its threshold swaps found nothing more
# for setup: in run f4's passes 2 to 5 the stage's own two-corner view kept
# setup at -7.8 ps on the same 8 endpoints (dev_ready to device-queue
# clock-gate enables) with no swap left, where the sign-off read +1.3 ps at SS
# (run f4g), so further passes there only added hold buffers.
ECO_PASSES ?= 5

$(STAMPS)/eco.hash: $(STAMPS)/route.done FORCE
	$(call hash_inputs,eco,$(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc $(SETTINGS) $(ECO_TCL),ECO=$(ECO) DRT_CORES=$(DRT_CORES) ECO_DRT_ITERATIONS=$(ECO_DRT_ITERATIONS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_FULL_ROUTE_ATTEMPT=$(ECO_FULL_ROUTE_ATTEMPT) ECO_CLEAR_FANOUT=$(ECO_CLEAR_FANOUT) ECO_PASSES=$(ECO_PASSES))

$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	rm -f $(REPORTS)/eco.txt
	if [ "$(ECO)" = 0 ]; then \
		cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb && \
		printf 'ECO skipped (ECO=0): the routed database passes unchanged\nECO DONE\n' > $(REPORTS)/eco.txt; \
	else \
		cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco_in.odb || exit 1; \
		rm -f $(RESULTS)/eco_route_retry.txt; \
		for pass in $$(seq 1 $(ECO_PASSES)); do \
			echo "pass $$pass" >> $(REPORTS)/eco.txt; \
			for phase in choose access apply clear route check; do \
				attempt=1; \
				until $(ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
					RUN_LOG_NAME_STEM=5_4_eco$${pass}_$$phase$$attempt ECO_PHASE=$$phase ECO_ATTEMPT=$$attempt ECO_FULL_ROUTE_ATTEMPT=$(ECO_FULL_ROUTE_ATTEMPT) ECO_CLEAR_FANOUT=$(ECO_CLEAR_FANOUT) ECO_REPORT=$(REPORTS)/eco.txt \
					ECO_DRT_ITERATIONS=$(ECO_DRT_ITERATIONS); do \
					[ $$phase = route ] || exit 1; \
					pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
						$(LOGS)/5_4_eco$${pass}_$$phase$$attempt.log | sort -u); \
					[ -n "$$pins" ] || exit 1; \
					for pin in $$pins; do \
						echo "$${pin%/*}" >> $(RESULTS)/eco_route_retry.txt; \
						echo "route: DRT-1231 on $$pin; $${pin%/*} goes on the retry list" >> $(REPORTS)/eco.txt; \
					done; \
					attempt=$$((attempt + 1)); \
					[ $$attempt -le $(ECO_ROUTE_ATTEMPTS) ] || { echo "ECO route: $(ECO_ROUTE_ATTEMPTS) attempts stopped on a pin without access point"; exit 1; }; \
				done; \
			done; \
			tail -n 1 $(REPORTS)/eco.txt | grep -q "^ECO PASS DONE$$" || exit 1; \
			pass_report=$$(sed -n "/^pass $$pass$$/,\$$p" $(REPORTS)/eco.txt); \
			if echo "$$pass_report" | grep -q "^pins left over the slew limit: 0$$" && \
				echo "$$pass_report" | grep -Eq "^endpoints left with negative slack: setup [0-9]+, hold 0$$"; then \
				echo "$$pass_report" | grep -q "^endpoints left with negative slack: setup 0, hold 0$$" && break; \
				echo "$$pass_report" | grep -q "^apply: 0 swaps$$" && { \
					echo "passes end: no hold or slew miss left, and this pass's threshold swaps found nothing more for setup" >> $(REPORTS)/eco.txt; \
					break; }; \
			fi; \
			cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_in.odb || exit 1; \
		done; \
		echo "ECO DONE" >> $(REPORTS)/eco.txt; \
	fi
	cat $(REPORTS)/eco.txt
	grep -q "^ECO DONE" $(REPORTS)/eco.txt
	touch $@

eco: $(STAMPS)/eco.done

# FINAL AND GDS
$(STAMPS)/final.hash: $(STAMPS)/eco.done FORCE
	$(call hash_inputs,final,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(SETTINGS) $(FINAL_TCL))

$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(ORFS) do-finish do-gds
	touch $@

final gds: $(STAMPS)/final.done

# CELL LIST
cell-list: $(DONT_USE)
	tclsh scripts/cell_list.tcl removed
	@echo "DONT_USE_CELLS: $$(cat $(DONT_USE))"

cell-list-synth: $(STAMPS)/synth.done
	tclsh scripts/cell_list.tcl report $(RESULTS)/1_2_yosys.v > $(REPORTS)/cell_list_synth.txt; \
		status=$$?; cat $(REPORTS)/cell_list_synth.txt; exit $$status

cell-list-final: $(STAMPS)/final.done
	tclsh scripts/cell_list.tcl report $(RESULTS)/6_final.v > $(REPORTS)/cell_list_final.txt; \
		status=$$?; cat $(REPORTS)/cell_list_final.txt; exit $$status

# Each case must fail, and name its cause.
cell-list-test:
	! tclsh scripts/cell_list.tcl report tests/cases/cell_list_haxp5.v > $(WORK)/cell_list_haxp5.txt
	grep -q "^OFF-LIST *HAxp5_ASAP7_75t_R" $(WORK)/cell_list_haxp5.txt
	! tclsh scripts/cell_list.tcl report tests/cases/cell_list_slvt.v > $(WORK)/cell_list_slvt.txt
	grep -q "^FAIL SLVT share 28.57%" $(WORK)/cell_list_slvt.txt
	@echo "cell-list-test: both bad netlists fail"

# PLACED DATABASE CHECKS
CHECK_PLACED = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl CHECK_DATABASE=3_3_place_gp.odb

check-placed: $(STAMPS)/place-global.done
	rm -f $(REPORTS)/check_placed.txt
	$(CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed CHECK_REPORT=$(REPORTS)/check_placed.txt
	cat $(REPORTS)/check_placed.txt
	grep -q "^CHECK PASS" $(REPORTS)/check_placed.txt

# The damaged run must fail each of the four checks.
check-placed-test: $(STAMPS)/place-global.done
	rm -f $(REPORTS)/check_placed_damaged.txt
	$(CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed_damaged CHECK_DAMAGE=1 \
		CHECK_REPORT=$(REPORTS)/check_placed_damaged.txt
	cat $(REPORTS)/check_placed_damaged.txt
	grep -q "^CHECK FAIL endpoints,sdc,macros,supplies$$\|^CHECK FAIL sdc,endpoints,macros,supplies$$" \
		$(REPORTS)/check_placed_damaged.txt

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

check-floorplan: $(STAMPS)/place-global.done
	rm -f $(REPORTS)/check_floorplan.txt
	$(CHECK_FLOORPLAN) CHECK_DATABASE=3_3_place_gp.odb RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_REPORT=$(REPORTS)/check_floorplan.txt
	cat $(REPORTS)/check_floorplan.txt
	grep -q "^CHECK PASS" $(REPORTS)/check_floorplan.txt

# The routed block again, where the signal wires and the final supply straps are in. Utilization is
# a floorplan target, so it is reported there but not judged.
check-floorplan-final: $(STAMPS)/final.done
	rm -f $(REPORTS)/check_floorplan_final.txt
	$(CHECK_FLOORPLAN) CHECK_DATABASE=6_final.odb CHECK_ROUTED=1 RUN_LOG_NAME_STEM=check_floorplan_final \
		CHECK_REPORT=$(REPORTS)/check_floorplan_final.txt
	cat $(REPORTS)/check_floorplan_final.txt
	grep -q "^CHECK PASS" $(REPORTS)/check_floorplan_final.txt

# A misplaced pin, a mirrored macro, a cell centred in the notch, a fixed cell across its edge, and a
# pin, strap and wires in the notch must all be found.
check-floorplan-test: $(STAMPS)/place-global.done
	rm -f $(REPORTS)/check_floorplan_case.txt
	# The case must fail, so the run's exit status is ignored and its report is read instead. It runs
	# without signoff/pending, and its added cells lift the start outside 53 +- 2%.
	-$(CHECK_FLOORPLAN) CHECK_DATABASE=3_3_place_gp.odb RUN_LOG_NAME_STEM=check_floorplan_case \
		CHECK_REPORT=$(REPORTS)/check_floorplan_case.txt CHECK_CASE=$(CURDIR)/tests/cases/floorplan_misplaced.tcl \
		CHECK_PENDING=/dev/null
	cat $(REPORTS)/check_floorplan_case.txt
	grep -q "^CHECK FAIL" $(REPORTS)/check_floorplan_case.txt
	grep -q "^FAIL pins: hst_data\[0\] is on the west edge" $(REPORTS)/check_floorplan_case.txt
	grep -q "^FAIL macros: .* is MY, not R0" $(REPORTS)/check_floorplan_case.txt
	grep -q "^FAIL utilization: " $(REPORTS)/check_floorplan_case.txt
	grep -q "^notch rule: movable cells are not judged " $(REPORTS)/check_floorplan_case.txt
	grep -q "^FAIL notch: instance notch_probe (BUFx2_ASAP7_75t_R) at " $(REPORTS)/check_floorplan_case.txt
	grep -q "^FAIL notch: instance notch_edge_probe (BUFx2_ASAP7_75t_R) at " $(REPORTS)/check_floorplan_case.txt
	grep -q "^FAIL notch: pin shape hst_data\[300\] on M5 " $(REPORTS)/check_floorplan_case.txt
	grep -q "^FAIL notch: supply shape VDD on M9 " $(REPORTS)/check_floorplan_case.txt
	grep -q "^FAIL notch: 3 of 5 signal wire shapes reach into it$$" $(REPORTS)/check_floorplan_case.txt

# OWN SIMULATIONS
# Four-state reset check on the RTL and netlists, and the scan shift through every chain.
xcheck:
	XCHECK_DIR=$(WORK)/xcheck scripts/xcheck.sh

xcheck-test:
	XCHECK_DIR=$(WORK)/xcheck scripts/xcheck.sh --self-test

xcheck-synth: $(STAMPS)/synth.done
	XCHECK_DIR=$(WORK)/xcheck scripts/xcheck.sh $(RESULTS)/1_2_yosys.v

xcheck-final: $(STAMPS)/final.done
	XCHECK_DIR=$(WORK)/xcheck scripts/xcheck.sh $(RESULTS)/6_final.v

scan-shift: $(STAMPS)/final.done
	python3 scripts/scan_shift.py $(RESULTS)/6_final.odb $(RESULTS)/scan_chains_cts.tsv --work $(WORK)/scan_shift

scan-shift-test: $(STAMPS)/place-global.done
	python3 scripts/scan_shift.py $(RESULTS)/3_3_place_gp.odb --self-test --work $(WORK)/scan_shift

# MUTANT PROOF
# '!s3_completion' stuck at 1 in the message-end update survives the bench, because the end line it
# writes is never read. mutant-proof proves that, and mutant-proof-test sees the proof fail on another
# mutation of the same expression.
mutant-proof:
	PROOF_DIR=$(WORK)/proof tests/domain_state_proof.sh

mutant-proof-test:
	PROOF_DIR=$(WORK)/proof tests/domain_state_proof.sh --self-test

# DROP ESTIMATE
# A static drop estimate on the placed database, with the bump points of the sign-off configuration:
# each SRAM at 3 mW as the specification budgets it, and the cells' 58 mW (run f1's sign-off power,
# 79.95 mW, less its nine SRAMs) spread by area.
DROP_DB ?= 3_place.odb
drop-estimate: $(STAMPS)/place.done
	python3 -c 'import tomllib; s = tomllib.load(open("signoff/coniston.toml", "rb"))["power"]["sources"]; \
		print("array set ::drop_sources {" + " ".join(n + " {" + " ".join("{%s %s %s}" % tuple(p) for p in s[n]) + "}" for n in s) + "}")' \
		> $(WORK)/drop_sources.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/drop_estimate.tcl DROP_DATABASE=$(DROP_DB) \
		DROP_SOURCES=$(WORK)/drop_sources.tcl DROP_SRAM_MW=3 DROP_CELLS_MW=58 RUN_LOG_NAME_STEM=drop_estimate

# WORST PATHS
# make paths PATHS_DB=3_3_place_gp.odb writes the worst paths of that database to the reports folder.
PATHS_DB ?= 6_final.odb
paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_paths.tcl PATHS_DB=$(PATHS_DB) \
	  RUN_LOG_NAME_STEM=paths_$(basename $(PATHS_DB)) > $(REPORTS)/paths_$(basename $(PATHS_DB)).txt

# LAYOUT PICTURE
# make picture PICTURE_DB=3_3_place_gp.odb writes a small PNG of that database for the run records.
PICTURE_DB ?= 6_final.odb
picture:
	LAYOUT_DB=$(RESULTS)/$(PICTURE_DB) LAYOUT_DUMP=$(WORK)/layout.txt openroad -no_splash -exit scripts/layout_dump.tcl
	klayout -zz -r scripts/layout_png.py -rd dump=$(WORK)/layout.txt -rd png=$(WORK)/$(basename $(PICTURE_DB)).png

# HAND-OFF VIEWS
# Each corner's timing model is written in an openroad session of its own. ASAP7 has one set of
# extraction rules, so the three SPEF files hold the same final extraction.
VIEWS = $(WORK)/views
VIEWS_DB ?= 6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_CORNERS = slow typical fast
VIEWS_RUN = $(ORFS) run VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF)

views: $(STAMPS)/final.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/coniston.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/coniston.v
	cp flow/constraints/func.sdc $(VIEWS)/coniston_func.sdc
	cp flow/constraints/shift.sdc $(VIEWS)/coniston_shift.sdc
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_liberty.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEWS_CORNER=$$corner || exit 1; \
		cp $(VIEWS_SPEF) $(VIEWS)/coniston_$$corner.spef || exit 1; \
	done
	ls -l $(VIEWS)

# VIEWS CHECK
# Each corner's model is checked against STA of the final netlist with the same SPEF, in an sta
# session of its own.
VIEWS_CHECK = $(ORFS) run OPENROAD_EXE=$(shell command -v sta) RUN_SCRIPT=$(CURDIR)/scripts/views_check.tcl

views-check: views
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_CHECK) RUN_LOG_NAME_STEM=views_check_$$corner VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$corner \
			VIEWS_CHECK_REPORT=$(REPORTS)/views_check_$$corner.txt || status=1; \
		cat $(REPORTS)/views_check_$$corner.txt || status=1; \
	done; \
	exit $$status

# A slow model written from the final SPEF with every capacitance 10% high must fail on setup and hold.
VIEWS_CASE = $(WORK)/views_case

views-check-test: $(STAMPS)/final.done
	rm -rf $(VIEWS_CASE)
	mkdir -p $(VIEWS_CASE)
	ln -s $(RESULTS)/6_final.v $(VIEWS_CASE)/coniston.v
	ln -s $(VIEWS_SPEF) $(VIEWS_CASE)/coniston_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.1 PF/' $(VIEWS_SPEF) > $(VIEWS_CASE)/capacitance_110.spef
	grep -q '^\*C_UNIT 1.1 PF$$' $(VIEWS_CASE)/capacitance_110.spef
	$(ORFS) run VIEWS_DIR=$(VIEWS_CASE) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_CASE)/capacitance_110.spef \
		VIEWS_CORNER=slow RUN_SCRIPT=$(CURDIR)/scripts/views_liberty.tcl RUN_LOG_NAME_STEM=views_case_slow
	! $(VIEWS_CHECK) RUN_LOG_NAME_STEM=views_check_case VIEWS_DIR=$(VIEWS_CASE) VIEWS_CORNER=slow \
		VIEWS_CHECK_REPORT=$(VIEWS_CASE)/views_check.txt
	cat $(VIEWS_CASE)/views_check.txt
	grep -q "^VIEWS CHECK FAIL setup [0-9]* of [0-9]* beyond .*; hold [0-9]* of" $(VIEWS_CASE)/views_check.txt
	@echo "views-check-test: the model from the scaled SPEF fails on setup and hold"

# CLOCK GROUPS
# Skew and insertion delay of the port registers by interface, from the final netlist and SPEF, in
# an sta session for each corner.
CLOCK_GROUPS = $(ORFS) run OPENROAD_EXE=$(shell command -v sta) RUN_SCRIPT=$(CURDIR)/scripts/clock_groups.tcl

clock-groups: $(STAMPS)/final.done
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		$(CLOCK_GROUPS) RUN_LOG_NAME_STEM=clock_groups_$$corner CLOCK_GROUPS_CORNER=$$corner \
			CLOCK_GROUPS_NETLIST=$(RESULTS)/6_final.v CLOCK_GROUPS_SPEF=$(RESULTS)/6_final.spef \
			CLOCK_GROUPS_REPORT=$(REPORTS)/clock_groups_$$corner.txt || status=1; \
		cat $(REPORTS)/clock_groups_$$corner.txt || status=1; \
	done; \
	exit $$status

# MODELS
# rumur is a Debian package that the image lacks.
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/run_models.sh

# CLOCK-NETWORK CELLS
# The sign-off reports no count of the clock tree's cells, so scripts/clock_cells.py counts them on
# the final netlist: tree buffers, inverters and dummy loads, with the clock gates apart, and the hold
# buffers. The limits are release 1.1's targets.
CLOCK_CELLS_LIMITS = --max-network 2500 --max-hold 3000

clock-cells: $(STAMPS)/final.done
	python3 scripts/clock_cells.py $(RESULTS)/6_final.v $(CLOCK_CELLS_LIMITS) > $(REPORTS)/clock_cells.txt; \
		status=$$?; cat $(REPORTS)/clock_cells.txt; exit $$status

# Each case must fail, and name its cause.
clock-cells-test:
	@mkdir -p $(WORK)
	python3 scripts/clock_cells.py tests/cases/clock_cells_small.v --max-network 4 --max-hold 1
	! python3 scripts/clock_cells.py tests/cases/clock_cells_small.v --max-network 3 > $(WORK)/clock_cells_over.txt
	grep -q "^FAIL network 4 against at most 3" $(WORK)/clock_cells_over.txt
	! python3 scripts/clock_cells.py tests/cases/clock_cells_broken.v 2> $(WORK)/clock_cells_broken.txt
	grep -q "unparsed connections of clkbuf_2" $(WORK)/clock_cells_broken.txt

# SIGN-OFF
# The command and the project's own scripts all run, and any failure fails the target.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

# The project's scripts read only the final database and its views, so they run
# one after another beside the sign-off (run r4's two took about 57 and 50
# minutes in series); their log follows the sign-off's. Each script's failure
# counts, and -k lets the rest run after one fails.
SIGNOFF_SCRIPTS = cell-list-final check-floorplan-final xcheck-final scan-shift views-check \
	views-check-test clock-groups clock-cells

signoff: gds
	@status=0; mkdir -p $(REPORTS); \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) > $(REPORTS)/signoff_scripts.log 2>&1 & scripts=$$!; \
	signoff run signoff/coniston.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$scripts || status=1; \
	cat $(REPORTS)/signoff_scripts.log; \
	exit $$status

# CI
# Each step counts once; a step that cannot run counts as failed. The sign-off's
# simulation checks and the mutant proof share no file with the flow, so they
# run beside it, and the early sign-off of the placed database runs beside the
# placed-database and floorplan checks, each with its own pinned thread count.
# Their logs follow the flow's steps. Every step prints its time.
SIGNOFF_CI_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)
comma = ,
CI_CORES ?= 8
CI_SIGNOFF_JOBS ?= 4

ci:
	@passed=0; failed=0; \
	step() { \
		name=$$1; shift; echo "=== $$name: $$*"; start=$$(date +%s); \
		if "$$@"; then passed=$$((passed + 1)); echo "=== $$name: passed in $$(( $$(date +%s) - start )) s"; \
		else failed=$$((failed + 1)); echo "=== $$name: FAILED in $$(( $$(date +%s) - start )) s"; fi; \
	}; \
	aside() { \
		name=$$1; shift; \
		( start=$$(date +%s); "$$@" > $(WORK)/ci_$$name.log 2>&1; status=$$?; \
		  echo "$$status $$(( $$(date +%s) - start ))" > $(WORK)/ci_$$name.status ) & \
	}; \
	collect() { \
		name=$$1; echo "=== $$name (run beside the flow):"; cat $(WORK)/ci_$$name.log; \
		read status seconds < $(WORK)/ci_$$name.status || { status=1; seconds=0; }; \
		if [ "$$status" = 0 ]; then passed=$$((passed + 1)); echo "=== $$name: passed in $$seconds s"; \
		else failed=$$((failed + 1)); echo "=== $$name: FAILED in $$seconds s"; fi; \
	}; \
	mkdir -p $(WORK); rm -f $(WORK)/ci_*.status; \
	aside signoff-bench signoff run signoff/coniston.toml --only $(SIGNOFF_CI_CHECKS) \
		--out $(WORK)/signoff-ci -j $(CI_SIGNOFF_JOBS); \
	aside mutant-proof sh -c '$(MAKE) --no-print-directory mutant-proof && $(MAKE) --no-print-directory mutant-proof-test'; \
	step cell-list-test $(MAKE) --no-print-directory cell-list-test; \
	step clock-cells-test $(MAKE) --no-print-directory clock-cells-test; \
	step synth $(MAKE) --no-print-directory synth SYNTH_CORES=$(CI_CORES); \
	step cell-list-synth $(MAKE) --no-print-directory cell-list-synth; \
	step xcheck $(MAKE) --no-print-directory xcheck; \
	step xcheck-test $(MAKE) --no-print-directory xcheck-test; \
	step xcheck-synth $(MAKE) --no-print-directory xcheck-synth; \
	step place-global $(MAKE) --no-print-directory place-global NUM_CORES=$(CI_CORES) SYNTH_CORES=$(CI_CORES); \
	aside signoff-early signoff run signoff/coniston.toml --early $(RESULTS)/3_3_place_gp.odb \
		--out $(WORK)/signoff-early -j $(CI_SIGNOFF_JOBS); \
	step check-placed $(MAKE) --no-print-directory check-placed NUM_CORES=$(CI_CORES) SYNTH_CORES=$(CI_CORES); \
	step check-placed-test $(MAKE) --no-print-directory check-placed-test NUM_CORES=$(CI_CORES) SYNTH_CORES=$(CI_CORES); \
	step check-floorplan $(MAKE) --no-print-directory check-floorplan NUM_CORES=$(CI_CORES) SYNTH_CORES=$(CI_CORES); \
	step check-floorplan-test $(MAKE) --no-print-directory check-floorplan-test NUM_CORES=$(CI_CORES) SYNTH_CORES=$(CI_CORES); \
	wait; \
	collect signoff-bench; \
	collect mutant-proof; \
	collect signoff-early; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(WORK)

FORCE:
