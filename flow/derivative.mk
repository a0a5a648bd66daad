# =============================================================================
# derivative.mk    Patched copies, layout and sign-off of derivatives
# =============================================================================

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# $(call patched-tree,LABEL,TREE,DIR,PATCHES): the project at TREE unpacked
# into DIR, with PATCHES applied in order. A rejected hunk stops the copy.
define patched-tree
	git -C $(LL_PORT_ROOT) archive $(2) | tar -x -C $(3)
	for patch in $(4); do \
	  echo "$(1): applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(3) < $$patch || exit 1; \
	done
	! find $(3) -name '*.rej' | grep .
endef

# -----------------------------------------------------------------------------
# Sign-off and own checks
# -----------------------------------------------------------------------------

# $(call signoff-group,COMMAND,ITEMS,LOGS): a shell loop that runs COMMAND
# ITEM for each item, logs it to LOGS/ITEM.log and counts it in the shell
# variables passed and failed. It never stops early.
signoff-group = for item in $(2); do \
    if $(1) $$item > $(3)/$$item.log 2>&1; then \
      passed=$$((passed + 1)); echo "PASS $$item"; \
    else \
      failed="$$failed $$item"; echo "FAIL $$item, see $(3)/$$item.log"; \
    fi; \
  done;

# $(eval $(call derivative-signoff,NAME,PREFIX,FOLDER,NEEDS)) gives
# signoff-NAME-full, the closing run of PREFIX_SIGNOFF_CFG into
# $(BUILD)/signoff/FOLDER, and signoff-NAME. The latter runs the closing run
# with the goals of PREFIX_SIGNOFF_HELD held, then PREFIX_ITEMS through
# PREFIX_ITEM_MAKE and PREFIX_CHECKS through PREFIX_CHECK_MAKE. Both targets
# need NEEDS.
define derivative-signoff
$(2)_SIGNOFF_OUT  = $$(BUILD)/signoff/$(3)
$(2)_SIGNOFF_LOGS = $$(BUILD)/signoff/$(3)_own

.PHONY: signoff-$(1) signoff-$(1)-full

# A run that ends without its verdict line fails too
signoff-$(1)-full: $(4)
	mkdir -p $$($(2)_SIGNOFF_LOGS)
	signoff run $$($(2)_SIGNOFF_CFG) --out $$($(2)_SIGNOFF_OUT) -j $$(SIGNOFF_JOBS) $$($(2)_SIGNOFF_ARGS) 2>&1 \
	  | tee $$($(2)_SIGNOFF_LOGS)/closing_run.log || true
	python3 scripts/worst_paths.py $$($(2)_SIGNOFF_OUT)/timing 5 > $$($(2)_SIGNOFF_LOGS)/worst_paths.txt
	grep -q "^SIGNOFF PASS" $$($(2)_SIGNOFF_LOGS)/closing_run.log

