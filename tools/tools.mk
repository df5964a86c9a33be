# Tool commands for the make flow

THREADS ?= 4

# Synthesis: $(call synthesize,TOP,OUT,SDC,BLACKBOXES,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1

# Layout step: $(call layout,LEVEL,SCRIPT,LOG)
layout = LEVEL=$(1) LAYOUT_HOOKS=tools/hooks.tcl laypnr -threads $(THREADS) -no_init -no_splash -exit \
	-log $(3) $(2) > /dev/null

# Equivalence of a placed netlist with the RTL: $(call equivalence,TOP,NETLIST,STAGES,FOLDER,SOURCES)
equivalence = sh tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# Fail a layout step whose log shows a constraint that matches nothing
layout_log_check = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# Simulation of a unit testbench: $(call simulate,TOP,SOURCES,PLUSARGS)
simulate = poppy sim --timescale 1ns/1ps --top $(1) $(2) $(3)

# Netlist simulation with the cells' timing off: $(call simulate_netlist,TOP,SOURCES,PLUSARGS)
simulate_netlist = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify --top $(1) $(2) $(3)

# Simulator options that write switching activity (SAIF) from FROM to TO in ps: $(call activity,FILE,FROM,TO)
activity = --activity $(1) --activity-from $(2) -timeout $(3)
