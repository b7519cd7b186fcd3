ABSTRACT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ABSTRACT_MODES = func shift
ABSTRACT_CORNERS = SS TT FF

# views of a routed level: its LEF, and a timing view for each mode and corner. Each view is written in a
# session of its own, because with several corners loaded the fast view takes the slow clock to output,
# and from the mode's constraints without their driving cells, which the tool would count into every arc.
# Mission-mode views keep the names that the top's flow reads (kvc_bank_ss.lib), the others carry their
# mode (kvc_bank_shift_ss.lib), and the macro views may name the same mode and corner as $$view.
#   $(1) design, $(2) folder of 6_final.odb and 6_final.spef, $(3) output folder, $(4) LEF options,
#   $(5) macro views
define abstract_views
mkdir -p $(3)
cd $(ABSTRACT_ROOT) && for mode in $(ABSTRACT_MODES); do \
  macros=; if [ -f constraints/$(1).macros.sdc ]; then macros=constraints/$(1).macros.sdc; fi; \
  cat constraints/$(1).$$mode.sdc $$macros | grep -v set_driving_cell > $(3)/$(1).$$mode.abstract.sdc || exit 1; \
  for corner in $(ABSTRACT_CORNERS); do \
    view=$$(echo $$corner | tr A-Z a-z); \
    [ $$mode = func ] || view=$${mode}_$$view; \
    lef=; [ $$view = ss ] && lef=$(3)/$(1).lef; \
    ABSTRACT_RESULTS=$(2) ABSTRACT_CORNER=$$corner ABSTRACT_MACRO_LIBS="$(5)" \
      ABSTRACT_SDC=$(3)/$(1).$$mode.abstract.sdc ABSTRACT_LIB=$(3)/$(1)_$$view.lib \
      ABSTRACT_LEF=$$lef ABSTRACT_LEF_OPTIONS="$(4)" \
      $(PNR_RUN) flow/scripts/abstract.tcl > $(3)/$$mode.$$corner.log 2>&1 || exit 1; \
  done; \
done
endef
