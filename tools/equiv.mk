# ---------------------------------------------------------------------------
# equiv.mk    Equivalence of the last netlists against the RTL
# ---------------------------------------------------------------------------

# The default goal stays that of the including makefile
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_BUDGET       ?= 600
EQUIV_TILE_NETLIST ?= $(BUILD)/nc_tile/$(TILE_LAYOUT).v
EQUIV_CORE_STAGE   ?=

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
# The tile is checked on the netlist that its views describe. The core is
# checked on the furthest stage whose database is no older than the one
# before it, so a stage left over from an earlier run is passed over. Only
# the finish stage writes a netlist, so the others are written here.

equiv-tile: EQUIV_DESIGN  = nc_tile
equiv-tile: EQUIV_LEVEL   = TILE
equiv-tile: EQUIV_TIES    =
equiv-tile: EQUIV_NETLIST = stage=$(TILE_LAYOUT); source=$(EQUIV_TILE_NETLIST)

equiv-core: EQUIV_DESIGN  = nc_core
equiv-core: EQUIV_LEVEL   = CORE
equiv-core: EQUIV_NETLIST = $(EQUIV_CORE_NETLIST)

# ECO 2 in two proofs, as the ECO's netlist keeps the release synthesis's
# gate and net names: the patched RTL against its own synthesis, with that
# synthesis's inner stages, and then the ECO's netlist against that
# synthesized netlist (equiv-eco2).
equiv-eco2-synth: EQUIV_DESIGN       = nc_core_eco2
equiv-eco2-synth: EQUIV_LEVEL        = ECO2
equiv-eco2-synth: EQUIV_FLOW         = nc_core
equiv-eco2-synth: EQUIV_TOP          = nc_core
equiv-eco2-synth: EQUIV_JOB          = tools/equiv/nc_core.yaml
equiv-eco2-synth: EQUIV_TIES         =
equiv-eco2-synth: EQUIV_WORK         = $(ECO2_DIR)/equiv/synth
equiv-eco2-synth: EQUIV_HINT_NETLIST = $(ECO2_DIR)/synth.v
equiv-eco2-synth: EQUIV_NETLIST      = stage=synth; source=$(ECO2_DIR)/synth.v

ECO2_MACRO_LIBS_SS = $(CORE_MACRO_LIBS_SS)
ECO2_BLACKBOXES    = $(CORE_BLACKBOXES)

# The core's RTL ties the tile scan inputs to 0 and the stitched netlist
# chains them. Tile outputs other than scan_out ignore them while scan_en is
# low, which the tile check proves, so the copy ties them as the RTL does.
equiv-core: EQUIV_TIES    = nc_tile.scan_in

EQUIV_CORE_DIR      = $(BUILD)/nc_core
EQUIV_CORE_NETLIST  = stage=$(EQUIV_CORE_STAGE); \
  if [ -z "$$stage" ]; then \
    stage=placed; \
    for next in cts routed postroute final; do \
      [ -f $(EQUIV_CORE_DIR)/$$next.odb ] && [ ! $(EQUIV_CORE_DIR)/$$next.odb -ot $(EQUIV_CORE_DIR)/$$stage.odb ] || break; \
      stage=$$next; \
    done; \
  fi; \
  source=$(EQUIV_CORE_DIR)/$$stage.v; \
  if [ $$stage != final ]; then \
    source=$(EQUIV_WORK)/stage.v; \
    [ -f $(EQUIV_CORE_DIR)/$$stage.odb ] || { echo "$(EQUIV_CORE_DIR)/$$stage.odb is missing"; exit 1; }; \
    INPUT_DB=$(EQUIV_CORE_DIR)/$$stage.odb OUTPUT=$$source $(call pnr_run,$(EQUIV_WORK)/netlist.log,tools/equiv/netlist.tcl) \
      || { echo "no netlist of $(EQUIV_CORE_DIR)/$$stage.odb, see $(EQUIV_WORK)/netlist.log"; exit 1; }; \
  fi

# ---------------------------------------------------------------------------
# Check of one level
# ---------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the physical folder with every input in in/.

EQUIV_WORK    = $(BUILD)/equiv/$(EQUIV_DESIGN)
EQUIV_LIBS    = $(call cell_libs,SS) $($(EQUIV_LEVEL)_MACRO_LIBS_SS)
EQUIV_FLOW    = $(EQUIV_DESIGN)
EQUIV_JOB     = tools/equiv/$(EQUIV_DESIGN).yaml
EQUIV_TOP     = $(EQUIV_DESIGN)
EQUIV_HINT_RTL     = $($(EQUIV_LEVEL)_RTL)
EQUIV_HINT_NETLIST = $(BUILD)/$(EQUIV_DESIGN)/synth.v

.PHONY: equiv equiv-tile equiv-core equiv-eco2-synth equiv-eco2
equiv: equiv-tile equiv-core

# CI checks both levels once ci-flow has built them
ci-flow: equiv

