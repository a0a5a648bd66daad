# =============================================================================
# eco_tools.mk    Synthesis onto spare kinds for the functional ECO
# =============================================================================

# $(call map-to-spares,DIR,LIBERTY): DIR/logic.v, the new logic of the ECO,
# mapped for area with every cell but the spare kinds barred (DIR/dont_use.f,
# a list of --dont-use flags), into DIR/mapped.v
define map-to-spares
	$(SYNTH_EXE) --top eco_logic $(foreach lib,$(2),--lib $(lib)) $$(cat $(1)/dont_use.f) \
	  -o $(1)/mapped.v $(1)/logic.v > $(1)/map.log 2>&1 || (tail -20 $(1)/map.log; false)
endef

# $(call prove-eco,WORK,TOP,GOLDEN,CANDIDATE,LIBERTY,CLOCKS): the
# ECO's netlist against the patched synthesis. As prove-netlists, but in
# mode settled: the unused spare registers have no partner, and settle to a
# constant after one tick since their data is tied low. eco_equivalence.py
# passes EQUIVALENT alone.
define prove-eco
	rm -rf $(1) && mkdir -p $(1)/in
	python3 $(TOOLS_DIR)drop_port.py $(3) scan_out $(1)/in/golden.v
	python3 $(TOOLS_DIR)drop_port.py $(4) scan_out $(1)/in/candidate.v
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(call quoted-list,$(5))]" \
	  "clock: [$(call quoted-list,$(6))]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "control_rule: off" \
	  "mode: settled" \
	  "ignored_cells: [$(call quoted-list,TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL)]" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "threads: $(TOOL_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || tail -3 run.log
	python3 $(TOOLS_DIR)eco_equivalence.py $(1)/run.log
endef
