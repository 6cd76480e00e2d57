# Tools of this flow. Other files name only these variables.
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 4

# Synthesis reads the design from DESIGN_TOP, RTL_FILES and FLOW_SDC in the environment.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_EFFORT ?= medium

# Place and route runs one flow script a session.
PNR_RUN = $(PNR) -threads $(THREADS) -exit

# The hand-off SDC is written and checked in the open timer that sign-off runs (tools/README.rst says why).
TIMER_RUN = openroad -no_splash -threads $(THREADS) -exit
PLAIN_TIMER_RUN = sta -no_splash -threads $(THREADS) -exit

# Sessions that write or judge timing for sign-off time the gates as its timer does.
SIGNOFF_TIMING_HOOK = tools/signoff_timing.tcl

# Setup repair limited to the paths under its margin, for a stage whose settings ask for it.
SETUP_REPAIR_HOOK = tools/failing_paths.tcl

# Repair of an ECO on a routed database that moves no cell and leaves the clock tree as it is.
ECO_REPAIR_HOOK = tools/eco_repair.tcl

# Simulation compiles and runs a file list at once.
SIM_RUN = $(SIM) sim

# Equivalence of a netlist against the RTL: netlist, work folder.
EQUIV_RUN = tools/equiv.sh

export SYNTH_EFFORT THREADS TIMER_RUN SIGNOFF_TIMING_HOOK SETUP_REPAIR_HOOK ECO_REPAIR_HOOK
