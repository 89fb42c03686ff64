# Physical flow. Every stage target is phony: flow/stage.tcl reruns a stage
# only when the content of its scripts or inputs has changed.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_THREADS := $(THREADS)

FLOW_STAGES := synth scan floorplan grid place stitch cts groute route eco final gds
PREVIOUS_STAGES := synth scan floorplan grid place stitch cts groute route eco final
SUBBANK := build/home_subbank

.PHONY: tech $(addprefix home_subbank-,$(FLOW_STAGES)) ci-flow check-floorplan early-home_subbank

tech:
	tclsh flow/tech/asap7.tcl build/tech

# Each stage of a level depends on the stage before it
define level_stages
$(1)-synth: tech $(2)
	tclsh flow/stage.tcl $(1) synth
$(foreach pair,$(join $(wordlist 2,99,$(FLOW_STAGES)),$(addprefix :,$(PREVIOUS_STAGES))),
$(1)-$(firstword $(subst :, ,$(pair))): $(1)-$(lastword $(subst :, ,$(pair)))
	tclsh flow/stage.tcl $(1) $(firstword $(subst :, ,$(pair))))
endef

$(eval $(call level_stages,home_subbank,))

ci-flow: home_subbank-place check-floorplan

check-floorplan: home_subbank-place
	for stage in floorplan place; do \
	  CHECK_STAGE=$$stage FLOW_LEVEL=home_subbank FLOW_BUILD=$(SUBBANK) FLOW_TECH=build/tech/asap7.tcl \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl || exit 1; \
	done

early-home_subbank: home_subbank-place
	signoff run signoff/home_subbank.toml --early $(SUBBANK)/place.odb --out build/signoff/home_subbank.early

# PARTITION VIEWS
# LEF and one Liberty view a corner, from the stage named by ABSTRACT_SOURCE:
# the routed and extracted partition by default, its placement in CI.
ABSTRACT_SOURCE ?= final
export ABSTRACT_SOURCE

.PHONY: home_subbank-abstract $(addprefix home_slice-,$(FLOW_STAGES)) early-home_slice

home_subbank-abstract: home_subbank-$(ABSTRACT_SOURCE)
	for corner in ss tt ff; do tclsh flow/stage.tcl home_subbank abstract_$$corner || exit 1; done

# TOP LEVEL
$(eval $(call level_stages,home_slice,home_subbank-abstract))
home_slice-gds: home_subbank-gds

early-home_slice: home_slice-synth
	signoff run signoff/home_slice.toml --early build/home_slice/synth.v --out build/signoff/home_slice.early

# LAYOUT PICTURES
# doc/images/LEVEL_STAGE.png, made from build/LEVEL/STAGE.odb, without the
# top's supply straps and their vias
PICTURE_HIDE_home_slice := M8 M9 V7 V8
doc/images/%.png: FORCE
	lvl=$$(echo $* | sed 's/_[a-z]*$$//'); stage=$$(echo $* | sed 's/.*_//'); \
	QT_QPA_PLATFORM=offscreen PICTURE_DB=build/$$lvl/$$stage.odb PICTURE_PNG=$@ PICTURE_HIDE="$(PICTURE_HIDE_$(patsubst %_$(lastword $(subst _, ,$*)),%,$*))" \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# BUMP SITES
# The top's supply feed points for sign-off, written from its power grid.
.PHONY: bumps
bumps: home_slice-grid
	BUMP_DB=build/home_slice/grid.odb BUMP_TOML=signoff/home_slice_bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl
