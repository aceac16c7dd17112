# ----------------------------------------------------------------------
# Makefile   Build of rlb from RTL through placement
# ----------------------------------------------------------------------

include tools/tools.mk
include tools/sim.mk
include tools/gate_sim.mk

DESIGN      := rlb
BUILD       := build/$(DESIGN)
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC    := constraints/rlb_func.sdc
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
MODES       := func shift mbist

# The released layout is a metal change of release 3.1, which is built
# from its commit in a folder of its own, as are the earlier releases.
# Release 3.1 builds its own base, release 3.0, whose full-flow stages
# LAYERS_BUILD holds.
BASE_DIR     := build/base
FROZEN_DIR   := build/release_3_1
FROZEN_BUILD := $(FROZEN_DIR)/src/$(BUILD)
LAYERS_BUILD := $(FROZEN_DIR)/src/build/release_3_0/src/$(BUILD)
RELEASED     := $(BUILD)/17_metal_change

# The expected value of ID, from its one committed place. Every run of the
# testbench, of the unit benches and of the gate-level checks gets it as
# +id=; an empty value makes those runs fail at their start.
ID_FILE     := tests/expected_id.txt
SPEC_FILE   := doc/spec.rst
EXPECTED_ID := $(shell sed -n 's/^\([0-9A-Fa-f]\{8\}\)$$/\1/p' $(ID_FILE) 2>/dev/null)
ID_ARG      := +id=$(EXPECTED_ID)

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan scan_swap macros pins grid global_place \
        scan_stitch spares detail_place place picture ci-flow equivalence \
        check-floorplan check-floorplan-cases clean-flow

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# Each stage's inputs.md5 holds the sums of its files, of its command
# line and of its sections of flow/settings.tcl. It is rewritten only when
# these change, so a stage is redone when the content of its inputs
# changes, whatever their dates. A stage's stamp includes the stamp of
# the stage before, which carries a change down the flow.
settings_section = awk -v titles='^($(1))$$' \
  '/^\# -+$$/ { rule = !rule; next } rule && /^\# / { title = substr($$0, 3); next } title ~ titles' \
  flow/settings.tcl

define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)' | md5sum; $(call settings_section,$(3)) | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_DIR := $(BUILD)/1_synth

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SLOW_LIB_FILES),$(SYNTH_CMD) $(RTL_FILES),Design)

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.md5
	@rm -rf $(SYNTH_DIR)/stages
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	  $(PIN) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# Each stage reads the database of the stage before and writes its own.
# Arguments: folder, previous folder, script, settings sections, the
# previous stage's product, further files that the stage reads and
# further words of its command line.
define layout_stage
$(BUILD)/$(1)/inputs.md5: $(BUILD)/$(2)/inputs.md5 FORCE
	$$(call stamp,$(BUILD)/$(2)/inputs.md5 flow/$(3).tcl flow/open.tcl flow/parasitics.tcl $(6),$$(LAYOUT_CMD) $(7),$(4))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.md5 | $(BUILD)/$(2)/$(5)
	STAGE_IN=$(BUILD)/$(2)/$(5) STAGE_DIR=$(BUILD)/$(1) NETLIST=$(SYNTH_DIR)/$(DESIGN).v SDC_FILE=$(SDC_FUNC) \
	  $$(PIN) $$(LAYOUT_CMD) flow/$(3).tcl > $(BUILD)/$(1)/$(3).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(3).log; exit 1; }

$(3): $(BUILD)/$(1)/$(DESIGN).odb
endef

# Another placement seed without an edit of the settings:
# make global_route PLACE_SEED=3. It is part of the global placement
# stamp, so a new seed redoes placement and every stage after it.
PLACE_SEED ?= $(shell sed -n 's/^set place_seed  *//p' flow/settings.tcl)
export PLACE_SEED

$(eval $(call layout_stage,2_floorplan,1_synth,floorplan,Design|Floorplan|Macro placement,$(DESIGN).v))
$(eval $(call layout_stage,3_scan_swap,2_floorplan,scan_swap,Scan,$(DESIGN).odb))
$(eval $(call layout_stage,4_macros,3_scan_swap,macros,Macro placement,$(DESIGN).odb))
$(eval $(call layout_stage,5_pins,4_macros,pins,Pins,$(DESIGN).odb))
$(eval $(call layout_stage,6_grid,5_pins,grid,Power grid,$(DESIGN).odb))
$(eval $(call layout_stage,7_global_place,6_grid,global_place,Placement,$(DESIGN).odb,,PLACE_SEED=$$(PLACE_SEED)))
$(eval $(call layout_stage,8_scan_stitch,7_global_place,scan_stitch,Scan,$(DESIGN).odb))
$(eval $(call layout_stage,9_spares,8_scan_stitch,spares,Floorplan|Macro placement|Spares,$(DESIGN).odb))
$(eval $(call layout_stage,10_detail_place,9_spares,detail_place,Placement|Reset tree,$(DESIGN).odb,flow/reset_tree.tcl flow/reset_nets.tcl))

PLACED := $(BUILD)/10_detail_place

# ----------------------------------------------------------------------
# Placement and its picture
# ----------------------------------------------------------------------
$(PLACED)/$(DESIGN).png: $(PLACED)/$(DESIGN).odb flow/picture.tcl
	DEF_FILE=$(PLACED)/$(DESIGN).def IMAGE_FILE=$@ \
	  $(PIN) $(VIEWER_CMD) flow/picture.tcl > $(PLACED)/picture.log 2>&1 || { tail -20 $(PLACED)/picture.log; exit 1; }

picture: $(PLACED)/$(DESIGN).png

place: detail_place picture
	@grep -h -A1 -E "^(worst slack|tns)" $(PLACED)/detail_place.log || true

# ----------------------------------------------------------------------
# Flow checks of CI
# ----------------------------------------------------------------------
# Through global placement and scan stitching, then in every mode: the
# constraints read without a warning, every endpoint constrained, the
# macros legal and both supplies connected.
CI_DIR := $(BUILD)/ci_flow

ci-flow: scan_stitch
	@mkdir -p $(CI_DIR)
	@for mode in $(MODES); do \
	  STAGE_IN=$(BUILD)/8_scan_stitch/$(DESIGN).odb STAGE_DIR=$(CI_DIR) SDC_FILE=constraints/rlb_$$mode.sdc \
	    $(PIN) $(LAYOUT_CMD) flow/ci_checks.tcl > $(CI_DIR)/$$mode.log 2>&1 \
	    || { tail -30 $(CI_DIR)/$$mode.log; echo "ci-flow: $$mode FAILED"; exit 1; }; \
	  grep "^check" $(CI_DIR)/$$mode.log; \
	done
	@echo "ci-flow: PASS"

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# The stitched netlist of the CI flow against the RTL
equivalence: ci-flow
	DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) \
	  NETLIST=$(BUILD)/8_scan_stitch/$(DESIGN).v EQUIV_DIR=$(BUILD)/equivalence $(PIN) $(EQUIV_CMD)

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------
# The placed design against the floorplan and scan targets, then each
# damaged copy in tests/cases, on which the check must fail.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/check_floorplan_*.tcl))

# The outline on the database after the scan swap, the rest on the
# placed design. FLOORPLAN=release checks the released layout instead.
FLOORPLAN ?= placed
ifeq ($(FLOORPLAN),release)
FLOORPLAN_OUTLINE := $(LAYERS_BUILD)/3_scan_swap
FLOORPLAN_STAGE   := $(RELEASED)
FLOORPLAN_CHAINS  := $(RELEASED)/$(DESIGN)_scan_chains.txt
FLOORPLAN_PLAN    := flow/settings.tcl
else
FLOORPLAN_OUTLINE := $(BUILD)/3_scan_swap
FLOORPLAN_STAGE   := $(PLACED)
FLOORPLAN_CHAINS  := $(BUILD)/8_scan_stitch/$(DESIGN)_scan_chains.txt
FLOORPLAN_PLAN    := flow/settings.tcl
endif
check_floorplan = STAGE_IN=$(if $(filter outline,$(1)),$(FLOORPLAN_OUTLINE),$(FLOORPLAN_STAGE))/$(DESIGN).odb \
  STAGE_DIR=$(FLOORPLAN_STAGE) SDC_FILE=$(SDC_FUNC) CHECK_PART=$(1) \
  SCAN_CHAINS=$(FLOORPLAN_CHAINS) PLAN_SETTINGS=$(FLOORPLAN_PLAN) \
  $(PIN) $(LAYOUT_CMD) scripts/check_floorplan.tcl

check-floorplan: $(FLOORPLAN_STAGE)/$(DESIGN).odb
	@status=0; for part in outline placed; do \
	  log=$(FLOORPLAN_STAGE)/check_floorplan_$$part.log; \
	  if [ $$part = outline ]; then $(call check_floorplan,outline) > $$log 2>&1 || status=1; \
	  else $(call check_floorplan,placed) > $$log 2>&1 || status=1; fi; \
	  grep -E "^(PASS|FAIL)" $$log || { echo "FAIL check_floorplan $$part did not run, see $$log"; status=1; }; \
	done; exit $$status

