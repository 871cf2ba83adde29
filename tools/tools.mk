# Tools of the flow, and their command lines

SYNTH_TOOL = gatesyn
PNR_TOOL_EXE = /usr/local/bin/laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# Synthesis of one level: $(call run_synthesis,TOP,OUT_DIR,SOURCES,SDC_FILES,LIBERTY,BLACKBOXES,MARGINS)
run_synthesis = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' SYNTH_LIBERTY='$(5)' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_MARGINS='$(7)' \
	SYNTH_DONT_USE='$(ASAP7_SYNTH_DONT_USE)' \
	$(SYNTH_TOOL) --run-record $(2)/synth.run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Layout steps run the open flow on the place-and-route tool.
PNR_MAKE_ARGS = OPENROAD_EXE=$(PNR_TOOL_EXE)

# A Tcl script of OpenROAD commands in the place-and-route tool: $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR_TOOL_EXE) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Netlist of a layout database, without the ports that the RTL ties off: $(call write_layout_netlist,DATABASE,NETLIST,PORTS)
write_layout_netlist = LAYOUT_DB='$(1)' NETLIST_OUT='$(2)' NETLIST_DROP_PORTS='$(3)' \
	$(call run_layout,tools/layout_netlist.tcl,$(2).log)

# Equivalence of a netlist with the RTL, with inputs held at constants (NAME=VALUE) and ports left out of the
# reference: $(call run_equivalence,TOP,WORK_DIR,NETLIST,SOURCES,LIBERTY,SYNTHESIS_STAGES,CONSTANTS,PORTS)
run_equivalence = EQUIV_TOP='$(1)' EQUIV_DIR='$(2)' EQUIV_NETLIST='$(3)' EQUIV_SOURCES='$(4)' \
	EQUIV_LIBERTY='$(5)' EQUIV_HINTS='$(6)' EQUIV_CONSTANTS='$(7)' EQUIV_REMOVED_PORTS='$(8)' \
	EQUIV_THREADS='$(THREADS)' bash tools/equiv.sh

# The programs above, for a check that they are installed
TOOL_PROGRAMS = $(SYNTH_TOOL) $(PNR_TOOL_EXE) $(SIM_TOOL) $(EQUIV_TOOL)
