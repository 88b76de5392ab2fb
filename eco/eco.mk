# A functional ECO on a frozen release copies and patches its RTL, model and benches, and lays out
# only the levels that it changes. Each one names itself in ECOS and defines, for its name:
# eco_levels_NAME, eco_src_NAME, eco_results_NAME, eco_views_NAME and ECO_STEPS_NAME. The checks,
# the hand-off and make signoff then take its layouts beside the release's. None is open.
ECOS :=
eco_changes = $(and $3,$(filter $1,$(eco_levels_$3)))

# the items LEVEL-REV of a list whose level the ECO $1 changed, as LEVEL-REV-ECO
eco_items = $(addsuffix -$1,$(filter $(addsuffix -%,$(eco_levels_$1)),$2))

# a layout's name, as make signoff names its sign-off run: LEVEL-REV for the release, and
# LEVEL-ECO-REV for a level that the ECO changed; the bank has one layout for both revisions
layout_name = $(if $(call eco_changes,$1,$2,$3),$1-$3$(if $(filter nmt_bank,$1),,-$2),$1-$(if $(filter nmt_bank,$1),base,$2))
