# ==========================================================================
# Makefile : bhaktapur_eq synthesis, layout and checks
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS   ?= 4
CONFIG    := signoff/bhaktapur_eq.toml
SYNTH_DIR ?= build/synth
BUILD_DIR ?= build/pnr
RESULTS   := $(SYNTH_DIR)/results/ihp-sg13g2/bhaktapur_eq/base
SYNTH_ODB := $(RESULTS)/1_synth.odb
NETLIST   := $(RESULTS)/1_2_yosys.v

RTL         ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc)

export FLOW_HOME PDK_ROOT BUILD_DIR SYNTH_ODB

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(SYNTH_DIR) \
           VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(CURDIR)/constraints/func.sdc \
           NUM_CORES=$(THREADS)

# A stage is redone when the content of one of its inputs changes. Each
# signature file is rewritten only when the digest of its inputs differs.
define sign
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: clock-route spare-picture power-share global-route eco eco2 gds views check-views check-views-bad route-picture channel-picture check-floorplan-final check-clock-final scan-sim-final em maps
.PHONY: all ci ci-flow unit unit-bad formal bench-checks cases ber fourstate scan-sim picture timing-cts check-clock check-clock-bad synth floorplan scan pdn global-place place timing \
        check-floorplan check-floorplan-bad cts route final signoff clean spares FORCE

all: place

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# ABC takes the period from the configuration. ORFS only copies the SDC, so
# a constraint change does not redo synthesis.
$(SYNTH_DIR)/synth.sig: $(RTL) flow/config.mk flow/synth_canonicalize.tcl FORCE
	$(sign)

$(SYNTH_ODB): $(SYNTH_DIR)/synth.sig
	rm -rf $(SYNTH_DIR)/results $(SYNTH_DIR)/logs $(SYNTH_DIR)/objects $(SYNTH_DIR)/reports
	$(ORFS) synth > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

$(SYNTH_DIR)/cells.txt: $(SYNTH_ODB) flow/count_cells.tcl flow/setup.tcl
	$(OPENROAD) flow/count_cells.tcl > $(SYNTH_DIR)/count_cells.log 2>&1
	grep -A100 "^unit " $(SYNTH_DIR)/count_cells.log > $@

synth: $(SYNTH_ODB) $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------
# stage NAME, script, output database, inputs
define stage
$(BUILD_DIR)/$(1).sig: $(2) flow/setup.tcl flow/wire_rc.tcl $(CONSTRAINTS) $(4) FORCE
	$$(sign)

$(BUILD_DIR)/$(3): $(BUILD_DIR)/$(1).sig
	@mkdir -p $(BUILD_DIR)/logs
	$$(OPENROAD) $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 || (tail -30 $(BUILD_DIR)/logs/$(1).log; exit 1)
	@grep -E "^(die|cells|scan|grid|placed|timing)" $(BUILD_DIR)/logs/$(1).log || true
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl,2_floorplan.odb,$(SYNTH_ODB)))
$(eval $(call stage,scan,flow/scan.tcl,3_scan.odb,$(BUILD_DIR)/2_floorplan.odb))
$(eval $(call stage,pdn,flow/pdn.tcl,4_pdn.odb,$(BUILD_DIR)/3_scan.odb))
$(eval $(call stage,global_place,flow/global_place.tcl,5_global_place.odb,$(BUILD_DIR)/4_pdn.odb flow/stitch.tcl))
$(eval $(call stage,spares,flow/spares.tcl,5_spares.odb,$(BUILD_DIR)/5_global_place.odb flow/spare_sites.tcl))
$(eval $(call stage,place,flow/place.tcl,6_place.odb,$(BUILD_DIR)/5_spares.odb))
$(eval $(call stage,cts,flow/cts.tcl,7_cts.odb,$(BUILD_DIR)/6_place.odb))
$(eval $(call stage,global_route,flow/global_route.tcl,8_global_route.odb,$(BUILD_DIR)/7_cts.odb flow/macro_diodes.tcl))
$(eval $(call stage,detail_route,flow/detail_route.tcl,9_route.odb,$(BUILD_DIR)/8_global_route.odb))
$(eval $(call stage,extract,flow/extract.tcl,9_route.spef,$(BUILD_DIR)/9_route.odb flow/parasitics.tcl))
$(eval $(call stage,eco,flow/eco.tcl,9_eco.odb,$(BUILD_DIR)/9_route.odb $(BUILD_DIR)/9_route.spef flow/eco_check.tcl flow/extract.tcl flow/parasitics.tcl flow/macro_diodes.tcl))
$(eval $(call stage,eco2,flow/eco2.tcl,9_eco2.odb,$(BUILD_DIR)/9_eco.odb flow/eco.tcl flow/eco_check.tcl flow/extract.tcl flow/parasitics.tcl flow/macro_diodes.tcl))
$(eval $(call stage,clock_route,flow/clock_route.tcl,9_clock.odb,$(BUILD_DIR)/9_eco2.odb $(BUILD_DIR)/reports/eco2_clock_transitions.rpt flow/wires.tcl))
$(eval $(call stage,final,flow/final.tcl,9_final.odb,$(BUILD_DIR)/9_clock.odb flow/parasitics.tcl))

FINAL_STAGE ?= 9_final
FINAL_ODB   := $(BUILD_DIR)/$(FINAL_STAGE).odb
export FINAL_STAGE

floorplan:    $(BUILD_DIR)/2_floorplan.odb
scan:         $(BUILD_DIR)/3_scan.odb
pdn:          $(BUILD_DIR)/4_pdn.odb
global-place: $(BUILD_DIR)/5_global_place.odb
spares:       $(BUILD_DIR)/5_spares.odb
place:        $(BUILD_DIR)/6_place.odb

