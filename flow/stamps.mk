# STAGE STAMPS
# ORFS decides by file dates whether a stage is out of date, and a fresh
# checkout gives every file a new date. A stage is therefore run through
# scripts/stage_stamp.py, which hashes the content of what the stage reads
# (project files, the settings of config.mk and common.mk that the stage
# uses, the thread count, the tool versions and the stamp of the stage
# before) and compares the hash with the stamp of the stage's last run. On
# a match nothing runs. Otherwise the stage's results and all later ones of
# its level are removed, and ORFS runs the stage's steps through its do-
# targets, which do not look at dates. The stamps stay in the build folder,
# so a restored build folder under a new checkout redoes nothing.
STAMP_DIR := $(FLOW_WORK)/stamps
STAMP_RUN  = @python3 scripts/stage_stamp.py run --root $(CURDIR) --flow-home $(FLOW_HOME)

# Everything that the ORFS call adds to config.mk. A change of any of them
# redoes the level from synthesis.
STAMP_FLOW_VALUES = --value FLOW_THREADS=$(FLOW_THREADS) --value BM_UNITS=$(BM_UNITS) \
                    --value 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
                    --version-of 'openroad -version' --version-of 'yosys -V'

# An ORFS stage: $(call flow_stage,LEVEL,STAGE,YAML STAGES,EARLIER STAGES,RESULTS,REMOVED,ORFS TARGETS)
# YAML STAGES name the stages of ORFS variables.yaml whose settings the stage
# reads, and "first" marks the first stage of a level. RESULTS and REMOVED
# are file patterns in the level's results folder.
flow_stage = $(STAMP_RUN) $(STAMP_DIR)/$(1)/$(2).json --stage $(1)/$(2) --config flow/$(1)/config.mk \
             $(foreach stage,$(filter-out first,$(3)),--orfs-stage $(stage)) \
             $(if $(filter first,$(3)),--first $(STAMP_FLOW_VALUES),--value FLOW_THREADS=$(FLOW_THREADS)) \
             $(foreach stage,$(4),--after $(STAMP_DIR)/$(stage).json) \
             $(foreach result,$(5),--result $(FLOW_WORK)/results/asap7/$(1)/base/$(result)) \
             $(foreach removed,$(6),--clear '$(FLOW_WORK)/results/asap7/$(1)/base/$(removed)') \
             -- $(ORFS) -j1 DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) $(7)

# Results of each stage and all later ones, by ORFS's file names
STAMP_CLEAR_SYNTH        = [1-6]_* clock_period.txt mem*.json route.guide updated_clks.sdc
STAMP_CLEAR_FLOORPLAN    = [2-6]_* route.guide updated_clks.sdc
STAMP_CLEAR_GLOBAL_PLACE = [3-6]_* route.guide updated_clks.sdc
STAMP_CLEAR_PLACE        = 3_[4-9]_* 3_place.* [4-6]_* route.guide updated_clks.sdc
STAMP_CLEAR_CTS          = [4-6]_* route.guide updated_clks.sdc
STAMP_CLEAR_GRT          = [5-6]_* route.guide updated_clks.sdc
STAMP_CLEAR_ROUTE        = 5_[2-9]_* 5_route.* 6_*
STAMP_CLEAR_FINISH       = 5_3_* 5_route.* 6_*
STAMP_CLEAR_GDS          = 6_1_merged.gds 6_final.gds

# A check or a sign-off run: $(call check_stage,NAME,OPTIONS) COMMAND
# Its exit status is kept with the stamp, and while the inputs stay the same
# the verdict is printed again and returned without running the command.
check_stage = $(STAMP_RUN) $(STAMP_DIR)/checks/$(1).json --stage $(1) --verdict $(2) --