# Each case must fail with the FAIL line that its "# expect:" line names
check-floorplan-cases: $(FLOORPLAN_STAGE)/$(DESIGN).odb
	@for case in $(FLOORPLAN_CASES); do \
	  log=$(FLOORPLAN_STAGE)/$$(basename $$case .tcl).log; \
	  part=$$(sed -n 's/^# part: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" -a -n "$$part" || { echo "$$case has no '# part:' or '# expect:' line"; exit 1; }; \
	  if [ $$part = outline ]; then CASE=$$case $(call check_floorplan,outline) > $$log 2>&1; \
	  else CASE=$$case $(call check_floorplan,placed) > $$log 2>&1; fi \
	    && { echo "$$case: the check passed a damaged design"; exit 1; }; \
	  match=$$(grep '^FAIL' $$log | grep -m1 -E -- "$$expect") \
	    || { echo "$$case: no FAIL line matches '$$expect'"; tail -3 $$log; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# ----------------------------------------------------------------------
# Testbench in the simulator
# ----------------------------------------------------------------------
# The runs of design.json, with the clock period that sign-off appends.
# The lost-cycle count, the request probe and the macro probes reach
# inside the block, so they are bound here on the RTL only and are kept
# out of design.json and tb/rlb_tb.f. +macro_probes makes a run fail when
# the macro probes are missing.
BENCH_DIR    := build/bench
BENCH_RUNS   := directed random:seed=1 random:seed=2 random:seed=3 rollback rollback_race,rollback_ready \
                reset_clk reset_apb bist watchdog_hold,bist_lookup ecc workload
BENCH_PROBES := tb/rlb_lost_cycles.sv tb/rlb_request_probe.sv tb/rlb_macro_probe.sv
BENCH_FILES  := $(RTL_FILES) $(SIM_MACROS) -f tb/rlb_tb.f $(BENCH_PROBES)

bench:
	@mkdir -p $(BENCH_DIR)
	@status=0; for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; extra=$$(echo $$run | sed -n 's/^[^:]*:/+/p'); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr ':=' '__').log; \
	  $(PIN) $(SIM_CMD) $(BENCH_FILES) --top rlb_tb +test=$$test $$extra $(ID_ARG) +macro_probes +request_probe +period_ns=8.333 \
	    > $$log 2>&1; rc=$$?; \
	  last=$$(tail -1 $$log); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  else echo "FAIL  $$run ($$last)"; status=1; fi; \
	done; exit $$status

# The expected ID. id-check fails unless design.json's runs and the
# specification give the value of $(ID_FILE). Each id_check case in
# tests/cases is a sed script on the file that its "# file:" line names,
# and the check must fail on it with the line of its "# expect:" line.
# Each id_run case is a run with the plusargs of its "# args:" line, in
# which @ID@ stands for the expected ID and @WRONG@ for it with its
# lowest bit inverted. It runs the testbench, or the unit bench that its
# "# unit:" line names, and must fail with the line of "# expect:".
ID_DIR       := build/id
ID_CHECK      = python3 scripts/id_check.py
ID_CASES     := $(sort $(wildcard tests/cases/id_check_*.sed))
ID_RUNS      := $(sort $(wildcard tests/cases/id_run_*.txt))
WRONG_ID     := $(shell printf '%08X' $$(( 0x0$(EXPECTED_ID) ^ 1 )))

.PHONY: id-check id-cases

id-check:
	@$(ID_CHECK) --id-file $(ID_FILE) --design design.json --spec $(SPEC_FILE)

id-cases:
	@test -n "$(ID_CASES)" -a -n "$(ID_RUNS)" || { echo "FAIL id-cases: no case in tests/cases"; exit 1; }
	@test -n "$(EXPECTED_ID)" || { echo "FAIL id-cases: no expected ID in $(ID_FILE)"; exit 1; }
	@$(foreach unit,$(UNIT_BENCHES),files_$(unit)="$(unit_files_$(unit))";) \
	status=0; for case in $(ID_CASES) $(ID_RUNS); do \
	  name=$$(basename $${case%.*}); dir=$(ID_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; log=$$dir/run.log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; status=1; continue; }; \
	  case $$case in \
	    *.sed) \
	      file=$$(sed -n 's/^# file: //p' $$case); \
	      test -f "$$file" || { echo "FAIL $$case names no file"; status=1; continue; }; \
	      id=$(ID_FILE); design=design.json; spec=$(SPEC_FILE); \
	      case $$file in $(ID_FILE)) id=$$dir/$$(basename $$file);; design.json) design=$$dir/$$(basename $$file);; \
	        $(SPEC_FILE)) spec=$$dir/$$(basename $$file);; *) echo "FAIL $$case: $$file is not checked"; status=1; continue;; esac; \
	      sed -f $$case $$file > $$dir/$$(basename $$file); \
	      cmp -s $$file $$dir/$$(basename $$file) && { echo "FAIL $$case changes nothing"; status=1; continue; }; \
	      $(ID_CHECK) --id-file $$id --design $$design --spec $$spec > $$log 2>&1; rc=$$?;; \
	    *) \
	      args=$$(sed -n 's/^# args: //p' $$case | sed 's/@ID@/$(EXPECTED_ID)/g; s/@WRONG@/$(WRONG_ID)/g'); \
	      unit=$$(sed -n 's/^# unit: //p' $$case); \
	      if [ -n "$$unit" ]; then eval files=\$$files_$$unit; \
	        $(PIN) $(SIM_CMD) $(UNIT_LIMIT) $$files tests/unit/$$unit.sv --top $$unit $$args > $$log 2>&1; rc=$$?; \
	      else \
	        $(PIN) $(SIM_CMD) $(BENCH_FILES) --top rlb_tb $$args +macro_probes +request_probe +period_ns=8.333 > $$log 2>&1; rc=$$?; \
	        [ "$$(tail -1 $$log)" = "BENCH PASS" ] || [ $$rc -ne 0 ] || rc=1; \
	      fi;; \
	  esac; \
	  if [ $$rc -eq 0 ]; then echo "FAIL $$case: passed"; status=1; \
	  elif match=$$(grep -m1 -E -- "$$expect" $$log); then echo "$$case: fails as it must: $$match"; \
	  else echo "FAIL $$case: no line matches '$$expect', see $$log"; status=1; fi; \
	done; exit $$status

# Macro accesses of the workload run by kind, and whether the function
# uses their data, from a probe bound into the RTL beside the bench's own.
# Each case is a sed script on the probe, whose run must fail with the
# FAIL line that its "# expect:" line names.
.PHONY: power-access power-access-cases

ACCESS_DIR   := build/power_access
ACCESS_PROBE := scripts/power_access_probe.sv
ACCESS_CASES := $(sort $(wildcard tests/cases/power_access_*.sed))
access_run    = $(PIN) $(SIM_CMD) $(BENCH_FILES) $(2) --top rlb_tb +test=workload $(ID_ARG) +macro_probes +request_probe \
	  +period_ns=8.333 > $(1)/workload.log 2>&1; rc=$$?; \
	  grep '^ACCESS' $(1)/workload.log > $(1)/access.txt; \
	  if [ $$rc -ne 0 ] || ! grep -qx 'BENCH PASS' $(1)/workload.log; then \
	    echo "FAIL power-access: the workload run failed, see $(1)/workload.log"; exit 1; fi; \
	  if ! grep -q 'clk cycles *whole *[1-9]' $(1)/access.txt; then \
	    echo "FAIL power-access: the probe counted nothing, see $(1)/workload.log"; exit 1; fi

power-access:
	@mkdir -p $(ACCESS_DIR)
	@$(call access_run,$(ACCESS_DIR),$(ACCESS_PROBE)); cat $(ACCESS_DIR)/access.txt

power-access-cases:
	@test -n "$(ACCESS_CASES)" || { echo "FAIL power-access-cases: no case in tests/cases"; exit 1; }
	@for case in $(ACCESS_CASES); do \
	  dir=$(ACCESS_DIR)/cases/$$(basename $$case .sed); rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  sed -f $$case $(ACCESS_PROBE) > $$dir/probe.sv; \
	  cmp -s $(ACCESS_PROBE) $$dir/probe.sv && { echo "FAIL $$case changes nothing"; exit 1; }; \
	  if ( $(call access_run,$$dir,$$dir/probe.sv) ) > $$dir/verdict.log 2>&1; then \
	    echo "FAIL $$case: the count passed a broken probe"; exit 1; fi; \
	  match=$$(grep -m1 -E -- "$$expect" $$dir/verdict.log) \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect', see $$dir/verdict.log"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# Mutants of the changes of releases 1.3 to 3.2, each a sed script in
# tests/cases on the RTL file that its "# file:" line names. Every run of
# the testbench runs on each mutant, and at least one must fail.
CHANGE_MUTANTS := $(sort $(wildcard tests/cases/change_mutant_*.sed))
MUTANT_DIR     := build/change_mutants

.PHONY: change-mutants

