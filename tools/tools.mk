# Belfry-CPD tool commands

# Versions
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1)

# Synthesis
# gatesyn runs the team's script; its inputs come in the environment.
RUN_SYNTH = gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/log.txt 2>&1
SYNTH_SUMMARY = grep -h "FLOW-040" $(1)/log.txt || true

# Place and route
# laypnr takes OpenROAD's Tcl; the thread count is pinned, so runs repeat exactly.
RUN_PNR = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -exit -no_splash -threads $(THREADS) -log $(1)/log.txt $(2) > /dev/null

# Equivalence reference
# The scan outputs are not in the placed netlist that the check reads, so the reference drops them too.
RUN_REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(2)) --remove-port scan_out \
	--findings $(1)/reference.findings -o $(1)/reference.v $(3) > $(1)/reference.log 2>&1

# Equivalence check
# The job is made from the template with the Liberty list. eqcheck refuses inputs in its
# working folder and paths through a link, so it runs in the real folder with its inputs one
# folder below.
EQUIV_JOB := tools/eqcheck.yaml.in
RUN_EQUIV = sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(foreach lib,$(2),'$(lib)',)|" -e 's|,]|]|' \
	$(EQUIV_JOB) > $(1)/job.yaml && \
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > log.txt 2>&1 || { grep -v 'search is at work' log.txt | tail -12; exit 1; }; }

# Pictures
RUN_PICTURE = openroad -no_init -exit

# Layout scripts
RUN_LAYOUT_SCRIPT = klayout -zz -r

# Simulation
RUN_SIM = poppy sim
# The gate-level checks fill in their file list, top module and seed. Four threads are enough
# for the routed netlist.
SIM_THREADS := 4
SIM_ARGUMENTS = --threads $(SIM_THREADS) -f {files} --top {top} --seed {seed}
# Netlists run from X with the kit's cell models and without their specify blocks.
SIM_NETLIST_OPTIONS = -nospecify
