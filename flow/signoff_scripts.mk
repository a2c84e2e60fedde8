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
# The sessions and each check below run only where the content of what they
# read has changed (flow/stamps.mk), and a check that does not run gives its
# last verdict again. A failed session run writes no stamp, so the next make
# runs it again.
.PHONY: sta-sessions

sta-sessions:
	$(STAMP_RUN) $(STAMP_DIR)/checks/sta-sessions.json --stage sta-sessions \
	  --file scripts/sta_sessions.py --file scripts/sta_session.tcl --file scripts/placed_parasitics.tcl \
	  --file flow/common.mk --file flow/urbanax_eq/config.mk --file flow/eq_partition/config.mk \
	  --file constraints/urbanax_eq.sdc --file constraints/eq_partition.sdc \
	  $(foreach file,$(FINAL_TOP_NETLIST) $(FINAL_PARTITION_NETLIST) $(FINAL_SPEFS),--data $(file)) \
	  --result $(STA_SESSIONS) --clear $(STA_SESSIONS) \
	  -- python3 scripts/sta_sessions.py --out $(CHECKS_OUT)/sta \
	  --top-netlist $(FINAL_TOP_NETLIST) --partition-netlist $(FINAL_PARTITION_NETLIST) \
	  --top-spef '$(FINAL_TOP_SPEF)' --partition-spef '$(FINAL_PARTITION_SPEF)'

flat-timing: sta-sessions
	$(call check_stage,flat-timing,--file scripts/flat_timing.py --after $(STAMP_DIR)/checks/sta-sessions.json) \
	  python3 scripts/flat_timing.py $(CHECKS_OUT)/sta

clock-report: sta-sessions
	$(call check_stage,clock-report,--file scripts/clock_report.py --after $(STAMP_DIR)/checks/sta-sessions.json) \
	  python3 scripts/clock_report.py $(CHECKS_OUT)/sta

# CELLS AND AREA
slvt-share:
	$(call check_stage,slvt-share,--file scripts/slvt_share.py --data $(FINAL_TOP_ODB) --data $(FINAL_PARTITION_ODB)) \
	  python3 scripts/slvt_share.py --top $(FINAL_TOP_ODB) --partition $(FINAL_PARTITION_ODB)

utilization:
	$(call check_stage,utilization,--file scripts/utilization.py $(addprefix --data ,$(UTILIZATION_ODBS))) \
	  python3 scripts/utilization.py $(UTILIZATION_ODBS)
