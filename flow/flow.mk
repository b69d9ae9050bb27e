# LAYOUT FLOW OF THE PARTITIONS
# Needs the tool commands of tools/tools.mk. Each stage keeps its database in
# build/LEVEL/results/asap7/LEVEL/base and reruns only when a key of the
# content that it reads has changed (flow/stage.sh).
#   make place-ntt_stage_pair
#   make abstract-ntt_entry ABSTRACT_STAGE=floorplan
# The targets are pattern rules, which make never applies to phony targets,
# so none is declared phony.

FLOW_LEVELS    := ntt_stage_pair ntt_entry
REPORT_STAGE   ?= place
ABSTRACT_STAGE ?= place

flow_env = PNR_ORFS_ARGS='$(PNR_ORFS_ARGS)' SYNTH_CMD='$(SYNTH_CMD)' \
           SYNTH_VERSION='$(SYNTH_VERSION)' PNR_VERSION='$(PNR_VERSION)' \
           PNR_CMD='$(PNR_CMD)' PNR_VIEW_EXE='$(PNR_VIEW_EXE)' EXTRACT_EXE='$(EXTRACT_EXE)' \
           $(if $(LEVEL_SDC),LEVEL_SDC='$(abspath $(LEVEL_SDC))')

# STAGES
synth-%:
	$(flow_env) bash flow/stage.sh $* synth

floorplan-%: synth-%
	$(flow_env) bash flow/stage.sh $* floorplan

place-%: floorplan-%
	$(flow_env) bash flow/stage.sh $* place

cts-%: place-%
	$(flow_env) bash flow/stage.sh $* cts

grt-%: cts-%
	$(flow_env) bash flow/stage.sh $* grt

route-%: grt-%
	$(flow_env) bash flow/stage.sh $* route

# Setup and hold repair on the routed layout, with the changed nets rerouted
eco-%: route-%
	$(flow_env) bash flow/stage.sh $* eco

final-%: eco-%
	$(flow_env) bash flow/stage.sh $* final

# ROUTED LAYOUT CHECK
# Takes the level through detailed routing and the ECO, and fails on any
# router violation or on negative setup or hold slack.
route-check-%: eco-%
	$(flow_env) bash flow/stage.sh $* check

# REPORTS
# Timing at the slow corner with the level's constraints, area, cell counts,
# the SLVT share and a picture of the layout of REPORT_STAGE.
report-%: $(REPORT_STAGE)-%
	$(flow_env) bash flow/stage.sh $* report $(REPORT_STAGE)

# STATIC IR DROP
# The grid of REPORT_STAGE at the typical corner, fed at its M6 pins.
ir-%: $(REPORT_STAGE)-%
	$(flow_env) bash flow/stage.sh $* ir $(REPORT_STAGE)

# ROUTED PICTURES
# Two pictures of the final layout as it stands, into doc/images: LEVEL_routed
# with the signal wiring drawn and the supply grid left out, at 0.35 um a
# pixel, and LEVEL_final with the cells, macros and pins only, fill left
# out, at 0.25 um a pixel (the cells are not drawn at a coarser scale), each
# reduced to eight colours (ImageMagick). They build nothing: the final stage
# must have run.
image_routed = LEFS="$(call level_lefs,$(1))" DEF=build/$(1)/results/asap7/$(1)/base/6_final.def \
  QT_QPA_PLATFORM=offscreen $(2) $(PNR_VIEW_EXE) -no_init -exit flow/common/image_routed.tcl

image-routed-%:
	$(call image_routed,$*,IMAGE=doc/images/$*_routed.png IMAGE_RESOLUTION=0.35 IMAGE_NO_FILL=1)
	$(call image_routed,$*,IMAGE=doc/images/$*_final.png IMAGE_RESOLUTION=0.25 IMAGE_NO_FILL=1 IMAGE_NO_WIRES=1)
	convert doc/images/$*_routed.png -colors 8 -define png:exclude-chunks=date,time doc/images/$*_routed.png
	convert doc/images/$*_final.png -colors 8 -define png:exclude-chunks=date,time doc/images/$*_final.png

# VIEWS
# LEF and one Liberty view a corner (slow, fast, typical), each corner in a
# session of its own.
abstract-%: $(ABSTRACT_STAGE)-%
	$(flow_env) bash flow/stage.sh $* abstract $(ABSTRACT_STAGE)