# Slow-corner timing of the placed design in every mode
timing: $(BUILD_DIR)/6_place.odb flow/report_timing.tcl
	for mode in func bist shift; do \
	    MODE=$$mode $(OPENROAD) flow/report_timing.tcl > $(BUILD_DIR)/logs/timing_$$mode.log 2>&1; \
	    grep "^timing" $(BUILD_DIR)/logs/timing_$$mode.log; \
	done

timing-cts: $(BUILD_DIR)/7_cts.odb flow/report_timing.tcl
	for mode in func bist shift; do \
	    STAGE=7_cts MODE=$$mode $(OPENROAD) flow/report_timing.tcl > $(BUILD_DIR)/logs/timing_cts_$$mode.log 2>&1; \
	    grep "^timing" $(BUILD_DIR)/logs/timing_cts_$$mode.log; \
	done

cts: $(BUILD_DIR)/7_cts.odb

check-clock: $(BUILD_DIR)/7_cts.odb flow/check_clock.tcl
	CHECK_ODB=$< $(OPENROAD) flow/check_clock.tcl

# The clock check must reject a tree built to break each of its rules.
check-clock-bad: flow/check_clock.tcl tests/cases/bad_clock.tcl $(BUILD_DIR)/6_place.odb
	@mkdir -p build/cases
	$(OPENROAD) tests/cases/bad_clock.tcl > build/cases/bad_clock.log 2>&1
	cp build/cases/bad_clock_slow.spef build/cases/bad_clock.spef
	if CHECK_ODB=build/cases/bad_clock.odb CHECK_SPEF=build/cases/bad_clock $(OPENROAD) flow/check_clock.tcl \
	        > build/cases/check_clock_bad.log 2>&1; then \
	    echo "check_clock passed a bad clock tree"; exit 1; \
	fi
	for rule in clock_pins insertion skew fanout trunk_rule trunk_wires leaf_only tree_transition; do \
	    grep -q "^FAIL $$rule:" build/cases/check_clock_bad.log || { echo "check_clock missed $$rule"; exit 1; }; \
	done

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/5_spares.odb flow/check_floorplan.tcl flow/spare_sites.tcl
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl

