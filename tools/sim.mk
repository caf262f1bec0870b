# simulator of the project's own checks in tests/checks.mk, four-state, with the cells' function alone
SIMULATOR = poppy sim
SIM_OPTIONS = -nospecify --seed 1 --threads 4 --build-threads 4 --cache $(CHECKS)/cache

# $(call simulate,TOP,SOURCES,DEFINES,INCLUDE_DIRECTORIES,PLUSARGS)
simulate = $(SIMULATOR) $(SIM_OPTIONS) --top $(1) $(addprefix -D,$(3)) $(addprefix -I ,$(4)) $(2) $(5)
