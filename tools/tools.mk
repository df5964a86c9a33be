# Tool commands for the make flow

THREADS ?= 4

# Synthesis: $(call synthesize,TOP,OUT,SDC,BLACKBOXES,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1

# Reference netlist for the equivalence check: $(call reference,TOP,OUT,REMOVED_PORTS,SOURCES)
reference = gatesyn ref --top $(1) --lib $(SRAM_LIB) $(addprefix --remove-port ,$(3)) \
	-o $(2)/reference.v --findings $(2)/findings.txt $(4) > $(2)/reference.log 2>&1

# Layout step: $(call layout,LEVEL,SCRIPT,LOG)
layout = LEVEL=$(1) LAYOUT_HOOKS=tools/hooks.tcl laypnr -threads $(THREADS) -no_init -no_splash -exit \
	-log $(3) $(2) > /dev/null

# Equivalence of the placed tile against its RTL: $(call equivalence,FOLDER)
equivalence = cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1

# Fail a layout step whose log shows a constraint that matches nothing
layout_log_check = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)