signoff-$(1): $(4)
	@mkdir -p $$($(2)_SIGNOFF_LOGS); passed=0; failed=""; \
	$$(call signoff-group,$$(MAKE) --no-print-directory $$($(2)_SIGNOFF_HELD),signoff-$(1)-full,$$($(2)_SIGNOFF_LOGS)) \
	$$(call signoff-group,$$($(2)_ITEM_MAKE),$$($(2)_ITEMS),$$($(2)_SIGNOFF_LOGS)) \
	$$(call signoff-group,$$($(2)_CHECK_MAKE),$$($(2)_CHECKS),$$($(2)_SIGNOFF_LOGS)) \
	echo "$$$$passed passed, $$$$(echo $$$$failed | wc -w) failed"; \
	test -z "$$$$failed" || { echo "signoff-$(1) failed:$$$$failed"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Synthesis log check
# -----------------------------------------------------------------------------

# The copies' synthesis stops on a constraint line that synthesis could not
# run. The test comes from the tools' make include, so its absence stops make
# rather than leaving the stage unchecked.
$(if $(value synthesis-read-sdc),,$(error derivative.mk: synthesis-read-sdc is not defined))

# A log with unread constraint lines must fail the test
.PHONY: test-synthesis-read-sdc
test-synthesis-read-sdc:
	if $(call synthesis-read-sdc,$(SYNTH_SDC_UNREAD)); then echo "a synthesis with unread constraints passed"; false; fi
	echo "PASS: the synthesis log with unread constraint lines was refused"

# -----------------------------------------------------------------------------
# Derivatives laid out by the copy's own flow
# -----------------------------------------------------------------------------

# $(eval $(call derivative,NAME,PREFIX,SIGNOFF)) gives the copy, the stages
# through NAME (the hold ECO's final layout), NAME-timing, NAME-congestion,
# NAME-views, NAME-design, NAME-picture, check-NAME and signoff-SIGNOFF of a
# derivative whose copy runs the flow with PREFIX_SETTINGS. The caller also
# sets PREFIX_BUILD, PREFIX_TREE, PREFIX_PATCHES, PREFIX_DESIGN_ARGS,
# PREFIX_PICTURE and the sign-off variables. PREFIX_FLOORPLAN_CHECKS are
# goals of the copy after its floorplan, and PREFIX_PLACED_CHECKS after its
# placement in check-NAME.
#
# Each stage waits for the one before it. With PREFIX_STAGE_AFTER = synth
# each waits for synthesis alone, and the copy's make runs the stages before
# it.
derivative-after = $(if $(filter synth,$($(2)_STAGE_AFTER)),$(1)-synth,$(1)-$(3))

define derivative
$(2)_PROJECT = $$($(2)_BUILD)/project
$(2)_FLOW    = $$($(2)_BUILD)/flow
$(2)_NEW     = $$($(2)_BUILD)/project.new
$(2)_MAKE    = $$(MAKE) --no-print-directory -C $$($(2)_PROJECT) $$($(2)_SETTINGS)

.PHONY: $(1)-copy $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route-global $(1)-route $(1) \
  $(1)-timing $(1)-congestion $(1)-views $(1)-design $(1)-picture check-$(1)

# Files of the copy whose content is unchanged keep their dates
$(1)-copy:
	rm -rf $$($(2)_NEW) && mkdir -p $$($(2)_NEW) $$($(2)_PROJECT)
	$$(call patched-tree,$(1),$$($(2)_TREE),$$($(2)_NEW),$$($(2)_PATCHES))
	rsync -rc --delete $$($(2)_NEW)/ $$($(2)_PROJECT)/
	rm -rf $$($(2)_NEW)

# Synthesis takes a constraint line that it cannot run as a warning, so the
# stage stops on any
$(1)-synth: $(1)-copy
	$$($(2)_MAKE) synth
	$$(call synthesis-read-sdc,$$($(2)_FLOW)/synth)

$(1)-floorplan: $(1)-synth
	$$($(2)_MAKE) floorplan $$($(2)_FLOORPLAN_CHECKS)

$(1)-place: $(call derivative-after,$(1),$(2),floorplan)
	$$($(2)_MAKE) place

$(1)-cts: $(call derivative-after,$(1),$(2),place)
	$$($(2)_MAKE) cts

$(1)-route-global: $(call derivative-after,$(1),$(2),cts)
	$$($(2)_MAKE) route-global

$(1)-route: $(call derivative-after,$(1),$(2),route-global)
	$$($(2)_MAKE) route

$(1): $(call derivative-after,$(1),$(2),route)
	$$($(2)_MAKE) eco

# Timing by mode at a stage: make $(1)-timing TIMING_STAGE=3_place
$(1)-timing: $(1)-copy
	$$($(2)_MAKE) timing TIMING_STAGE=$$(TIMING_STAGE) TIMING_CORNER=$$(TIMING_CORNER)

# Global-route overflow by layer and place
$(1)-congestion: $(1)-copy
	$$($(2)_MAKE) congestion

$(1)-views: $(1)
	$$($(2)_MAKE) views

# The copy's design description, from which sign-off runs
$(1)-design: $(1)-copy
	python3 $$(LL_PORT_ROOT)/scripts/eco_design.py $$($(2)_PROJECT) $$($(2)_BUILD)/design.json $$($(2)_DESIGN_ARGS)

$(1)-picture: $(1)
	$$(PYTHON_EXE) scripts/layout_picture.py $$($(2)_FLOW)/final/ll_port.def doc/figures/$$($(2)_PICTURE) \
	  $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Through placement for CI, then the early sign-off on the placed DEF
check-$(1): $(1)-place $(1)-design
	$$(if $$($(2)_PLACED_CHECKS),$$($(2)_MAKE) $$($(2)_PLACED_CHECKS))
	signoff run $$($(2)_SIGNOFF_CFG) --early $$($(2)_FLOW)/placed/ll_port.def -j $$(CHECK_JOBS) --out $$(BUILD)/signoff/$(1)_early

$(call derivative-signoff,$(3),$(2),$(1),$(1) $(1)-design $(FLOW_STAMPS)/eco.done)
endef

# $(eval $(call derivative-macros-test,NAME,PREFIX)) gives test-NAME-macros:
# the copy's floorplan check must fail against a copy of release 1.1's
# layout whose first macro stands 1 um further east
define derivative-macros-test
.PHONY: test-$(1)-macros
test-$(1)-macros: $(1)-place $(FLOW_STAMPS)/eco.done
	mkdir -p $$($(2)_BUILD)/tests
	awk '!moved && $$$$3 == "fakeregfile_128x64" && $$$$5 ~ /FIXED|PLACED/ { $$$$7 += 1000; moved = 1 } { print }' \
	  $$(FINAL_DEF) > $$($(2)_BUILD)/tests/macros_moved.def
	if $$($(2)_MAKE) TOOL_THREADS=$$(CHECK_THREADS) check-floorplan CHECK_MACROS_FROM=$$(abspath $$($(2)_BUILD))/tests/macros_moved.def \
	   CHECK_LOG=$$(abspath $$($(2)_BUILD))/tests/macros_moved.log > /dev/null 2>&1; then \
	  echo "the floorplan check passed a moved macro"; false; fi
	grep "^FAIL macro_released" $$($(2)_BUILD)/tests/macros_moved.log
	echo "the floorplan check failed on the moved macro, as it must"
endef
