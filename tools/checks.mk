# Simulator command lines of the project checks

# $(call check_simulate,BENCH,FILE LIST): RTL in four states
check_simulate = poppy sim --threads 2 --build-threads 2 --seed 1 --top $(1) -f $(2)

# $(call check_simulate_gates,BENCH,FILE LIST): a netlist with the cell models, without timing
check_simulate_gates = poppy sim -nospecify --threads 2 --build-threads 2 --seed 1 --top $(1) -f $(2)