change-mutants:
	@test -n "$(CHANGE_MUTANTS)" || { echo "FAIL change-mutants: no mutant in tests/cases"; exit 1; }
	@status=0; for mutant in $(CHANGE_MUTANTS); do \
	  name=$$(basename $$mutant .sed); dir=$(MUTANT_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  file=$$(sed -n 's/^# file: //p' $$mutant); \
	  test -f "$$file" || { echo "FAIL $$mutant names no RTL file"; status=1; continue; }; \
	  cp $(RTL_FILES) $$dir/rtl/; sed -f $$mutant $$file > $$dir/$$file; \
	  cmp -s $$file $$dir/$$file && { echo "FAIL $$mutant changes nothing"; status=1; continue; }; \
	  failed=; for run in $(BENCH_RUNS); do \
	    test=$${run%%:*}; extra=$$(echo $$run | sed -n 's/^[^:]*:/+/p'); \
	    log=$$dir/$$(echo $$run | tr ':=' '__').log; \
	    $(PIN) $(SIM_CMD) $(addprefix $$dir/,$(RTL_FILES)) $(SIM_MACROS) -f tb/rlb_tb.f $(BENCH_PROBES) --top rlb_tb \
	      +test=$$test $$extra $(ID_ARG) +macro_probes +request_probe +period_ns=8.333 > $$log 2>&1; rc=$$?; \
	    if [ $$rc -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then failed="$$failed $$run"; fi; \
	  done; \
	  if [ -n "$$failed" ]; then echo "killed   $$name by$$failed"; else echo "FAIL     $$name survives every run"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------
# Mutant 94 of sign-off's draw, the log's busy flag without the waiting
# stores and stages a, b and d, proved equal wherever the interval unit
# reads the flag (design review, section 5.4). An undecided proof fails.
# Each case in tests/cases gives another flag on its "busy:" line, which
# the proof must refute with a counterexample.
PROOF_DIR          := build/proof
PROOF_SECONDS      ?= 1200
MUTANT_PROOF_CASES := $(sort $(wildcard tests/cases/mutant_94_proof_*.txt))

.PHONY: mutant-94-proof mutant-94-proof-cases

mutant-94-proof:
	PROOF_DIR=$(PROOF_DIR)/mutant_94 PROOF_SECONDS=$(PROOF_SECONDS) $(PIN) scripts/mutant_94_proof.sh

mutant-94-proof-cases:
	@test -n "$(MUTANT_PROOF_CASES)" || { echo "FAIL mutant-94-proof-cases: no case in tests/cases"; exit 1; }
	@status=0; for case in $(MUTANT_PROOF_CASES); do \
	  name=$$(basename $$case .txt); busy=$$(sed -n 's/^busy: //p' $$case); \
	  test -n "$$busy" || { echo "FAIL $$case has no 'busy:' line"; status=1; continue; }; \
	  mkdir -p $(PROOF_DIR); log=$(PROOF_DIR)/$$name.log; \
	  PROOF_DIR=$(PROOF_DIR)/$$name MUTANT_BUSY="$$busy" PROOF_SECONDS=300 $(PIN) scripts/mutant_94_proof.sh > $$log 2>&1; \
	  if grep -q '^FAIL mutant_94_proof: counterexample' $$log; then echo "refuted  $$name: $$(tail -1 $$log)"; \
	  else echo "FAIL     $$name not refuted: $$(tail -1 $$log)"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------
UNIT_DIR := build/unit
unit_files_tb_sync_cells := tb/sg13g2_cells.sv rtl/rlb_sync.sv rtl/rlb_reset_sync.sv rtl/rlb_clock_gate.sv
unit_files_tb_ecc        := rtl/rlb_ecc_enc.sv rtl/rlb_ecc_dec.sv
unit_files_tb_store_port := rtl/rlb_store_port.sv
unit_files_tb_apb_regs   := tb/sg13g2_cells.sv rtl/rlb_sync.sv rtl/rlb_reset_sync.sv rtl/rlb_clock_gate.sv rtl/rlb_revision.sv rtl/rlb_apb.sv rtl/rlb_regs.sv
unit_files_tb_bist       := $(SIM_MACROS) rtl/rlb_sram_1p512x64.sv rtl/rlb_sram_2p512x32.sv rtl/rlb_bist_compare.sv rtl/rlb_bist.sv
unit_files_tb_drain_stop := tb/sg13g2_cells.sv rtl/rlb_sync.sv rtl/rlb_clock_gate.sv rtl/rlb_hash.sv rtl/rlb_drain.sv rtl/rlb_regs.sv
unit_files_tb_held_rollback := tb/sg13g2_cells.sv rtl/rlb_clock_gate.sv rtl/rlb_interval.sv
UNIT_BENCHES := tb_sync_cells tb_ecc tb_store_port tb_apb_regs tb_bist tb_drain_stop tb_held_rollback

# Each bench stops itself at its limit in simulated cycles (unit_limit.sv)
# with a FAIL line that names it and the limit. UNIT_SECONDS bounds the
# wall-clock time as well, for a bench that hangs without time passing.
# A bench's verdict is its "N passed, M failed" line, else its first FAIL
# line.
UNIT_LIMIT   := tests/unit/unit_limit.sv
UNIT_SECONDS ?= 300
unit_run      = timeout $(UNIT_SECONDS) $(PIN) $(SIM_CMD) $(UNIT_LIMIT) $(1) --top $(2) $(ID_ARG) > $(3) 2>&1; rc=$$?; \
	  [ $$rc -eq 124 ] && echo "FAIL $(2): no end within $(UNIT_SECONDS) s of wall-clock time" >> $(3); \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(3) | tail -1); \
	  [ -n "$$result" ] || result=$$(grep -m1 '^FAIL ' $(3))

unit:
	@mkdir -p $(UNIT_DIR)
	@$(foreach unit,$(UNIT_BENCHES),files_$(unit)="$(unit_files_$(unit))";) \
	status=0; for unit in $(UNIT_BENCHES); do \
	  eval files=\$$files_$$unit; \
	  $(call unit_run,$$files tests/unit/$$unit.sv,$$unit,$(UNIT_DIR)/$$unit.log); \
	  if [ $$rc -eq 0 ] && echo "$$result" | grep -q ' 0 failed$$'; then echo "pass  $$unit: $$result"; \
	  else echo "FAIL  $$unit: $${result:-no result line}"; status=1; fi; \
	done; exit $$status

# Bad cases of the unit testbenches, each a sed script in tests/cases on
# one RTL file or on the bench itself, whose "# file:" and "# bench:"
# lines name the file and the bench. The bench must fail on every case,
# and where the case has an "# expect:" line, with a line of its log that
# matches it.
UNIT_CASES := $(sort $(wildcard tests/cases/unit_*.sed))

.PHONY: unit-cases

unit-cases:
	@test -n "$(UNIT_CASES)" || { echo "FAIL unit-cases: no case in tests/cases"; exit 1; }
	@$(foreach unit,$(UNIT_BENCHES),files_$(unit)="$(unit_files_$(unit))";) \
	status=0; for case in $(UNIT_CASES); do \
	  name=$$(basename $$case .sed); dir=$(UNIT_DIR)/$$name; match=; rm -rf $$dir; mkdir -p $$dir; \
	  file=$$(sed -n 's/^# file: //p' $$case); unit=$$(sed -n 's/^# bench: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$file" -a -n "$$unit" || { echo "FAIL $$case has no '# file:' or '# bench:' line"; status=1; continue; }; \
	  sed -f $$case $$file > $$dir/$$(basename $$file); \
	  cmp -s $$file $$dir/$$(basename $$file) && { echo "FAIL $$case changes nothing"; status=1; continue; }; \
	  eval files=\$$files_$$unit; \
	  files=$$(echo " $$files tests/unit/$$unit.sv " | sed "s# $$file # $$dir/$$(basename $$file) #"); \
	  $(call unit_run,$$files,$$unit,$$dir/$$unit.log); \
	  if [ $$rc -eq 0 ] || echo "$$result" | grep -q ' 0 failed$$'; then \
	    echo "FAIL     $$name passes $$unit: $${result:-no result line}"; status=1; \
	  elif [ -n "$$expect" ] && ! match=$$(grep -m1 -E -- "$$expect" $$dir/$$unit.log); then \
	    echo "FAIL     $$name fails $$unit, but no line matches '$$expect': $${result:-no result line}"; status=1; \
	  else echo "killed   $$name by $$unit: $${match:-$$result}"; fi; \
	done; exit $$status

# ----------------------------------------------------------------------
# Gate-level checks
# ----------------------------------------------------------------------
# Scan shift through every chain, no unknown control output after reset,
# memory BIST, and CTRL requests refused after a fatal drain stop, on the
# latest stage's netlist. Each bad case in
# tests/cases must make its check fail.
GATE_DIR      := build/gate
GATE_CHECKS   := scan_shift reset_state memory_bist fatal_refusal
latest_stage   = $(shell ls -d $(addprefix $(BUILD)/[0-9]*_*/,$(1)) 2>/dev/null | sort -t/ -k3 -n | tail -1)
GATE_STAGE    := $(patsubst %/,%,$(dir $(call latest_stage,$(DESIGN).odb $(DESIGN).v)))
GATE_NETLIST  ?= $(or $(wildcard $(GATE_STAGE)/$(DESIGN).v),$(GATE_DIR)/$(notdir $(GATE_STAGE))/$(DESIGN).v)
GATE_CHAINS   ?= $(call latest_stage,$(DESIGN)_scan_chains.txt)
GATE_RUN       = GATE_NETLIST=$(GATE_NETLIST) GATE_CHAINS=$(GATE_CHAINS) GATE_DIR=$(GATE_DIR) GATE_ID=$(EXPECTED_ID) \
                 $(PIN) scripts/gate_check.sh

.PHONY: bench unit gate-checks gate-cases ci $(addprefix gate-,$(GATE_CHECKS))

$(GATE_DIR)/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE_IN=$< NETLIST_OUT=$@ $(PIN) $(LAYOUT_CMD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(addprefix gate-,$(GATE_CHECKS)): gate-%: $(GATE_NETLIST)
	$(GATE_RUN) $*

gate-checks: $(GATE_NETLIST)
	@status=0; for check in $(GATE_CHECKS); do $(GATE_RUN) $$check || status=1; done; exit $$status

gate-cases: $(GATE_NETLIST)
	@for check in $(GATE_CHECKS); do cases=$$(ls tests/cases/$${check}_* 2>/dev/null); \
	  test -n "$$cases" || { echo "FAIL $$check has no bad case"; exit 1; }; \
	  for case in $$cases; do out=$(GATE_DIR)/$$(basename $$case).out; \
	    $(GATE_RUN) $$check $$case > $$out 2>&1; status=$$?; tail -1 $$out; test $$status -eq 0 || exit 1; done; done

# ----------------------------------------------------------------------
# Timed gate-level runs
# ----------------------------------------------------------------------
# The released netlist with the delays of its layout. The SDF of each
# corner is written from the released database with that corner's
# Liberty and sign-off's parasitics, then every run of GATE_TIMED_RUNS
# goes at every corner, GATE_TIMED_JOBS side by side. A run fails on an
# SDF that does not annotate whole, on its bench, on a timing-check
# violation or an unknown output without cause, and on a port trace that
# differs from the RTL's (scan shift has none). The report of every run
# is gathered in gate_timed_report.txt. Each bad case in tests/cases must
# make its run fail with the FAIL line that its "# expect:" line names.
include tools/gate_timed.mk

GATE_TIMED_DIR        ?= build/gate_timed
GATE_TIMED_STAGE      ?= $(RELEASED)
GATE_TIMED_NETLIST    ?= $(GATE_TIMED_STAGE)/$(DESIGN).v
# Named, not searched for: make signoff exports it before the stage exists
GATE_TIMED_CHAINS     ?= $(GATE_TIMED_STAGE)/$(DESIGN)_scan_chains.txt
GATE_TIMED_CORNERS    ?= slow fast
GATE_TIMED_RUNS       ?= scan_shift reset_state memory_bist reset_clk reset_apb rollback_ready bist_lookup workload
GATE_TIMED_CASES      := $(sort $(wildcard tests/cases/gate_timed_*.sh))
GATE_TIMED_TB_FILES   ?= $(filter-out tb/sg13g2_cells.sv,$(shell cat tb/rlb_tb.f))
GATE_TIMED_RTL_FILES  ?= $(RTL_FILES) $(SIM_MACROS) tb/sg13g2_cells.sv
GATE_TIMED_REPORT     := $(GATE_TIMED_DIR)/gate_timed_report.txt

# The workload runs whole at 0, else it ends at the clk cycle given. Its
# trace must match the RTL's over at least GATE_TIMED_MIN_CYCLES cycles.
GATE_TIMED_WINDOW     ?= 0
GATE_TIMED_MIN_CYCLES ?= 20000

# The expected ID, which the netlist under test must read. Set
# GATE_TIMED_ID to check a netlist of another release.
GATE_TIMED_ID         ?= $(EXPECTED_ID)

# First stages of the clock-crossing synchronizers and both stages of
# the reset synchronizers, whose inputs change at any time
GATE_TIMED_SYNC       := u_regs.u_req_sync.stage1 u_apb.u_ack_sync.stage1 u_reset_sync.stage1 u_reset_sync.stage2 \
                         u_apb.u_reset_sync.stage1 u_apb.u_reset_sync.stage2

GATE_TIMED_LIBS_slow   = $(call corner_libs,slow)
GATE_TIMED_LIBS_fast   = $(call corner_libs,fast)
GATE_TIMED_SPEF_slow   = $(call corner_spef,slow)
GATE_TIMED_SPEF_fast   = $(call corner_spef,fast)
GATE_TIMED_PATHS_CMD   = env STAGE_IN=$(GATE_TIMED_STAGE)/$(DESIGN).odb SDC_FILE=$(SDC_FUNC) $(PIN) $(LAYOUT_CMD) \
                         scripts/write_sdf.tcl

export GATE_TIMED_DIR GATE_TIMED_NETLIST GATE_TIMED_CHAINS GATE_TIMED_WINDOW GATE_TIMED_MIN_CYCLES GATE_TIMED_ID
export GATE_TIMED_SYNC GATE_TIMED_TB_FILES GATE_TIMED_RTL_FILES GATE_TIMED_PATHS_CMD
export GATE_TIMED_LIBS_slow GATE_TIMED_LIBS_fast GATE_TIMED_SPEF_slow GATE_TIMED_SPEF_fast

.PHONY: gate-timed gate-timed-sdf gate-timed-cases

gate-timed-sdf:
	@for corner in $(GATE_TIMED_CORNERS); do \
	  dir=$(GATE_TIMED_DIR)/$$corner; rm -rf $$dir; mkdir -p $$dir; \
	  case $$corner in \
	    slow) libs="$(GATE_TIMED_LIBS_slow)"; spef=$(GATE_TIMED_SPEF_slow);; \
	    fast) libs="$(GATE_TIMED_LIBS_fast)"; spef=$(GATE_TIMED_SPEF_fast);; \
	    *)    echo "FAIL gate-timed: no corner $$corner"; exit 1;; \
	  esac; \
	  for file in $(GATE_TIMED_STAGE)/$(DESIGN).odb $(GATE_TIMED_NETLIST) $$spef; do \
	    test -s $$file || { echo "FAIL gate-timed: no $$file"; exit 1; }; done; \
	  start=$$(date +%s); \
	  CORNER_LIB_FILES="$$libs" CORNER_SPEF=$$spef STAGE_IN=$(GATE_TIMED_STAGE)/$(DESIGN).odb SDC_FILE=$(SDC_FUNC) \
	    SDF_FILE=$$dir/$(DESIGN).sdf ARRIVAL_FILE=$$dir/arrival.txt $(PIN) $(LAYOUT_CMD) scripts/write_sdf.tcl \
	    > $$dir/write_sdf.log 2>&1 || { tail -20 $$dir/write_sdf.log; echo "FAIL gate-timed: no SDF at $$corner"; exit 1; }; \
	  echo "sdf $$corner: $$dir/$(DESIGN).sdf in $$(( $$(date +%s) - start )) s, clocks at $$(tr '\n' ' ' < $$dir/arrival.txt)"; \
	done

