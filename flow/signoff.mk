# sign-off of both levels: the project's own checks, each leaving its exit status, then the
# signoff command, first on the frozen database and then on the late kit update's ECO

LEVEL ?= frozen
OWN_CHECKS := scan_shift:scan-shift reset_x:reset-x floorplan:check-floorplan port_skew:port-skew
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

ifeq ($(LEVEL),eco)
OWN := $(ECO)/own
LEVEL_FINAL := $(ECO_FINAL)
LEVEL_CONFIG := signoff/tiler_eco.toml
LEVEL_CHECKS := $(OWN_CHECKS) banned:banned
SIGNOFF_OUT ?= build/signoff/tiler_eco
# the ECO's own checks time it with the updated kit
LEVEL_SETTINGS = GATESIM=$(ECO)/gatesim SCAN_NETLIST=$(ECO_FINAL)/tiler.v CHECK_DB=$(ECO_FINAL)/tiler.odb PORT_SKEW_DB=$(ECO_FINAL)/tiler.odb \
  'SLOW_LIBS=$(addprefix $(KIT)/,$(call kit_libs,$(PLACE_VT),SS)) $(MACRO_LIBS)' \
  'FAST_LIBS=$(addprefix $(KIT)/,$(call kit_libs,$(PLACE_VT),FF)) $(FAST_MACRO_LIBS)'
else
OWN := $(BUILD)/own
LEVEL_FINAL := $(FINAL)
LEVEL_CONFIG := signoff/tiler.toml
LEVEL_CHECKS := $(OWN_CHECKS)
SIGNOFF_OUT ?= build/signoff/tiler
LEVEL_SETTINGS = CHECK_DB=$(FINAL)/tiler.odb
endif

.PHONY: signoff signoff-level signoff-level-frozen signoff-level-eco

own-checks: $(LEVEL_FINAL)/tiler.gds
	@mkdir -p $(OWN)
	@for check in $(LEVEL_CHECKS); do \
	  name=$${check%%:*}; target=$${check#*:}; \
	  $(MAKE) --no-print-directory $$target $(LEVEL_SETTINGS) > $(OWN)/$$name.log 2>&1; \
	  echo $$? > $(OWN)/$$name.status; \
	  echo "$(LEVEL) $$name exit $$(cat $(OWN)/$$name.status)"; \
	done

signoff-run: $(LEVEL_FINAL)/tiler.gds
	@mkdir -p $(OWN)
	signoff run $(LEVEL_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); echo $$? > $(OWN)/signoff.status

signoff-level: $(LEVEL_FINAL)/tiler.gds
	rm -f $(OWN)/*.status
	$(MAKE) -j 2 own-checks signoff-run
	python3 scripts/own_verdict.py $(LEVEL) $(OWN) signoff/pending; echo $$? > $(OWN)/verdict.status

# Both levels run even when the first fails, and the target fails if either does. Once the
# frozen database is built, its sign-off runs beside the ECO's build and then the ECO's sign-off,
# which saves the length of one sign-off run (about 90 minutes). What both levels read is
# built first, and each level's gate simulations have a folder of their own.
signoff:
	$(MAKE) $(FINAL)/tiler.gds $(SIM_LIBS)
	$(MAKE) -j 2 signoff-level-frozen signoff-level-eco
	@failed=0; for own in $(BUILD)/own $(ECO)/own; do \
	  for part in signoff verdict; do \
	    test "$$(cat $$own/$$part.status 2>/dev/null)" = 0 || { echo "$$own: $$part failed"; failed=1; }; \
	  done; \
	done; exit $$failed

signoff-level-frozen signoff-level-eco: signoff-level-%:
	$(MAKE) signoff-level LEVEL=$*
