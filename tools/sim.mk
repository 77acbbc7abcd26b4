# Simulator commands

SIM := poppy sim
SIM_THREADS := 4

# Four-state runs of RTL and of netlists with the kit's cell models
# Netlists run with specify blocks off, since the cell models give no delays
# and their timing checks would only report zero-delay races.
SIM_RTL := $(SIM) --threads $(SIM_THREADS) -DFUNCTIONAL
SIM_NETLIST := $(SIM) --threads $(SIM_THREADS) -DFUNCTIONAL -nospecify

# Run a simulation: command, top, include folder, files, log
# The simulator exits 1 on $error or a failed assertion; the exit code is
# returned for the caller to judge.
define run_sim
$(1) --top $(2) -I $(3) $(4) > $(5) 2>&1
endef
