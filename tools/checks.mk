# SIMULATOR FOR THE OWN CHECKS
# The scripts of scripts/checks.mk fill in {files} (a file list) and {top} (the testbench) and
# judge the exit code and the testbench's own lines. Poppy exits 1 on $error.
POPPY ?= poppy
SIM_THREADS ?= $(or $(THREADS),4)

# Gate netlists run from X with the kit's cell models, whose timing blocks stay off
SIMULATE_GATES = $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f {files} --top {top}

# RTL in four states, every register starting at X
SIMULATE_RTL = $(POPPY) sim --threads $(SIM_THREADS) -f {files} --top {top}
