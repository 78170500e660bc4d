# the router and the simulator as the project's own checks run them

CHECK_THREADS ?= 4

check_router = laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit
check_simulator = poppy sim --threads $(CHECK_THREADS) --timescale 1ps/1ps
# netlists run on the cell models without their timing
check_netlist_simulator = $(check_simulator) -nospecify