# The checker must reject a database built to break each of its rules.
check-floorplan-bad: flow/check_floorplan.tcl tests/cases/bad_floorplan.tcl
	@mkdir -p build/cases
	$(OPENROAD) tests/cases/bad_floorplan.tcl > build/cases/bad_floorplan.log 2>&1
	if CHECK_ODB=build/cases/bad_floorplan.odb SPARE_SITES=build/cases/bad_spare_sites.tcl \
	        $(OPENROAD) flow/check_floorplan.tcl > build/cases/check_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	for rule in utilization outline macro_orientation macro_legal keepout macro_read macro_tie pin_sides routing_layers scan_chains scan_balance spares; do \
	    grep -q "^FAIL $$rule:" build/cases/check_bad.log || { echo "check_floorplan missed $$rule"; exit 1; }; \
	done
	for fault in "missing: 1, lost;" "moved: 1, shifted" "connected: 3, spare_wired_nand_0/A on fe_valid"; do \
	    grep -qF "$$fault" build/cases/check_bad.log || { echo "check_floorplan missed the spare fault: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan rejected the bad floorplan on every rule"

# The ECO's comparison must pass figures that are no worse, and stop on
# each loss and each unreadable figure file without writing the database.
.PHONY: eco-check-bad

ECO_CASE := tests/cases/eco_bad

eco-check-bad: flow/eco_check.tcl tests/cases/eco_bad.tcl $(ECO_CASE)/before.txt
	rm -rf build/cases/eco
	for variant in same better margin hold drc trunk garbled missing empty; do \
	    mkdir -p build/cases/eco/$$variant; \
	    cp $(ECO_CASE)/before.txt build/cases/eco/$$variant/before.txt; \
	    cp $(ECO_CASE)/before.txt build/cases/eco/$$variant/after.txt; \
	    touch build/cases/eco/$$variant/9_eco_unchecked.odb; \
	done
	sed -i 's/^{setup WNS func slow (ns)} .*/{setup WNS func slow (ns)} -0.412 high/' build/cases/eco/better/after.txt
	sed -i 's/^{setup WNS func fast (ns)} .*/{setup WNS func fast (ns)} 2.250 high/' build/cases/eco/margin/after.txt
	sed -i 's/^{hold WNS func fast (ns)} .*/{hold WNS func fast (ns)} -0.15 high/' build/cases/eco/hold/after.txt
	sed -i 's/^{router DRC} .*/{router DRC} 328 low/' build/cases/eco/drc/after.txt
	sed -i 's/^{trunk nets intact} .*/{trunk nets intact} 427 high/' build/cases/eco/trunk/after.txt
	sed -i 's/^{slew pins} .*/{slew pins} many low/' build/cases/eco/garbled/after.txt
	sed -i '/^{open nets}/d' build/cases/eco/missing/after.txt
	: > build/cases/eco/empty/after.txt
	for variant in same better margin; do \
	    ECO_CASE=build/cases/eco/$$variant $(OPENROAD) tests/cases/eco_bad.tcl > build/cases/eco/$$variant.log 2>&1 || \
	        { echo "eco_check stopped on the $$variant case"; tail -3 build/cases/eco/$$variant.log; exit 1; }; \
	    test -f build/cases/eco/$$variant/9_eco.odb || { echo "eco_check wrote no database in the $$variant case"; exit 1; }; \
	done
	for case in "hold|hold WNS func fast (ns) -0.130 to -0.150" "drc|router DRC 327 to 328" \
	            "trunk|trunk nets intact 428 to 427" "garbled|FLW-0049" "missing|FLW-0042" "empty|FLW-0049"; do \
	    variant=$${case%%|*}; \
	    expected=$${case#*|}; \
	    if ECO_CASE=build/cases/eco/$$variant $(OPENROAD) tests/cases/eco_bad.tcl > build/cases/eco/$$variant.log 2>&1; then \
	        echo "eco_check passed the $$variant case"; exit 1; \
	    fi; \
	    grep -qF "$$expected" build/cases/eco/$$variant.log || { echo "eco_check missed the $$variant case"; exit 1; }; \
	    test ! -f build/cases/eco/$$variant/9_eco.odb || { echo "eco_check wrote the database in the $$variant case"; exit 1; }; \
	    grep "ERROR FLW-004" build/cases/eco/$$variant.log; \
	done
	@echo "eco_check passed figures no worse and stopped on every loss and unreadable figure"

# Ports, pins and the die against the released abstract, views/bhaktapur_eq.lef,
# which a release with an unchanged interface does not rewrite.
.PHONY: check-interface check-interface-final check-interface-bad

INTERFACE_LEF := views/bhaktapur_eq.lef

check-interface: $(BUILD_DIR)/4_pdn.odb flow/check_interface.tcl
	CHECK_ODB=$< CHECK_LEF=$(INTERFACE_LEF) $(OPENROAD) flow/check_interface.tcl

check-interface-final: $(FINAL_ODB) flow/check_interface.tcl
	CHECK_ODB=$< CHECK_LEF=$(INTERFACE_LEF) $(OPENROAD) flow/check_interface.tcl

# The check must reject a pin moved by one track and an abstract it cannot read.
check-interface-bad: $(BUILD_DIR)/4_pdn.odb flow/check_interface.tcl tests/cases/interface_bad.tcl
	@mkdir -p build/cases
	$(OPENROAD) tests/cases/interface_bad.tcl > build/cases/interface_bad.log 2>&1
	if CHECK_ODB=build/cases/interface_bad.odb CHECK_LEF=$(INTERFACE_LEF) $(OPENROAD) flow/check_interface.tcl \
	        > build/cases/check_interface_bad.log 2>&1; then \
	    echo "check_interface passed a moved pin"; exit 1; \
	fi
	grep -q "^FAIL pins: .* 1 differ {clk_core (released Metal2 1595.900 0.000 1596.100 0.720; built Metal2 1596.380" \
	    build/cases/check_interface_bad.log || { echo "check_interface missed the moved pin"; exit 1; }
	sed '0,/DIRECTION INPUT ;/s//&\n    POLYGON 0 0 1 1 ;/' $(INTERFACE_LEF) > build/cases/interface_garbled.lef
	if CHECK_ODB=$< CHECK_LEF=build/cases/interface_garbled.lef $(OPENROAD) flow/check_interface.tcl \
	        > build/cases/check_interface_garbled.log 2>&1; then \
	    echo "check_interface passed an abstract it cannot read"; exit 1; \
	fi
	grep -q "^FAIL interface: unparsed line" build/cases/check_interface_garbled.log || \
	    { echo "check_interface missed the unparsed line"; exit 1; }
	@echo "check_interface rejected the moved pin and the unparsed abstract"

ci-flow: spares
	signoff run $(CONFIG) --early $(BUILD_DIR)/5_spares.odb
	$(MAKE) check-floorplan check-floorplan-bad check-interface check-interface-bad check-macro-diodes-bad check-antenna-strict-bad feed

ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS)
	$(MAKE) bench-checks unit unit-bad formal
	$(MAKE) ci-flow

# --------------------------------------------------------------------------
# Model, case files and unit benches
# --------------------------------------------------------------------------
cases:
	python3 model/make_cases.py

ber:
	python3 model/ber.py

unit:
	tb/unit/run.sh -j $(THREADS)

# The unit runner must fail, and name each run, on runs that are built to
# fail: a sample model a cycle early and a cycle late, an unknown test and a
# missing vector folder.
unit-bad: tb/unit/run.sh tests/cases/unit_bad/runs.txt
	@mkdir -p build/cases
	if tb/unit/run.sh --runs tests/cases/unit_bad/runs.txt --out build/cases/unit -j $(THREADS) \
	        > build/cases/unit.log 2>&1; then \
	    cat build/cases/unit.log; echo "unit runner passed runs that must fail"; exit 1; \
	fi
	cat build/cases/unit.log
	for expected in "trellis_sample_latency_2: BENCH FAIL" "trellis_sample_latency_4: BENCH FAIL" \
	                "capture_test_streams: BENCH FAIL" "front: BENCH FAIL no cases" "unit: FAIL 0 of 4"; do \
	    grep -qF "$$expected" build/cases/unit.log || { echo "unit runner missed: $$expected"; exit 1; }; \
	done
	@echo "unit runner rejected every bad run"

# The BIST controller with its clock gate held open against the gated one
formal:
	tb/formal/run.sh

# The top-level bench with the checkers bound into its units
bench-checks:
	tb/checks/run.sh -j $(THREADS)

# --------------------------------------------------------------------------
# Own simulation checks and the layout picture
# --------------------------------------------------------------------------
fourstate:
	tb/fourstate/run.sh
	tb/fourstate/run.sh --selftest

scan-sim: $(BUILD_DIR)/6_place.odb tb/scan/run.sh tb/scan/scan_tb.sv
	tb/scan/run.sh $<
	tb/scan/run.sh --selftest $<

# The same checks on the final layout
check-floorplan-final: $(FINAL_ODB) flow/check_floorplan.tcl
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl

# The final layout is checked on its own extraction.
check-clock-final: $(FINAL_ODB) flow/check_clock.tcl
	CHECK_ODB=$< CHECK_SPEF=$(BUILD_DIR)/$(FINAL_STAGE) $(OPENROAD) flow/check_clock.tcl

# Power of the spare cells, the clock port buffers and repeaters and the
# hold cells on the final layout, at the typical corner (an estimate, see
# the script); it stops without the typical extraction.
power-share: $(FINAL_ODB) flow/power_share.tcl
	CHECK_ODB=$< CHECK_SPEF=$(BUILD_DIR)/$(FINAL_STAGE) $(OPENROAD) flow/power_share.tcl

scan-sim-final: $(FINAL_ODB) tb/scan/run.sh tb/scan/scan_tb.sv
	tb/scan/run.sh $<
	tb/scan/run.sh --selftest $<

# runs/place.png is written by flow/picture.py from the placed database.
picture: $(BUILD_DIR)/6_place.odb flow/picture.py
	echo "read_db $<; write_def $(BUILD_DIR)/6_place.def" > $(BUILD_DIR)/picture.tcl
	$(OPENROAD) $(BUILD_DIR)/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
	python3 flow/picture.py $(BUILD_DIR)/6_place.def runs/place.png 900

# --------------------------------------------------------------------------
# Memory BIST on the final netlist
# --------------------------------------------------------------------------
# Clean and stuck-bit runs at both corners on the extracted delays, then
# the bench's self-test. BIST_DESIGN may name another database or a
# netlist, with BIST_DELAYS set to placement, loads or unit.
.PHONY: bist-final

BIST_DESIGN ?= $(FINAL_ODB)
BIST_DELAYS ?= extracted

# A design named on the command line is taken as it is, so that naming an
# earlier stage's database does not rebuild the flow up to it.
bist-final: $(if $(filter command line,$(origin BIST_DESIGN)),,$(BIST_DESIGN)) \
            tb/bist/run.sh tb/bist/bist_final_tb.sv tb/bist/delay_netlist.py flow/sdf.tcl
	tb/bist/run.sh --delays $(BIST_DELAYS) $(BIST_DESIGN)
	tb/bist/run.sh --selftest --delays $(BIST_DELAYS) $(BIST_DESIGN)

# --------------------------------------------------------------------------
# Supply electromigration and the IR and EM maps
# --------------------------------------------------------------------------
# Both read the supply currents of the sign-off run in SIGNOFF_OUT and take
# wire widths and via cuts from the routed DEF.
.PHONY: em em-bad feed maps

EM_DEF  ?= $(BUILD_DIR)/$(FINAL_STAGE).def
EM_CASE := tests/cases/em_bad

# A run of rail must have a stack within one TopMetal1 pitch of each end
# and between stacks (pdn.tcl). The grid stage makes every stack, so the
# rule holds on its own layout before placement, with no stretch explained.
EM_STACK_PITCH := 37.8

em: flow/check_em.py
	python3 flow/check_em.py $(SIGNOFF_OUT)/ir --def $(EM_DEF) --stack-pitch $(EM_STACK_PITCH)

feed: $(BUILD_DIR)/4_pdn.odb flow/check_em.py
	python3 flow/check_em.py --feed-only --def $(BUILD_DIR)/4_pdn.def --stack-pitch $(EM_STACK_PITCH)

maps: flow/power_maps.py flow/check_em.py
	python3 flow/power_maps.py $(SIGNOFF_OUT)/ir --def $(EM_DEF) --out runs

# The EM check must pass the small grid within its limit, and fail it over
# the limit, on each kind of broken input and on a tap that is missing or
# joined to nothing. The feed check alone must fail the unfed rails, a
# folder of currents it would not read, a missing DEF and a missing pitch.
em-bad: flow/check_em.py $(EM_CASE)/grid.def $(EM_CASE)/VDD.current.csv $(EM_CASE)/VSS.current.csv
	rm -rf build/cases/em
	for variant in within over empty layer garbled offgrid missing notap deadtap fed unfed gap; do \
	    mkdir -p build/cases/em/$$variant; \
	    cp $(EM_CASE)/grid.def $(EM_CASE)/VDD.current.csv $(EM_CASE)/VSS.current.csv build/cases/em/$$variant/; \
	done
	awk -F, -v OFS=, 'NR > 1 { $$7 = sprintf("%.3e", $$7 / 100) } 1' $(EM_CASE)/VDD.current.csv > build/cases/em/within/VDD.current.csv
	head -1 $(EM_CASE)/VDD.current.csv > build/cases/em/empty/VDD.current.csv
	sed -i 's/^TopMetal2,/Metal9,/' build/cases/em/layer/VDD.current.csv
	echo "Metal1,5.0000,10.0000" >> build/cases/em/garbled/VDD.current.csv
	echo "Metal1,70.0000,40.0000,Metal1,80.0000,40.0000,1.000e-05" >> build/cases/em/offgrid/VDD.current.csv
	rm build/cases/em/missing/VSS.current.csv
	sed -i '/^    - VDD + NET VDD/,/;$$/d' build/cases/em/notap/grid.def
	sed -i 's/FIXED ( 60000 70000 )/FIXED ( 90000 70000 )/' build/cases/em/deadtap/grid.def
	for variant in fed unfed gap; do \
	    cp build/cases/em/within/VDD.current.csv build/cases/em/$$variant/; \
	done
	sed -i 's/^\( *NEW Metal1 0 + SHAPE STRIPE\) ( 20000 10000 ) \(via1_2_\S*\)$$/&\n\1 ( 55000 10000 ) \2\n\1 ( 90000 10000 ) \2/' \
	    build/cases/em/fed/grid.def
	sed -i 's/^\( *NEW TopMetal2 5000 + SHAPE STRIPE ( 0 70000 ) ( 100000 70000 )\)$$/&\n      NEW Metal1 0 + SHAPE STRIPE ( 20000 20000 ) via1_2_5000_440_1_12_410_410\n      NEW Metal1 0 + SHAPE STRIPE ( 55000 20000 ) via1_2_5000_440_1_12_410_410\n      NEW Metal1 0 + SHAPE STRIPE ( 90000 20000 ) via1_2_5000_440_1_12_410_410/' \
	    build/cases/em/fed/grid.def build/cases/em/gap/grid.def
	sed -i 's/^\( *NEW Metal1 0 + SHAPE STRIPE\) ( 20000 10000 ) \(via1_2_\S*\)$$/&\n\1 ( 90000 10000 ) \2/' \
	    build/cases/em/gap/grid.def
	python3 flow/check_em.py build/cases/em/within --def build/cases/em/within/grid.def > build/cases/em/within.log
	grep -q "^PASS em:" build/cases/em/within.log
	grep -q "^VDD  TopMetal2 *40.00 *50.00 *0.300 " build/cases/em/within.log
	for case in "over|(3 over 45%, 2 over 60%)" "empty|has no segments" "layer|unknown layer Metal9" "garbled|unparsed line" \
	            "offgrid|not on the grid" "missing|cannot read" "notap|net VDD has no supply pin" \
	            "deadtap|VSS tap at (90.00, 70.00) on TopMetal2 carries no current"; do \
	    variant=$${case%%|*}; \
	    expected=$${case#*|}; \
	    if python3 flow/check_em.py build/cases/em/$$variant --def build/cases/em/$$variant/grid.def > build/cases/em/$$variant.log; then \
	        echo "check_em passed the $$variant case"; exit 1; \
	    fi; \
	    tail -1 build/cases/em/$$variant.log | grep -q "^FAIL em:" || { echo "check_em ended the $$variant case without a verdict"; exit 1; }; \
	    grep -qF "$$expected" build/cases/em/$$variant.log || { echo "check_em missed the $$variant case"; exit 1; }; \
	    tail -1 build/cases/em/$$variant.log; \
	done
	python3 flow/check_em.py build/cases/em/fed --def build/cases/em/fed/grid.def --stack-pitch 37.8 > build/cases/em/fed.log
	tail -1 build/cases/em/fed.log | grep -q "^PASS feed: 2 rail runs, 0 explained"
	for case in "unfed|VDD rail at y 10.00 from x 0.00 to 100.00: end of 80.00 um from x 20.00 to 100.00" \
	            "unfed|VSS rail at y 20.00 from x 0.00 to 100.00 has no stack" \
	            "gap|VDD rail at y 10.00 from x 0.00 to 100.00: gap between stacks of 70.00 um from x 20.00 to 90.00"; do \
	    variant=$${case%%|*}; \
	    expected=$${case#*|}; \
	    if python3 flow/check_em.py build/cases/em/$$variant --def build/cases/em/$$variant/grid.def \
	           --stack-pitch 37.8 > build/cases/em/$$variant.log; then \
	        echo "check_em passed the $$variant case"; exit 1; \
	    fi; \
	    tail -1 build/cases/em/$$variant.log | grep -q "^FAIL feed:" || { echo "check_em ended the $$variant case without a verdict"; exit 1; }; \
	    grep -qF "$$expected" build/cases/em/$$variant.log || { echo "check_em missed the $$variant case"; exit 1; }; \
	    tail -1 build/cases/em/$$variant.log; \
	done
	python3 flow/check_em.py build/cases/em/gap --def build/cases/em/gap/grid.def --stack-pitch 37.8 \
	    --explained "VDD 10.00 20.00 90.00 a case of the check" > build/cases/em/explained.log
	grep -q "^feed: explained: VDD rail at y 10.00 .* gap between stacks of 70.00 um" build/cases/em/explained.log
	tail -1 build/cases/em/explained.log | grep -q "^PASS feed: 2 rail runs, 1 explained"
	if python3 flow/check_em.py build/cases/em/fed --def build/cases/em/fed/grid.def --stack-pitch 37.8 \
	       --explained "VDD 10.00 20.00 90.00 a case of the check" > build/cases/em/stale.log; then \
	    echo "check_em passed an explained gap that is within the pitch"; exit 1; \
	fi
	grep -q "is within the pitch or not in the DEF: remove its entry" build/cases/em/stale.log
	python3 flow/check_em.py --feed-only --def build/cases/em/fed/grid.def --stack-pitch 37.8 > build/cases/em/feed_only.log
	tail -1 build/cases/em/feed_only.log | grep -q "^PASS feed: 2 rail runs, 0 explained"
	for case in "unfed||VSS rail at y 20.00 from x 0.00 to 100.00 has no stack" \
	            "gap||gap between stacks of 70.00 um from x 20.00 to 90.00" \
	            "fed|build/cases/em/fed|--feed-only reads no currents" \
	            "absent||cannot read"; do \
	    variant=$${case%%|*}; \
	    rest=$${case#*|}; \
	    folder=$${rest%%|*}; \
	    expected=$${rest#*|}; \
	    log=build/cases/em/feed_only_$$variant.log; \
	    if python3 flow/check_em.py $$folder --feed-only --def build/cases/em/$$variant/grid.def \
	           --stack-pitch 37.8 > $$log; then \
	        echo "check_em --feed-only passed the $$variant case"; exit 1; \
	    fi; \
	    tail -1 $$log | grep -q "^FAIL feed:" || { echo "check_em --feed-only ended the $$variant case without a verdict"; exit 1; }; \
	    grep -qF -e "$$expected" $$log || { echo "check_em --feed-only missed the $$variant case"; exit 1; }; \
	    tail -1 $$log; \
	done
	if python3 flow/check_em.py --feed-only --def build/cases/em/fed/grid.def > build/cases/em/feed_only_pitch.log; then \
	    echo "check_em --feed-only passed without a stack pitch"; exit 1; \
	fi
	grep -q "^FAIL feed: input: --feed-only needs --stack-pitch" build/cases/em/feed_only_pitch.log
	@echo "check_em passed the grid within its limit and rejected every bad input"

# --------------------------------------------------------------------------
# Later stages
# --------------------------------------------------------------------------
global-route: $(BUILD_DIR)/8_global_route.odb
route:        $(BUILD_DIR)/9_route.odb
eco:          $(BUILD_DIR)/9_eco.odb
eco2:         $(BUILD_DIR)/9_eco2.odb
clock-route:  $(BUILD_DIR)/9_clock.odb
final:        $(BUILD_DIR)/9_final.odb

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# KLayout finds the LEFs named in its technology file relative to the DEF,
# so the technology file is written into the build folder beside it.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        = $(shell grep -o 'RM_IHPSG13_1P_[0-9x]*_c2_bm_bist' flow/config.mk | sort -u)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(BUILD_DIR)
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(BUILD_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ \
	    --lef-files $(BUILD_DIR)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
	    --reference-dir $(BUILD_DIR) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM LEFs also define BITKIT cells that no GDS holds and no instance
# uses, so they may stay empty.
$(BUILD_DIR)/bhaktapur_eq.gds: $(FINAL_ODB) $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=bhaktapur_eq \
	    -rd in_def=$(BUILD_DIR)/$(FINAL_STAGE).def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/logs/gds.log; exit 1)

gds: $(BUILD_DIR)/bhaktapur_eq.gds

# --------------------------------------------------------------------------
# Antennas at the SRAMs
# --------------------------------------------------------------------------
# The diode rule of flow/macro_diodes.tcl on the final database, and its
# bad case: the spare-cell stage's database, globally placed and without
# diodes, must fail it.
.PHONY: check-macro-diodes check-macro-diodes-bad check-antenna-strict check-antenna-strict-bad

check-macro-diodes: $(FINAL_ODB) flow/check_macro_diodes.tcl flow/macro_diodes.tcl
	CHECK_ODB=$< $(OPENROAD) flow/check_macro_diodes.tcl

check-macro-diodes-bad: $(BUILD_DIR)/5_spares.odb flow/check_macro_diodes.tcl flow/macro_diodes.tcl
	@mkdir -p build/cases
	if CHECK_ODB=$< $(OPENROAD) flow/check_macro_diodes.tcl > build/cases/macro_diodes_bad.log 2>&1; then \
	    echo "check_macro_diodes passed a database without diodes"; exit 1; \
	fi
	grep -q "^FAIL macro_diodes: .* without a diode within" build/cases/macro_diodes_bad.log || \
	    { echo "check_macro_diodes ended without its verdict"; tail -5 build/cases/macro_diodes_bad.log; exit 1; }
	grep "^FAIL" build/cases/macro_diodes_bad.log

# The kit's antenna deck counts a diode or driver that only a higher metal
# joins to the gate. Its strict copy, written here at run time and never
# kept, counts each from the metal that joins it, and reads the metal and
# gates inside the SRAMs (flow/check_antenna_strict.py). On the whole GDS
# it takes over half an hour.
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DECK      := build/antenna_strict.drc

$(STRICT_DECK): $(KIT_ANTENNA_DECK)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECK)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "the kit's antenna deck no longer takes the strict edits"; rm -f $@; exit 1; }

check-antenna-strict: $(BUILD_DIR)/bhaktapur_eq.gds $(STRICT_DECK) flow/check_antenna_strict.py
	@mkdir -p $(BUILD_DIR)/logs
	rm -f $(BUILD_DIR)/antenna_strict.lyrdb
	klayout -b -r $(STRICT_DECK) -rd input=$< -rd topcell=bhaktapur_eq -rd report=$(abspath $(BUILD_DIR))/antenna_strict.lyrdb \
	    -rd threads=$(THREADS) > $(BUILD_DIR)/logs/antenna_strict.log 2>&1 || { tail -5 $(BUILD_DIR)/logs/antenna_strict.log; exit 1; }
	python3 flow/check_antenna_strict.py $(BUILD_DIR)/antenna_strict.lyrdb $(BUILD_DIR)/logs/antenna_strict.log \
	    > $(BUILD_DIR)/antenna_strict.txt || { tail -20 $(BUILD_DIR)/antenna_strict.txt; exit 1; }
	tail -1 $(BUILD_DIR)/antenna_strict.txt

# Four gates of tests/cases/antenna_bad.py: the strict deck must mark the
# bare one and the one whose diode joins only on Metal5, and pass the one
# with a diode on Metal1 and the short wire; the kit's deck marks only the
# bare one. A report without its rule categories must fail too.
check-antenna-strict-bad: $(STRICT_DECK) flow/check_antenna_strict.py tests/cases/antenna_bad.py
	rm -rf build/cases/antenna && mkdir -p build/cases/antenna
	klayout -b -r tests/cases/antenna_bad.py -rd out=build/cases/antenna/bad.gds
	for deck in strict kit; do \
	    file=$(STRICT_DECK); [ $$deck = kit ] && file=$(KIT_ANTENNA_DECK)/antenna.drc; \
	    klayout -b -r $$file -rd input=build/cases/antenna/bad.gds -rd topcell=antenna_bad \
	        -rd report=$(CURDIR)/build/cases/antenna/$$deck.lyrdb -rd threads=1 > build/cases/antenna/$$deck.log 2>&1; \
	    if python3 flow/check_antenna_strict.py build/cases/antenna/$$deck.lyrdb build/cases/antenna/$$deck.log \
	            > build/cases/antenna/check_$$deck.log; then \
	        echo "check_antenna_strict passed the bad layout under the $$deck deck"; exit 1; \
	    fi; \
	done
	grep -q "^FAIL antenna_strict: 2 gates" build/cases/antenna/check_strict.log || { echo "strict deck: not 2 gates marked"; exit 1; }
	grep -q "^marker: Ant.b_Metal4 in cell antenna_bad, polygon: (-0.065,0;" build/cases/antenna/check_strict.log || { echo "strict deck missed the bare gate"; exit 1; }
	grep -q "^marker: Ant.b_Metal4 in cell antenna_bad, polygon: (39.935,0;" build/cases/antenna/check_strict.log || { echo "strict deck missed the late diode"; exit 1; }
	grep -q "^FAIL antenna_strict: 1 gates" build/cases/antenna/check_kit.log || { echo "kit deck: not 1 gate marked"; exit 1; }
	sed "s|<name>Ant.b_Metal4</name>|<name>Ant.x_Metal4</name>|" build/cases/antenna/strict.lyrdb > build/cases/antenna/cut.lyrdb
	if python3 flow/check_antenna_strict.py build/cases/antenna/cut.lyrdb build/cases/antenna/strict.log > build/cases/antenna/check_cut.log; then \
	    echo "check_antenna_strict passed a report without its categories"; exit 1; \
	fi
	grep -q "^FAIL antenna_strict: report .* lacks the rule categories" build/cases/antenna/check_cut.log || { echo "check_antenna_strict missed the cut report"; exit 1; }
	cat build/cases/antenna/check_strict.log
	@echo "check_antenna_strict marked the two bad gates, passed the two good ones and stopped on a cut report"

# runs/route.png is written by flow/layout_picture.py from the GDS, and
# runs/channel.png shows the west end of the sample channel between
# sample_ram[0] and sample_ram[1], where the VSS rails at y 132.30 and
# 238.14 um gained their stacks in release 1.1. CHANNEL_GDS and
# CHANNEL_PNG may name release 1.0's GDS and another picture.
CHANNEL     := 0 120 160 250
CHANNEL_GDS ?= $(BUILD_DIR)/bhaktapur_eq.gds
CHANNEL_PNG ?= runs/channel.png

route-picture: $(BUILD_DIR)/bhaktapur_eq.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< runs/route.png 900

# One spare group in place, its cells framed (SPARE_GROUP names another)
SPARE_GROUP ?= grid_8_5
spare-picture: $(BUILD_DIR)/bhaktapur_eq.gds flow/spare_picture.py
	$(PYTHON_EXE) flow/spare_picture.py $< $(BUILD_DIR)/$(FINAL_STAGE).def $(SPARE_GROUP) runs/spare_group.png

channel-picture: $(CHANNEL_GDS) flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $(CHANNEL_PNG) 900 $(CHANNEL)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# FINAL_DIR holds the final database, its extractions and the GDS, and may
# name another build's layout folder, which is only read.
FINAL_DIR ?= $(BUILD_DIR)
VIEWS_DIR ?= $(BUILD_DIR)/views
CORNERS   := slow typ fast
MODES     := func shift bist

export FINAL_DIR VIEWS_DIR

# The timing models read the port constraints without set_driving_cell.
VIEWS_PORTS_SDC := $(BUILD_DIR)/views_ports.sdc
export VIEWS_PORTS_SDC

$(VIEWS_PORTS_SDC): constraints/ports.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell ' $< > $@
	if grep -q driving_cell $@; then echo "views: a set_driving_cell in $< was left in"; exit 1; fi

views: $(FINAL_DIR)/$(FINAL_STAGE).odb $(FINAL_DIR)/bhaktapur_eq.gds $(VIEWS_PORTS_SDC) \
       flow/views.tcl flow/views_abstract.tcl flow/views_sdc.tcl flow/pin_table.py
	@mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	$(OPENROAD) flow/views_abstract.tcl > $(BUILD_DIR)/logs/views_abstract.log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/logs/views_abstract.log; exit 1; }
	grep "^views:" $(BUILD_DIR)/logs/views_abstract.log
	for corner in $(CORNERS); do \
	    CORNER=$$corner $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/logs/views_$$corner.log 2>&1 || \
	        { tail -20 $(BUILD_DIR)/logs/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(BUILD_DIR)/logs/views_$$corner.log; \
	done
	for mode in $(MODES); do \
	    MODE=$$mode $(OPENROAD) flow/views_sdc.tcl > $(BUILD_DIR)/logs/views_sdc_$$mode.log 2>&1 || \
	        { tail -20 $(BUILD_DIR)/logs/views_sdc_$$mode.log; exit 1; }; \
	    grep "^views:" $(BUILD_DIR)/logs/views_sdc_$$mode.log; \
	done
	python3 flow/pin_table.py $(VIEWS_DIR)/bhaktapur_eq.lef $(VIEWS_DIR)/integration_pins.rst
	cp $(FINAL_DIR)/bhaktapur_eq.gds $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)

# --------------------------------------------------------------------------
# Views check
# --------------------------------------------------------------------------
# Ports, directions, bus widths and supply pins must agree between the
# abstract, the timing models, both netlists and the SDC of every mode.
VIEWS_CASE := tests/cases/views_bad

check-views: flow/check_views.py
	python3 flow/check_views.py --top bhaktapur_eq --lef $(VIEWS_DIR)/bhaktapur_eq.lef \
	    --liberty $(foreach corner,$(CORNERS),$(VIEWS_DIR)/bhaktapur_eq_$(corner).lib) \
	    --netlist $(VIEWS_DIR)/bhaktapur_eq.v --pg-netlist $(VIEWS_DIR)/bhaktapur_eq.pg.v \
	    --sdc $(foreach mode,$(MODES),$(VIEWS_DIR)/bhaktapur_eq_$(mode).sdc)

# The check must pass the small block's views and fail each fault put
# into a copy of them.
check-views-bad: flow/check_views.py $(wildcard $(VIEWS_CASE)/tiny.*)
	rm -rf build/cases/views
	for variant in clean width direction missing supply area clock unconstrained unknown misused garbled; do \
	    mkdir -p build/cases/views/$$variant; \
	    cp $(VIEWS_CASE)/tiny.* build/cases/views/$$variant/; \
	done
	sed -i 's/bit_width : 4;/bit_width : 5;/; s/bit_from : 3;/bit_from : 4;/' build/cases/views/width/tiny.lib
	sed -i '/PIN ready/,/END ready/s/DIRECTION OUTPUT/DIRECTION INPUT/' build/cases/views/direction/tiny.lef
	sed -i '/pin("rst_n")/,/}/d' build/cases/views/missing/tiny.lib
	sed -i '/^    VSS,$$/d; /inout VSS;/d' build/cases/views/supply/tiny.pg.v
	sed -i 's/area : 5000.000/area : 4000.000/' build/cases/views/area/tiny.lib
	sed -i '/clock : true;/d' build/cases/views/clock/tiny.lib
	sed -i '/get_ports {data\[2\]}/d' build/cases/views/unconstrained/tiny.sdc
	echo "set_input_delay 2.0000 -clock [get_clocks {clk}] -add_delay [get_ports {strobe}]" >> build/cases/views/unknown/tiny.sdc
	echo "set_output_delay 2.0000 -clock [get_clocks {clk}] -add_delay [get_ports {valid}]" >> build/cases/views/misused/tiny.sdc
	head -40 $(VIEWS_CASE)/tiny.lib > build/cases/views/garbled/tiny.lib
	python3 flow/check_views.py --top tiny --lef build/cases/views/clean/tiny.lef --liberty build/cases/views/clean/tiny.lib \
	    --netlist build/cases/views/clean/tiny.v --pg-netlist build/cases/views/clean/tiny.pg.v \
	    --sdc build/cases/views/clean/tiny.sdc > build/cases/views/clean.log
	tail -1 build/cases/views/clean.log | grep -q "^PASS views:"
	for case in "width|bus data is [3:0] in netlist tiny.v and [4:0] in Liberty tiny.lib" \
	            "direction|port ready is output in netlist tiny.v and input in LEF tiny.lef" \
	            "missing|port rst_n of netlist tiny.v is missing from Liberty tiny.lib" \
	            "supply|supply pin VSS of LEF tiny.lef is not an inout of netlist tiny.pg.v" \
	            "area|Liberty tiny.lib gives an area of 4000.0 um2, the LEF outline 5000.0 um2" \
	            "clock|SDC tiny.sdc makes clocks on ['clk'], the timing models on []" \
	            "unconstrained|port data[2] has no timing constraint in SDC tiny.sdc" \
	            "unknown|SDC tiny.sdc names port strobe, which netlist tiny.v does not have" \
	            "misused|SDC tiny.sdc uses valid as an output, but it is an input" \
	            "garbled|a group is not closed"; do \
	    variant=$${case%%|*}; \
	    expected=$${case#*|}; \
	    folder=build/cases/views/$$variant; \
	    if python3 flow/check_views.py --top tiny --lef $$folder/tiny.lef --liberty $$folder/tiny.lib \
	           --netlist $$folder/tiny.v --pg-netlist $$folder/tiny.pg.v --sdc $$folder/tiny.sdc > $$folder.log; then \
	        echo "check_views passed the $$variant case"; exit 1; \
	    fi; \
	    tail -1 $$folder.log | grep -q "^FAIL views:" || { echo "check_views ended the $$variant case without a verdict"; exit 1; }; \
	    grep -qF "$$expected" $$folder.log || { echo "check_views missed the $$variant case"; exit 1; }; \
	    tail -1 $$folder.log; \
	done
	@echo "check_views passed the small block's views and rejected every fault"

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# The hand-off views, the whole sign-off run, then the project's own checks
# on the final layout. The views come first because the sign-off compares
# the committed ones with them. Every step runs even when an earlier one
# fails, and the target fails at the end if any did.
SIGNOFF_OUT  ?= build/signoff/bhaktapur_eq
SIGNOFF_ARGS ?=

signoff: gds
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff.log || failed="$$failed signoff"; \
	for check in check-floorplan-final check-floorplan-bad check-clock-final check-clock-bad \
	             check-interface-final check-interface-bad check-macro-diodes check-macro-diodes-bad \
	             check-antenna-strict check-antenna-strict-bad \
	             fourstate scan-sim-final em-bad em maps check-views check-views-bad; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf $(SYNTH_DIR) $(BUILD_DIR) build/cases