gate-timed: gate-timed-sdf
	@start=$$(date +%s); \
	for corner in $(GATE_TIMED_CORNERS); do for run in $(GATE_TIMED_RUNS); do echo $$corner $$run; done; done \
	  | xargs -P $(GATE_TIMED_JOBS) -L 1 sh -c '$(PIN) scripts/gate_timed.sh $$0 $$1 > $(GATE_TIMED_DIR)/$$0/$$1.out 2>&1; \
	      tail -1 $(GATE_TIMED_DIR)/$$0/$$1.out'; \
	status=0; printf '%-6s %-16s %8s %8s  %s\n' corner run cycles seconds result > $(GATE_TIMED_REPORT); \
	for corner in $(GATE_TIMED_CORNERS); do for run in $(GATE_TIMED_RUNS); do \
	  out=$(GATE_TIMED_DIR)/$$corner/$$run.out; report=$(GATE_TIMED_DIR)/$$corner/$$run/report.txt; \
	  tail -1 $$out | grep -q '^PASS' || status=1; \
	  cycles=$$(sed -n 's/^cycles *\([0-9]*\) clk cycles in \([0-9]*\) s$$/\1 \2/p' $$report 2>/dev/null); \
	  printf '%-6s %-16s %8s %8s  %s\n' $$corner $$run $${cycles:--  -} "$$(tail -1 $$out | cut -d' ' -f1)" \
	    >> $(GATE_TIMED_REPORT); \
	done; done; \
	for corner in $(GATE_TIMED_CORNERS); do for run in $(GATE_TIMED_RUNS); do \
	  out=$(GATE_TIMED_DIR)/$$corner/$$run.out; \
	  { echo; cat $(GATE_TIMED_DIR)/$$corner/$$run/report.txt 2>/dev/null || tail -1 $$out; } >> $(GATE_TIMED_REPORT); \
	done; done; \
	echo "gate-timed: $$(grep -c '^PASS gate_timed' $(GATE_TIMED_REPORT)) of $$(( $(words $(GATE_TIMED_CORNERS)) * $(words $(GATE_TIMED_RUNS)) ))" \
	  "runs passed in $$(( $$(date +%s) - start )) s, report $(GATE_TIMED_REPORT)"; \
	exit $$status

gate-timed-cases: gate-timed-sdf
	@test -n "$(GATE_TIMED_CASES)" || { echo "FAIL gate-timed-cases: no case in tests/cases"; exit 1; }
	@for case in $(GATE_TIMED_CASES); do \
	  corner=$$(sed -n 's/^# corner: //p' $$case); run=$$(sed -n 's/^# run: //p' $$case); \
	  test -n "$$corner" -a -n "$$run" || { echo "FAIL $$case has no '# corner:' or '# run:' line"; exit 1; }; \
	  out=$(GATE_TIMED_DIR)/$$(basename $$case .sh).out; \
	  $(PIN) scripts/gate_timed.sh $$corner $$run $$case > $$out 2>&1; status=$$?; tail -1 $$out; \
	  test $$status -eq 0 || exit 1; \
	done

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# Sign-off's function checks on the RTL, the unit testbenches, the flow
# through global placement with its checks, equivalence of its netlist
# with the RTL, sign-off's early checks on the stitched layout, and the
# floorplan check with its bad cases.
SIGNOFF       := signoff
SIGNOFF_CI    := build/signoff/ci
CI_FUNCTION   ?= lock,design,bench,coverage,mutants

ci:
	$(MAKE) id-check
	$(PIN) $(SIGNOFF) run signoff/rlb.toml --only $(CI_FUNCTION) --out $(SIGNOFF_CI)-function -j $(THREADS)
	$(MAKE) unit unit-cases id-cases
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(PIN) $(SIGNOFF) run signoff/rlb.toml --early $(BUILD)/8_scan_stitch/$(DESIGN).def --out $(SIGNOFF_CI)-early -j $(THREADS)
	$(MAKE) check-floorplan check-floorplan-cases

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# Views for the chip owner and the virus IR report, read from the
# finished stage. The stage folders are only read here, never made, so
# the views are built once the layout is finished. HANDOFF_STAGE may
# name another folder that holds rlb.odb, rlb.v and rlb.gds.
include tools/power_sim.mk

.PHONY: ir-report ir-report-cases ir-regrid handoff

HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_WORK   := build/handoff
HANDOFF_STAGE  ?= $(RELEASED)
TYP_LIB_FILES  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach macro,$(MACRO_NAMES),$(call platform_view,lib,$(macro)_typ_1p20V_25C.lib))
export TYP_LIB_FILES

# Virus activity: the workload run of the testbench on the netlist. The
# bench's own clock gate model gives way to the kit's cell.
VIRUS_DIR      := $(HANDOFF_WORK)/virus
VIRUS_VCD      := $(VIRUS_DIR)/$(DESIGN).vcd
VIRUS_TB_FILES := $(filter-out tb/sg13g2_cells.sv,$(shell cat tb/rlb_tb.f))
VIRUS_ARGS     := +test=workload $(ID_ARG) +period_ns=8.333
VIRUS_SCOPE    := rlb_tb/dut

# The dump is redone when the netlist, the bench or the simulator's
# command changes, whatever their dates
$(VIRUS_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(HANDOFF_STAGE)/$(DESIGN).v $(VIRUS_TB_FILES) tools/power_sim.mk; \
	   echo '$(call power_sim_run,files.f,rlb_tb,$(VIRUS_ARGS),$(notdir $(VIRUS_VCD)))' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi

$(VIRUS_VCD): $(VIRUS_DIR)/inputs.md5
	@rm -f $@
	@realpath $(VIRUS_TB_FILES) $(HANDOFF_STAGE)/$(DESIGN).v $(CELL_MODELS) $(MACRO_MODELS) > $(@D)/files.f
	cd $(@D) && $(PIN) $(call power_sim_run,files.f,rlb_tb,$(VIRUS_ARGS),$(notdir $@)) > sim.log 2>&1; \
	  status=$$?; tail -3 sim.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 sim.log)" != "BENCH PASS" ]; then \
	    echo "FAIL virus run, see $(@D)/sim.log"; rm -f $(notdir $@); exit 1; fi

# Traffic figures of the virus, read from the ports and macro pins in
# its dump
VIRUS_TABLE    := $(VIRUS_DIR)/virus.txt

$(VIRUS_TABLE): $(VIRUS_VCD) scripts/ir_virus.py
	$(PIN) $(PYTHON_EXE) scripts/ir_virus.py --vcd $(VIRUS_VCD) --scope $(VIRUS_SCOPE) --table $@ \
	  > $(@D)/virus.log 2>&1 || { tail -5 $(@D)/virus.log; rm -f $@; exit 1; }

# Virus power of every instance at each signed-off corner. It is redone
# when the layout, the dump or the script changes, whatever their dates.
IR_CORNERS     := slow typ fast
POWER_DIR      := $(HANDOFF_WORK)/power
LIB_FILES_slow  = $(SLOW_LIB_FILES)
LIB_FILES_typ   = $(TYP_LIB_FILES)
LIB_FILES_fast  = $(FAST_LIB_FILES)
export LIB_FILES_slow LIB_FILES_typ LIB_FILES_fast

$(POWER_DIR)/inputs.md5: $(VIRUS_DIR)/inputs.md5 FORCE
	@mkdir -p $(@D)
	@{ md5sum $(HANDOFF_STAGE)/$(DESIGN).def $(VIRUS_DIR)/inputs.md5 scripts/ir_power.tcl tools/power_sim.mk; \
	   echo '$(IR_CORNERS) $(POWER_CMD)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi

$(POWER_DIR)/power_summary.tcl: $(POWER_DIR)/inputs.md5 $(VIRUS_VCD)
	@rm -f $(@D)/power_*.tcl
	IR_DIR=$(@D) IR_CORNERS="$(IR_CORNERS)" DEF_FILE=$(HANDOFF_STAGE)/$(DESIGN).def ACTIVITY=$(VIRUS_VCD) \
	  ACTIVITY_SCOPE=$(VIRUS_SCOPE) SDC_FILES="$(SDC_FUNC) constraints/rlb_common.sdc" $(PIN) $(POWER_CMD) scripts/ir_power.tcl \
	  > $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; rm -f $@; exit 1; }

# The report, then a picture of each rail's map
IR_DIR   := $(HANDOFF_DIR)/ir
IR_CASES := $(sort $(wildcard tests/cases/ir_report_*.tcl))
IR_INPUTS = $(POWER_DIR)/power_summary.tcl $(VIRUS_TABLE)
IR_RUN    = POWER_DIR=$(POWER_DIR) IR_CORNERS="$(IR_CORNERS)" VIRUS_TABLE=$(VIRUS_TABLE) \
            LIMITS_FILE=signoff/$(DESIGN).limits.toml $(PIN) $(LAYOUT_CMD) scripts/ir_report.tcl
ir_pictures = for rail in VDD VSS; do \
	    $(PYTHON_EXE) scripts/ir_map.py --map $(1)/map_$$rail.csv --image $(1)/ir_$$rail.png || status=1; \
	  done

ir-report: $(IR_INPUTS)
	@rm -rf $(IR_DIR)
	@mkdir -p $(IR_DIR)
	@STAGE_IN=$(HANDOFF_STAGE)/$(DESIGN).odb IR_DIR=$(IR_DIR) $(IR_RUN) > $(IR_DIR)/ir_report.log 2>&1; status=$$?; \
	  $(call ir_pictures,$(IR_DIR)); \
	  grep -E "^(PASS|FAIL|WARN)" $(IR_DIR)/ir_report.log || { echo "FAIL ir: no verdict, see $(IR_DIR)/ir_report.log"; status=1; }; \
	  exit $$status

# Each damaged input must make the report fail with the FAIL line that
# its "# expect:" line names
ir-report-cases: $(IR_INPUTS)
	@test -n "$(IR_CASES)" || { echo "FAIL ir-report-cases: no case in tests/cases"; exit 1; }
	@for case in $(IR_CASES); do \
	  dir=$(HANDOFF_WORK)/cases/$$(basename $$case .tcl); rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  if STAGE_IN=$(HANDOFF_STAGE)/$(DESIGN).odb IR_DIR=$$dir CASE=$$case $(IR_RUN) > $$dir/ir_report.log 2>&1; then \
	    echo "FAIL $$case: the report passed a damaged input"; exit 1; fi; \
	  match=$$(grep '^FAIL' $$dir/ir_report.log | grep -m1 -E -- "$$expect") \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect', see $$dir/ir_report.log"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# Workload power of the layout at the typical corner, by unit, kind,
# clock gate and net, with the macro pins' energy per access counted in
# the dump. A case script writes a damaged dump, DEF or list of libraries
# (lib_files) into its folder, which then stands in for the real one.
.PHONY: power-breakdown power-breakdown-cases

