# TOOL COMMANDS
SYNTH_CMD := gatesyn
PNR_CMD := laypnr
SIM_CMD := poppy
EQUIV_CMD := eqcheck

# Each tool is run from the project's root, with its settings in the environment.
SYNTH = $(SYNTH_CMD) --run-record $(@D)/synth.run.json tools/synth.tcl
PNR = LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR_CMD) -exit
PNR_SHELL = LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR_CMD)
SIM = $(SIM_CMD)
EQUIV = $(EQUIV_CMD)

# Versions these scripts were run with; 'make tool-versions' compares them.
TOOL_VERSIONS := gatesyn:0.19.0 laypnr:0.25.0 poppy:2026-12-14 eqcheck:0.14.0

tool-versions:
	@$(SYNTH_CMD) --version | head -1
	@$(PNR_CMD) -version | head -1
	@$(SIM_CMD) --version | head -1
	@$(EQUIV_CMD) --version | head -1
.PHONY: tool-versions
