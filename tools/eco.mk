# Belfry-CPD ECO tool commands

# Equivalence of two netlists, register by register
# Used on an ECO patch before layout: the routed netlist with the patch applied against the new
# synthesis, with scan_en held low. Both clocks are listed, so control_rule is off and crossings
# are left to sign-off. Inputs lie one folder below the working folder, as eqcheck asks.
# RUN_NETLIST_POINTS makes one sweep that lists every compare point that differs, in the
# report's reasons, and RUN_NETLIST_EQUIV proves the pair.
NETLIST_JOB = { echo "input_paths: ['$(2)', '$(3)']"; echo "verilog_design1_top: $(DESIGN)"; \
	echo "verilog_design2_top: $(DESIGN)"; echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
	echo "mode: strict"; echo "clock: ['core_clk', 'hclk']"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
	echo "budget_wall_s: 900"; echo "threads: $(THREADS)"; echo "report_json: report.json"; }
RUN_NETLIST_EQUIV = cd "$$(realpath $(1))" && $(NETLIST_JOB) > job.yaml && \
	{ eqcheck --config job.yaml > log.txt 2>&1 || { tail -12 log.txt; exit 1; }; } && grep -h "Verdict" log.txt
RUN_NETLIST_POINTS = cd "$$(realpath $(1))" && { $(NETLIST_JOB); echo "search: points"; } > points.yaml && \
	sed -i 's/^report_json: report.json/report_json: points.json/' points.yaml && \
	{ eqcheck --config points.yaml > points_log.txt 2>&1; grep -h "Verdict" points_log.txt; }
comma := ,

# Place and route of an ECO
# The ECO hooks add the routed setup repair to the flow's hooks.
RUN_ECO_PNR = PNR_HOOKS=tools/eco_hooks.tcl laypnr -exit -no_splash -threads $(THREADS) -log $(1)/log.txt $(2) > /dev/null