BREAKDOWN_DIR   := $(HANDOFF_WORK)/power_breakdown
BREAKDOWN_CASES := $(sort $(wildcard tests/cases/power_breakdown_*.sh))
MACRO_PINS      := $(BREAKDOWN_DIR)/macro_pins.tcl
macro_pins_run   = $(PIN) $(PYTHON_EXE) scripts/power_breakdown.py --vcd $(1) --scope $(VIRUS_SCOPE) \
	    $(foreach lib,$(TYP_LIB_FILES),$(if $(findstring /RM_,$(lib)),--lib $(lib))) --out $(2)
breakdown_run    = BREAKDOWN_DIR=$(1) DEF_FILE=$(3) ACTIVITY=$(2) ACTIVITY_SCOPE=$(VIRUS_SCOPE) SDC_FILE=$(SDC_FUNC) \
	    MACRO_PINS=$(4) $(PIN) $(VIEWER_CMD) scripts/power_breakdown.tcl

$(MACRO_PINS): $(VIRUS_VCD) scripts/power_breakdown.py
	@mkdir -p $(@D)
	$(call macro_pins_run,$(VIRUS_VCD),$@) > $(@D)/macro_pins.log 2>&1 || { cat $(@D)/macro_pins.log; rm -f $@; exit 1; }

power-breakdown: $(MACRO_PINS)
	@rm -rf $(BREAKDOWN_DIR)/report
	@mkdir -p $(BREAKDOWN_DIR)/report
	@$(call breakdown_run,$(BREAKDOWN_DIR)/report,$(VIRUS_VCD),$(HANDOFF_STAGE)/$(DESIGN).def,$(MACRO_PINS)) \
	  > $(BREAKDOWN_DIR)/report/power_breakdown.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(BREAKDOWN_DIR)/report/power_breakdown.log \
	    || { echo "FAIL power_breakdown: no verdict, see $(BREAKDOWN_DIR)/report/power_breakdown.log"; status=1; }; \
	  exit $$status

# Each damaged input must make the breakdown fail with the FAIL line that
# its "# expect:" line names. A case's own dump has its macro pins counted
# again.
power-breakdown-cases: $(MACRO_PINS)
	@test -n "$(BREAKDOWN_CASES)" || { echo "FAIL power-breakdown-cases: no case in tests/cases"; exit 1; }
	@for case in $(BREAKDOWN_CASES); do \
	  dir=$(HANDOFF_WORK)/cases/$$(basename $$case .sh); rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  sh $$case $$dir $(VIRUS_VCD) $(HANDOFF_STAGE)/$(DESIGN).def || { echo "FAIL $$case made no input"; exit 1; }; \
	  vcd=$(VIRUS_VCD); pins=$(MACRO_PINS); \
	  if [ -f $$dir/$(DESIGN).vcd ]; then vcd=$$dir/$(DESIGN).vcd; pins=$$dir/macro_pins.tcl; fi; \
	  def=$(HANDOFF_STAGE)/$(DESIGN).def; test -f $$dir/$(DESIGN).def && def=$$dir/$(DESIGN).def; \
	  libs="$(TYP_LIB_FILES)"; test -f $$dir/lib_files && libs=$$(cat $$dir/lib_files); \
	  if { test $$pins = $(MACRO_PINS) || $(call macro_pins_run,$$vcd,$$pins); } > $$dir/power_breakdown.log 2>&1 \
	     && TYP_LIB_FILES="$$libs" $(call breakdown_run,$$dir,$$vcd,$$def,$$pins) >> $$dir/power_breakdown.log 2>&1; then \
	    echo "FAIL $$case: the breakdown passed a damaged input"; exit 1; fi; \
	  match=$$(grep '^FAIL' $$dir/power_breakdown.log | grep -m1 -E -- "$$expect") \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect', see $$dir/power_breakdown.log"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# A quick look at a change of flow/grid.tcl: the supply wiring of a copy
# of the finished database is built again, and the report runs on it with
# the instance powers of the finished layout. The signal routes are left
# as they were, so the copy is never routed on.
REGRID_DIR := $(HANDOFF_WORK)/regrid

ir-regrid: $(IR_INPUTS)
	@rm -rf $(REGRID_DIR)
	@mkdir -p $(REGRID_DIR)/ir
	STAGE_IN=$(HANDOFF_STAGE)/$(DESIGN).odb STAGE_OUT=$(REGRID_DIR)/stripped.odb $(PIN) $(LAYOUT_CMD) \
	  scripts/ir_strip_grid.tcl > $(REGRID_DIR)/strip.log 2>&1 || { tail -20 $(REGRID_DIR)/strip.log; exit 1; }
	STAGE_IN=$(REGRID_DIR)/stripped.odb STAGE_DIR=$(REGRID_DIR) SDC_FILE=$(SDC_FUNC) $(PIN) $(LAYOUT_CMD) \
	  flow/grid.tcl > $(REGRID_DIR)/grid.log 2>&1 || { tail -20 $(REGRID_DIR)/grid.log; exit 1; }
	@rm -f $(REGRID_DIR)/stripped.odb
	@STAGE_IN=$(REGRID_DIR)/$(DESIGN).odb IR_DIR=$(REGRID_DIR)/ir $(IR_RUN) > $(REGRID_DIR)/ir/ir_report.log 2>&1; status=$$?; \
	  $(call ir_pictures,$(REGRID_DIR)/ir); \
	  grep -E "^(PASS|FAIL|WARN)" $(REGRID_DIR)/ir/ir_report.log || { echo "FAIL ir: no verdict"; status=1; }; \
	  exit $$status

# Sign-off's parasitics of the finished layout, which sign-off reads from
# its own configuration, so HANDOFF_STAGE must hold that same layout.
# They are extracted again whenever the finished DEF changes.
HANDOFF_CHAINS     = $(call latest_stage,$(DESIGN)_scan_chains.txt)
HANDOFF_CORNERS   := slow fast
HANDOFF_PARASITICS := build/so_parasitics
HANDOFF_RUN        = STAGE_IN=$(HANDOFF_STAGE)/$(DESIGN).odb HANDOFF_DIR=$(HANDOFF_DIR) $(PIN) $(LAYOUT_CMD)
MODEL_SDC_DIR     := $(HANDOFF_WORK)/model_sdc
corner_spef        = $(HANDOFF_PARASITICS)/parasitics/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef
corner_libs        = $(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))
export MODEL_SDC_DIR

.PHONY: handoff-views handoff-update abstract-placement abstract-placement-cases liberty-check liberty-check-cases

# Views: abstract, pin order and scan chains in one session, the spare
# list in another, a timing model at each corner in a session of its
# own, and the copies
handoff-views:
	@for file in $(HANDOFF_STAGE)/$(DESIGN).odb $(HANDOFF_STAGE)/$(DESIGN).v $(HANDOFF_STAGE)/$(DESIGN).gds \
	             $(HANDOFF_STAGE)/$(DESIGN).def $(HANDOFF_CHAINS); do \
	  test -s $$file || { echo "FAIL handoff: no $$file"; exit 1; }; done
	@cmp -s $(HANDOFF_STAGE)/$(DESIGN).def $(RELEASED)/$(DESIGN).def \
	  || { echo "FAIL handoff: sign-off's parasitics come from $(RELEASED), not $(HANDOFF_STAGE)"; exit 1; }
	@md5sum $(RELEASED)/$(DESIGN).def > $(HANDOFF_PARASITICS).md5.new
	@if ! cmp -s $(HANDOFF_PARASITICS).md5.new $(HANDOFF_PARASITICS).md5 || [ ! -s $(call corner_spef,slow) ]; then \
	  echo "sign-off's parasitics"; rm -f $(HANDOFF_PARASITICS).md5; \
	  $(PIN) $(SIGNOFF) run signoff/$(DESIGN).toml --only parasitics --out $(HANDOFF_PARASITICS) -j $(THREADS) \
	    > $(HANDOFF_PARASITICS).log 2>&1 || { tail -20 $(HANDOFF_PARASITICS).log; exit 1; }; fi
	@mv -f $(HANDOFF_PARASITICS).md5.new $(HANDOFF_PARASITICS).md5
	@rm -rf $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/timing_*.log $(MODEL_SDC_DIR)
	@mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/lib $(MODEL_SDC_DIR)
	SCAN_CHAINS=$(HANDOFF_CHAINS) $(HANDOFF_RUN) scripts/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }
	$(HANDOFF_RUN) scripts/handoff_spares.tcl > $(HANDOFF_DIR)/spares.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/spares.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(call corner_libs,slow)"; spef=$(call corner_spef,slow);; \
	    fast) libs="$(call corner_libs,fast)"; spef=$(call corner_spef,fast);; \
	  esac; \
	  echo "timing model $$corner"; \
	  CORNER=$$corner CORNER_LIB_FILES="$$libs" CORNER_SPEF=$$spef MODEL_FILE=$(HANDOFF_DIR)/lib/$(DESIGN)_$$corner.lib \
	    $(HANDOFF_RUN) scripts/handoff_timing.tcl > $(HANDOFF_DIR)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/timing_$$corner.log; exit 1; }; \
	  cp $$spef $(HANDOFF_DIR)/spef/$(DESIGN)_$$corner.spef; \
	done
	cp $(HANDOFF_STAGE)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_STAGE)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(SDC_FILES) $(HANDOFF_DIR)/constraints/
	$(PIN) $(MASK_DIFF) --base $(FROZEN_STAGE)/$(DESIGN).gds --new $(HANDOFF_STAGE)/$(DESIGN).gds \
	  --out $(HANDOFF_DIR)/$(DESIGN)_mask_changes.txt > $(HANDOFF_DIR)/mask_diff.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/mask_diff.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/mask_diff.log

# Masks that differ between release 3.1's GDS and the released one, from
# a comparison of every layer. Each case damages a copy of the released
# GDS and must make the comparison fail.
CHANGE_LAYERS    = $(shell echo 'source flow/settings.tcl; puts [join $$change_layers ,]' | tclsh)
MASK_DIFF        = $(PYTHON_EXE) scripts/mask_diff.py --top $(DESIGN) --map $(STREAM_MAP) --allow $(CHANGE_LAYERS) \
                   --threads $(THREADS)
MASK_CASES      := $(sort $(wildcard tests/cases/mask_diff_*.py))

.PHONY: mask-diff-cases

mask-diff-cases: $(RELEASED)/$(DESIGN).gds
	@test -n "$(MASK_CASES)" || { echo "FAIL mask-diff-cases: no case in tests/cases"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/cases
	@for case in $(MASK_CASES); do \
	  copy=$(HANDOFF_WORK)/cases/$$(basename $$case .py).gds; log=$${copy%.gds}.log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  $(PYTHON_EXE) $$case --in $(RELEASED)/$(DESIGN).gds --out $$copy || exit 1; \
	  if $(PIN) $(MASK_DIFF) --base $(FROZEN_STAGE)/$(DESIGN).gds --new $$copy --out $${copy%.gds}.txt > $$log 2>&1; then \
	    echo "FAIL $$case: the comparison passed a damaged layout"; exit 1; fi; \
	  match=$$(grep '^FAIL' $$log | grep -m1 -E -- "$$expect") \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect', see $$log"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# The views, the IR report, the read-back of every view and the checks
# of the abstract and the timing models. Each part runs even if one
# before it fails.
handoff: handoff-views
	@status=0; $(MAKE) --no-print-directory ir-report || status=1; \
	  CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_RUN) scripts/handoff_check.tcl > $(HANDOFF_DIR)/check.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(HANDOFF_DIR)/check.log || { echo "FAIL handoff: the read-back did not run"; status=1; }; \
	  cmp -s $(HANDOFF_STAGE)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).gds || { echo "FAIL handoff: GDS copy"; status=1; }; \
	  for check in abstract-placement abstract-placement-cases liberty-check liberty-check-cases; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

