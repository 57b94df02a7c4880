# Simulator for the netlist checks: Poppy, in four states

# simulate_netlist TOP,FILE_LIST,INCLUDE_DIR,LOG,WORK_DIR[,PLUSARGS]
# PLUSARGS are words such as shift_activity=FILE, passed to the testbench.
simulate_netlist = timeout 3600 poppy sim -f $(2) -I $(3) --top $(1) -nospecify --seed 1 \
  --threads 4 --build-threads 4 --cache $(5)/cache $(addprefix +,$(6)) > $(4) 2>&1
