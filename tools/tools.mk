# SYNTHESIS
SYNTH_RUN = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)
# Runs the script named by PNR_SCRIPT with every name in the constraints that matches nothing as an error. Open
# endpoints are let pass, because some are open in one mode by design and the flow judges them over all modes.
PNR_STRICT_RUN = $(PNR_RUN) --no-guess --allow STA-9764 tools/strict.tcl
# Procedures that give the flow's scripts what OpenROAD's commands lack (PNR_HOOKS, sourced by the ECO's repair).
PNR_HOOKS = tools/pnr_hooks.tcl

# SIMULATION
# $(call SIM_RUN,TOP,FILE_LIST) simulates in four states and exits non-zero on $$error; GATESIM_RUN does the same on a
# netlist with the kit's cell models, without their timing.
SIM_RUN = poppy sim --timescale 1ns/1ps --top $(1) -f $(2)
GATESIM_RUN = poppy sim --timescale 1ns/1ps -nospecify --top $(1) -f $(2)

# PICTURES
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# EQUIVALENCE OF CONES
# $(call CONE_PROOF_RUN,WORK,OLD,NEW,VERDICTS) compares the outputs of two combinational netlists of the same ports
# and writes equal, different or undecided for each.
CONE_PROOF_RUN = tools/cone_proof.sh $(1) $(2) $(3) $(4) $(SLOW_LIBS)

# SYNTHESIS OF A FUNCTIONAL ECO
# The settings of SYNTH_RUN, with the operators and register polarities of an earlier run (LIKE_CHOICES) when given.
ECO_SYNTH_RUN = gatesyn tools/eco_synth.tcl
