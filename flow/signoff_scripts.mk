# INPUTS
# Final data of both levels. The parasitics are those that signoff extracts
# for each corner, where {process} stands for SS or FF.
CHECKS_OUT              ?= build/checks
FINAL_TOP_NETLIST       ?= $(TOP_RESULTS)/6_final.v
FINAL_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
FINAL_TOP_SPEF          ?= build/signoff/urbanax_eq/parasitics/{process}.spef
FINAL_PARTITION_SPEF    ?= build/signoff/eq_partition/parasitics/{process}.spef
FINAL_TOP_ODB           ?= $(TOP_RESULTS)/6_final.odb
FINAL_PARTITION_ODB     ?= $(PARTITION_RESULTS)/6_final.odb

# The plan measures utilization at the floorplan, with the synthesized netlist.
UTILIZATION_ODBS ?= $(TOP_RESULTS)/2_floorplan.odb $(PARTITION_RESULTS)/2_floorplan.odb

STA_SESSIONS := $(CHECKS_OUT)/sta/sessions.json
FINAL_SPEFS  := $(foreach process,SS FF,$(subst {process},$(process),$(FINAL_TOP_SPEF) $(FINAL_PARTITION_SPEF)))
OWN_CHECKS   := flat-timing clock-report slvt-share utilization

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them fails.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# TIMING SESSIONS
# A failed run leaves no record behind, so the next make runs it again.
$(STA_SESSIONS): $(FINAL_TOP_NETLIST) $(FINAL_PARTITION_NETLIST) $(FINAL_SPEFS) \
                 constraints/urbanax_eq.sdc constraints/eq_partition.sdc \
                 scripts/sta_sessions.py scripts/sta_session.tcl
	python3 scripts/sta_sessions.py --out $(CHECKS_OUT)/sta \
	  --top-netlist $(FINAL_TOP_NETLIST) --partition-netlist $(FINAL_PARTITION_NETLIST) \
	  --top-spef '$(FINAL_TOP_SPEF)' --partition-spef '$(FINAL_PARTITION_SPEF)' \
	  || { rm -f $@; exit 1; }

flat-timing: $(STA_SESSIONS)
	python3 scripts/flat_timing.py $(CHECKS_OUT)/sta

clock-report: $(STA_SESSIONS)
	python3 scripts/clock_report.py $(CHECKS_OUT)/sta

# CELLS AND AREA
slvt-share:
	python3 scripts/slvt_share.py --top $(FINAL_TOP_ODB) --partition $(FINAL_PARTITION_ODB)

utilization:
	python3 scripts/utilization.py $(UTILIZATION_ODBS)
