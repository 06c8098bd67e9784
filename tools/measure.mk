# FOUR-STATE SIMULATION
# $(call SIM_RUN,TOPS,LIST) compiles the files named in LIST and runs the top modules that
# TOPS names (one or more) at once, in four states. It exits 1 on $error or a failed
# assertion; plusargs follow.
SIM_THREADS := 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps $(addprefix --top ,$(1)) -f $(2)
