# Simulator command lines of the project checks

# $(call check_simulate,BENCH,FILE LIST): RTL in four states
check_simulate = poppy sim --threads 2 --build-threads 2 --seed 1 --top $(1) -f $(2)

# $(call check_simulate_gates,BENCH,FILE LIST): a netlist with the cell models, without timing
check_simulate_gates = poppy sim -nospecify --threads 2 --build-threads 2 --seed 1 --top $(1) -f $(2)

# $(call check_simulate_zero,BENCH,FILE LIST,MORE ARGUMENTS): RTL with every register starting
# at 0, as in a two-state run. The top bench and the AHB slave bench feed the slave's hreadyout
# back as hready, and the slave's data phase flag has no reset, so from an unknown start the bus
# never becomes ready. The review tests of the top bench are built in.
check_simulate_zero = poppy sim --x-initial 0 -D PMON_REVIEW --threads 2 --build-threads 2 --seed 1 --top $(1) -f $(2) $(3)

# $(call check_bench_parameter,NAME,VALUE): override a parameter of the bench top
check_bench_parameter = -G $(1)=$(2)