# Small views committed under handoff/, which sign-off compares with the
# built ones ([[rebuilt]] in signoff/rlb.toml)
HANDOFF_VIEWS := $(DESIGN).lef lib/$(DESIGN)_slow.lib lib/$(DESIGN)_fast.lib $(DESIGN)_scan_chains.txt \
                 $(DESIGN)_pin_order.txt $(DESIGN)_spares.txt $(DESIGN)_mask_changes.txt

handoff-update:
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "FAIL handoff-update: no $(HANDOFF_DIR)/$$view"; exit 1; }; done
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) handoff/

# ----------------------------------------------------------------------
# Abstract under the chip's grid
# ----------------------------------------------------------------------
# The abstract placed under the chip's TopMetal2 straps at every allowed
# offset, then each damaged copy in tests/cases, on which it must fail.
# The grid comes from the settings, the taps from the abstract.
CHIP_GRID           = $(shell echo 'source flow/settings.tcl; puts "--strap-width $$chip_strap_width \
                        --strap-pitch $$chip_strap_pitch --vss-offset $$chip_vss_offset"' | tclsh)
PLACEMENT_CASES    := $(sort $(wildcard tests/cases/abstract_placement_*.awk))
ABSTRACT_PLACEMENT  = $(PYTHON_EXE) scripts/abstract_placement.py --tech-lef $(TECH_LEF) $(CHIP_GRID)

abstract-placement:
	@$(ABSTRACT_PLACEMENT) --lef $(HANDOFF_DIR)/$(DESIGN).lef

abstract-placement-cases:
	@test -n "$(PLACEMENT_CASES)" || { echo "FAIL abstract-placement-cases: no case in tests/cases"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/cases
	@for case in $(PLACEMENT_CASES); do \
	  copy=$(HANDOFF_WORK)/cases/$$(basename $$case .awk).lef; log=$${copy%.lef}.log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  awk -f $$case $(HANDOFF_DIR)/$(DESIGN).lef > $$copy || exit 1; \
	  cmp -s $$copy $(HANDOFF_DIR)/$(DESIGN).lef && { echo "FAIL $$case changed nothing"; exit 1; }; \
	  if $(ABSTRACT_PLACEMENT) --lef $$copy > $$log 2>&1; then \
	    echo "FAIL $$case: the check passed a damaged abstract"; exit 1; fi; \
	  match=$$(grep '^FAIL' $$log | grep -m1 -E -- "$$expect") \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect', see $$log"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# ----------------------------------------------------------------------
# Timing models against the block
# ----------------------------------------------------------------------
# Each corner's port timing of the routed block with sign-off's
# parasitics and the models' own SDC, against that corner's model. The
# cases damage the slow model.
LIBERTY_DIR   := $(HANDOFF_WORK)/liberty
LIBERTY_CASES := $(sort $(wildcard tests/cases/liberty_check_*.awk))
LIBERTY_CHECK  = $(PYTHON_EXE) scripts/liberty_check.py

$(LIBERTY_DIR)/ports_%.txt: $(HANDOFF_DIR)/lib/$(DESIGN)_%.lib scripts/liberty_ports.tcl
	@mkdir -p $(@D)
	FIGURES_FILE=$@ CORNER_LIB_FILES="$(call corner_libs,$*)" CORNER_SPEF=$(call corner_spef,$*) \
	  STAGE_IN=$(HANDOFF_STAGE)/$(DESIGN).odb $(PIN) $(LAYOUT_CMD) scripts/liberty_ports.tcl > $(@D)/ports_$*.log 2>&1 \
	  || { tail -20 $(@D)/ports_$*.log; exit 1; }

liberty-check: $(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_DIR)/ports_$(corner).txt)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(LIBERTY_CHECK) --model $(HANDOFF_DIR)/lib/$(DESIGN)_$$corner.lib --figures $(LIBERTY_DIR)/ports_$$corner.txt \
	    --corner $$corner || status=1; done; exit $$status

liberty-check-cases: $(LIBERTY_DIR)/ports_slow.txt
	@test -n "$(LIBERTY_CASES)" || { echo "FAIL liberty-check-cases: no case in tests/cases"; exit 1; }
	@for case in $(LIBERTY_CASES); do \
	  copy=$(LIBERTY_DIR)/$$(basename $$case .awk).lib; log=$${copy%.lib}.log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  awk -f $$case $(HANDOFF_DIR)/lib/$(DESIGN)_slow.lib > $$copy || exit 1; \
	  cmp -s $$copy $(HANDOFF_DIR)/lib/$(DESIGN)_slow.lib && { echo "FAIL $$case changed nothing"; exit 1; }; \
	  if $(LIBERTY_CHECK) --model $$copy --figures $(LIBERTY_DIR)/ports_slow.txt --corner slow > $$log 2>&1; then \
	    echo "FAIL $$case: the check passed a damaged model"; exit 1; fi; \
	  match=$$(grep '^FAIL' $$log | grep -m1 -E -- "$$expect") \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect', see $$log"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# ----------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------
-include model/model.mk

# ----------------------------------------------------------------------
# Base layers of a metal-only release
# ----------------------------------------------------------------------
# The finished layout of the release named in flow/base_layers.txt, built
# from its commit's files alone in a folder of its own, at its thread
# count, and checked against the digests written there. A change on the
# lower metals starts from its database.
BASE_FILE     := flow/base_layers.txt
base_field     = $(shell sed -n 's/^$(1)  *//p' $(BASE_FILE))
BASE_COMMIT   := $(call base_field,commit)
BASE_THREADS  := $(call base_field,threads)
BASE_STAGE    := $(BASE_DIR)/src/$(BUILD)/$(call base_field,stage)
LAYOUT_DIGEST := $(PYTHON_EXE) scripts/layout_digest.py
DIGEST_CASES  := $(sort $(wildcard tests/cases/layout_digest_*.sh))

.PHONY: base

