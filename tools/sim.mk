# Simulator and timer commands for the project's own checks

OWN_THREADS ?= 4

# Gate-level and four-state RTL simulation; the checks add the file list, top and plusargs
simulate_gates = poppy sim -nospecify --threads $(OWN_THREADS)
simulate_rtl = poppy sim --threads $(OWN_THREADS)

# Short RTL runs side by side. Each run's build is held to its own threads,
# because the build otherwise takes every core and the jobs then oversubscribe
# the machine.
simulate_rtl_jobs = $(simulate_rtl) --build-threads $(OWN_THREADS)

# Timer for flat timing and parasitic estimates: $(call timer,SCRIPT)
timer = laypnr -threads $(OWN_THREADS) -no_splash -exit $1

# Four-state RTL simulation that dumps every signal to the file $1
dump_rtl = poppy sim --threads $(OWN_THREADS) -vcd $1
