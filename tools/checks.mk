# Simulator command lines of the project's own checks, included by checks/checks.mk

CHECK_THREADS := 4

# $(call check_sim,TOP,FILES,PLUSARGS) runs RTL in four states.
check_sim = $(SIM) sim --timescale 1ns/1ps --top $(1) --threads $(CHECK_THREADS) $(2) $(3)

# $(call check_sim_netlist,TOP,FILES) runs a netlist with the kit's cell models, whose registers
# start from X. The cells carry no delays, so their timing checks are off.
check_sim_netlist = $(SIM) sim -nospecify --timescale 1ns/1ps --top $(1) --threads $(CHECK_THREADS) $(2)
