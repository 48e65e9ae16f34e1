POPPY ?= poppy

# gate-level runs start from unknown in four states, with the kit's cell
# models and their specify blocks left out
SIMULATE_NETLIST = $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS)
