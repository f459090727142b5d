# The equivalence check of the layout netlists with the RTL; included by the Makefile
EQUIVALENCE_WALL_S ?= 1800

# $(EQUIVALENCE) --folder DIR --top NAME [--clock C..] [--blackbox M..] [--hold PORT=VALUE..] RTL..
# The folder's in/ holds netlist.v and the synthesis stages; only a proof passes
EQUIVALENCE = $(PYTHON) tools/equivalence.py --threads $(CHECK_THREADS) --wall $(EQUIVALENCE_WALL_S) \
    $(foreach lib,$(SYNTH_STD_LIB) $(SYNTH_MACRO_LIBS),--liberty $(lib))
