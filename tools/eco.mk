# Belfry-CPD ECO tool commands

# Equivalence of two netlists, register by register
# Used on an ECO patch before layout: the old netlist with the patch applied against the new
# synthesis. Inputs lie one folder below the working folder, as eqcheck asks.
RUN_NETLIST_EQUIV = cd "$$(realpath $(1))" && { eqcheck $(2) $(3) --top $(DESIGN) $(foreach lib,$(4),--lib $(lib)) \
	--paired --clock core_clk --clock hclk --report report.json --threads $(THREADS) --wall 900 > log.txt 2>&1 || \
	{ tail -12 log.txt; exit 1; }; } && tail -4 log.txt

# Place and route of an ECO
# The ECO hooks add the routed setup repair to the flow's hooks.
RUN_ECO_PNR = PNR_HOOKS=tools/eco_hooks.tcl laypnr -exit -no_splash -threads $(THREADS) -log $(1)/log.txt $(2) > /dev/null