equiv-tile equiv-core equiv-eco2-synth:
	@cd $(EQUIV_WORK) 2>/dev/null && rm -rf in stage.v job.yaml run.log report.json eqcheck.log || true
	@mkdir -p $(EQUIV_WORK)/in $(EQUIV_WORK)/reports

	@$(EQUIV_NETLIST); \
	  [ -f $$source ] || { echo "$$source is missing"; exit 1; }; \
	  echo "$(EQUIV_DESIGN): stage $$stage, netlist $$source"; \
	  python3 tools/equiv/candidate.py $$source $(EQUIV_WORK)/in/net.v --top $(EQUIV_TOP) \
	    --remove-port scan_out $(addprefix --tie ,$(EQUIV_TIES))

	@echo "$(EQUIV_DESIGN): synthesis with inner stages, reference"
	@$($(EQUIV_FLOW)_ENV) $($(EQUIV_FLOW)_SS) REPORTS=$(EQUIV_WORK)/reports RTL_FILES="$(EQUIV_HINT_RTL)" \
	  BLACKBOXES="$($(EQUIV_LEVEL)_BLACKBOXES)" OUTPUT=$(EQUIV_WORK)/synth.v STAGES_DIR=$(EQUIV_WORK)/in/stages \
	  $(call synth_run,$(EQUIV_WORK)/synth)
	@cmp -s $(EQUIV_WORK)/synth.v $(EQUIV_HINT_NETLIST) \
	  || echo "$(EQUIV_DESIGN): note, the sources now synthesize to another netlist than $(EQUIV_HINT_NETLIST), so the layout may be behind them"
	@$(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$($(EQUIV_LEVEL)_BLACKBOXES)) \
	  --remove-port scan_out --findings $(EQUIV_WORK)/in/findings.txt -o $(EQUIV_WORK)/in/ref.v $($(EQUIV_LEVEL)_RTL) \
	  > $(EQUIV_WORK)/ref.log 2>&1

	@liberty=$$(realpath -e $(EQUIV_LIBS) | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	  grep -v '^#' $(EQUIV_JOB) \
	  | sed -e "s|@LIBERTY@|$$liberty|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  > $(EQUIV_WORK)/job.yaml

	@echo "$(EQUIV_DESIGN): equivalence check"
	@cd -P $(EQUIV_WORK); \
	  start=$$(date +%s); status=0; \
	  $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  echo "$(EQUIV_DESIGN): $$(( $$(date +%s) - start )) s, exit $$status, report in $$(pwd -P)"; \
	  grep -h 'Verdict:' run.log | sed 's/^\(\[[^]]*\] *\)*//' || echo "$(EQUIV_DESIGN): no verdict, see run.log"; \
	  exit $$status

# Second proof of ECO 2: its netlist against the synthesized netlist of the
# patched RTL, both with the scan outputs taken off and the tile scan
# inputs tied as the RTL ties them. The spare flip-flop that holds
# mem_held takes the synthesized register's name in the copy, because the
# checker pairs that register, which is nearly always 0, with none of the
# idle spare flip-flops and gives no answer. EQUIV_ECO2_NETLIST may name
# another netlist, such as the release's, which must then fail.
EQUIV_ECO2_NETLIST   ?= $(ECO2_DIR)/final.v
EQUIV_ECO2_REGISTERS ?= $(basename $(EQUIV_ECO2_NETLIST))_registers.txt
EQUIV_ECO2_WORK       = $(ECO2_DIR)/equiv/layout

equiv-eco2: equiv-eco2-synth
	@rm -rf $(EQUIV_ECO2_WORK)
	@mkdir -p $(EQUIV_ECO2_WORK)/in
	@echo "nc_core_eco2: netlist $(EQUIV_ECO2_NETLIST)"
	@python3 tools/equiv/candidate.py $(ECO2_DIR)/synth.v $(EQUIV_ECO2_WORK)/in/gold.v --top nc_core \
	  --remove-port scan_out --tie nc_tile.scan_in
	@python3 tools/equiv/candidate.py $(EQUIV_ECO2_NETLIST) $(EQUIV_ECO2_WORK)/in/net.v --top nc_core \
	  --remove-port scan_out --tie nc_tile.scan_in $(if $(wildcard $(EQUIV_ECO2_REGISTERS)), \
	  --registers $(EQUIV_ECO2_REGISTERS) --golden $(EQUIV_ECO2_WORK)/in/gold.v)
	@cp $(ECO2_DIR)/equiv/synth/in/ref.v.boxes $(EQUIV_ECO2_WORK)/in/boxes.v
	@liberty=$$(realpath -e $(call cell_libs,SS) $(CORE_MACRO_LIBS_SS) | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	  grep -v '^#' tools/equiv/nc_core_eco2.yaml \
	  | sed -e "s|@LIBERTY@|$$liberty|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  > $(EQUIV_ECO2_WORK)/job.yaml
	@echo "nc_core_eco2: equivalence check of the ECO netlist with the patched RTL's netlist"
	@cd -P $(EQUIV_ECO2_WORK); \
	  start=$$(date +%s); status=0; \
	  $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  echo "nc_core_eco2: $$(( $$(date +%s) - start )) s, exit $$status, report in $$(pwd -P)"; \
	  grep -h 'Verdict:' run.log | sed 's/^\(\[[^]]*\] *\)*//' || echo "nc_core_eco2: no verdict, see run.log"; \
	  exit $$status

.DEFAULT_GOAL := $(equiv_default_goal)