$(BASE_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(BASE_FILE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi

$(BASE_DIR)/base.ok: $(BASE_DIR)/inputs.md5
	@rm -rf $(BASE_DIR)/src $@
	@mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(BASE_DIR)/src gds THREADS=$(BASE_THREADS) > $(BASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/build.log; exit 1; }
	$(LAYOUT_DIGEST) --def $(BASE_STAGE)/$(DESIGN).def --gds $(BASE_STAGE)/$(DESIGN).gds --expect $(BASE_FILE)
	@touch $@

base: $(BASE_DIR)/base.ok

# Release 1.3 the same way, from its commit's own make release-layout,
# which builds its base from the repository's history
PREVIOUS_FILE    := flow/release_1_3.txt
PREVIOUS_DIR     := build/release_1_3
previous_field    = $(shell sed -n 's/^$(1)  *//p' $(PREVIOUS_FILE))
PREVIOUS_COMMIT  := $(call previous_field,commit)
PREVIOUS_THREADS := $(call previous_field,threads)
PREVIOUS_STAGE   := $(PREVIOUS_DIR)/src/$(BUILD)/$(call previous_field,stage)

.PHONY: release-1.2 release-1.3

$(PREVIOUS_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(PREVIOUS_FILE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi

$(PREVIOUS_DIR)/release.ok: $(PREVIOUS_DIR)/inputs.md5
	@rm -rf $(PREVIOUS_DIR)/src $@
	@mkdir -p $(PREVIOUS_DIR)/src
	git archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS_DIR)/src
	GIT_DIR=$$(git rev-parse --absolute-git-dir) env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  make -C $(PREVIOUS_DIR)/src release-layout THREADS=$(PREVIOUS_THREADS) > $(PREVIOUS_DIR)/build.log 2>&1 \
	  || { tail -20 $(PREVIOUS_DIR)/build.log; exit 1; }
	$(LAYOUT_DIGEST) --def $(PREVIOUS_STAGE)/$(DESIGN).def --gds $(PREVIOUS_STAGE)/$(DESIGN).gds --expect $(PREVIOUS_FILE)
	@touch $@

release-1.2: base

release-1.3: $(PREVIOUS_DIR)/release.ok

# Release 2.0 the same way, from its commit's own make release-layout
RELEASE_20_FILE    := flow/release_2_0.txt
RELEASE_20_DIR     := build/release_2_0
release_20_field    = $(shell sed -n 's/^$(1)  *//p' $(RELEASE_20_FILE))
RELEASE_20_COMMIT  := $(call release_20_field,commit)
RELEASE_20_THREADS := $(call release_20_field,threads)
RELEASE_20_STAGE   := $(RELEASE_20_DIR)/src/$(BUILD)/$(call release_20_field,stage)

.PHONY: release-2.0 release-3.0 release-3.1 digest-cases

$(RELEASE_20_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(RELEASE_20_FILE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi

$(RELEASE_20_DIR)/release.ok: $(RELEASE_20_DIR)/inputs.md5
	@rm -rf $(RELEASE_20_DIR)/src $@
	@mkdir -p $(RELEASE_20_DIR)/src
	git archive $(RELEASE_20_COMMIT) | tar -x -C $(RELEASE_20_DIR)/src
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  make -C $(RELEASE_20_DIR)/src release-layout THREADS=$(RELEASE_20_THREADS) > $(RELEASE_20_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_20_DIR)/build.log; exit 1; }
	$(LAYOUT_DIGEST) --def $(RELEASE_20_STAGE)/$(DESIGN).def --gds $(RELEASE_20_STAGE)/$(DESIGN).gds --expect $(RELEASE_20_FILE)
	@touch $@

release-2.0: $(RELEASE_20_DIR)/release.ok

# Release 3.0 the same way
RELEASE_30_FILE    := flow/release_3_0.txt
RELEASE_30_DIR     := build/release_3_0
release_30_field    = $(shell sed -n 's/^$(1)  *//p' $(RELEASE_30_FILE))
RELEASE_30_COMMIT  := $(call release_30_field,commit)
RELEASE_30_THREADS := $(call release_30_field,threads)
RELEASE_30_STAGE   := $(RELEASE_30_DIR)/src/$(BUILD)/$(call release_30_field,stage)

$(RELEASE_30_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(RELEASE_30_FILE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi

$(RELEASE_30_DIR)/release.ok: $(RELEASE_30_DIR)/inputs.md5
	@rm -rf $(RELEASE_30_DIR)/src $@
	@mkdir -p $(RELEASE_30_DIR)/src
	git archive $(RELEASE_30_COMMIT) | tar -x -C $(RELEASE_30_DIR)/src
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  make -C $(RELEASE_30_DIR)/src release-layout THREADS=$(RELEASE_30_THREADS) > $(RELEASE_30_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_30_DIR)/build.log; exit 1; }
	$(LAYOUT_DIGEST) --def $(RELEASE_30_STAGE)/$(DESIGN).def --gds $(RELEASE_30_STAGE)/$(DESIGN).gds --expect $(RELEASE_30_FILE)
	@touch $@

release-3.0: $(RELEASE_30_DIR)/release.ok

# Release 3.1 from its commit's own make release-layout, which builds 3.0
# from the repository's history inside its folder. Its finished layout is
# the base of the metal change and the start of the frozen check.
FROZEN_FILE    := flow/release_3_1.txt
frozen_field    = $(shell sed -n 's/^$(1)  *//p' $(FROZEN_FILE))
FROZEN_COMMIT  := $(call frozen_field,commit)
FROZEN_THREADS := $(call frozen_field,threads)
FROZEN_STAGE   := $(FROZEN_BUILD)/$(call frozen_field,stage)

$(FROZEN_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(FROZEN_FILE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi

$(FROZEN_DIR)/release.ok: $(FROZEN_DIR)/inputs.md5
	@rm -rf $(FROZEN_DIR)/src $@
	@mkdir -p $(FROZEN_DIR)/src
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_DIR)/src
	GIT_DIR=$$(git rev-parse --absolute-git-dir) env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  make -C $(FROZEN_DIR)/src release-layout THREADS=$(FROZEN_THREADS) > $(FROZEN_DIR)/build.log 2>&1 \
	  || { tail -20 $(FROZEN_DIR)/build.log; exit 1; }
	$(LAYOUT_DIGEST) --def $(FROZEN_STAGE)/$(DESIGN).def --gds $(FROZEN_STAGE)/$(DESIGN).gds --expect $(FROZEN_FILE)
	@touch $@

release-3.1: $(FROZEN_DIR)/release.ok

# Each case damages a copy of release 3.1's finished layout and must make
# the digest fail
digest-cases: $(FROZEN_DIR)/release.ok
	@test -n "$(DIGEST_CASES)" || { echo "FAIL digest-cases: no case in tests/cases"; exit 1; }
	@for case in $(DIGEST_CASES); do \
	  dir=$(FROZEN_DIR)/cases/$$(basename $$case .sh); rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  cp $(FROZEN_STAGE)/$(DESIGN).def $(FROZEN_STAGE)/$(DESIGN).gds $$dir/; \
	  sh $$case $$dir/$(DESIGN).def $$dir/$(DESIGN).gds || exit 1; \
	  if $(LAYOUT_DIGEST) --def $$dir/$(DESIGN).def --gds $$dir/$(DESIGN).gds --expect $(FROZEN_FILE) > $$dir/digest.log 2>&1; then \
	    echo "FAIL $$case: the digest passed a damaged layout"; exit 1; fi; \
	  match=$$(grep '^FAIL' $$dir/digest.log | grep -m1 -E -- "$$expect") \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect'"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------
clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Fast corner views
# ----------------------------------------------------------------------
# Stages from the clock tree on time both corners
FAST_LIB_CELLS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_LIB_MACROS := $(foreach macro,$(MACRO_NAMES),$(call platform_view,lib,$(macro)_fast_1p32V_m55C.lib))
FAST_LIB_FILES  := $(FAST_LIB_CELLS) $(FAST_LIB_MACROS)
RCX_RULES       := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export FAST_LIB_FILES RCX_RULES

# ----------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------
.PHONY: cts global_route detail_route eco finish gds route signoff congestion-map route-gate-cases density-map \
        spare-map

$(eval $(call layout_stage,11_cts,10_detail_place,cts,Placement|Clock tree,$(DESIGN).odb))
$(eval $(call layout_stage,12_global_route,11_cts,global_route,Clock tree|Global routing,$(DESIGN).odb))
$(eval $(call layout_stage,13_detail_route,12_global_route,detail_route,Clock tree|Detailed routing,$(DESIGN).odb))

# ----------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------
# Sign-off's parasitics of the routed stage at the slow and fast corners,
# then the ECO on them. The ECO's stamp takes the sum of the SPEFs without
# their date lines, so it is redone only when their content changes.
ROUTED         := $(BUILD)/13_detail_route
ECO_PARASITICS := $(BUILD)/eco_parasitics
ECO_SPEF_SLOW  := $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST  := $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
ECO_SPEF_SUM   := $(ECO_PARASITICS)/spef.md5
export ECO_SPEF_SLOW ECO_SPEF_FAST

$(ECO_SPEF_SUM): $(ROUTED)/$(DESIGN).odb
	$(PIN) $(SIGNOFF) run signoff/$(DESIGN).toml --only parasitics -D layout=$(notdir $(ROUTED)) \
	  --out $(ECO_PARASITICS) -j $(THREADS)
	grep -hv '^\*DATE' $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) | md5sum > $@

$(BUILD)/14_eco/inputs.md5: $(ECO_SPEF_SUM)

$(eval $(call layout_stage,14_eco,13_detail_route,eco,Placement|Clock tree|Global routing|Detailed routing,$(DESIGN).odb,$(ECO_SPEF_SUM)))
$(eval $(call layout_stage,15_finish,14_eco,finish,Finish,$(DESIGN).odb,flow/mode_timing.tcl))

FINISHED := $(BUILD)/15_finish

# ----------------------------------------------------------------------
# Cell density of a stage
# ----------------------------------------------------------------------
# make density-map STAGE=10_detail_place DENSITY_BOX="x1 y1 x2 y2" DENSITY_BIN=18
STAGE       ?= 10_detail_place
DENSITY_BIN ?= 18

density-map:
	@test -n "$(DENSITY_BOX)" || { echo "FAIL density-map: give DENSITY_BOX=\"x1 y1 x2 y2\" in um"; exit 1; }
	@STAGE_IN=$(BUILD)/$(STAGE)/$(DESIGN).odb DENSITY_BOX="$(DENSITY_BOX)" DENSITY_BIN=$(DENSITY_BIN) \
	  $(PIN) $(LAYOUT_CMD) scripts/density_map.tcl > $(BUILD)/$(STAGE)/density_map.log 2>&1 \
	  || { tail -5 $(BUILD)/$(STAGE)/density_map.log; exit 1; }
	@grep -E '^( *[0-9.]+ |cell density|cells counted)' $(BUILD)/$(STAGE)/density_map.log

# ----------------------------------------------------------------------
# Global-route gate on bad cases
# ----------------------------------------------------------------------
# Each case damages the routing resources ahead of the first route, and
# the global-route stage, run on the clock tree's database in a folder
# of its own, must stop on overflow.
ROUTE_CASES := $(sort $(wildcard tests/cases/route_gate_*.tcl))

# ROUTE_CASE_STAGE may name another clock-tree stage, such as the base's
ROUTE_CASE_STAGE ?= $(BUILD)/11_cts

route-gate-cases: $(ROUTE_CASE_STAGE)/$(DESIGN).odb
	@test -n "$(ROUTE_CASES)" || { echo "FAIL route-gate-cases: no case in tests/cases"; exit 1; }
	@for case in $(ROUTE_CASES); do \
	  dir=$(BUILD)/route_cases/$$(basename $$case .tcl); rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  ROUTE_CASE=$$case STAGE_IN=$(ROUTE_CASE_STAGE)/$(DESIGN).odb STAGE_DIR=$$dir NETLIST=$(SYNTH_DIR)/$(DESIGN).v \
	    SDC_FILE=$(SDC_FUNC) $(PIN) $(LAYOUT_CMD) flow/global_route.tcl > $$dir/global_route.log 2>&1 \
	    && { echo "FAIL $$case: the stage passed a damaged route"; exit 1; }; \
	  match=$$(grep -m1 -E -- "$$expect" $$dir/global_route.log) \
	    || { echo "FAIL $$case: no line matches '$$expect'"; tail -3 $$dir/global_route.log; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# ----------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------
# Depth, insertion delay and loads of the reset trees on the finished
# stage, with its extraction at the slow and fast corners, in shift mode,
# where the resets come straight from their ports. Each case in
# tests/cases damages a tree and must make the report fail with the FAIL
# line that its "# expect:" line names.
RESET_STAGE ?= $(FINISHED)
RESET_RECORD = $(if $(filter $(RELEASED),$(RESET_STAGE)),$(LAYERS_BUILD),$(BUILD))/10_detail_place/reset_tree.txt
RESET_DIR   := $(RESET_STAGE)/reset_tree
RESET_CASES := $(sort $(wildcard tests/cases/reset_tree_*.tcl))
RESET_RUN    = STAGE_IN=$(RESET_STAGE)/$(DESIGN).odb SPEF_FILE=$(RESET_STAGE)/$(DESIGN).spef \
               RESET_TREE_RECORD=$(RESET_RECORD) SDC_FILE=constraints/rlb_shift.sdc \
               $(PIN) $(LAYOUT_CMD) scripts/reset_tree_report.tcl

.PHONY: reset-report reset-report-cases

reset-report: $(RESET_STAGE)/$(DESIGN).odb
	@mkdir -p $(RESET_DIR)
	@STAGE_DIR=$(RESET_DIR) $(RESET_RUN) > $(RESET_DIR)/report.log 2>&1; status=$$?; \
	  grep -E "^(parasitics|tree|  (slow|fast)|PASS|FAIL)" $(RESET_DIR)/report.log; \
	  grep -qE "^(PASS|FAIL)" $(RESET_DIR)/report.log || { echo "FAIL reset-report: no verdict, see $(RESET_DIR)/report.log"; status=1; }; \
	  exit $$status

reset-report-cases: $(RESET_STAGE)/$(DESIGN).odb
	@test -n "$(RESET_CASES)" || { echo "FAIL reset-report-cases: no case in tests/cases"; exit 1; }
	@for case in $(RESET_CASES); do \
	  dir=$(RESET_DIR)/cases/$$(basename $$case .tcl); rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  if CASE=$$case STAGE_DIR=$$dir $(RESET_RUN) > $$dir/report.log 2>&1; then \
	    echo "FAIL $$case: the report passed a damaged tree"; exit 1; fi; \
	  match=$$(grep '^FAIL' $$dir/report.log | grep -m1 -E -- "$$expect") \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect', see $$dir/report.log"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# ----------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------
# Drawn from the global-route stage's DEF, guides and congestion report,
# which it leaves also when it stops on overflow. The router writes the
# report only for a route with overflow.
GROUTED     := $(BUILD)/12_global_route
STREAM_TECH := $(PLATFORM_DIR)/sg13g2.lyt
STREAM_MAP  := $(PLATFORM_DIR)/sg13g2.map

congestion-map:
	report=$(GROUTED)/congestion.rpt; test -f $$report || report=; \
	QT_QPA_PLATFORM=offscreen $(PIN) $(PYTHON_EXE) scripts/congestion_map.py --def $(GROUTED)/$(DESIGN).def \
	  --guides $(GROUTED)/$(DESIGN).guide $${report:+--report $$report} --image $(GROUTED)/congestion.png --tech $(STREAM_TECH) \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  > $(GROUTED)/congestion_map.log 2>&1 || { tail -20 $(GROUTED)/congestion_map.log; exit 1; }

# ----------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------
# The spare groups and revision cells of the finished layout, drawn over
# the floorplan and the lattice of the settings
SPARE_GRID = $(shell echo 'source flow/settings.tcl; puts "--keepout $$keepout_area \
               --lattice $$spare_columns $$spare_rows --spare-prefix $$spare_prefix"' | tclsh)

spare-map:
	QT_QPA_PLATFORM=offscreen $(PIN) $(PYTHON_EXE) scripts/spare_map.py --def $(RELEASED)/$(DESIGN).def $(SPARE_GRID) \
	  --image $(RELEASED)/spares.png --tech $(STREAM_TECH) --map $(STREAM_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  > $(RELEASED)/spare_map.log 2>&1 || { tail -20 $(RELEASED)/spare_map.log; exit 1; }
	@grep '^spare_map' $(RELEASED)/spare_map.log

# ----------------------------------------------------------------------
# Stream out and picture
# ----------------------------------------------------------------------
# The final DEF merged with the layouts of the cells and macros
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
            $(foreach macro,$(MACRO_NAMES),$(call platform_view,gds,$(macro).gds))

$(BUILD)/%/$(DESIGN).gds: $(BUILD)/%/$(DESIGN).odb scripts/gds_merge.py
	$(PIN) $(PYTHON_EXE) scripts/gds_merge.py --def $(@D)/$(DESIGN).def --gds $@ --top $(DESIGN) \
	  --tech $(STREAM_TECH) --map $(STREAM_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --cells $(CELL_GDS) \
	  > $(@D)/gds_merge.log 2>&1 || { tail -20 $(@D)/gds_merge.log; exit 1; }

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).odb flow/picture.tcl
	DEF_FILE=$(@D)/$(DESIGN).def IMAGE_FILE=$@ \
	  $(PIN) $(VIEWER_CMD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

gds: $(FINISHED)/$(DESIGN).gds

route: finish gds $(FINISHED)/$(DESIGN).png congestion-map
	@cat $(FINISHED)/timing_summary.rpt

# ----------------------------------------------------------------------
# Metal change
# ----------------------------------------------------------------------
# The change on the lower metals of release 3.1's finished database,
# which is the released layout. The stage grows the scan chains of 3.0,
# which 3.1 kept, by the spare flops that the change takes.
METAL_DIR := $(RELEASED)

$(METAL_DIR)/inputs.md5: $(FROZEN_DIR)/release.ok FORCE
	$(call stamp,$(FROZEN_FILE) flow/metal_change.tcl flow/mode_timing.tcl flow/open.tcl flow/parasitics.tcl doc/spec.rst,$(LAYOUT_CMD),Design|Scan|Placement|Spares|Metal change|Global routing|Detailed routing)

$(METAL_DIR)/$(DESIGN).odb: $(METAL_DIR)/inputs.md5
	STAGE_IN=$(FROZEN_STAGE)/$(DESIGN).odb STAGE_DIR=$(METAL_DIR) SDC_FILE=$(SDC_FUNC) \
	  SCAN_CHAINS_IN=$(LAYERS_BUILD)/8_scan_stitch/$(DESIGN)_scan_chains.txt \
	  $(PIN) $(LAYOUT_CMD) flow/metal_change.tcl > $(METAL_DIR)/metal_change.log 2>&1 || { tail -40 $(METAL_DIR)/metal_change.log; exit 1; }

# ----------------------------------------------------------------------
# Clock lead trace
# ----------------------------------------------------------------------
# The lead of each index way's and log macro's clock over the registers
# that capture its read data, on the released layout at the slow corner,
# with sign-off's parasitics and effective func constraints from the run
# that handoff-views makes (scripts/timing_trace.tcl, TRACE=lead). The
# summary is lead.txt; removal-trace gives the reset removal trace at the
# fast corner the same way.
TRACE_DIR := build/trace
trace_run  = env TRACE=$(1) DEF_FILE=$(RELEASED)/$(DESIGN).def SPEF_FILE=$(call corner_spef,$(2)) \
	  SDC_FILE=$(HANDOFF_PARASITICS)/timing/func/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C)/effective.sdc \
	  LIB_FILES="$(call corner_libs,$(2))" REPORT_DIR=$(TRACE_DIR)/$(1) $(PIN) $(VIEWER_CMD) scripts/timing_trace.tcl

.PHONY: lead-trace removal-trace

lead-trace removal-trace: %-trace:
	@for file in $(RELEASED)/$(DESIGN).def $(call corner_spef,$(if $(filter lead,$*),slow,fast)); do \
	  test -s $$file || { echo "FAIL $*-trace: no $$file"; exit 1; }; done
	@rm -rf $(TRACE_DIR)/$* && mkdir -p $(TRACE_DIR)/$*
	$(call trace_run,$*,$(if $(filter lead,$*),slow,fast)) > $(TRACE_DIR)/$*/trace.log 2>&1 \
	  || { tail -20 $(TRACE_DIR)/$*/trace.log; exit 1; }
	@cat $(TRACE_DIR)/$*/$*.txt

# ----------------------------------------------------------------------
# Released layout and its abstract against release 3.1
# ----------------------------------------------------------------------
.PHONY: eco-metal spare-access release-layout handoff-compare handoff-compare-cases

eco-metal: $(METAL_DIR)/$(DESIGN).odb

# The pins of open spare cells that the fixed wires of release 3.1 shut
# in, which change_shut_spares in flow/settings.tcl lists
spare-access: $(FROZEN_DIR)/release.ok
	@mkdir -p $(BUILD)/spare_access
	STAGE_IN=$(FROZEN_STAGE)/$(DESIGN).odb STAGE_DIR=$(BUILD)/spare_access SDC_FILE=$(SDC_FUNC) $(if $(SPARE_MEMBERS),SPARE_MEMBERS="$(SPARE_MEMBERS)") \
	  $(PIN) $(LAYOUT_CMD) scripts/spare_access.tcl > $(BUILD)/spare_access/access.log 2>&1; \
	  grep "^spare pins probed" $(BUILD)/spare_access/access.log || { echo "FAIL spare-access: no probe"; exit 1; }; \
	  $(ACCESS_LINES) $(BUILD)/spare_access/access.log || echo "every probed pin has access"

release-layout: $(RELEASED)/$(DESIGN).gds $(RELEASED)/$(DESIGN).png
	@cat $(RELEASED)/timing_summary.rpt

# Each built view against the one that release 3.1 committed. The
# abstract, but for its pins' antenna figures, and the pin order must
# equal those of 3.1, so that the chip takes the block in without a
# change of its floorplan or grid. Each scan chain must hold the flops of
# 3.1's in their order, with only spare flops added. The other views are
# listed as equal or changed.
COMPARE_CASES  := $(sort $(wildcard tests/cases/handoff_compare_*.awk))
SPARE_PREFIX    = $(shell echo 'source flow/settings.tcl; puts $$spare_prefix' | tclsh)
HANDOFF_COMPARE = $(PYTHON_EXE) scripts/handoff_compare.py --release 3.1 --released $(FROZEN_DIR)/src/handoff \
                  --abstract $(DESIGN).lef --kept $(DESIGN)_pin_order.txt --grown $(DESIGN)_scan_chains.txt \
                  --spare-prefix $(SPARE_PREFIX) --listed lib/$(DESIGN)_slow.lib lib/$(DESIGN)_fast.lib $(DESIGN)_spares.txt

handoff-compare: $(FROZEN_DIR)/release.ok
	@$(HANDOFF_COMPARE) --built $(HANDOFF_DIR) > $(HANDOFF_DIR)/compare_3_1.txt; status=$$?; \
	  cat $(HANDOFF_DIR)/compare_3_1.txt; exit $$status

# Each case damages a copy of the built view that its "# view:" line
# names, the abstract by default, and the comparison must fail with the
# FAIL line that its "# expect:" line names
handoff-compare-cases: $(FROZEN_DIR)/release.ok
	@test -n "$(COMPARE_CASES)" || { echo "FAIL handoff-compare-cases: no case in tests/cases"; exit 1; }
	@for case in $(COMPARE_CASES); do \
	  dir=$(HANDOFF_WORK)/cases/$$(basename $$case .awk); rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "FAIL $$case has no '# expect:' line"; exit 1; }; \
	  view=$$(sed -n 's/^# view: //p' $$case); view=$${view:-$(DESIGN).lef}; \
	  cp -r $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/$(DESIGN)_*.txt $(HANDOFF_DIR)/$(DESIGN).lef $$dir/ || exit 1; \
	  awk -f $$case $(HANDOFF_DIR)/$$view > $$dir/$$view || exit 1; \
	  cmp -s $$dir/$$view $(HANDOFF_DIR)/$$view && { echo "FAIL $$case changed nothing"; exit 1; }; \
	  if $(HANDOFF_COMPARE) --built $$dir > $$dir/compare.log 2>&1; then \
	    echo "FAIL $$case: the comparison passed a damaged abstract"; exit 1; fi; \
	  match=$$(grep '^FAIL' $$dir/compare.log | grep -m1 -E -- "$$expect") \
	    || { echo "FAIL $$case: no FAIL line matches '$$expect', see $$dir/compare.log"; exit 1; }; \
	  echo "$$case: fails as it must: $$match"; \
	done

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Release 3.1 built again from its commit and checked, the current RTL
# synthesised, the metal change on 3.1, then the whole sign-off and the
# project's own checks on the released layout. Sign-off takes a long
# time. The hand-off views are built ahead of the whole sign-off, which
# compares the committed ones with them, and its frozen check compares
# the layout with release 3.1's. Releases 1.2, 1.3, 2.0 and 3.0 are
# rebuilt by make base, make release-1.3, make release-2.0 and make
# release-3.0 on their own.
# The layout tool's results depend on its thread count, so the signed-off
# layout and the committed views are built at SIGNOFF_THREADS, whatever
# THREADS says, each run pinned to as many CPUs. The whole run records its
# figures in runs/signoff.csv.
SIGNOFF_THREADS := 8

signoff:
	$(MAKE) clean-flow
	rm -rf $(FROZEN_DIR)
	$(MAKE) release-3.1 digest-cases THREADS=$(SIGNOFF_THREADS)
	$(MAKE) synth release-layout THREADS=$(SIGNOFF_THREADS)
	status=0; $(MAKE) handoff-views THREADS=$(SIGNOFF_THREADS) || status=1; \
	  $(call pin_for,$(SIGNOFF_THREADS)) $(SIGNOFF) run signoff/$(DESIGN).toml --record -j $(SIGNOFF_THREADS) || status=1; \
	  $(MAKE) bench unit unit-cases change-mutants gate-checks gate-cases gate-timed gate-timed-cases \
	    THREADS=$(SIGNOFF_THREADS) || status=1; \
	  $(MAKE) check-floorplan check-floorplan-cases FLOORPLAN=release THREADS=$(SIGNOFF_THREADS) || status=1; \
	  $(MAKE) route-gate-cases ROUTE_CASE_STAGE=$(LAYERS_BUILD)/11_cts THREADS=$(SIGNOFF_THREADS) || status=1; \
	  $(MAKE) reset-report reset-report-cases RESET_STAGE=$(RELEASED) THREADS=$(SIGNOFF_THREADS) || status=1; \
	  $(MAKE) mask-diff-cases ir-report ir-report-cases handoff handoff-compare handoff-compare-cases \
	    THREADS=$(SIGNOFF_THREADS) || status=1; \
	  exit $$status
