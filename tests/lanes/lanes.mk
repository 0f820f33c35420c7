# LANES SWEEP
# The partition synthesized and simulated at other LANES values, each from a copy of the
# package under $(BUILD)/lanes. The package itself stays at its released value.
LANES_SYNTH ?= 1 2 4
LANES_SIM ?= 1 4

.PHONY: lanes
lanes:
	LANES_BUILD=$(BUILD)/lanes LANES_SYNTH="$(LANES_SYNTH)" LANES_SIM="$(LANES_SIM)" \
	  PACKAGE=$(PACKAGE) PART_RTL="$(PART_RTL)" SLOW_LIBS="$(SLOW_LIBS)" KIT=$(KIT) \
	  SYNTH_RUN="$(SYNTH_RUN)" SYNTH_EFFORT=$(SYNTH_EFFORT) SIM_RUN="$(SIM_RUN)" THREADS=$(THREADS) \
	  tests/lanes/run.sh
