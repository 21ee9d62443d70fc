# gate-level simulation of the checks: poppy in four states, cells without
# their specify blocks; $(call sim_netlist,FILE_LIST,TOP,LOG)
SIM_NETLIST = poppy sim -nospecify --seed 1
sim_netlist = $(SIM_NETLIST) -f $(1) --top $(2) > $(3) 2>&1
