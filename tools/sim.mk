# Four-state simulation with Poppy.
# $(call simulate,TOP,FILE_LIST,WORK_FOLDER[,PLUSARGS]) compiles and runs at once; it exits
# non-zero on $error or a failed assertion.
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

simulate = mkdir -p $(3) && $(POPPY) sim -f $(2) --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) --cache $(3) $(4)
